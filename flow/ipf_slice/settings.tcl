# ============================================================================
# settings.tcl : flow settings of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The register file has one typical view, read at every corner
proc corner_macro_libs {view} {
    global platform
    return [list $platform/lib/NLDM/fakeregfile_64x64.lib]
}
set macro_libs  [corner_macro_libs $corner]
set store_macro fakeregfile_64x64

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}
set tap_master TAPCELL_ASAP7_75t_L
set tap_reach  25.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows the sizing rule of the floorplan section of the
# specification, applied to the first synthesis of the slice (2,634 um2 of
# standard cells, where the plan assumed 2,460 um2 for 91 x 91 um). Scan
# (1.10) and the growth through placement, tree and repair (1.16) take it to
# 3,361 um2, and the hold buffers of the eight macros (five a macro input) add
# about 230 um2. At 52% that needs 6,906 um2 of rows, and the eight macros
# take 8 x 8.36 x 28.0 = 1,873 um2, so the core is about 8,780 um2, or
# 93.7 um square. The width is a multiple of 0.432 um (site and M5 pitch) and
# the height of 2.16 um (row and M4 pitch), so the macro pins and the slice
# pins stand on tracks wherever the slice is placed. The routed slice sets
# the final figure.
set die_width       93.744
set die_height      95.040

# Rows stop 1.08 um short of the pin edges, so the M5 straps end before the
# pins, and 0.432 um short of the side edges.
set core_margin_y   1.080
set core_margin_x   0.432

# Payload store: two rows of four macros, bank 1 above bank 0, each macro with
# its pin channel on its west side
set macro_channel   4.0
set macro_halo      0.5
set macro_grid_x    0.054
set macro_grid_y    2.160

# Pins: 0.096 and 0.144 um apart in turn on M5, which is 0.12 um on average
set pin_layer       M5
set pin_gaps        {0.096 0.144}
set pin_depth       0.240
set pin_file        $root/flow/ipf_slice/pin_order.txt

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_pin_layer M6
set top_supply_layer M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Four chains on core_clk, numbered as the slice's scan ports
set scan_groups     {core_clk {0 1 2 3}}
set scan_in_port    scan_in
set scan_out_port   scan_out
set scan_enable     scan_en
set scan_buffer     BUFx2_ASAP7_75t_L

# After the tree, chains are ordered by clock leaf, leaves in serpentine bands
# of this height in um
set scan_band       10.0

# The enable net is buffered by hand, 24 pins to a BUFx4 and 24 of those to a
# BUFx8, before the electrical repair
set scan_enable_fanout 24
set scan_enable_leaf   BUFx4_ASAP7_75t_R
set scan_enable_branch BUFx8_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set place_density   0.62
set signal_layers   M2-M6
set clock_layers    M4-M6
set max_routing_layer M6

# Global-route capacity taken off each layer, as in the platform
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# Flags of every global route call
set global_route_flags {}

# Fill cells without signal metal, so that they go in after routing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tree buffers are SLVT, the fastest flavour, to keep the insertion short.
# Each clock gate and each stand-in buffer for a group of ungated registers
# starts a branch, and delay buffers of about 16 ps bring the branches
# together. The stand-ins are RVT like the gates, so that branches balanced at
# SS stay close at FF.
#
# The register files are clocked at the branch level, two tree levels ahead
# of the registers, because their inputs have over 200 ps of setup slack and
# need 50 ps of hold.
#
# Registers fed straight from an input port are clocked ahead of the mean at
# SS, inside the 30 ps that the port budgets allow, because every ps of lead
# saves hold buffers at the pins. The rx_ registers on the south edge lead by
# 12 ps: they set the window's low side, while the egress valid registers,
# which tx_tready reaches through logic and which stay on the free branches,
# set its high side, so a lead of 20 ps left a window of 31.7 ps at SS and
# 32.2 ps at FF against 30 ps, and 12 ps gave 19.8 and 21.8 ps with 71 hold
# buffers at the tree stage against 311 (runs/clock_insertion.rst, section 5).
# The tpl_ return registers on the north edge lead by 10 ps only, because the
# top's return bus to the farthest slice pays for the lead.
set clock_port             core_clk
set other_clock_ports      {}
set block_masters          {}
set sram_clock_pins        {fakeregfile_64x64 {rclk wclk}}
set sram_clock_level       branch
set clock_wire_layer       M5
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_buffers          {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_branch_buffer    BUFx12_ASAP7_75t_R
set clock_delay_buffer     BUFx2_ASAP7_75t_SL
set clock_sram_buffer      BUFx12_ASAP7_75t_SL
set clock_balance_step     16.0
set clock_port_lead        {south 12.0 north 10.0}
# Leaves are kept small. One of 29 registers over 40 um routed to 62 ps of
# clock-pin slew at TT, where 60 ps is the limit.
set clock_cluster_size     24
set clock_cluster_diameter 28
set clock_leaf_span        40.0
set clock_leaf_reach       5.0
# Branch inputs beyond this distance in um from their trunk buffer get a tap
# buffer beside it (clock_util.tcl, tap_far_branches)
set clock_tap_reach        15.0
set clock_tap_buffer       BUFx12_ASAP7_75t_SL
set clock_stray_buffer     BUFx4_ASAP7_75t_SL
# A buffer above the leaves moves to them when farther than this, in um
# (clock_util.tcl, center_parent_buffers)
set clock_parent_reach     15.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Flat timing reads hold inside a block a few ps worse than the block alone.
# After the global route the margins grow, because the extracted routes read
# setup about 20 ps worse and hold up to 12 ps worse than the global-route
# estimate.
set setup_margin           10.0
set hold_margin            5.0
set route_setup_margin     30.0
set route_hold_margin      15.0
set hold_cells             {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# Slew and capacitance are repaired 20% inside Liberty's limits. Repaired to
# the limit at global route, scan flop outputs read up to 13% over it on the
# extracted routes.
set slew_margin            20
