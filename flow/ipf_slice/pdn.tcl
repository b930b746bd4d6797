# ============================================================================
# pdn.tcl : slice power grid, M1 to M6
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl
source $root/flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. The M6 straps at 5.4 um are the slice's
# supply pins, so the top reaches them from its M7 straps.
#
# The M1 and M2 rails are thin (about 28 ohm/um together), so a clock buffer
# 2 um from the nearest M5 strap drops 4 mV on them alone. The clock buffers
# of the register files stand in the 4 um channels west of each macro, so the
# M5 straps follow the macro columns: one pair at the west side of every
# channel and at half the column pitch between, and a second pair at the east
# side of every channel, beside the macro pins.
set store_macros [find_masters_instances $store_macro]
set column_x {}
foreach inst $store_macros {
    lappend column_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
}
set column_x     [lsort -real -unique $column_x]
set column_pitch [expr {[lindex $column_x 1] - [lindex $column_x 0]}]
set core_x       [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_macro  [lindex $column_x 0]

set strap_width   0.120
set strap_spacing 0.072
set strap_inset   [expr {$macro_halo + 0.3 + $strap_width / 2}]
set channel_west  [expr {$first_macro - $macro_channel + $strap_inset}]
set channel_east  [expr {$first_macro - $strap_inset - $strap_width - $strap_spacing}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {$column_pitch / 2}] -offset [expr {fmod($channel_west - $core_x, $column_pitch / 2)}]
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $column_pitch -offset [expr {fmod($channel_east - $core_x, $column_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The register files have their supply rails on M4. Each macro gets M5
# straps of its own at 1.08 um, clear of the pins on its west edge, which drop
# onto those rails and rise to the M6 straps.
define_pdn_grid -name store -voltage_domains CORE -macro -cells $store_macro \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid store -layer M5 -width $strap_width -spacing 0.420 -pitch 1.08 -offset 1.2
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/3_pdn_$net.rpt
}
write_db $::env(IPF_OUTPUT)
