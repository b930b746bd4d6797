# ============================================================================
# gr_eco.tcl : the top's electrical repair on its strengthened global route
# ============================================================================
#
# Reads the global route after the driver sizing (gr_sizing.tcl), buffers the
# nets that a stronger driver could not bring inside the margin, repairs
# hold again where the stronger cells took a path under the margin, and
# lists the nets still over the target, ahead of the detailed route.

source $::env(IPF_ROOT)/flow/common/setup.tcl
source $root/flow/common/stage_report.tcl
source $root/flow/common/resize_util.tcl

set block [ord::get_db_block]
set slew_target [start_on_global_route 8_gr_eco]

# Buffers where a stronger driver could not mend a net, as in the
# global-route stage
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
puts "gr_eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_gr_eco.rpt

# Stronger drivers speed their paths up. Hold is repaired again, to the
# global-route stage's margin, where a path fell under it: on the last top,
# the sizing took FF hold from +13.6 ps to +6.4 ps.
estimate_parasitics -global_routing
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_before < $route_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 30
    set_dont_use $hold_cells
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/8_congestion_gr_eco_hold.rpt
    estimate_parasitics -global_routing
}
puts [format "gr_eco: hold %.1f ps before its repair, %.1f ps after" $hold_before \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_connect
check_placement -verbose

# The nets still over the target, for the record
set over 0
set worst 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set slew [worst_load_slew $net]
    if {$slew > $slew_target} {
        incr over
        puts [format "gr_eco: %s still reads %.1f ps" [$net getName] $slew]
    }
    set worst [expr {max($worst, $slew)}]
}
puts [format "gr_eco: %d nets over %.0f ps, worst load %.1f ps" $over $slew_target $worst]

report_stage 8_gr_eco "global route"
write_db $::env(IPF_OUTPUT)
