# ============================================================================
# ipf_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/ipf_slice.limits.toml"
design  = "designs/ipf_slice.json"

[files]
synth = "build/flow/ipf_slice/1_synth.v"
odb   = "build/flow/ipf_slice/final.odb"
gds   = "build/flow/ipf_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/ipf_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ipf_slice/shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["sram/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.v"]

# Port budgets, derived from the top's in the specification, section 7
[[timing.port]]
name      = ["rx*"]
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = ["tx*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2.0
