# ============================================================================
# ipf_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/ipf_top.limits.toml", "signoff/ipf_top.power.toml"]
design  = "design.json"

[vars]
database = "build/flow/ipf_top/final.odb"

[files]
synth = "build/flow/ipf_top/1_synth.v"
odb   = "$database"
gds   = "build/flow/ipf_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/ipf_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ipf_top/shift.sdc"]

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

# Hardened slice
[[macro]]
name = "ipf_slice"
lef  = "build/flow/ipf_slice/abstract/ipf_slice.lef"
gds  = "build/flow/ipf_slice/final.gds"
lib  = { slow = "build/flow/ipf_slice/abstract/ipf_slice_ss.lib", typical = "build/flow/ipf_slice/abstract/ipf_slice_tt.lib", fast = "build/flow/ipf_slice/abstract/ipf_slice_ff.lib" }

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.acknowledge", "u_apb_regs.irq_core", "u_apb_regs.ready", "u_apb_regs.u_slave.request"]
reason = "four-phase handshake levels, the core ready flag and the interrupt level, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_slave.request_write", "u_apb_regs.u_slave.request_strobe", "u_apb_regs.u_slave.request_addr", "u_apb_regs.u_slave.request_wdata"]
to     = ["u_apb_regs.command_write", "u_apb_regs.command_strobe", "u_apb_regs.command_addr", "u_apb_regs.command_wdata"]
reason = "APB command held while the request is up; captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
to     = ["u_apb_regs.u_slave.read_data", "u_apb_regs.u_slave.error"]
reason = "response held while the acknowledge is up; captured on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
modes  = ["func"]
reason = "raw core reset into the top's core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_core_reset_apb_sync.u_stage1"]
reason = "raw core reset, both edges synchronized in apb_clk for the APB error response"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.u_stage1", "u_apb_reset_sync.u_stage2"]
modes  = ["func"]
reason = "raw APB reset into its synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_slice*.core_rst_n"]
reason = "raw core reset into each slice, which synchronizes it in its own reset synchronizer"

# Structure
[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pprot"]
reason = "a transfer starts at its setup phase, so PENABLE carries nothing the slave needs; PPROT is ignored by the interface specification"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for SDFH and stitched after placement"

# Faults of the project's own checks
[[fault]]
patch   = "tests/faults/egress_valid_without_reset.patch"
command = "scripts/check_fourstate"
says    = "FOURSTATE FAIL"
