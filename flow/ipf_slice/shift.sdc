# ============================================================================
# shift.sdc : slice constraints, scan shift mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scan flop takes SI, and the tester drives the reset directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every slice port is driven or loaded by a top cell close to the pin. The
# abstract is written with writing_abstract set and no driving cell on the
# clock port, because write_timing_model counts that cell into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::writing_abstract]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 2 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top gives every port 4.5 ns in shift and keeps about 200 ps for its own
# buffers and wires on each side of the slice, so every slice port gets 4.7 ns.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 4700 [all_inputs -no_clocks]
set_input_delay  {*}$core -min    0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 4700 [all_outputs]
set_output_delay {*}$core -min    0 [all_outputs]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# In test mode core_rst_n bypasses the synchronizer and drives the reset of
# every register directly. It is still an asynchronous pin, so its paths get a
# bound of one shift cycle from the pin, which includes the port delays of
# 4.7 ns at each end, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
