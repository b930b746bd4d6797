# ============================================================================
# route_repair.tcl : repair by Vt swap on the extracted routes
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl
source $root/flow/common/stage_report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Timing on the routes
# ----------------------------------------------------------------------------

# The parasitics come from a session of their own, because extraction drops
# the router's patches from the wires that are written back here
foreach view $corners {
    read_spef -corner $view [file rootname $::env(IPF_INPUT)].spef
}
read_constraints_after_tree
report_stage 9_detail_route "extracted, rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Vt swaps
# ----------------------------------------------------------------------------

# The flavours of a cell share one layout, so a swap needs no new route. A
# new cell, by contrast, needs its neighbours routed again, and the router
# then stopped on pins left without access (DRT-1231) and, routing every net
# again, left spacing violations to the rails.
proc flavour {master_name step} {
    set order {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt]} {
        return ""
    }
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return $stem[lindex $order $index]
}

proc worst {side} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

set setup_slack [worst max]
set hold_slack  [worst min]
puts [format "route_repair: setup %.1f ps, hold %.1f ps on the routes" $setup_slack $hold_slack]

# Setup: the resizer's own Vt swap toward faster cells, which keeps each cell's
# footprint
if {$setup_slack < 0} {
    repair_timing -setup -sequence VTSwapSpeed -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -match_cell_footprint
}

# Hold: cells on a path under 2 ps of slack, from the endpoint back, become
# one flavour slower while setup keeps its slack
set target  2.0
set swapped 0
for {set pass 0} {$pass < 6 && [worst min] < $target} {incr pass} {
    set changed 0
    foreach path_end [find_timing_paths -path_delay min -slack_max [sta::time_ui_sta $target] \
                          -group_path_count 200 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {![$pin is_driver] || [$pin is_top_level_port]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {[string match *DFF* $master] || [string match SDF* $master]} {
                continue
            }
            set slower [flavour $master 1]
            if {$slower eq ""} {
                continue
            }
            replace_cell $inst $slower
            if {[worst max] < 0} {
                replace_cell $inst $master
                continue
            }
            incr swapped
            incr changed
            break
        }
    }
    if {$changed == 0} {
        break
    }
}
puts [format "route_repair: %d cells swapped, setup %.1f ps, hold %.1f ps" $swapped [worst max] [worst min]]
if {[worst max] < 0 || [worst min] < 0} {
    error "route_repair: the routed level still misses timing"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

global_connect
write_db $::env(IPF_OUTPUT)
