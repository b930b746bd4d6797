# ============================================================================
# check_floorplan_ipf_top.tcl : slices, SRAMs and streaming pins of the top
# ============================================================================

set channel_limit 10.0

proc by_master {name} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Four slices at R0 in one row along the south edge, slice N the Nth from the
# west, with short ends and channels of at most 10 um
set slices [by_master $slice_master]
set row {}
set wrong {}
foreach inst $slices {
    set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    set box [$inst getBBox]
    lappend row [list [$box xMin] $index [$box xMax] [$box yMin] [$box yMax]]
    if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
        lappend wrong "[$inst getName]([$inst getOrient])"
    }
}
set row [lsort -integer -index 0 $row]
set order {}
set gaps {}
set bottoms {}
set previous [$die xMin]
foreach item $row {
    lassign $item x0 index x1 y0 y1
    lappend order $index
    lappend gaps [format %.3f [microns [expr {$x0 - $previous}]]]
    lappend bottoms $y0
    set previous $x1
}
lappend gaps [format %.3f [microns [expr {[$die xMax] - $previous}]]]
set widest [tcl::mathfunc::max {*}$gaps]
result [expr {[llength $slices] == 4 && ![llength $wrong]}] "slice orientation" \
    "[llength $slices] slices, not R0 or not fixed: [list $wrong]"
result [expr {$order eq {0 1 2 3} && [llength [lsort -unique $bottoms]] == 1}] "slice row" \
    "west to east [list $order], bottoms [list [lsort -unique $bottoms]]"
result [expr {$widest <= $channel_limit}] "slice channels" \
    "ends and channels [list $gaps] um, at most $channel_limit"

# The strip under the slices holds rows for the port buffers
set strip_rows 0
set slice_bottom [lindex $bottoms 0]
foreach db_row [$block getRows] {
    if {[[$db_row getBBox] yMax] <= $slice_bottom} {
        incr strip_rows
    }
}
result [expr {$strip_rows > 0}] "port buffer strip" \
    "[format %.2f [microns $slice_bottom]] um under the slices, $strip_rows row segments"

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The template pair at the middle of the north band, pins facing across a
# channel of at most 10 um, the counter SRAM beside them with its pins west
set templates [by_master $template_macro]
set counters  [by_master $counter_macro]
set slice_top 0
foreach inst $slices {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
}
set faults {}
if {[llength $templates] != 2 || [llength $counters] != 1} {
    lappend faults "expected 2 $template_macro and 1 $counter_macro"
} else {
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $templates]
    lassign $pair west east
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend faults "orientations [$west getOrient] [$east getOrient], MY and R0 expected"
    }
    set facing [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$facing > $channel_limit || $facing <= 0} {
        lappend faults [format "template channel %.2f um" $facing]
    }
    set centre [microns [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    if {abs($centre) > 5.0} {
        lappend faults [format "pair %.1f um off the middle" $centre]
    }
    set counter [lindex $counters 0]
    if {[$counter getOrient] ne "R0" || [[$counter getBBox] xMin] < [[$east getBBox] xMax]} {
        lappend faults "counter SRAM not east of the pair at R0"
    }
    foreach inst [concat $templates $counters] {
        set gap [microns [expr {[[$inst getBBox] yMin] - $slice_top}]]
        if {$gap < 0 || $gap > $channel_limit || ![$inst isFixed]} {
            lappend faults [format "%s %.2f um above the slices" [$inst getName] $gap]
        }
    }
}
result [expr {![llength $faults]}] "sram placement" "[join $faults {; }]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every rx and tx pin of the top stands directly below its slice pin, and
# every other pin is on the north edge
set misplaced {}
set checked 0
foreach inst $slices {
    set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(rx|tx)_(.*)$} $name -> prefix rest]} {
            continue
        }
        incr checked
        set bterm [$block findBTerm "${prefix}${index}_$rest"]
        if {$bterm eq "NULL"} {
            lappend misplaced "${prefix}${index}_$rest(missing)"
            continue
        }
        set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set slice_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set slice_x [expr {([$slice_box xMin] + [$slice_box xMax]) / 2}]
        if {$pin_x != $slice_x || [$pin_box yMin] != [$die yMin] || [[$pin_box getTechLayer] getName] ne $pin_layer} {
            lappend misplaced [$bterm getName]
        }
    }
}
result [expr {$checked == 2420 && ![llength $misplaced]}] "streaming pins" \
    "$checked checked below their slice pins, [llength $misplaced] not [lrange $misplaced 0 3]"

set off_north {}
set north 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(rx|tx)\d_} [$bterm getName]]} {
        continue
    }
    incr north
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMax] != [$die yMax]} {
        lappend off_north [$bterm getName]
    }
}
result [expr {![llength $off_north]}] "north pins" \
    "$north APB, clock, reset and test pins, [llength $off_north] off the north edge [lrange $off_north 0 3]"
