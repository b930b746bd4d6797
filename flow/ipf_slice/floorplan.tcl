# ============================================================================
# floorplan.tcl : slice outline, macros, taps and pins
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
# Payload store
# ----------------------------------------------------------------------------

# Bank b, macro k holds bytes 8k to 8k+7 of the lines of bank b. Macro 3 holds
# the most significant bytes, so it goes west, as the byte lanes do at the pins.
set macros [find_masters_instances $store_macro]
if {[llength $macros] != 8} {
    error "floorplan: expected 8 $store_macro instances, found [llength $macros]"
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

set column_pitch [expr {$macro_channel + $macro_width}]
set store_width  [expr {4 * $column_pitch}]
set bank_pitch   [expr {ceil($macro_height / $macro_grid_y) * $macro_grid_y}]
set store_height [expr {$bank_pitch + $macro_height}]
set store_x      [expr {($die_width - $store_width) / 2}]
set store_y      [snap [expr {($die_height - $store_height) / 2}] $macro_grid_y]

foreach inst $macros {
    lassign [store_position [$inst getName]] bank index
    set column [expr {3 - $index}]
    set x [snap [expr {$store_x + $macro_channel + $column * $column_pitch}] $macro_grid_x]
    set y [expr {$store_y + $bank * $bank_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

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

set pins [read_pin_order $pin_file]
place_edge_pins [dict get $pins south] south $die_width $die_height
place_edge_pins [dict get $pins north] north $die_width $die_height

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

report_floorplan_summary $reports/2_floorplan.txt
write_db $::env(IPF_OUTPUT)
