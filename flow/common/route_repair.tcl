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
# the router's patches from the wires that are written back here. make names
# the file in IPF_SPEF, since on the top the routed database (the route fix's)
# and its extraction (of the detailed route's netlist) differ in name.
foreach view $corners {
    read_spef -corner $view $::env(IPF_SPEF)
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
    set name $stem[lindex $order $index]
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    return $name
}

proc worst {side} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# The cells that drive along each path, taken before any swap: a swap updates
# the timing, which leaves the path ends found before it dangling (a hold
# swap on the top crashed on the next path end with signal 11).
proc path_cells {path_delay slack_max} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $path_delay -slack_max $slack_max \
                          -group_path_count 200 -endpoint_path_count 1] {
        set cells {}
        foreach pin [[$path_end path] pins] {
            if {[$pin is_driver] && ![$pin is_top_level_port]} {
                lappend cells [get_cells -of_objects $pin]
            }
        }
        lappend paths $cells
    }
    return $paths
}

set setup_slack [worst max]
set hold_slack  [worst min]
puts [format "route_repair: setup %.1f ps, hold %.1f ps on the routes" $setup_slack $hold_slack]

# Setup: cells on a path under the setup target, from the startpoint on,
# become one flavour faster while hold keeps its slack (or 2 ps, if it had
# more). The target allows for sign-off's own reading of the routes: on the
# slice it read setup 2.2 ps below this stage's (-1.4 ps against +0.8 ps, on
# an input path). The resizer's own Vt swap crashed here on the routed
# database (signal 11 in the global router's callback of swapMaster).
set setup_target 5.0
set hold_floor   [expr {min($hold_slack, 2.0)}]
set swapped_setup 0
for {set pass 0} {$pass < 6 && [worst max] < $setup_target} {incr pass} {
    set changed 0
    foreach cells [path_cells max $setup_target] {
        foreach inst $cells {
            set master [get_property $inst ref_name]
            set faster [flavour $master -1]
            if {$faster eq ""} {
                continue
            }
            replace_cell $inst $faster
            if {[worst min] < $hold_floor} {
                replace_cell $inst $master
                continue
            }
            incr swapped_setup
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
}
puts [format "route_repair: %d cells faster, setup %.1f ps" $swapped_setup [worst max]]

# Hold: cells on a path under 2 ps of slack (find_timing_paths takes its
# slack in the user's units, ps), from the endpoint back, become
# one flavour slower while setup keeps its slack (or the setup target)
set target  2.0
set setup_floor [expr {min([worst max], $setup_target)}]
set swapped 0
for {set pass 0} {$pass < 6 && [worst min] < $target} {incr pass} {
    set changed 0
    foreach cells [path_cells min $target] {
        foreach inst [lreverse $cells] {
            set master [get_property $inst ref_name]
            if {[string match *DFF* $master] || [string match SDF* $master]} {
                continue
            }
            set slower [flavour $master 1]
            if {$slower eq ""} {
                continue
            }
            replace_cell $inst $slower
            if {[worst max] < $setup_floor} {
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
# A miss left here goes on to the final views, where sign-off reports it
if {[worst max] < 0 || [worst min] < 0} {
    puts [format "route_repair: timing still missed after the swaps, setup %.1f ps, hold %.1f ps" \
        [worst max] [worst min]]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

global_connect
write_db $::env(IPF_OUTPUT)
