# ============================================================================
# check_channels.tcl : channel widths between the slices and the north band
# ============================================================================

read_db $::env(IPF_INPUT)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master $::env(IPF_SLICE_MASTER)
set limit  10.0
set failures 0

proc result {ok item width detail} {
    global failures limit
    if {!$ok} {
        incr failures
    }
    puts [string trimright [format "%-4s %-34s %8.3f um  at most %.0f  %s" \
        [expr {$ok ? "PASS" : "FAIL"}] $item $width $limit $detail]]
}

# ----------------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------------

set slices {}
set others {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getName] eq $master} {
        lappend slices $inst
    } else {
        lappend others $inst
    }
}
if {[llength $slices] < 2} {
    puts "FAIL [llength $slices] instances of $master, so there is no channel to measure"
    puts "CHECK CHANNELS FAIL"
    exit 1
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]

# Adjacent slices must face each other, so their boxes overlap in y
set row_top 0
set previous ""
foreach inst $slices {
    set box [$inst getBBox]
    set row_top [expr {max($row_top, [$box yMax])}]
    if {$previous ne ""} {
        set left [$previous getBBox]
        set width [expr {([$box xMin] - [$left xMax]) / double($dbu)}]
        set facing [expr {[$box yMin] < [$left yMax] && [$left yMin] < [$box yMax]}]
        result [expr {$facing && $width >= 0 && $width <= $limit}] \
            "[$previous getName] to [$inst getName]" $width [expr {$facing ? "" : "not in one row"}]
    }
    set previous $inst
}

# ----------------------------------------------------------------------------
# North band
# ----------------------------------------------------------------------------

# The band starts at the lowest macro or hard block above the slice row
set lowest ""
foreach inst $others {
    set bottom [[$inst getBBox] yMin]
    if {$bottom >= $row_top && ($lowest eq "" || $bottom < [[$lowest getBBox] yMin])} {
        set lowest $inst
    }
}
if {$lowest eq ""} {
    puts "FAIL no macro or block above the slice row, so the north band cannot be found"
    incr failures
} else {
    set width [expr {([[$lowest getBBox] yMin] - $row_top) / double($dbu)}]
    result [expr {$width <= $limit}] "slice row to north band" $width "([$lowest getName])"
}

puts [expr {$failures ? "CHECK CHANNELS FAIL ($failures)" : "CHECK CHANNELS PASS"}]
exit [expr {$failures ? 1 : 0}]
