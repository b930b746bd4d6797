# ============================================================================
# settings.tcl : flow settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slice enters as its abstract, one view a corner. The make file names the
# folder, the routed slice's unless an earlier stage's is asked for.
set slice_abstract $root/build/flow/ipf_slice/abstract
if {[info exists ::env(IPF_SLICE_ABSTRACT)]} {
    set slice_abstract $::env(IPF_SLICE_ABSTRACT)
}
proc corner_macro_libs {view} {
    global platform slice_abstract
    return [list \
        $platform/lib/NLDM/fakeram7_256x256.lib \
        $platform/lib/NLDM/fakeram7_256x32.lib \
        $slice_abstract/ipf_slice_[string tolower $view].lib]
}
set macro_libs [corner_macro_libs $corner]
set slice_master    ipf_slice
set template_macro  fakeram7_256x256
set counter_macro   fakeram7_256x32

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}
set tap_master TAPCELL_ASAP7_75t_L
set tap_reach  25.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# From the floorplan section of the specification: four slices of 93.744 um
# in a row with 5 um at each end and channels of at most 10 um give the
# width, 5.184 + 4 x 93.744 + 3 x 9.072 + 5.184 = 412.560 um. The height is
# the port-buffer strip under the slices (6.48 um), the slice (95.04 um), the
# channel (8.64 um) and the north band with the 84 um template SRAMs, the top
# logic and the APB pins, 207.36 um in all, so the outline is 2:1. Sizes are
# multiples of 0.432 um across and 2.16 um up, as in the slice, so that the
# slice pins stay on the top's tracks.
set die_width       412.560
set die_height      207.360
set core_margin_y   1.080
set core_margin_x   0.432

set slice_width     93.744
set slice_height    95.040
set slice_end       5.184
set slice_channel   9.072
set slice_y         6.480

# North band: the template SRAMs face each other across one
# channel at the middle, the counter SRAM beside them with its own pin channel
set sram_channel    8.640
set sram_gap        8.640
set counter_channel 4.320
set macro_halo      0.5
set macro_grid_x    0.054
set macro_grid_y    2.160

# The return-bus launch register stands in the template channel, two columns
# against each SRAM beside its read pins (pre_place.tcl). The band below the
# SRAM pair is a soft placement blockage, which keeps the staging buffer out
# of it. The channel itself is blocked too only where launch_block_channel is
# 1; it is 0 here, so the global placer may use the channel's free rows.
set launch_register_pattern {u_arbiter.rsp_data*}
set launch_read_pin_pattern {rd_out*}
set launch_register_columns 2
set launch_block_channel    0

# Nets that reach all four slices run as repeater chains in the channel
# above the slices (pre_place.tcl). Each repeater is chosen from the length
# in um of the wire that it drives, and each launch register's output
# inverter from the length of its run down the template channel.
set return_bus_pattern      {u_arbiter.rsp_*}
set spanning_ports          {core_rst_n scan_en test_mode}
set repeater_sizes          {25 BUFx2_ASAP7_75t_L 75 BUFx4f_ASAP7_75t_L 140 BUFx6f_ASAP7_75t_L 1e9 BUFx8_ASAP7_75t_L}
set launch_inverter_sizes   {40 INVx2_ASAP7_75t_L 80 INVx3_ASAP7_75t_L 1e9 INVx4_ASAP7_75t_L}

# Pins: streaming pins directly below the slice pins, the rest on the north
set pin_layer       M5
set pin_gaps        {0.096 0.144}
set pin_depth       0.240
set pin_file        ""
set north_pitch     0.480

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_pin_layer M9
set top_supply_layer M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# One chain for each top clock, beside the slices' chains 0 to 15
set scan_groups     {core_clk {16} apb_clk {17}}
set scan_in_port    scan_in
set scan_out_port   scan_out
set scan_enable     scan_en
set scan_buffer     BUFx2_ASAP7_75t_L

