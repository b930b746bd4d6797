# ============================================================================
# check_floorplan.tcl : hold a placed level to its floorplan and scan targets
# ============================================================================

set root     $::env(IPF_ROOT)
set platform $::env(PLATFORM_DIR)
set level    $::env(IPF_LEVEL)
set corner   SS
source $root/flow/$level/settings.tcl
source $root/flow/common/floorplan_util.tcl
read_db $::env(IPF_INPUT)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {ok item detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc layer_number {name} {
    global tech
    return [[$tech findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization as the floorplan section of the specification defines it, and
# the layers of each level
set target_utilization 52.0
set targets [dict create \
    ipf_slice {routing M6 supply_pins M6 supply_top M6} \
    ipf_top   {routing M7 supply_pins M9 supply_top M9}]
set target_routing     [dict get $targets $level routing]
set target_supply_pins [dict get $targets $level supply_pins]
set target_supply_top  [dict get $targets $level supply_top]

# ----------------------------------------------------------------------------
# Placement and utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area  0.0
set unplaced   0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match {*FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
result [expr {$unplaced == 0}] placed "$unplaced instances not placed"
result [expr {$utilization <= $target_utilization}] utilization \
    [format "%.1f%% of the core less macros (%.0f um2 of %.0f um2), target at most %.0f%%" \
        $utilization $cell_area [expr {$core_area - $macro_area}] $target_utilization]

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

source $root/scripts/check_floorplan_$level.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A level with a pin-order file is held to it. The top's streaming pins follow
# the slice pins instead, which its own checks above compare.
if {$pin_file ne ""} {
    set pin_order [read_pin_order $pin_file]
    set listed 0
    dict for {edge names} $pin_order {
        if {![llength $names]} {
            continue
        }
        set wrong_side {}
        set wrong_layer {}
        set positions {}
        foreach name $names {
            incr listed
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                lappend wrong_side "$name(missing)"
                continue
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set layer [[$box getTechLayer] getName]
            if {$layer ne $pin_layer} {
                lappend wrong_layer "$name($layer)"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set on_edge [dict get [dict create \
                south [expr {[$box yMin] == [$die yMin]}] \
                north [expr {[$box yMax] == [$die yMax]}] \
                west  [expr {[$box xMin] == [$die xMin]}] \
                east  [expr {[$box xMax] == [$die xMax]}]] $edge]
            if {!$on_edge} {
                lappend wrong_side $name
            }
            lappend positions [expr {$edge in {south north} ? $x : $y}]
        }
        result [expr {![llength $wrong_side]}] "pin side $edge" \
            "[llength $names] pins, [llength $wrong_side] off the edge [lrange $wrong_side 0 4]"
        result [expr {![llength $wrong_layer]}] "pin layer $edge" \
            "$pin_layer expected, [llength $wrong_layer] on others [lrange $wrong_layer 0 4]"

        # Order: strictly west to east, as the file lists them
        set out_of_order {}
        set smallest_gap 1e9
        for {set i 1} {$i < [llength $positions]} {incr i} {
            set gap [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
            if {$gap <= 0} {
                lappend out_of_order [lindex $names $i]
            }
            set smallest_gap [expr {min($smallest_gap, $gap)}]
        }
        set span [expr {[lindex $positions end] - [lindex $positions 0]}]
        set mean [expr {[microns $span] / max(1, [llength $positions] - 1)}]
        result [expr {![llength $out_of_order]}] "pin order $edge" \
            "[llength $out_of_order] out of order [lrange $out_of_order 0 4]"
        result [expr {[microns $smallest_gap] >= 0.096 - 1e-6 && $mean <= 0.12 + 1e-6}] "pin pitch $edge" \
            [format "smallest gap %.3f um, mean %.3f um" [microns $smallest_gap] $mean]
    }

    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_ports
    }
    result [expr {$signal_ports == $listed}] "pin file covers ports" \
        "$listed in the pin-order file, $signal_ports signal ports"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QN} $master_name] && ![regexp {(^|[./])u_stage[12]$} [$inst getName]]} {
        lappend plain [$inst getName]
    }
    if {[regexp {^SDF[HL]} $master_name]} {
        incr scan_flops
    }
}
result [expr {![llength $plain] && $scan_flops > 0}] "scan swap" \
    "$scan_flops scan flops, [llength $plain] plain flops left [lrange $plain 0 2]"

# Scan inputs and the scan output reached from a net through buffers and the
# hold delay cells that routing repair adds
proc scan_successors {net out_name} {
    set queue [list $net]
    set seen {}
    set found {}
    set reached 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_name} {
                set reached 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return [list $found $reached]
}

# Walk each chain from its scan input through SI and QN to its scan output
set expected_chains [concat {*}[dict values $scan_groups]]
set chained 0
set broken {}
foreach chain $expected_chains {
    set out_name "$scan_out_port\[$chain\]"
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set length 0
    set ok 0
    while {$length <= $scan_flops} {
        lassign [scan_successors $net $out_name] found reached
        if {[llength $found] == 0 && $reached} {
            set ok 1
            break
        }
        if {[llength $found] != 1} {
            break
        }
        incr length
        set net [[[lindex $found 0] findITerm QN] getNet]
    }
    if {$ok && $length > 0} {
        incr chained $length
    } else {
        lappend broken $chain
    }
}
result [expr {![llength $broken] && $chained == $scan_flops}] "scan chains" \
    "[llength $expected_chains] chains expected, broken [list $broken], $chained of $scan_flops flops chained"

# ----------------------------------------------------------------------------
# Routing layers and supply pins
# ----------------------------------------------------------------------------

set signal_top [lindex [split $signal_layers -] 1]
set clock_top  [lindex [split $clock_layers -] 1]
result [expr {$max_routing_layer eq $target_routing && $signal_top eq $target_routing && \
              [layer_number $clock_top] <= [layer_number $target_routing]}] "routing layers" \
    "flow routes signals on $signal_layers and clocks on $clock_layers, top layer $max_routing_layer, target $target_routing"
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_layers [[$box getTechLayer] getName]
        }
    }
}
set pin_layers [lsort -unique $pin_layers]
set too_high {}
foreach name $pin_layers {
    if {[layer_number $name] > [layer_number $target_routing]} {
        lappend too_high $name
    }
}
result [expr {![llength $too_high]}] "signal pin layers" "on [list $pin_layers], none above $target_routing"

set supply_layers {}
set above {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $target_supply_top]} {
                lappend above [$layer getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq [list $target_supply_pins]}] "supply pins" \
    "on [list $supply_layers], target $target_supply_pins"
result [expr {![llength $above]}] "supply layers" \
    "[llength [lsort -unique $above]] layers above $target_supply_top [lsort -unique $above]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [expr {$failures ? "CHECK FLOORPLAN FAIL ($failures)" : "CHECK FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
