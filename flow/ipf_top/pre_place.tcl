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
# repair may resize it and the detailed placer legalizes it. Soft placement
# blockages over the channel and over the band below the SRAM pair keep the
# global placer's cells out of both, while the detailed placer, which ignores soft
# blockages, can still legalize repair and hold buffers into them.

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

    # The soft blockages: the channel, and the band between the slices and the
    # two SRAMs below them. With the band blocked only 4 um either side of the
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

set ::pinned_insts {}
set launch_placed [place_launch_register]
if {$launch_placed != 512} {
    error "pre_place: $launch_placed launch flops placed, 512 expected"
}
