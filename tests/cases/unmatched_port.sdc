# ============================================================================
# unmatched_port.sdc : constraints naming a port that the slice lacks
# ============================================================================

create_clock -name core_clk -period 943 [get_ports core_clk]
set_input_delay -clock core_clk -max 440 [get_ports rx_tdata_missing]
