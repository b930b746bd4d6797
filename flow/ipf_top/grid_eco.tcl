# ============================================================================
# grid_eco.tcl : top supply grid reinforced on the routed top
# ============================================================================
#
# The routed top read 4.1% of static drop on VDD and 3.7% on VSS, against
# its 1.5% share, once each slice's load was spread over its supply straps
# (scripts/check_top_ir). With one layer at a time set to no resistance, the
# M7 straps at 10.8 um, the slices' M6 straps between them, and the 1.6 um
# M8 and M9 straps each held a third to a half of it. This stage reinforces
# the grid on the routed top with M7 straps at 1.62 um over the slices and
# M8 and M9 straps of 2 um at 6 um.
#
# pdngen builds a whole grid, so the new grid is built and then merged with
# the old one, so that no supply metal grows where signals run. Over the
# slices, where the top has no signal wire on M7 (checked below), the new M7
# straps and their vias are taken, cut to the slice's outline. Elsewhere the
# old grid up to M7 stays, less the old M7 straps' runs over the slices, and
# a new M7 to M8 via is kept only on kept M7. M8 and M9, which carry no
# signal, are taken new.

source $::env(IPF_ROOT)/flow/common/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply shapes
# ----------------------------------------------------------------------------

# Every supply shape of the block: net, kind, layer or via, bottom and top
# layer names, rectangle, place of a via, shape type
proc supply_shapes {block} {
    set shapes {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend shapes [list $name via $via [[$via getBottomLayer] getName] \
                        [[$via getTopLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                        [$box getViaXY] [$box getWireShapeType]]
                } else {
                    set layer [$box getTechLayer]
                    lappend shapes [list $name wire $layer [$layer getName] [$layer getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {} \
                        [$box getWireShapeType]]
                }
            }
        }
    }
    return $shapes
}
proc remove_supply_wires {block} {
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

# The slice whose outline holds a point, or none
proc slice_at {x y} {
    global slice_boxes
    foreach box $slice_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return $box
        }
    }
    return {}
}
proc inside_slice {rect} {
    lassign $rect x0 y0 x1 y1
    set box [slice_at $x0 $y0]
    return [expr {$box ne {} && $x1 <= [$box xMax] && $y1 <= [$box yMax]}]
}
proc intersect {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}
proc point_in {x y rect} {
    lassign $rect x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# ----------------------------------------------------------------------------
# Room for the new straps
# ----------------------------------------------------------------------------

set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slice_boxes [$inst getBBox]
    }
}

# Signal wires on M7 over a slice, or on M8 and M9 anywhere, from each net's
# wire: a segment joins two points of one path on one layer
proc crosses_slice {x0 y0 x1 y1} {
    global slice_boxes
    foreach box $slice_boxes {
        if {max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax]
            && max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set blocked {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [[$decoder getLayer] getName]
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$layer in {M8 M9}} {
                lappend blocked "[$net getName] on $layer"
            } elseif {$layer eq "M7" && [llength $previous] == 3 && [lindex $previous 2] eq "M7"
                      && [crosses_slice [lindex $previous 0] [lindex $previous 1] $x $y]} {
                lappend blocked "[$net getName] on M7 at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
            }
            set previous [list $x $y $layer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            if {[llength $previous] == 3} {
                lset previous 2 $layer
            }
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        }
    }
}
if {[llength $blocked] > 0} {
    error "grid_eco: [llength $blocked] signal wires where the new straps go, [lindex $blocked 0] first"
}
puts "grid_eco: no signal wire on M7 over the slices, none on M8 and M9"

# ----------------------------------------------------------------------------
# New grid
# ----------------------------------------------------------------------------

