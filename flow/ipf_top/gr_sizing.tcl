# ============================================================================
# gr_sizing.tcl : the top's drivers strengthened on its final global route
# ============================================================================
#
# The global-route stage repairs slew and capacitance before its timing
# repair, and the hold buffers and the incremental route that follow leave
# some nets over the margin again. On the last top built without this stage,
# the saved global route read 439.2 ps at SS at the slices' return-bus pins
# (INVx3 drivers over about 300 um) and 268 ps at template-table scan-enable
# pins (BUFx16f drivers, 4.3 kohm of wire to the far pins), against a repair
# target of 256 ps; extracted, they read 394.2 ps (drivers in SLVT) and
# 328.0 ps at FF against the 320 ps limit. This stage gives the drivers of
# such nets stronger cells in place, on the saved global route, and routes
# again the nets of the cells that this or legalization moves. What a
# stronger cell cannot mend is buffered in the next stage (gr_eco.tcl).
#
# It also strengthens the repeaters of the core reset. In the shift mode the
# reset reaches rx*_tready through the slices' port forcing, a path that the
# flow cannot time, because the slices' timing views are written in the
# functional mode, where the reset goes through the synchronizer. Flat timing
# read it 192.8 ps short at SS, with 478 ps spent in the top's reset
# repeaters (BUFx2 driving up to 34 fF at 171 ps of slew).
#
# The resizer is not called in this session: after a cell is swapped on
# saved guides, the estimator keeps nets marked stale however often it
# estimates again, and repair_design then stops (EST-0104, inconsistent
# parasitics state). The next stage starts a session of its own.

source $::env(IPF_ROOT)/flow/common/setup.tcl
source $root/flow/common/stage_report.tcl
source $root/flow/common/resize_util.tcl

set block [ord::get_db_block]

# The saved guides give the estimate. Routing the placement afresh would
# lose the fit of the global-route stage's repair: a fresh route of the last
# top read -57.8 ps setup at SS and -56.4 ps hold against +34.2 and +22.7.
set slew_target [start_on_global_route 8_gr_sizing]

# The reset repeaters' target: a strong cell, well inside the limit, so
# that the repeaters spend little of the shift-mode budget. A repeater that
# cannot reach it keeps its strongest cell.
set reset_port        core_rst_n
set reset_slew_target 60.0

global_route -start_incremental
set reset_repeaters [port_repeaters $reset_port]
set reset_upsized [strengthen $reset_repeaters $reset_slew_target "on the global route" 1]
puts "gr_sizing: [llength $reset_upsized] of [llength $reset_repeaters] reset repeaters strengthened"
set upsized [strengthen [$block getInsts] $slew_target "on the global route"]
puts "gr_sizing: [llength $upsized] drivers strengthened"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_gr_sizing.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 8_gr_sizing "global route"
write_db $::env(IPF_OUTPUT)
