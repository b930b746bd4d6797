# ============================================================================
# final.tcl : fill, final database, DEF, netlist, parasitics and timing
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl
source $root/flow/common/stage_report.tcl

set output_dir [file dirname $::env(IPF_OUTPUT)]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells carry only the rails, so they go in after routing without a new
# route. The taps stay where the floorplan put them. Each fill cell is taken
# in every Vt flavour, because a gap takes the implant of its neighbours.
set fillers {}
foreach cell $fill_cells {
    foreach vt {L R SL} {
        lappend fillers [regsub {_[A-Z]+$} $cell _$vt]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db  $::env(IPF_OUTPUT)
write_def $output_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $output_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules. Each corner reads the SPEF on its
# own, or the fast corner keeps the slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output_dir/final.spef
foreach view $corners {
    read_spef -corner $view $output_dir/final.spef
}
read_constraints_after_tree
report_stage 10_final "extracted, rcx_patterns.rules"
report_design_area
