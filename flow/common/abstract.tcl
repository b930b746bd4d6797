# ============================================================================
# abstract.tcl : abstract LEF and timing model of the slice
# ============================================================================

# The constraints then leave the clock port without a driving cell
set ::writing_abstract 1
source $::env(IPF_ROOT)/flow/common/setup.tcl

# The routed slice is timed on its extracted parasitics, an earlier one on the
# placement estimate. Once the slice has its tree, its views carry the
# insertion that the top's tree balances.
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(IPF_SPEF)]} {
    read_spef $::env(IPF_SPEF)
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
if {[info exists ::env(IPF_TREE_BUILT)]} {
    read_constraints_after_tree
}

# One corner a session, so each view keeps its own clock-to-output
set output_dir [file dirname $::env(IPF_OUTPUT)]
set suffix [string tolower $corner]
write_timing_model -library_name ${level}_$suffix -cell_name $level $output_dir/${level}_$suffix.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $output_dir/$level.lef
}
