# ============================================================================
# abstract.tcl : abstract LEF and timing model of the placed slice
# ============================================================================

# The constraints then leave the clock port without a driving cell
set ::writing_abstract 1
source $::env(IPF_ROOT)/flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# One corner a session, so each view keeps its own clock-to-output
set output_dir [file dirname $::env(IPF_OUTPUT)]
set suffix [string tolower $corner]
write_timing_model -library_name ${level}_$suffix -cell_name $level $output_dir/${level}_$suffix.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $output_dir/$level.lef
}
