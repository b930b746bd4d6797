# ============================================================================
# report_timing.tcl : placed timing with the worst paths
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set stage [file rootname [file tail $::env(IPF_INPUT)]]
set channel [open $reports/${stage}_timing.txt w]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $channel [format "%-28s %10s" level $level]
puts $channel [format "%-28s %10s" corner $corner]
puts $channel [format "%-28s %10.1f ps" "setup WNS" [sta::time_sta_ui $wns]]
puts $channel [format "%-28s %10.1f ps" "setup TNS" [sta::time_sta_ui $tns]]
puts $channel [format "%-28s %10.1f ps" "hold WNS (before the tree)" [sta::time_sta_ui $whs]]
puts $channel [format "%-28s %10d" "standard cells" $cells]
puts $channel [format "%-28s %10.1f um2" "standard-cell area" $cell_area]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Start, end, slack and logic depth of the worst endpoints, for the RTL owners
puts $channel ""
puts $channel [format "%-9s %-5s %-60s %s" slack_ps depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set path      [$path_end path]
    set start_pin [[$path start_path] pin]
    set end_pin   [$path_end pin]

    # Pins run from the endpoint back to the startpoint. The cells between
    # them are the logic depth, less the launching register where the path
    # starts at its clock pin.
    set drivers 0
    foreach pin [$path pins] {
        if {$pin eq $start_pin} {
            break
        }
        if {[$pin is_driver]} {
            incr drivers
        }
    }
    set depth [expr {[$start_pin is_driver] ? $drivers : $drivers - 1}]
    puts $channel [format "%-9.1f %-5d %-60s %s" [sta::time_sta_ui [$path_end slack]] $depth \
        [get_full_name $start_pin] [get_full_name $end_pin]]
}
close $channel

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > $reports/${stage}_paths.txt
puts "report_timing: [sta::time_sta_ui $wns] ps WNS, [sta::time_sta_ui $tns] ps TNS"
