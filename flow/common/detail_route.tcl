# ============================================================================
# detail_route.tcl : detailed route and router check
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A level may end the router's passes early (detail_route_end_iter), where
# its last passes no longer move the count; the route fix then takes up what
# is left.
set end_iter {}
if {[info exists detail_route_end_iter]} {
    set end_iter [list -droute_end_iter $detail_route_end_iter]
}
detailed_route \
    -output_drc            $reports/9_route_drc.rpt \
    -output_maze           $reports/9_route_maze.log \
    -drc_report_iter_step  5 \
    -verbose               1 \
    {*}$end_iter

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

# The router leaves its remaining markers in the block. Any marker or open net
# stops the flow here.
set markers 0
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
puts "detail_route: $markers router violations"
if {![design_is_routed -verbose]} {
    error "detail_route: unrouted nets"
}
if {$markers > 0} {
    write_db $::env(IPF_OUTPUT).failed
    error "detail_route: $markers router violations, see $reports/9_route_drc.rpt"
}
if {[check_antennas -report_file $reports/9_antennas.txt] != 0} {
    error "detail_route: antenna violations, see $reports/9_antennas.txt"
}
write_db $::env(IPF_OUTPUT)
