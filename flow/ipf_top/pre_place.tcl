# ============================================================================
# pre_place.tcl : tie cells, and the return-bus launch register in the channel
# ============================================================================
#
# Sourced by global_place.tcl before global placement.
#
# The floorplan section of the architecture puts the launch register and the
# SRAMs' hold buffers in the channel between the facing template SRAMs, and
# the staging buffer outside it. Left to the placer, the staging buffer (512
# flops behind 64 byte clock gates, which read the SRAMs' read data and drive
# their write data) filled the channel and its south mouth, and the launch
# register was spread along the band above the slices. The detailed route
# then spent over an hour on spacing violations at that mouth between the
# read data, the return bus and the byte clocks.
#
# Here each launch flop is placed in the channel beside the SRAM pin that
# drives it, two columns against each SRAM, and kept FIRM through global
# placement, after which global_place.tcl sets it PLACED again, so that
# repair may resize it and the detailed placer legalizes it. A soft placement
# blockage over the band below the SRAM pair, and over the channel where
# launch_block_channel is 1 (settings.tcl), keeps the global placer's cells
# out, while the detailed placer, which ignores soft blockages, can still
# legalize repair and hold buffers into it.

source $root/flow/common/floorplan_util.tcl

proc place_launch_register {} {
    global template_macro launch_register_pattern launch_register_columns \
        launch_read_pin_pattern macro_halo sram_gap launch_block_channel

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [um $macro_halo]

    # The channel between the two template SRAMs
    set templates [find_masters_instances $template_macro]
    if {[llength $templates] != 2} {
        error "pre_place: expected 2 $template_macro, found [llength $templates]"
    }
    set templates [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $templates]
    lassign $templates west east
    set channel_west [[$west getBBox] xMax]
    set channel_east [[$east getBBox] xMin]
    set channel_low  [[$west getBBox] yMin]
    set channel_high [[$west getBBox] yMax]
    set middle       [expr {($channel_west + $channel_east) / 2}]
    if {$channel_east <= $channel_west} {
        error "pre_place: the template SRAMs do not face each other across a channel"
    }

    # Free intervals of each row inside the channel, less the taps and end caps
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $channel_west || [$box xMin] >= $channel_east
            || [$box yMin] < $channel_low || [$box yMax] > $channel_high} {
            continue
        }
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
                          [[$row getSite] getWidth] [$row getOrient]]
    }
    if {[llength $rows] == 0} {
        error "pre_place: no rows in the template-SRAM channel"
    }
    set taken [dict create]
    set caps  [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= $channel_west || [$box xMin] >= $channel_east} {
            continue
        }
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        dict lappend caps  [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # Each launch flop follows the read pin that drives its D input
    set placed 0
    foreach sram $templates side {west east} {
        set flops {}
        foreach iterm [$sram getITerms] {
            if {![string match $launch_read_pin_pattern [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [string match $launch_register_pattern [$inst getName]]} {
                    lassign [$iterm getAvgXY] found x y
                    lappend flops [list $y $inst]
                }
            }
        }
        if {[llength $flops] == 0} {
            error "pre_place: no launch flop on the read pins of [$sram getName]"
        }
        foreach entry [lsort -integer -index 0 $flops] {
            lassign $entry pin_y inst
            set width [[$inst getMaster] getWidth]
            set best ""
            foreach row $rows {
                lassign $row low high row_west row_east site orient
                set distance [expr {abs(($low + $high) / 2 - $pin_y)}]
                # The columns stand against this side's SRAM, inside its halo
                # and past the row's end cap: slot k is k flop widths out
                # from the first site that no cap covers
                set spans [expr {[dict exists $taken $low] ? [dict get $taken $low] : {}}]
                if {$side eq "west"} {
                    set edge [expr {max($row_west, $channel_west + $halo)}]
                    set edge [expr {$row_west + (($edge - $row_west + $site - 1) / $site) * $site}]
                    foreach span [expr {[dict exists $caps $low] ? [dict get $caps $low] : {}}] {
                        lassign $span a b
                        if {$a <= $edge && $b > $edge} {
                            set edge $b
                        }
                    }
                } else {
                    set edge [expr {min($row_east, $channel_east - $halo)}]
                    set edge [expr {$row_west + (($edge - $row_west) / $site) * $site}]
                    foreach span [expr {[dict exists $caps $low] ? [dict get $caps $low] : {}}] {
                        lassign $span a b
                        if {$a < $edge && $b >= $edge} {
                            set edge $a
                        }
                    }
                }
                for {set column 0} {$column < $launch_register_columns} {incr column} {
                    if {$side eq "west"} {
                        set x [expr {$edge + $column * $width}]
                        set inside [expr {$x + $width <= $middle}]
                    } else {
                        set x [expr {$edge - ($column + 1) * $width}]
                        set inside [expr {$x >= $middle}]
                    }
                    if {!$inside} {
                        break
                    }
                    set free 1
                    foreach span $spans {
                        lassign $span a b
                        if {$x < $b && $x + $width > $a} {
                            set free 0
                            break
                        }
                    }
                    if {$free && ($best eq "" || $distance < [lindex $best 0])} {
                        set best [list $distance $x $low $orient]
                    }
                }
            }
            if {$best eq ""} {
                error "pre_place: no room in the channel for [$inst getName]"
            }
            lassign $best distance x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend ::pinned_insts $inst
            dict lappend taken $y [list $x [expr {$x + $width}]]
            incr placed
        }
    }

    # The soft blockages: the band between the slices and the two SRAMs below
    # them, and the channel where launch_block_channel is 1. With the band blocked only 4 um either side of the
    # channel, the staging buffer gathered in the band under the SRAMs beside
    # the channel's mouth.
    set band_low [expr {$channel_low - [um $sram_gap]}]
    if {$launch_block_channel} {
        set blockage [odb::dbBlockage_create $block $channel_west $channel_low $channel_east $channel_high]
        $blockage setSoft
    }
    set blockage [odb::dbBlockage_create $block [[$west getBBox] xMin] $band_low \
                      [[$east getBBox] xMax] $channel_low]
    $blockage setSoft
    puts [format "pre_place: %d launch flops placed in the channel at x %.3f to %.3f um" \
              $placed [expr {$channel_west / double($dbu)}] [expr {$channel_east / double($dbu)}]]
    return $placed
}

# Each load of a tie cell gets a tie cell of its own, which global placement
# puts beside it. Electrical repair leaves constant nets alone, and on the
# routed top one TIEHI spread over 206 um to 11 pins, among them the
# synchronizers' D inputs, read 1,034 ps of slew at SS against 320 ps.
proc split_ties {} {
    set block [ord::get_db_block]
    set added 0
    foreach tie [$block getInsts] {
        if {![string match TIE* [[$tie getMaster] getName]]} {
            continue
        }
        set output ""
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach load [lrange $loads 1 end] {
            set name [$tie getName]_$added
            set cell [odb::dbInst_create $block [$tie getMaster] $name]
            set net  [odb::dbNet_create $block ${name}_net]
            [$cell findITerm [[$output getMTerm] getName]] connect $net
            $load disconnect
            $load connect $net
            incr added
        }
    }
    return $added
}
puts "pre_place: [split_ties] tie cells added"

# ----------------------------------------------------------------------------
# Nets that reach all four slices
# ----------------------------------------------------------------------------

# Placement rows and the spans that placed cells take in them
proc collect_rows {} {
    global slot_rows slot_spans
    set block [ord::get_db_block]
    set slot_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend slot_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
                               [[$row getSite] getWidth] [$row getOrient]]
    }
    set slot_spans [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend slot_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# The free place nearest to (x, y) for a cell of the given width, in rows
# that lie inside the window, returned as x, y and orientation
proc free_slot {x y width window} {
    global slot_rows slot_spans
    lassign $window window_west window_low window_east window_high
    set rows {}
    foreach row $slot_rows {
        lassign $row low high row_west row_east
        if {$low >= $window_low && $high <= $window_high && $row_east > $window_west && $row_west < $window_east} {
            lappend rows [list [expr {abs(($low + $high) / 2 - $y)}] {*}$row]
        }
    }
    set best ""
    set best_distance 0
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row dy low high row_west row_east site orient
        if {$best ne "" && $dy >= $best_distance} {
            break
        }
        set west [expr {max($row_west, $window_west)}]
        set east [expr {min($row_east, $window_east)}]
        set spans [lsort -integer -index 0 [expr {[dict exists $slot_spans $low] ? [dict get $slot_spans $low] : {}}]]
        lappend spans [list $east $east]
        set start $west
        foreach span $spans {
            lassign $span a b
            set start [expr {$row_west + (($start - $row_west + $site - 1) / $site) * $site}]
            set stop [expr {min($a, $east)}]
            if {$stop - $start >= $width} {
                set left [expr {$x - $width / 2}]
                set left [expr {$row_west + (($left - $row_west) / $site) * $site}]
                set left [expr {max($start, min($left, $row_west + (($stop - $width - $row_west) / $site) * $site))}]
                set distance [expr {$dy + abs($left + $width / 2 - $x)}]
                if {$left >= $start && $left + $width <= $stop && ($best eq "" || $distance < $best_distance)} {
                    set best [list $left $low $orient]
                    set best_distance $distance
                }
            }
            set start [expr {max($start, $b)}]
        }
    }
    if {$best eq ""} {
        error "pre_place: no room for a cell of [expr {$width / 1000.0}] um near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    }
    return $best
}

# Place a cell at the free place nearest to (x, y), FIRM through global
# placement only
proc place_near {inst x y window} {
    global slot_spans
    set width [[$inst getMaster] getWidth]
    lassign [free_slot $x $y $width $window] left low orient
    $inst setOrient $orient
    $inst setLocation $left $low
    $inst setPlacementStatus FIRM
    lappend ::pinned_insts $inst
    dict lappend slot_spans $low [list $left [expr {$left + $width}]]
}

# The repeater for a wire of this length in um
proc repeater_for {length sizes} {
    foreach {reach master} $sizes {
        if {$length <= $reach} {
            return $master
        }
    }
    return [lindex $sizes end]
}

proc new_repeater {name master_name input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "pre_place: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return [list $inst $output]
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# The slice pins of a net become the end of a repeater chain. A trunk
# repeater in the channel above the slices, halfway between the first pins
# to the west and to the east of the source, drives one chain to the west
# and one to the east. Standing at the source's x, the 547 trunk repeaters
# of the return bus filled the channel under the template channel's mouth,
# and the detailed route there still held 237 violations after 14 passes. Each repeater of a chain stands
# over the pin of the nearest slice not yet served, drives that pin and the
# wire to the next, and the farthest pin hangs on the last one. Each
# repeater is sized from the wire that it drives.
proc chain_to_slices {net name source_x window} {
    global slice_master repeater_sizes dbu
    lassign $window - strip_low - strip_high
    set west {}
    set east {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $slice_master} {
            lassign [$iterm getAvgXY] found x y
            if {$x < $source_x} {
                lappend west [list $x $y $iterm]
            } else {
                lappend east [list $x $y $iterm]
            }
        }
    }
    if {[llength $west] + [llength $east] != 4} {
        error "pre_place: [$net getName] reaches [expr {[llength $west] + [llength $east]}] slice pins, 4 expected"
    }
    set west [lsort -integer -decreasing -index 0 $west]
    set east [lsort -integer -increasing -index 0 $east]

    # Trunk repeater, sized from the span of the first pin on each side
    set trunk_y [expr {$strip_high - 270}]
    set tap_y   [expr {$strip_low + 270}]
    set reach_x [lmap side [list $west $east] {expr {[llength $side] > 0 ? [lindex $side 0 0] : $source_x}}]
    set trunk_x [expr {([lindex $reach_x 0] + [lindex $reach_x 1]) / 2}]
    set span    [expr {[tcl::mathfunc::max $trunk_x {*}$reach_x] - [tcl::mathfunc::min $trunk_x {*}$reach_x]}]
    set length  [expr {($span + $trunk_y - $tap_y) / double($dbu)}]
    lassign [new_repeater ${name}_trunk [repeater_for $length $repeater_sizes] $net] trunk trunk_net
    place_near $trunk $trunk_x $trunk_y $window
    set made 1

    foreach side [list $west $east] label {west east} {
        set feed $trunk_net
        for {set index 0} {$index < [llength $side]} {incr index} {
            lassign [lindex $side $index] x y iterm
            if {$index == [llength $side] - 1} {
                move_load $iterm $feed
                break
            }
            set next_x [lindex $side [expr {$index + 1}] 0]
            set length [expr {(abs($next_x - $x) + $tap_y - $y) / double($dbu)}]
            lassign [new_repeater ${name}_${label}_$index [repeater_for $length $repeater_sizes] $feed] tap feed
            place_near $tap $x $tap_y $window
            move_load $iterm $feed
            incr made
        }
    }
    return [list $made $trunk_x]
}

# The return bus: each launch register's output inverter stands beside it,
# and the inverter's net is chained to the slices. The identification, tag
# and valid registers are placed by the global placer near the counter
# SRAM, so their inverters are left to it as well, with the chain's source
# at the counter SRAM's read pins.
proc distribute_return_bus {} {
    global slice_master template_macro counter_macro macro_halo repeater_sizes \
        return_bus_pattern launch_inverter_sizes dbu
    set block [ord::get_db_block]
    set slices [find_masters_instances $slice_master]
    set strip_low  [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]
    set templates  [find_masters_instances $template_macro]
    set strip_high [tcl::mathfunc::min {*}[lmap inst $templates {[$inst getBBox] yMin}]]
    set die [$block getDieArea]
    set strip [list [$die xMin] $strip_low [$die xMax] $strip_high]
    set boxes [lsort -integer -index 0 [lmap inst $templates {list [[$inst getBBox] xMax] [[$inst getBBox] xMin]}]]
    set halo [um $macro_halo]
    set sram_box [[lindex $templates 0] getBBox]
    set channel [list [expr {[lindex $boxes 0 0] + $halo}] [$sram_box yMin] \
                      [expr {[lindex $boxes 1 1] - $halo}] [$sram_box yMax]]
    set counter [lindex [find_masters_instances $counter_macro] 0]
    set counter_x [[$counter getBBox] xMin]

    set chains 0
    set repeaters 0
    set beside 0
    foreach flop [$block getInsts] {
        if {![string match $return_bus_pattern [$flop getName]]} {
            continue
        }
        set output [$flop findITerm QN]
        set inverter ""
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
                set inverter [$iterm getInst]
            }
        }
        if {$inverter eq ""} {
            error "pre_place: no output inverter on [$flop getName]"
        }
        set net ""
        foreach iterm [$inverter getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        set placed [$flop isPlaced]
        if {$placed} {
            lassign [$flop getLocation] x y
            set source_x [expr {$x + [[$flop getMaster] getWidth] / 2}]
        } else {
            set source_x $counter_x
        }
        lassign [chain_to_slices $net return_bus_[incr chains] $source_x $strip] made trunk_x
        incr repeaters $made

        # The inverter drives the run down the channel and on to its trunk
        if {$placed} {
            set length [expr {($y - $strip_high + abs($trunk_x - $source_x)) / double($dbu)}]
            $inverter swapMaster [[ord::get_db] findMaster [repeater_for $length $launch_inverter_sizes]]
            place_near $inverter $source_x $y $channel
            incr beside
        }
    }
    puts "pre_place: $chains return-bus nets chained to the slices with $repeaters repeaters, $beside output inverters beside their launch registers"
    return $chains
}

# The top's own ports that reach every slice. The port buffer that
# placement adds stands at the pin, so the chain starts from the pin's x.
proc distribute_ports {ports} {
    global slice_master template_macro
    set block [ord::get_db_block]
    set slices [find_masters_instances $slice_master]
    set strip_low  [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]
    set strip_high [tcl::mathfunc::min {*}[lmap inst [find_masters_instances $template_macro] {[$inst getBBox] yMin}]]
    set die [$block getDieArea]
    set strip [list [$die xMin] $strip_low [$die xMax] $strip_high]
    set repeaters 0
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "pre_place: no port $port"
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set source_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr repeaters [lindex [chain_to_slices [$bterm getNet] port_$port $source_x $strip] 0]
    }
    puts "pre_place: [llength $ports] ports chained to the slices with $repeaters repeaters"
}

set ::pinned_insts {}
set launch_placed [place_launch_register]
if {$launch_placed != 512} {
    error "pre_place: $launch_placed launch flops placed, 512 expected"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
collect_rows
set chained [distribute_return_bus]
if {$chained != 547} {
    error "pre_place: $chained return-bus nets chained, 547 expected"
}
distribute_ports $spanning_ports
