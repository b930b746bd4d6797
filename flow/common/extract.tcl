# ============================================================================
# extract.tcl : parasitics of a routed database
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl

# Extraction drops the router's patches from the wires, so it runs in a
# session of its own and the database is not written back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(IPF_OUTPUT)
