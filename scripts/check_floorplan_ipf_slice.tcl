# ============================================================================
# check_floorplan_ipf_slice.tcl : store macros, channels and halos of the slice
# ============================================================================

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# ----------------------------------------------------------------------------
# Macro list, orientation and status
# ----------------------------------------------------------------------------

set store {}
set others {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $store_macro} {
        lappend store $inst
    } else {
        lappend others [$inst getName]
    }
}
result [expr {[llength $store] == 8 && ![llength $others]}] "macro count" \
    "[llength $store] $store_macro, other macros [list $others]"

set wrong {}
foreach inst $store {
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "[$inst getName]([$inst getOrient],[$inst getPlacementStatus])"
    }
}
result [expr {![llength $wrong]}] "macro orientation" "R0 and fixed expected, [llength $wrong] not [lrange $wrong 0 3]"

# Inside the core, on the site grid and with the pins on M4 tracks
set off_grid {}
foreach inst $store {
    set box [$inst getBBox]
    set x [expr {[$box xMin] - [$core xMin]}]
    set y [expr {[$box yMin] - [$core yMin]}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    if {!$inside || $x % [um $site_width] || $y % [um $row_height] || [$box yMin] % [um 0.048]} {
        lappend off_grid [$inst getName]
    }
}
result [expr {![llength $off_grid]}] "macro grid" "[llength $off_grid] outside the core or off grid [lrange $off_grid 0 3]"

# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------

# Bank 1 above bank 0, and in each bank macro 3 at the west
set bank_top(0) 0
set bank_bottom(1) 1e12
set misplaced {}
array set column {}
foreach inst $store {
    lassign [store_position [$inst getName]] bank index
    set box [$inst getBBox]
    if {$bank == 0} {
        set bank_top(0) [expr {max($bank_top(0), [$box yMax])}]
    } else {
        set bank_bottom(1) [expr {min($bank_bottom(1), [$box yMin])}]
    }
    lappend column($bank) [list [$box xMin] $index]
}
foreach bank {0 1} {
    set indices {}
    foreach item [lsort -integer -index 0 $column($bank)] {
        lappend indices [lindex $item 1]
    }
    if {$indices ne {3 2 1 0}} {
        lappend misplaced "bank $bank west to east: $indices"
    }
}
if {$bank_bottom(1) < $bank_top(0)} {
    lappend misplaced "bank 1 not above bank 0"
}
result [expr {![llength $misplaced]}] "macro arrangement" \
    "two rows of four, bank 1 above bank 0, macro 3 west [join $misplaced {; }]"

# ----------------------------------------------------------------------------
# Pin channels and row halos
# ----------------------------------------------------------------------------

# West of each macro a channel of about 4 um free of other macros, and rows
# that stop at most the halo (plus part of a site) short of every macro edge
set narrow {}
set wide_halo {}
foreach inst $store {
    set box [$inst getBBox]
    set west_limit [$core xMin]
    foreach other $store {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMax] <= [$box xMin] && \
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            set west_limit [expr {max($west_limit, [$other_box xMax])}]
        }
    }
    set channel [microns [expr {[$box xMin] - $west_limit}]]
    if {$channel < $macro_channel - 0.5} {
        lappend narrow [format "%s %.2f um" [$inst getName] $channel]
    }

    set west_gap 1e9
    set east_gap 1e9
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} {
            continue
        }
        if {[$row_box xMax] <= [$box xMin]} {
            set west_gap [expr {min($west_gap, [$box xMin] - [$row_box xMax])}]
        }
        if {[$row_box xMin] >= [$box xMax]} {
            set east_gap [expr {min($east_gap, [$row_box xMin] - [$box xMax])}]
        }
    }
    foreach side {west east} {
        set gap [microns [set ${side}_gap]]
        if {$gap > $macro_halo + $site_width + 1e-6} {
            lappend wide_halo [format "%s %s %.3f um" [$inst getName] $side $gap]
        }
    }
}
result [expr {![llength $narrow]}] "macro pin channels" \
    "west channels of about $macro_channel um, [llength $narrow] narrower [lrange $narrow 0 3]"
result [expr {![llength $wide_halo]}] "row halos" \
    "rows within $macro_halo um of each macro side, [llength $wide_halo] farther [lrange $wide_halo 0 3]"

# No standard cell inside a macro or its halo. Global placement lets cells
# overlap macros until legalization, so this is judged once every cell stands
# on a row.
array set row_at {}
foreach db_row [$block getRows] {
    lappend row_at([[$db_row getBBox] yMin]) [[$db_row getBBox] xMin]
}
set off_rows 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![info exists row_at([[$inst getBBox] yMin])]} {
        incr off_rows
    }
}
if {$off_rows} {
    puts [format "%-4s %-28s %s" INFO "macro keep-out" \
        "$off_rows cells not yet on rows; the row halos above hold the keep-out until legalization"]
} else {
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $store {
            set macro_box [$macro getBBox]
            set keep [um [expr {$macro_halo - 0.001}]]
            if {[$box xMax] > [$macro_box xMin] - $keep && [$box xMin] < [$macro_box xMax] + $keep && \
                [$box yMax] > [$macro_box yMin] - $keep && [$box yMin] < [$macro_box yMax] + $keep} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    result [expr {![llength $intruders]}] "macro keep-out" \
        "[llength $intruders] cells inside a macro or its halo [lrange $intruders 0 3]"
}
