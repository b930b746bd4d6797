# ============================================================================
# clock_tree.tcl : clock tree, balancing and multi-corner repair
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl
source $root/flow/common/floorplan_util.tcl
source $root/flow/common/clock_util.tcl
source $root/flow/common/stage_report.tcl
source $root/flow/common/scan_stitch.tcl

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire estimate (51 ohm/um) is for M2 to M3. The tree is
# routed on M5, which has 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own and clocks them well
# before the registers. They are taken off the net here and hung on the
# register tree once it is built.
set sram_pins {}
foreach {master pins} $sram_clock_pins {
    foreach inst [find_masters_instances $master] {
        foreach pin $pins {
            lappend sram_pins [$inst findITerm $pin]
            [$inst findITerm $pin] disconnect
        }
    }
}
puts "clock_tree: [llength $sram_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Each clock gate starts a branch of its own and is moved to the middle of its
# registers. The ungated registers hang on a buffer that stands in for a gate,
# so that every branch starts one cell below the trunk.
set clock_net  [[$block findBTerm $clock_port] getNet]
set trunk      $clock_net
set tree_nets  [list [$clock_net getName]]

# At the top the slice clock pins get a branch of their own, built by hand as a
# balanced tree along the channel above the slices, and the top's own
# registers a trunk of their own beside it, so that the delay that balances
# the two is inserted once.
if {[llength $block_masters] > 0} {
    set slice_net [move_to_buffer $clock_net [block_clock_pins $clock_net $block_masters] \
        $clock_block_buffer clock_slices]
    build_block_tree $slice_net $clock_block_buffer $clock_block_offset
    set trunk [move_to_buffer $clock_net [branch_pins $clock_net] $clock_branch_buffer clock_core]
    lappend tree_nets [$trunk getName]
}

# A level may name a buffer for the clock pin. It stands just inside the pin
# and drives the slice branch's root and the top trunk's root itself, and the
# pin's net is left out of the tree builder's nets, whose root buffer and
# level on that net took about 60 ps at SS on the top (runs/clock_insertion.rst,
# section 4). The driving cell of the SDC then sees a net of 2 um.
if {[info exists clock_port_buffer] && $clock_port_buffer ne ""} {
    move_to_buffer $clock_net [net_sinks $clock_net] $clock_port_buffer clock_port
    set box [[$block findBTerm $clock_port] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {[$box yMin] - round(2.0 * [$block getDbUnitsPerMicron])}]
    [$block findInst clock_port_buffer] setLocation $port_x $port_y
    set tree_nets [lsearch -all -inline -not -exact $tree_nets [$clock_net getName]]
    puts "clock_tree: $clock_port_buffer at the clock pin, [llength $tree_nets] nets for the tree builder so far"
}

set gates {}
foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        set gated_net [[$inst findITerm GCLK] getNet]
        lassign [centroid [net_sinks $gated_net]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend tree_nets [$gated_net getName]
    }
}
set free_count 0
dict for {name iterms} [free_groups $trunk] {
    lappend tree_nets [[move_to_buffer $trunk $iterms $clock_branch_buffer clock_$name] getName]
    incr free_count
}
puts "clock_tree: [llength $gates] gated branches and $free_count free branches"

foreach other $other_clock_ports {
    lappend tree_nets [[[$block findBTerm $other] getNet] getName]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

repair_clock_inverters

# The branch nets are listed, so that the builder keeps the branch buffers and
# builds a tree below each gate. It does not balance the branches, which is
# done below.
clock_tree_synthesis \
    -clk_nets                     [join $tree_nets " "] \
    -buf_list                     $clock_buffers \
    -root_buf                     $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A branch of few registers gets no sink clusters, so its leaf can spread over
# the slice. One such leaf of 13 registers spanned 62 um and routed to 79 ps
# of clock-pin slew at TT, against 60 ps. The far half of a wide leaf gets a
# buffer of its own on the same parent net, so no level is added. A half can
# still be wider than the span (one leaf's far half spread over 57 um and
# read 69 ps at TT), so halves are split again until none is.
for {set round 0} {$round < 4} {incr round} {
    set split [split_wide_leaves $clock_leaf_span]
    puts "clock_tree: $split wide leaves split in round [expr {$round + 1}]"
    if {$split == 0} {
        break
    }
}

# The global router keeps the clock layers for nets that drive no register, so
# a leaf net is routed on the signal layers. A leaf buffer left at its tree
# point 20 to 30 um from its registers had 46 um of M3 on its net, which read
# 65.2 ps of clock-pin slew at TT. Each leaf buffer therefore goes to the
# middle of its registers, and the longer wire to its parent net, which the
# router keeps on the clock layers.
set moved [center_leaf_buffers $clock_leaf_reach]
puts "clock_tree: $moved leaf buffers moved to their registers"
if {[info exists clock_tap_reach]} {
    puts "clock_tree: [adopt_stray_registers $clock_stray_buffer] registers on tree nets given leaf buffers"
}
if {[info exists clock_parent_reach]} {
    puts "clock_tree: [center_parent_buffers $clock_parent_reach] buffers moved to their leaves"
}
estimate_parasitics -placement
report_branches $trunk $reports/7_clock_branches_built.txt

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own. Where its inputs have setup slack
# to spare, it is clocked two tree levels ahead of the registers, which covers
# most of its 50 ps input hold time without delay cells. Elsewhere it is
# clocked with the registers.
hang_srams $sram_pins [standin_buffers $trunk] $clock_sram_buffer $sram_clock_level
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Gated branches are brought to the latest branch of the trunk, then the top's
# own trunk to the slices, whose registers lie behind their clock insertion.
# Far branches first get trunk buffers of their own, and early leaves their
# delay
if {[info exists clock_tap_reach]} {
    tap_far_branches $trunk $clock_tap_reach $clock_tap_buffer $clock_balance_step
    balance_leaves $trunk $clock_delay_buffer $clock_balance_step
}
balance_branches $trunk $clock_delay_buffer $clock_balance_step $clock_port_lead
if {[llength $block_masters] > 0} {
    balance_blocks [[$block findInst clock_slices_buffer] findITerm A] \
        [[$block findInst clock_core_buffer] findITerm A] $block_masters $clock_delay_buffer $clock_balance_step
}

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed. They are
# stitched again so that flops on one leaf follow each other, which removes
# most of the clock skew from the shift paths and with it their hold buffers.
restitch_by_leaf [concat {*}[dict values $scan_groups]] $scan_in_port $scan_out_port $scan_band

estimate_parasitics -placement
report_branches $trunk $reports/7_clock_branches.txt

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

read_constraints_after_tree
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold repair may use the delay cells, which the platform bars with the rest
# of its *xp* cells. Each gives two to four times a buffer's delay for its
# area.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_branches $trunk $reports/7_clock_branches_repaired.txt
report_stage 7_clock_tree "placement estimate, clock wires on $clock_wire_layer"
write_db $::env(IPF_OUTPUT)
