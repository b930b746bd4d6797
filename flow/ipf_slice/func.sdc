# ============================================================================
# func.sdc : slice constraints, functional mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# The implementation flow sets flow_scan_en_free and leaves scan_en free, so
# that its tree is built and the shift paths are repaired for hold. Its paths
# then get the ten core cycles that the 10 ns shift clock gives them.
if {![info exists ::flow_scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold   9 -from [get_ports scan_en]
}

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

# The slice budgets follow from the top's. Each rx_ and tx_ pin of the top
# stands directly below its slice pin, with one port buffer in the strip
# between them, which takes 60 ps with its wires:
#   rx_ inputs and rx_tready    380 ps at the top pin + 60 ps = 440 ps
#   tx_ outputs and tx_tready   470 ps at the top pin + 60 ps = 530 ps
# The north pins face the top's north band. The template return flies about
# 250 um from its launch register beside the SRAMs, and the request passes the
# arbiter before the SRAM address, so each tpl_ path keeps 60% of the cycle
# (566 ps) outside the slice. The slice then has 943 - 566 - 30 = 347 ps from
# its register to the pin, or from the pin to its register, for a clock to
# output and a buffer, or a buffer and a setup time. The evt_, cfg_, scan and
# reset pins face the same band and take the same budget.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Ingress
set rx_inputs [get_ports {rx_tdata[*] rx_tkeep[*] rx_tuser[*] rx_tlast rx_tvalid}]
set_input_delay  {*}$core -max 440 $rx_inputs
set_input_delay  {*}$core -min   0 $rx_inputs
set_output_delay {*}$core -max 440 [get_ports rx_tready]
set_output_delay {*}$core -min   0 [get_ports rx_tready]

# Egress
set tx_outputs [get_ports {tx_tdata[*] tx_tkeep[*] tx_tuser tx_tlast tx_tvalid}]
set_output_delay {*}$core -max 530 $tx_outputs
set_output_delay {*}$core -min   0 $tx_outputs
set_input_delay  {*}$core -max 530 [get_ports tx_tready]
set_input_delay  {*}$core -min   0 [get_ports tx_tready]

# Template request and return
set tpl_inputs  [get_ports {tpl_rsp_valid tpl_rsp_tag[*] tpl_rsp_id[*] tpl_rsp_data[*]}]
set tpl_outputs [get_ports {tpl_req_valid tpl_req_tunnel[*]}]
set_input_delay  {*}$core -max 566 $tpl_inputs
set_input_delay  {*}$core -min   0 $tpl_inputs
set_output_delay {*}$core -max 566 $tpl_outputs
set_output_delay {*}$core -min   0 $tpl_outputs

# Events and configuration
set_output_delay {*}$core -max 566 [get_ports evt_*]
set_output_delay {*}$core -min   0 [get_ports evt_*]
set_input_delay  {*}$core -max 566 [get_ports cfg_*]
set_input_delay  {*}$core -min   0 [get_ports cfg_*]

# Reset and test
set test_inputs [get_ports {core_rst_n test_mode scan_en scan_in[*]}]
set_input_delay  {*}$core -max 566 $test_inputs
set_input_delay  {*}$core -min   0 $test_inputs
set_output_delay {*}$core -max 566 [get_ports scan_out[*]]
set_output_delay {*}$core -min   0 [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# core_rst_n asserts asynchronously. It reaches the synchronizer's set pins
# and, through the synchronizer's asynchronous set, rx_tready. Its paths get a
# bound of two core cycles from the pin in place of a single-cycle check, and
# no hold check. The path to rx_tready passes the set arc, which OpenSTA
# leaves untimed by default; the top's flat timing enables it and holds the
# whole path from the top's pin to the bound.
set_max_delay 1886 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
