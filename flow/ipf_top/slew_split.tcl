# ============================================================================
# slew_split.tcl : slow loads of the top's strongest drivers onto buffers
# ============================================================================
#
# On the chained top a scan-enable branch (net72, behind the repair buffer
# load_slew72, BUFx16f) reaches the SE pins of the template staging gates
# down the template channel, and its far loads read up to 418.7 ps at SS on
# the extracted routes. No stronger cell mends it. The route ECO's own mend
# moves the farthest half of such a net's loads by name pattern, and the
# brackets in those names left all but one load behind. Here the loads that
# read over the route ECO's margin move to a buffer at their centroid. The
# nets are routed globally again and their wires removed, so that the route
# ECO, which comes next, routes them in its detailed route.

source $::env(IPF_ROOT)/flow/common/setup.tcl
source $root/flow/common/resize_util.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach view $corners {
    read_spef -corner $view $::env(IPF_SPEF)
}
read_constraints_after_tree
global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets that no stronger driver mends
# ----------------------------------------------------------------------------

# strengthen gives each driver the cell that the route ECO would give it.
# Those cells are undone here, since the route ECO sizes them itself, and
# the nets still over the margin are left.
set split_target 288.0
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
set strengthened [strengthen [$block getInsts] $split_target "on the extracted routes"]
set over {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"
        && [worst_load_slew $net] > $split_target} {
        lappend over $net
    }
}
foreach inst $strengthened {
    $inst swapMaster [dict get $masters [$inst getName]]
}
puts "slew_split: [llength $over] nets over [format %.1f $split_target] ps with their strongest driver"

# ----------------------------------------------------------------------------
# Buffers for the slow loads
# ----------------------------------------------------------------------------

# The pins are found by their exact names, never by pattern
set split_buffer BUFx4_ASAP7_75t_L
set added {}
set split_nets {}
foreach net $over {
    set slow {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] <= $split_target} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend slow $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    # A single slow load is left to the route ECO's repair, which buffers
    # its wire on the way
    set count [llength $slow]
    if {$count < 2} {
        continue
    }
    set x [expr {$sum_x / $count / $dbu}]
    set y [expr {$sum_y / $count / $dbu}]
    set name [$net getName]
    insert_buffer -buffer_cell $split_buffer -load_pins $slow -location [list $x $y] \
        -buffer_name split_buffer -net_name split_net
    puts [format "slew_split: %s, %d loads over the margin onto a buffer at (%.1f, %.1f) um" $name $count $x $y]
    lappend split_nets $net
}
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        lappend added $inst
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $split_nets $net] < 0} {
            lappend split_nets $net
        }
    }
}

# Each new buffer is sized on placement estimates, which count its new net's
# wire, as the route ECO sizes its own
estimate_parasitics -placement
set sized [strengthen $added $split_target "on placement estimates"]
puts "slew_split: [llength $added] buffers added, [llength $sized] of them strengthened"

# ----------------------------------------------------------------------------
# Legalization and guides
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $added] > 0} {
    set_placement_padding -instances [exact_cells $added] -left 1 -right 1
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach net $split_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "slew_split: [llength $split_nets] nets left for the route ECO to route"
global_route -end_incremental -congestion_report_file $reports/9_slew_split_congestion.rpt
global_connect
check_placement -verbose

write_db $::env(IPF_OUTPUT)
