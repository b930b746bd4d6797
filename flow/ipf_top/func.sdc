# ============================================================================
# func.sdc : top constraints, functional mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period   943 [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off and the reset synchronizers in use. The
# implementation flow leaves test_mode free, because electrical repair skips
# a net held constant: on the routed top the port's net, 308 um wide to nine
# pins, read 438 ps of slew at SS against 320 ps. No path is timed from it
# there, since sign-off holds it by case analysis in every mode.
# With test_mode free, the synchronizers' test bypass also lets the raw resets
# reach the output registers' asynchronous resets, and through them the APB
# outputs (33 endpoints at -3.46 ns after the tree); case analysis cuts that
# leg in every sign-off mode, so the flow does not time it either.
if {![info exists ::flow_scan_en_free]} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_false_path -from [get_ports test_mode]
    set_false_path -from [get_ports {core_rst_n apb_rst_n}] -to [all_outputs]
}

# The implementation flow sets flow_scan_en_free and leaves scan_en free, so
# that its tree is built and the shift paths are repaired for hold. Its paths
# then get the ten core cycles that the 10 ns shift clock gives them. Its
# paths into apb_clk registers would otherwise take the one-cycle crossing
# bound below, which shift never uses, so they get the ten cycles as a bound.
if {![info exists ::flow_scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold   9 -from [get_ports scan_en]
    set_max_delay 9430 -from [get_ports scan_en] -to [get_clocks apb_clk]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The template and counter SRAMs have a typical view only, so they get twice
# the margin.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set rx_inputs  [get_ports {rx*_tdata[*] rx*_tkeep[*] rx*_tuser[*] rx*_tlast rx*_tvalid}]
set rx_outputs [get_ports rx*_tready]
set tx_outputs [get_ports {tx*_tdata[*] tx*_tkeep[*] tx*_tuser tx*_tlast tx*_tvalid}]
set tx_inputs  [get_ports tx*_tready]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# Chains 0 to 16 shift on core_clk, chain 17 on apb_clk (specification,
# Scan and clock gating), so chain 17's ports are budgeted on apb_clk. On
# core_clk, its input had no hold check to the apb_clk registers, and the
# flow left its first flop short of hold in the shift mode.
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 17} {incr bit} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_inputs  [concat [get_ports {core_rst_n test_mode scan_en}] [get_ports $core_scan_in]]
set core_outputs [get_ports $core_scan_out]
set apb_side_inputs  [get_ports {apb_rst_n scan_in[17]}]
set apb_side_outputs [get_ports {irq scan_out[17]}]

# The packet buffer abuts the ingress pins, and the MAC sits across a channel
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $rx_inputs
set_load 2 $rx_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $tx_inputs
set_load 5 $tx_outputs

# APB, clocks, resets and test pins. The timing models are written with
# writing_abstract set and no driving cell on the clock ports, because
# write_timing_model counts that cell into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $apb_inputs $core_inputs $apb_side_inputs]
if {![info exists ::writing_abstract]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk apb_clk}]
}
set_load 5 [concat $apb_outputs $core_outputs $apb_side_outputs]

# The standard cells' 320 ps transition limit also holds at the slices' input
# pins, which their timing views leave without a limit. The return bus and the
# reset reach the four slices over about 300 um, and their far pins read up
# to 696 ps at global route without it.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_clk]

# Ingress and egress
set_input_delay  {*}$core -max 380 $rx_inputs
set_input_delay  {*}$core -min   0 $rx_inputs
set_output_delay {*}$core -max 380 $rx_outputs
set_output_delay {*}$core -min   0 $rx_outputs
set_output_delay {*}$core -max 470 $tx_outputs
set_output_delay {*}$core -min   0 $tx_outputs
set_input_delay  {*}$core -max 470 $tx_inputs
set_input_delay  {*}$core -min   0 $tx_inputs

# APB
set_input_delay  {*}$apb -max 4500 $apb_inputs
set_input_delay  {*}$apb -min    0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min    0 $apb_outputs

# Resets, interrupt and test pins at 40% of their clock
set_input_delay  {*}$core -max  378 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max  378 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs
set_input_delay  {*}$apb  -max 4000 $apb_side_inputs
set_input_delay  {*}$apb  -min    0 $apb_side_inputs
set_output_delay {*}$apb  -max 4000 $apb_side_outputs
set_output_delay {*}$apb  -min    0 $apb_side_outputs

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The APB request and the core acknowledge cross through two-stage
# synchronizers, and the data beside them is held until the other side has
# seen the handshake. Every crossing path is bounded by one core cycle, so the
# data settles before the synchronized handshake can sample it, and has no
# hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Both resets assert asynchronously and release through synchronizers, so
# their paths are bounded by two cycles of their own clock from the pin, port
# delays included, and have no hold check. The bound also covers the paths on
# which a synchronizer's asynchronous set forces rxN_tready (core_rst_n) or
# apb_pready (apb_rst_n) low. OpenSTA times that arc only with its preset and
# clear arcs enabled, so scripts/flat_timing enables them and checks those
# paths.
set_max_delay 1886 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