set old_shapes [supply_shapes $block]
remove_supply_wires $block
foreach name {VDD VSS} {
    foreach bterm [[$block findNet $name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Rows, M5 and M6 as built by the grid stage
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch  0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch  0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000

# M8 and M9 at 2 um, the layers' widest, one strap of each rail every 6 um.
# Straps this long need 1 um of spacing (M8.S.8, M9.S.8).
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch  6.0 -offset 3.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch  6.0 -offset 3.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over each slice, M7 straps one pitch apart cross its M6 supply pins and
# rise to M8. They keep the core straps' width, since M7 may be at most
# 0.64 um wide (M7.W.2).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
    -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.266 -pitch 1.62 -offset 0.6
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# SRAMs as built by the grid stage
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $template_macro $counter_macro] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
set new_shapes [supply_shapes $block]
remove_supply_wires $block

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

set wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
                       VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
set counts [dict create]
proc add_wire {net layer rect type} {
    global wires counts
    lassign $rect x0 y0 x1 y1
    odb::dbSBox_create [dict get $wires $net] $layer $x0 $y0 $x1 $y1 $type
    dict incr counts "[$layer getName] wires"
}
proc add_via {net via place type} {
    global wires counts
    lassign $place x y
    odb::dbSBox_create [dict get $wires $net] $via $x $y $type
    dict incr counts "[[$via getBottomLayer] getName] to [[$via getTopLayer] getName] vias"
}

# Old rails, straps and vias up to M6, outside the slices
foreach shape $old_shapes {
    lassign $shape net kind object bottom top rect place type
    if {$kind eq "wire" && $bottom ni {M7 M8 M9} && ![inside_slice $rect]} {
        add_wire $net $object $rect $type
    } elseif {$kind eq "via" && $top ni {M7 M8 M9} && [slice_at {*}$place] eq {}} {
        add_via $net $object $place $type
    }
}

# M7: the new straps over each slice, cut to its outline, and the old ones
# elsewhere, cut off one M7 spacing short of each slice that they cross
set slice_gap [expr {round(0.072 * $dbu)}]
proc outside_slices {rect} {
    global slice_boxes slice_gap
    set pieces [list $rect]
    foreach box $slice_boxes {
        set next {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} {
                lappend next $piece
                continue
            }
            if {$y0 < [$box yMin] - $slice_gap} {
                lappend next [list $x0 $y0 $x1 [expr {[$box yMin] - $slice_gap}]]
            }
            if {$y1 > [$box yMax] + $slice_gap} {
                lappend next [list $x0 [expr {[$box yMax] + $slice_gap}] $x1 $y1]
            }
        }
        set pieces $next
    }
    return $pieces
}
set kept_m7 [dict create VDD {} VSS {}]
set m7_pieces {}
foreach shape $new_shapes {
    lassign $shape net kind object bottom top rect place type
    if {$kind eq "wire" && $bottom eq "M7"} {
        lassign $rect x0 y0 x1 y1
        set slice [slice_at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {$slice ne {}} {
            lappend m7_pieces [list $net $object [intersect $rect [list [$slice xMin] [$slice yMin] [$slice xMax] [$slice yMax]]] $type]
        }
    }
}
foreach shape $old_shapes {
    lassign $shape net kind object bottom top rect place type
    if {$kind eq "wire" && $bottom eq "M7"} {
        foreach piece [outside_slices $rect] {
            lappend m7_pieces [list $net $object $piece $type]
        }
    }
}
foreach item $m7_pieces {
    lassign $item net object piece type
    lassign $piece x0 y0 x1 y1
    if {$piece eq {} || max($x1 - $x0, $y1 - $y0) < 2 * min($x1 - $x0, $y1 - $y0)} {
        continue
    }
    add_wire $net $object $piece $type
    dict lappend kept_m7 $net $piece
}

# M6 to M7 vias, old outside the slices and new over them, and new M7 to M8
# vias, each on kept M7 (which runs north and south) along its whole
# length. An M7 to M8 via is as long as the M8 strap is wide, so a cut
# strap can leave it standing out.
proc on_kept_m7 {net rect place} {
    global kept_m7
    lassign $place x y
    lassign $rect - y0 - y1
    foreach piece [dict get $kept_m7 $net] {
        if {[point_in $x $y $piece] && $y0 >= [lindex $piece 1] && $y1 <= [lindex $piece 3]} {
            return 1
        }
    }
    return 0
}
foreach shape $old_shapes {
    lassign $shape net kind object bottom top rect place type
    if {$kind eq "via" && $bottom eq "M6" && [slice_at {*}$place] eq {} && [on_kept_m7 $net $rect $place]} {
        add_via $net $object $place $type
    }
}
foreach shape $new_shapes {
    lassign $shape net kind object bottom top rect place type
    if {$kind eq "wire" && $bottom in {M8 M9}} {
        add_wire $net $object $rect $type
    } elseif {$kind eq "via" && $bottom eq "M8"} {
        add_via $net $object $place $type
    } elseif {$kind eq "via" && (($bottom eq "M6" && [slice_at {*}$place] ne {}) || $bottom eq "M7")
              && [on_kept_m7 $net $rect $place]} {
        add_via $net $object $place $type
    }
}
dict for {item count} $counts {
    puts "grid_eco: $count $item"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/9_grid_eco_$net.rpt
}
write_db $::env(IPF_OUTPUT)
