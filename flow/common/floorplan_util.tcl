# ============================================================================
# floorplan_util.tcl : procedures of the floorplan stages
# ============================================================================

# Round a position in um to the nearest multiple of a grid in um
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc um {value} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {round($value * $dbu)}]
}

# Instances of a master, sorted by name
proc find_masters_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Bank and macro index of a store macro, taken from its instance path
proc store_position {name} {
    if {[regexp {bank\D*?(\d+)} $name -> bank] && [regexp {mem\D*?(\d+)} $name -> index]} {
        return [list $bank $index]
    }
    set numbers [regexp -all -inline {\d+} $name]
    if {[llength $numbers] < 2} {
        error "floorplan: no bank and macro index in $name"
    }
    return [lrange $numbers end-1 end]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The stock tap step leaves rows that are short or cut by macros without a tap
# in reach. Add taps along each row until every site is within reach of one.
proc add_missing_taps {master_name reach} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set width  [$master getWidth]
    set reach  [um $reach]

    array set taps {}
    foreach inst [find_masters_instances $master_name] {
        set box [$inst getBBox]
        lappend taps([$box yMin]) [expr {[$box xMin] + $width / 2}]
    }

    set added 0
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set x0   [$box xMin]
        set x1   [$box xMax]
        set y    [$box yMin]
        set site [[$row getSite] getWidth]
        if {$x1 - $x0 < $width} {
            continue
        }
        set centres [expr {[info exists taps($y)] ? [lsort -integer $taps($y)] : {}}]

        # Walk east, keeping the first site that no tap covers yet
        set uncovered $x0
        lappend centres [expr {$x1 + 2 * $reach + $width}]
        foreach centre $centres {
            while {$centre - $reach > $uncovered && $uncovered < $x1} {
                set origin [expr {min($uncovered + $reach - $width / 2, $x1 - $width)}]
                set origin [expr {$x0 + (($origin - $x0) / $site) * $site}]
                set inst [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
                $inst setOrient [$row getOrient]
                $inst setLocation $origin $y
                $inst setPlacementStatus LOCKED
                set uncovered [expr {$origin + $width / 2 + $reach}]
            }
            set uncovered [expr {max($uncovered, $centre + $reach)}]
        }
    }
    puts "add_missing_taps: $added taps added"
    return $added
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin-order file: one "edge name" pair a line, west to east on each edge
proc read_pin_order {file_name} {
    set pins [dict create south {} north {} east {} west {}]
    set channel [open $file_name]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 2 || ![dict exists $pins [lindex $line 0]]} {
            close $channel
            error "read_pin_order: cannot read line '$line' of $file_name"
        }
        dict lappend pins [lindex $line 0] [lindex $line 1]
    }
    close $channel
    return $pins
}

# Pins of one edge in order, centred on the edge, on tracks of the pin layer,
# with the gaps of pin_gaps in turn
proc pin_offsets {count die_width} {
    global pin_layer pin_gaps
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $pin_layer]
    set grid  [$block findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin lines step
    set dbu   [$block getDbUnitsPerMicron]

    set span 0.0
    for {set i 0} {$i < $count - 1} {incr i} {
        set span [expr {$span + [lindex $pin_gaps [expr {$i % [llength $pin_gaps]}]]}]
    }
    set start [expr {($die_width - $span) / 2 * $dbu}]
    set start [expr {$origin + round(($start - $origin) / $step) * $step}]

    set offsets {}
    set x $start
    for {set i 0} {$i < $count} {incr i} {
        lappend offsets [expr {$x / double($dbu)}]
        set x [expr {$x + round([lindex $pin_gaps [expr {$i % [llength $pin_gaps]}]] * $dbu)}]
    }
    return $offsets
}

proc place_edge_pins {names edge die_width die_height} {
    global pin_layer pin_depth
    set layer [[[ord::get_db] getTech] findLayer $pin_layer]
    set width [expr {[$layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set y [expr {$edge eq "south" ? $pin_depth / 2 : $die_height - $pin_depth / 2}]
    foreach name $names x [pin_offsets [llength $names] $die_width] {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
            -pin_size [list $width $pin_depth]
    }
    puts "place_edge_pins: [llength $names] pins on the $edge edge"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc report_floorplan_summary {file_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set channel [open $file_name w]
    puts $channel [format "%-24s %10.3f x %.3f um" die \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $channel [format "%-24s %10.3f x %.3f um" core \
        [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            puts $channel [format "%-40s %-18s %-4s %9.3f %9.3f" [$inst getName] \
                [[$inst getMaster] getName] [$inst getOrient] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    close $channel
}
