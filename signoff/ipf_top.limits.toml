# ipf_top: the top level with four ipf_slice instances
kind = "block"
kit = "asap7"
cells = 24000                      # ceiling: twice the planned 12,000 of top logic

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rx*"]                     # ingress: the packet buffer abuts
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["tx*"]                     # egress: the MAC sits across the channel
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]                       # clocks, resets, irq, scan and test pins
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_egress_beat_permille"             # one 256-bit beat a cycle on frames of 512 bytes and up
min = 995                                         # 0.5% for grant slots taken by APB template and counter accesses

[[goal]]
figure = "bench_max_first_beat_latency_cycles"    # first input beat to first output beat, no contention
max = 10

[[goal]]
figure = "bench_max_jumbo_cycles"                 # 9,000-byte frame at a 1,500-byte MTU
max = 320

[[goal]]
figure = "die_area_um2"                           # four slices, three channels of at most 10 um and the north band (412.560 x 207.360 um at RTL freeze)
max = 86000                                       # 0.5% above that outline

[[goal]]
figure = "aspect_ratio"                           # the top outline is about 2:1
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
