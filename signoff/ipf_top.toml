# ============================================================================
# ipf_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/ipf_top.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/ipf_top/1_synth.v"
odb   = "build/flow/ipf_top/final.odb"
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
