# ============================================================================
# pdn.tcl : top power grid, M1 to M9
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid and mesh
# ----------------------------------------------------------------------------

# The top's rows get the slice's M1 and M2 rails with M5 and M6 straps. M7
# straps at twice that pitch reach down to the M6 supply pins of the slices,
# and leave most M7 tracks to the signals over the slices. The M8 and M9 mesh
# carries power alone, with a strap of each rail under every bump column and
# row (35 um) and one between, and the M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch  0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch  0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 7.150 -pitch 17.5 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 7.150 -pitch 17.5 -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck's via spacing above M6 needs wider cut pitches than pdngen's own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The M7 straps that cross each slice drop onto its M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
    -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs have their supply rails on M4, under the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $template_macro $counter_macro] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/3_pdn_$net.rpt
}
write_db $::env(IPF_OUTPUT)