# After the tree, chains are ordered by clock leaf, leaves in serpentine bands
# of this height in um
set scan_band       10.0

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# M7 is the only signal layer over the slices, M8 and M9 carry power
set place_density   0.50
set signal_layers   M2-M7
set clock_layers    M4-M7
set max_routing_layer M7

# Global-route capacity taken off each layer. With the platform's 0.25 the
# router spent over 30 minutes in its extra iterations on the channel between
# the template SRAMs, where the read data meets the launch register; with
# 0.10 it ends without overflow in 5 minutes. The top uses 9% of its tracks.
set route_adjustments {M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10}

# The return bus's nets reach four slices over about 300 um, and routes that
# the router leaves on the lower layers read far over the 320 ps slew limit.
# With -resistance_aware the router moves long nets to the upper layers: on
# the top of commit f28c44c, the global route read no pin over 320 ps at SS
# (36 before, up to 439.2 ps) and setup +44.2 ps (+34.2 before), without
# overflow.
set global_route_flags {-resistance_aware}

# Fill cells without signal metal, so that they go in after routing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The slice clock pins get a branch of their own, a balanced tree of buffers
# in the channel 2 um above the slices. The top's own registers hang on a
# trunk beside it, which is delayed once so that they meet the slices'
# registers, whose insertion the slice views give. Below that trunk the
# branches are built as in the slice. The SRAMs are clocked with the
# registers, because the grant reaches their address from the farthest slice
# in one cycle.
#
# A BUFx24 at the clock pin drives the roots of the slice branch and of the
# trunk, and the slice branch is built of BUFx24 and ends one level early,
# each last buffer driving two slice clock pins. Against BUFx16f levels ending
# at one pin each, this took the slice clock pins from 213.0 to 189.2 ps at SS
# at global route, with setup at SS from +38.9 to +56.0 ps and hold at FF
# from +7.6 to +13.5 ps (runs/clock_insertion.rst, section 4).
set clock_port             core_clk
set other_clock_ports      {apb_clk}
set block_masters          {ipf_slice}
set sram_clock_pins        {fakeram7_256x256 {clk} fakeram7_256x32 {clk}}
set sram_clock_level       leaf
set clock_wire_layer       M5
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_buffers          {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_branch_buffer    BUFx12_ASAP7_75t_R
set clock_delay_buffer     BUFx2_ASAP7_75t_SL
set clock_sram_buffer      BUFx12_ASAP7_75t_SL
set clock_block_buffer     BUFx24_ASAP7_75t_SL
set clock_block_offset     2.0
set clock_block_leaf       2
set clock_port_buffer      BUFx24_ASAP7_75t_SL
set clock_balance_step     16.0
set clock_port_lead        {south 0.0 north 0.0}
# Leaves are kept small. One of 29 registers over 40 um routed to 62 ps of
# clock-pin slew at TT, where 60 ps is the limit.
set clock_cluster_size     24
set clock_cluster_diameter 28
set clock_leaf_span        40.0
set clock_leaf_reach       5.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin           10.0
set hold_margin            5.0
set route_setup_margin     30.0
# The routed top read hold 20 ps worse at FF than its global route on the
# input ports that feed the slices' rx_tvalid pins (-5.7 ps after the route
# repair). A margin of 30 ps here, with the slew margin of 45% below, left
# the incremental global route after hold repair running for over 35
# minutes without an end, so both stay at the slice's values for now.
set route_hold_margin      15.0
set hold_cells             {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# Slew and capacitance are repaired 20% inside Liberty's limits. The routed
# top then read 162 pins over the 320 ps limit at SS, most of them on the
# return bus, whose INVx4 drivers reach four slices over 308 um (up to
# 411 ps on the extracted routes). A margin of 45% repaired 631 nets at
# global route, but the run did not end (see the hold margin above).
set slew_margin            20

# Detailed route: the router's passes end after pass 29. On the top of
# runs/final_run.rst the count stood at 2 from pass 21 to pass 63, an hour of
# passes, and the route fix then cleared them.
set detail_route_end_iter  30
