# ============================================================================
# global_place.tcl : global placement, scan stitching and design repair
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl
source $root/flow/common/scan_stitch.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A level may place cells of its own first and set blockages
if {[file exists $root/flow/$level/pre_place.tcl]} {
    source $root/flow/$level/pre_place.tcl
}

# The timing-driven placement keeps the resizer's buffers, and the
# scan-enable tree is built by hand once the flops are placed
if {[info exists scan_enable_fanout]} {
    set scan_enable_net [get_nets [[[[ord::get_db_block] findBTerm $scan_enable] getNet] getName]]
    set_dont_touch $scan_enable_net
}

global_placement -density $place_density -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1

# Cells that the level placed itself were FIRM through global placement only
if {[info exists ::pinned_insts]} {
    foreach inst $::pinned_insts {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_groups $scan_in_port $scan_out_port $scan_buffer \
    $reports/5_scan_chains.txt
global_connect

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant, so the store's tied write
# masks and the synchronizer's reset pins hang on a single TIEHI (513 loads).
# Its loads are taken in order of location, 16 to a tie cell placed among
# them. The resizer's repair_tie_fanout gives every load a cell of its own.
set block [ord::get_db_block]
set tie_loads 16
set ties {}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        lappend ties $inst
    }
}
set tie_count 0
foreach tie $ties {
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $tie_loads} {
        continue
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_loads} {
        set group [lrange $loads $first [expr {$first + $tie_loads - 1}]]
        if {$first == 0} {
            set cell $tie
        } else {
            set name [$tie getName]_[expr {$first / $tie_loads}]
            set cell [odb::dbInst_create $block [$tie getMaster] $name]
            set net  [odb::dbNet_create $block ${name}_net]
            [$cell findITerm [[$output getMTerm] getName]] connect $net
            foreach load $group {
                [lindex $load 2] disconnect
                [lindex $load 2] connect $net
            }
            incr tie_count
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
puts "global_place: $tie_count tie cells added"

# ----------------------------------------------------------------------------
# Scan-enable tree
# ----------------------------------------------------------------------------

if {[info exists scan_enable_fanout]} {
    unset_dont_touch $scan_enable_net
    build_scan_enable_tree $scan_enable $scan_enable_fanout $scan_enable_leaf $scan_enable_branch \
        [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

# ----------------------------------------------------------------------------
# Reports and output
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $::env(IPF_OUTPUT)
