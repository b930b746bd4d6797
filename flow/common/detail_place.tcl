# ============================================================================
# detail_place.tcl : legalization, setup repair and placed timing
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Only setup is repaired here. Hold waits for the clock tree.
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
global_connect
# check_placement stops the stage on any violation
check_placement -verbose

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(IPF_OUTPUT)
