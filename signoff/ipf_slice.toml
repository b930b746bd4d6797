# ============================================================================
# ipf_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/ipf_slice.limits.toml"
design  = "designs/ipf_slice.json"

[files]
synth = "build/ipf_slice/synth.v"
odb   = "build/ipf_slice/final.odb"
gds   = "build/ipf_slice/final.gds"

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
