# ============================================================================
# ipf_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/ipf_slice.limits.toml"
design  = "designs/ipf_slice.json"

[vars]
database = "build/flow/ipf_slice/final.odb"

[files]
synth = "build/flow/ipf_slice/1_synth.v"
odb   = "$database"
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

# Crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_sync.u_stage1", "u_reset_sync.u_stage2"]
modes  = ["func"]
reason = "raw core reset into the slice's own reset synchronizer"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for SDFH and stitched after placement"

# Registers that synthesis removes
[[retimed]]
registers = ["packer_high_mask[31]", "packer_high_mask[30]", "u_planner.walk_hdr[1]", "u_header_ctx.all_hdr_len[1]", "u_header_ctx.all_hdr_len[8]", "u_packer.residue_q[240]", "u_packer.residue_q[241]", "u_packer.residue_q[242]", "u_packer.residue_q[243]", "u_packer.residue_q[244]", "u_packer.residue_q[245]", "u_packer.residue_q[246]", "u_packer.residue_q[247]", "u_packer.residue_q[248]", "u_packer.residue_q[249]", "u_packer.residue_q[250]", "u_packer.residue_q[251]", "u_packer.residue_q[252]", "u_packer.residue_q[253]", "u_packer.residue_q[254]", "u_packer.residue_q[255]"]
reason    = "header lengths are 2 modulo 4 and below 256, so R is 2 modulo 4, residue lanes 30 and 31 and high-mask lanes 30 and 31 are never selected, and the length bits 1 and 8 are constant; synthesis removes these registers"

# Inputs left unread
[[allow]]
what   = "unread_input"
names  = ["tpl_rsp_data[496]", "tpl_rsp_data[497]", "tpl_rsp_data[498]", "tpl_rsp_data[499]", "tpl_rsp_data[500]", "tpl_rsp_data[501]", "tpl_rsp_data[502]", "tpl_rsp_data[503]", "tpl_rsp_data[504]", "tpl_rsp_data[505]", "tpl_rsp_data[506]", "tpl_rsp_data[507]", "tpl_rsp_data[508]", "tpl_rsp_data[509]", "tpl_rsp_data[510]", "tpl_rsp_data[511]"]
reason = "template bytes 62 and 63 are not kept: an accepted header ends by byte 62 (specification, sections 2.2 and 2.5)"
