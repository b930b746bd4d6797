# ============================================================================
# floorplan.tcl : top outline, slices, SRAMs, taps and pins
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl
source $root/flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Slice N is the Nth from the west, all at R0 on the strip of port buffers
set slices [find_masters_instances $slice_master]
if {[llength $slices] != 4} {
    error "floorplan: expected 4 $slice_master instances, found [llength $slices]"
}
set slice_master_box [list [[[lindex $slices 0] getMaster] getWidth] [[[lindex $slices 0] getMaster] getHeight]]
if {$slice_master_box ne [list [um $slice_width] [um $slice_height]]} {
    error "floorplan: the slice abstract is not $slice_width x $slice_height um"
}
foreach inst $slices {
    set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    set x [expr {$slice_end + $index * ($slice_width + $slice_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# The slice abstract blocks M1 to M6 over its rows only, which leaves a strip
# at each side of the slice open. The strips are blocked here, so that the
# top routes only on M7 over the slices.
foreach inst $slices {
    set box [$inst getBBox]
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 6} {
            continue
        }
        set west [expr {[$box xMin] + [$obstruction xMin]}]
        set east [expr {[$box xMin] + [$obstruction xMax]}]
        if {$west > [$box xMin]} {
            odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] $west [$box yMax]
        }
        if {$east < [$box xMax]} {
            odb::dbObstruction_create $block $layer $east [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# No top cell goes beside a slice, so the rows there are removed. The placer
# filled the channel between the middle slices with logic whose wires reached
# the slices' north pins only across the slices, where the top has no
# horizontal layer, and global routing overflowed there. A placement blockage
# instead left the taps of those rows outside any row. The strip under the
# slices keeps its rows for the port buffers.
set slice_bottom [um $slice_y]
set slice_top    [um [expr {$slice_y + $slice_height}]]
set removed_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $slice_bottom && [$box yMax] <= $slice_top} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
puts "floorplan: $removed_rows rows beside the slices removed"

# ----------------------------------------------------------------------------
# North band
# ----------------------------------------------------------------------------

# The two template SRAMs face each other at the middle, pins inward: the west
# one is mirrored so that its pins, on the west edge at R0, face east.
set templates [find_masters_instances $template_macro]
set counters  [find_masters_instances $counter_macro]
if {[llength $templates] != 2 || [llength $counters] != 1} {
    error "floorplan: expected 2 $template_macro and 1 $counter_macro"
}
set sram_width  [expr {[[[lindex $templates 0] getMaster] getWidth] / double($dbu)}]
set sram_y      [expr {$slice_y + $slice_height + $sram_gap}]
set middle      [expr {$die_width / 2}]
set west_x      [snap [expr {$middle - $sram_channel / 2 - $sram_width}] $macro_grid_x]
set east_x      [snap [expr {$middle + $sram_channel / 2}] $macro_grid_x]

place_macro -macro_name [[lindex $templates 0] getName] -location [list $west_x $sram_y] -orientation MY -exact
place_macro -macro_name [[lindex $templates 1] getName] -location [list $east_x $sram_y] -orientation R0 -exact

# The counter SRAM sits east of the pair, pins west toward the launch register
set counter_x [snap [expr {$east_x + $sram_width + $counter_channel}] $macro_grid_x]
place_macro -macro_name [[lindex $counters 0] getName] -location [list $counter_x $sram_y] -orientation R0 -exact
foreach inst [concat $templates $counters] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The strip under the slices and the rows beside the SRAMs are short, so the
# taps that the stock step leaves out are added by row.
tapcell \
    -distance       $tap_reach \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo
add_missing_taps $tap_master $tap_reach

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each streaming pin of the top stands directly below its slice pin, which the
# slice's rx_ or tx_ pin names with the slice number after the prefix.
set layer [[[ord::get_db] getTech] findLayer $pin_layer]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set south_count 0
foreach inst $slices {
    set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(rx|tx)_(.*)$} $name -> prefix rest]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name "${prefix}${index}_$rest" -layer $pin_layer \
            -location [list $x [expr {$pin_depth / 2}]] -pin_size [list $pin_width $pin_depth]
        incr south_count
    }
}
puts "floorplan: $south_count streaming pins below their slice pins"

# North edge: test and scan, clocks and resets, then APB, centred
set north {}
foreach pattern {scan_in* scan_en test_mode core_rst_n core_clk apb_clk apb_rst_n apb_p* irq scan_out*} {
    set names {}
    foreach term [$block getBTerms] {
        if {[string match $pattern [$term getName]] && [$term getSigType] ni {POWER GROUND}} {
            lappend names [$term getName]
        }
    }
    foreach name [lsort -dictionary $names] {
        if {$name ni $north} {
            lappend north $name
        }
    }
}
set track_grid [$block findTrackGrid $layer]
lassign [$track_grid getGridPatternX 0] origin lines step

# The scan pins of chains 4N to 4N+3 stand above slice N, whose chains they
# are, because from the middle of the edge the scan outputs of the outer
# slices missed setup by 45 ps after global routing. The rest sit in the
# middle.
proc place_north_row {names centre} {
    global die_width die_height dbu north_pitch origin step pin_layer pin_width pin_depth
    set start [expr {($centre - ([llength $names] - 1) * $north_pitch / 2) * $dbu}]
    set start [expr {$origin + round(($start - $origin) / $step) * $step}]
    foreach name $names {
        incr ::north_count
        place_pin -pin_name $name -layer $pin_layer \
            -location [list [expr {$start / double($dbu)}] [expr {$die_height - $pin_depth / 2}]] \
            -pin_size [list $pin_width $pin_depth]
        set start [expr {$start + round($north_pitch * $dbu)}]
    }
}
set north_count 0
foreach inst $slices {
    set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    set names {}
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set middle {}
    foreach name $north {
        if {$name ni $names} {
            lappend middle $name
        }
    }
    set north $middle
    set box [$inst getBBox]
    place_north_row $names [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
place_north_row $north [expr {$die_width / 2}]
puts "floorplan: $north_count pins on the north edge"

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

report_floorplan_summary $reports/2_floorplan.txt
write_db $::env(IPF_OUTPUT)
