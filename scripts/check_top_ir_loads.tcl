# ============================================================================
# check_top_ir_loads.tcl : slice load cells over the slices' supply pins
# ============================================================================
# Environment: IPF_INPUT (top database), IPF_DATA (Tcl written by
# scripts/check_top_ir), IPF_OUTPUT (database to write), IPF_LOAD_WATTS

read_db $::env(IPF_INPUT)
source $::env(IPF_DATA)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slice load
# ----------------------------------------------------------------------------

# The solver draws an instance's whole current at the centre of its supply
# pin rectangles, tied together. The slice's pins are M6 straps across its
# full width, so its current would all be drawn on its middle line. Its own
# sign-off feeds it over those straps, so the drop along them belongs here.
# Each slice therefore leaves the supply nets, and its straps are tiled with
# load cells of one piece each: a macro's power goes to the pieces over it,
# where the macro grid's M5 straps take it off the M6 straps, and the
# standard cells' power is shared by every piece. The cells are written to
# a database of their own, since the timing network only knows the cells of
# a database that it reads.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices $inst
    }
}
if {[llength $slices] == 0} {
    error "no instance of $slice_master"
}

set library [odb::dbLib_create $db ir_load $tech]
set piece   [expr {round($piece_um * $dbu)}]
set channel [open $::env(IPF_LOAD_WATTS) w]
puts $channel "set load_watts \{"
foreach rail {VDD VSS} {
    set net      [$block findNet $rail]
    set sig_type [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]

    # The slice's strap rectangles of this rail, in its own coordinates
    set straps {}
    foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
        if {[$mterm getSigType] ne $sig_type} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    error "slice supply pin on [[$box getTechLayer] getName], not M6"
                }
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set strap_height [expr {[lindex $straps 0 3] - [lindex $straps 0 1]}]

    set master [odb::dbMaster_create $library ir_load_$rail]
    $master setType CORE
    $master setWidth $piece
    $master setHeight $strap_height
    set load_pin [odb::dbMPin_create [odb::dbMTerm_create $master $rail INOUT $sig_type]]
    odb::dbBox_create $load_pin [$tech findLayer M6] 0 0 $piece $strap_height
    $master setFrozen

    # Pieces of each strap, and the macro under each piece's centre
    set pieces {}
    set over_macro [dict create]
    foreach strap $straps {
        lassign $strap x_low y_low x_high y_high
        for {set x $x_low} {$x + $piece <= $x_high} {incr x $piece} {
            set centre_x [expr {($x + $piece / 2.0) / $dbu}]
            set centre_y [expr {($y_low + $y_high) / 2.0 / $dbu}]
            set over -1
            for {set index 0} {$index < [llength $macros]} {incr index} {
                lassign [lindex $macros $index] macro_x_low macro_y_low macro_x_high macro_y_high
                if {$centre_x >= $macro_x_low && $centre_x <= $macro_x_high
                    && $centre_y >= $macro_y_low && $centre_y <= $macro_y_high} {
                    set over $index
                }
            }
            lappend pieces [list $x $y_low $over]
            dict incr over_macro $over
        }
    }
    for {set index 0} {$index < [llength $macros]} {incr index} {
        if {![dict exists $over_macro $index]} {
            error "no $rail strap piece over the slice's macro $index"
        }
    }

    set total 0.0
    foreach inst $slices {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net} {
                $iterm disconnect
            }
        }
        # The slices stand unturned (R0)
        if {[$inst getOrient] ne "R0"} {
            error "[$inst getName] is turned [$inst getOrient]"
        }
        lassign [$inst getLocation] origin_x origin_y
        set count 0
        foreach item $pieces {
            lassign $item x y over
            set name "ir_load_${rail}_[$inst getName]_$count"
            set load [odb::dbInst_create $block $master $name]
            $load setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
            $load setPlacementStatus FIRM
            [$load findITerm $rail] connect $net
            set power [expr {$cell_watts / [llength $pieces]}]
            if {$over >= 0} {
                set power [expr {$power + $macro_watts / [dict get $over_macro $over]}]
            }
            puts $channel "$name $power"
            set total [expr {$total + $power}]
            incr count
        }
    }
    puts [format "slice load %s: %d slices, %d pieces of %.2f um each, %.2f mW a slice" \
        $rail [llength $slices] [llength $pieces] $piece_um [expr {$total / [llength $slices] * 1e3}]]
}
puts $channel "\}"
close $channel
write_db $::env(IPF_OUTPUT)
puts "CHECK TOP IR LOADS DONE"
