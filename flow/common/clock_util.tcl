# ============================================================================
# clock_util.tcl : procedures of the clock tree stage
# ============================================================================

# ----------------------------------------------------------------------------
# Net queries
# ----------------------------------------------------------------------------

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc block_clock_pins {net masters} {
    set found {}
    foreach iterm [net_sinks $net] {
        if {[[[$iterm getInst] getMaster] getName] in $masters} {
            lappend found $iterm
        }
    }
    return $found
}

# Every sink of the net except the inputs of branch buffers made here
proc branch_pins {net} {
    set found {}
    foreach iterm [net_sinks $net] {
        if {![string match clock_*_buffer [[$iterm getInst] getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc free_register_pins {net} {
    set found {}
    foreach iterm [branch_pins $net] {
        if {![is_gate [$iterm getInst]]} {
            lappend found $iterm
        }
    }
    return $found
}

# Ungated register clock pins in groups: registers that an input port feeds
# through buffers alone, by the edge of their port, and the rest by quadrant
proc free_groups {trunk} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

    set free {}
    foreach iterm [free_register_pins $trunk] {
        dict set free [[$iterm getInst] getName] $iterm
    }

    set groups [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set edge [expr {[[$bterm getBBox] yMin] < $middle_y ? "south" : "north"}]
        set pending [list $net]
        while {[llength $pending] > 0} {
            set pending [lassign $pending current]
            foreach iterm [net_sinks $current] {
                set inst [$iterm getInst]
                set output [$inst findITerm Y]
                if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                } elseif {[dict exists $free [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
                    dict lappend groups port_$edge [dict get $free [$inst getName]]
                    dict unset free [$inst getName]
                }
            }
        }
    }

    lassign [centroid [dict values $free]] middle_x middle_y
    dict for {name iterm} $free {
        lassign [[$iterm getInst] getLocation] x y
        set quadrant [expr {($x < $middle_x ? 0 : 1) + ($y < $middle_y ? 0 : 2)}]
        dict lappend groups free_$quadrant $iterm
    }
    return $groups
}

# Register and macro clock pins below a net, through the tree's buffers and
# inverters but not through clock gates
proc tree_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [net_sinks $current] {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {![is_gate $inst]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Clock gates below a net, through buffers and inverters
proc tree_gates {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [net_sinks $current] {
            set inst [$iterm getInst]
            if {[is_gate $inst]} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Move the pins onto a new net behind a new buffer at their centroid
proc move_to_buffer {net iterms master_name name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}[centroid $iterms]
    $buffer setPlacementStatus PLACED
    return $branch
}

# A balanced tree of buffers from a branch net to the block clock pins on it,
# in the channel just above the pins. The pins are split by x into halves
# until clock_block_leaf pins (one unless the level sets it) are left, each
# half getting a buffer at the middle of its pins, so that every pin sees the
# same wire lengths when the blocks are in a row. A half of one pin has its
# buffer right above that pin.
proc build_block_tree {net master_name offset} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set dbu    [$block getDbUnitsPerMicron]
    set pins {}
    set top 0
    foreach iterm [net_sinks $net] {
        set box [$iterm getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
        set top [expr {max($top, [$box yMax])}]
    }
    set y [expr {$top + round($offset * $dbu)}]

    # The stand-in driving the net becomes the root, at the middle of all pins
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set root [$iterm getInst]
        }
    }
    set sorted [lsort -integer -index 0 $pins]
    $root setLocation [expr {([lindex $sorted 0 0] + [lindex $sorted end 0]) / 2}] $y
    split_block_pins $net $sorted $master $y
    puts "clock_tree: [llength $pins] block clock pins on a balanced tree"
}

proc split_block_pins {net sorted master y} {
    set block [ord::get_db_block]
    set leaf 1
    if {[info exists ::clock_block_leaf]} {
        set leaf $::clock_block_leaf
    }
    if {[llength $sorted] <= $leaf} {
        return
    }
    set half [expr {[llength $sorted] / 2}]
    set index 0
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set buffer [odb::dbInst_create $block $master "[$net getName]_${index}_buffer"]
        set part_net [odb::dbNet_create $block "[$net getName]_$index"]
        $part_net setSigType CLOCK
        foreach pair $part {
            set iterm [lindex $pair 1]
            $iterm disconnect
            $iterm connect $part_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $part_net
        $buffer setLocation [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}] $y
        $buffer setPlacementStatus PLACED
        split_block_pins $part_net $part $master $y
        incr index
    }
}

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin, in ps, at one corner: late (max) or early
# (min). The pin's arrival property is not used, because it takes the worst
# over the corners and, at the top, over the paths that the crossing
# exceptions start on the clock network.
proc clock_arrival_at {pin view side} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] ne $view || [string first "(clock prop)" $tag] < 0} {
            continue
        }
        set value [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" ? $value > $found : $value < $found)} {
            set found $value
        }
    }
    $paths finish
    return $found
}

# Mean late arrival at the slow corner and early arrival at the fast corner,
# in ps, of clock pins
proc mean_arrival {iterms} {
    global corners
    sta::worst_slack_cmd max
    set late  0.0
    set early 0.0
    set count 0
    foreach iterm $iterms {
        set pin [get_pins -quiet [get_full_name_of $iterm]]
        if {$pin eq ""} {
            continue
        }
        set slow [clock_arrival_at $pin [lindex $corners 0] max]
        set fast [clock_arrival_at $pin [lindex $corners end] min]
        if {$slow eq "" || $fast eq ""} {
            continue
        }
        set late  [expr {$late + $slow}]
        set early [expr {$early + $fast}]
        incr count
    }
    if {$count == 0} {
        return {0.0 0.0 0}
    }
    return [list [expr {$late / $count}] [expr {$early / $count}] $count]
}

proc arrival_range {iterms} {
    global corners
    set low  1e9
    set high -1e9
    foreach iterm $iterms {
        set pin [get_pins -quiet [get_full_name_of $iterm]]
        if {$pin ne ""} {
            set value [clock_arrival_at $pin [lindex $corners 0] max]
            if {$value ne ""} {
                set low  [expr {min($low, $value)}]
                set high [expr {max($high, $value)}]
            }
        }
    }
    return [list $low $high]
}

proc get_full_name_of {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock insertion of a hardened block at the slow corner, in ps: the rising
# max clock-tree arc of its Liberty view, which is its latest register. Its
# min arc is its SRAMs, which are clocked early on purpose.
proc block_insertion {master_name pin_name} {
    global corner
    foreach lib [corner_macro_libs $corner] {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {![regexp "cell *\\(\"?$master_name\"?\\)" $text]} {
            continue
        }
        regexp {time_unit *: *"1(ps|ns)"} $text -> unit
        set start [string first "pin(\"$pin_name\")" $text]
        set at [string first "timing_type : max_clock_tree_path" $text $start]
        if {$start < 0 || $at < 0} {
            error "clock_tree: no clock-tree arc on $master_name/$pin_name in $lib"
        }
        regexp -start $at {cell_rise\(scalar\) *\{\s*values\("([-0-9.eE]+)"\)} $text -> value
        return [expr {$value * ($unit eq "ns" ? 1000.0 : 1.0)}]
    }
    error "clock_tree: no Liberty view of $master_name"
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Branches of a trunk: {input iterm, sinks} for each gate and each stand-in
# buffer of ungated registers
proc trunk_branches {trunk} {
    set branches {}
    foreach gate [tree_gates $trunk] {
        lappend branches [list [$gate findITerm CLK] [tree_sinks [[$gate findITerm GCLK] getNet]]]
    }
    foreach buffer [standin_buffers $trunk] {
        lappend branches [list [$buffer findITerm A] [tree_sinks [[$buffer findITerm Y] getNet]]]
    }
    return $branches
}

proc standin_buffers {trunk} {
    set found {}
    set pending [list $trunk]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [net_sinks $current] {
            set inst [$iterm getInst]
            if {[regexp {^clock_(free|port)_\w+_buffer$} [$inst getName]]} {
                lappend found $inst
            } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Bring each branch to the latest one by a chain of delay buffers at its
# input. The chain length comes from the shortfall and the delay that one
# buffer added in the pass before, so that a few timing updates serve every
# branch. Branches of input-port registers aim earlier by the lead that the
# dict gives for their edge.
proc balance_branches {trunk delay_master step lead} {
    set branches [trunk_branches $trunk]
    set target -1e9
    foreach branch $branches {
        set target [expr {max($target, [lindex [mean_arrival [lindex $branch 1]] 0])}]
    }
    set added 0
    set increments [dict create]
    for {set pass 0} {$pass < 4} {incr pass} {
        set inserted 0
        foreach branch $branches {
            lassign $branch input sinks
            set name [[$input getInst] getName]
            set aim $target
            if {[regexp {^clock_port_(\w+)_buffer$} $name -> edge]} {
                set aim [expr {$target - [dict get $lead $edge]}]
            }
            set mean [lindex [mean_arrival $sinks] 0]
            set increment [expr {[dict exists $increments $name] ? [dict get $increments $name] : $step}]
            set count [expr {int(floor(($aim - $mean) / $increment + 0.5))}]
            for {set i 0} {$i < $count} {incr i} {
                delay_pin $input $delay_master
            }
            if {$count > 0} {
                dict set increments $name [list $mean $count]
                incr inserted $count
            }
        }
        if {$inserted == 0} {
            break
        }
        incr added $inserted
        estimate_parasitics -placement

        # Delay of one buffer in each branch that got some, for the next pass
        foreach branch $branches {
            lassign $branch input sinks
            set name [[$input getInst] getName]
            if {[dict exists $increments $name] && [llength [dict get $increments $name]] == 2} {
                lassign [dict get $increments $name] before count
                set after [lindex [mean_arrival $sinks] 0]
                dict set increments $name [expr {max(($after - $before) / $count, 2.0)}]
            }
        }
    }
    puts [format "clock_tree: %d delay buffers balance %d branches to %.1f ps" $added [llength $branches] $target]
}

# A leaf that drives few registers, such as the far copy of a split leaf,
# comes early against the rest of its branch, which the branch balancing
# cannot see. A delay buffer at its input brings it towards its branch's
# mean. Driving a leaf buffer's input, one delay buffer gives 27 to 33 ps
# where the branch step assumes 16, so each is timed and taken out again
# where it leaves the leaf farther from the mean than before.
proc balance_leaves {trunk delay_master step} {
    set added 0
    foreach branch [trunk_branches $trunk] {
        lassign $branch input sinks
        set branch_mean [lindex [mean_arrival $sinks] 0]
        set gate   [$input getInst]
        set output [$gate findITerm [expr {[is_gate $gate] ? "GCLK" : "Y"}]]
        foreach leaf [leaf_buffers [$output getNet]] {
            set registers [tree_sinks [[$leaf findITerm Y] getNet]]
            set before [expr {$branch_mean - [lindex [mean_arrival $registers] 0]}]
            if {$before < $step / 2} {
                continue
            }
            delay_pin [$leaf findITerm A] $delay_master
            estimate_parasitics -placement
            set after [expr {$branch_mean - [lindex [mean_arrival $registers] 0]}]
            if {abs($after) < $before} {
                incr added
                continue
            }
            set buffer [[net_driver [[$leaf findITerm A] getNet]] getInst]
            set upstream [[$buffer findITerm A] getNet]
            set inserted [[$buffer findITerm Y] getNet]
            foreach iterm [net_sinks $inserted] {
                $iterm disconnect
                $iterm connect $upstream
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $inserted
            estimate_parasitics -placement
        }
    }
    puts "clock_tree: $added delay buffers in front of early leaves"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The tree's trunk buffers drive the branch inputs over wires of up to 45 um.
# Routed, such a net of eight sinks took its far sinks 19 to 23 ps later than
# the placement estimate, because its route ran around the store as a chain.
# A branch input farther than the reach from its trunk buffer gets a tap
# buffer of its own beside the trunk buffer, so that the long wire is a net of
# two pins, which routes as estimated. The tap takes the place of a delay
# buffer of the balancing below, so a branch within one and a half balance
# steps of the latest gets none: its tap would set a later target for every
# branch. Copies of the trunk buffer on the root net instead loaded that net
# with 26 fF and made every branch 12 ps later.
proc tap_far_branches {trunk reach master_name step} {
    set block    [ord::get_db_block]
    set master   [[ord::get_db] findMaster $master_name]
    set reach    [um $reach]
    set branches [trunk_branches $trunk]
    set means    {}
    foreach branch $branches {
        lappend means [lindex [mean_arrival [lindex $branch 1]] 0]
    }
    set latest [tcl::mathfunc::max {*}$means]
    set added  0
    foreach branch $branches mean $means {
        if {$mean > $latest - 1.5 * $step} {
            continue
        }
        set pin    [lindex $branch 0]
        set driver [net_driver [$pin getNet]]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            continue
        }
        set trunk_buffer [$driver getInst]
        lassign [$trunk_buffer getLocation] driver_x driver_y
        lassign [[$pin getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
            continue
        }
        set name [$trunk_buffer getName]_tap$added
        set tap  [odb::dbInst_create $block $master $name]
        set net  [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$tap findITerm A] connect [$pin getNet]
        $pin disconnect
        $pin connect $net
        [$tap findITerm Y] connect $net
        $tap setLocation $driver_x $driver_y
        $tap setPlacementStatus PLACED
        incr added
    }
    estimate_parasitics -placement
    puts "clock_tree: $added far branches behind tap buffers"
}

# Bring the top's own registers to the slices' registers, which lie the
# block's insertion behind its clock pin
proc balance_blocks {slice_input core_input masters delay_master step} {
    global clock_port
    set slice_net [[[$slice_input getInst] findITerm Y] getNet]
    set insertion [block_insertion [lindex $masters 0] $clock_port]
    set added 0
    set increment $step
    for {set pass 0} {$pass < 4} {incr pass} {
        set slices [expr {[lindex [mean_arrival [tree_sinks $slice_net]] 0] + $insertion}]
        set core [lindex [mean_arrival [core_registers $core_input]] 0]
        set count [expr {int(floor(abs($slices - $core) / $increment + 0.5))}]
        if {$count == 0} {
            break
        }
        set input [expr {$core < $slices ? $core_input : $slice_input}]
        for {set i 0} {$i < $count} {incr i} {
            delay_pin $input $delay_master
        }
        incr added $count
        estimate_parasitics -placement
        set after_slices [expr {[lindex [mean_arrival [tree_sinks $slice_net]] 0] + $insertion}]
        set after_core [lindex [mean_arrival [core_registers $core_input]] 0]
        set moved [expr {$core < $slices ? $after_core - $core : $after_slices - $slices}]
        set increment [expr {max($moved / $count, 2.0)}]
        set slices $after_slices
        set core $after_core
    }
    puts [format "clock_tree: %d delay buffers, slices %.1f ps (%.1f ps inside), top registers %.1f ps" \
        $added $slices $insertion $core]
}

proc core_registers {core_input} {
    set output [[$core_input getInst] findITerm Y]
    set registers {}
    set pending [list [$output getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [net_sinks $current] {
            set inst [$iterm getInst]
            if {[is_gate $inst] || [is_repeater $inst]} {
                set out [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            } else {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

# One delay buffer in front of a pin, beside it
proc delay_pin {iterm delay_master} {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins [get_full_name_of $iterm]] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name clock_delay -net_name clock_delay_net
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own beside its clock pins. At the
# branch level it is driven from the input of the nearest free branch, two
# tree levels ahead of the registers. At the leaf level it is driven from the
# input of the nearest leaf buffer of a free branch, so it is clocked with the
# registers.
proc hang_srams {sram_pins standins master_name level} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set sources {}
    foreach buffer $standins {
        if {![string match clock_free_* [$buffer getName]]} {
            continue
        }
        if {$level eq "branch"} {
            lappend sources $buffer
        } else {
            lappend sources {*}[leaf_buffers [[$buffer findITerm Y] getNet]]
        }
    }
    array set by_inst {}
    foreach iterm $sram_pins {
        lappend by_inst([[$iterm getInst] getName]) $iterm
    }
    set index 0
    foreach name [lsort [array names by_inst]] {
        set pins $by_inst($name)
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set best 1e18
        foreach source $sources {
            lassign [$source getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $source
            }
        }
        set buffer [odb::dbInst_create $block $master clock_sram_buffer_$index]
        set net [odb::dbNet_create $block clock_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
    }
    puts "clock_tree: $index SRAMs hung at the $level level of the free branches"
}

# Buffers below a net that drive register clock pins
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [net_sinks $current] {
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {![is_repeater $inst] || $output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set drives_registers 0
            foreach load [net_sinks [$output getNet]] {
                if {![is_repeater [$load getInst]]} {
                    set drives_registers 1
                }
            }
            if {$drives_registers} {
                lappend leaves $inst
            } else {
                lappend pending [$output getNet]
            }
        }
    }
    return $leaves
}

# A leaf is a repeater whose loads are all clock pins, beside the tree
# builder's dummy loads. Its sinks are halved
# along the longer side of their box, and the half farther from the buffer
# moves to a copy of it placed at that half's centroid.
proc split_wide_leaves {span} {
    set block [ord::get_db_block]
    set span  [um $span]
    set split 0
    foreach inst [$block getInsts] {
        set input  [$inst findITerm A]
        set output [$inst findITerm Y]
        if {![is_repeater $inst] || $input eq "NULL" || $output eq "NULL"
            || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net    [$output getNet]
        set points {}
        foreach iterm [net_sinks $net] {
            if {[string match clkload* [[$iterm getInst] getName]]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                set points {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y $iterm]
        }
        if {[llength $points] < 2} {
            continue
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {max($width, $height) <= $span} {
            continue
        }

        set axis   [expr {$width >= $height ? 0 : 1}]
        set points [lsort -integer -index $axis $points]
        set middle [expr {[llength $points] / 2}]
        set halves [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]]
        lassign [$inst getLocation] buffer_x buffer_y
        set far  ""
        set near ""
        set reach -1
        foreach half $halves {
            set x [expr {[tcl::mathop::+ {*}[lmap point $half {lindex $point 0}]] / [llength $half]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $half {lindex $point 1}]] / [llength $half]}]
            set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
            if {$distance > $reach} {
                set reach $distance
                if {$far ne ""} {
                    set near $far
                }
                set far [list $x $y $half]
            } else {
                set near [list $x $y $half]
            }
        }

        # The buffer that keeps the near half moves to that half's centre, so
        # that neither half is driven from the old leaf's centre
        lassign $near near_x near_y
        $inst setLocation $near_x $near_y
        $inst setPlacementStatus PLACED

        lassign $far x y half
        # A leaf split in an earlier round already has a _far copy
        set suffix _far
        for {set count 2} {[$block findInst [$inst getName]$suffix] ne "NULL"
                           || [$block findNet [$net getName]$suffix] ne "NULL"} {incr count} {
            set suffix _far$count
        }
        set copy     [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
        set copy_net [odb::dbNet_create $block [$net getName]$suffix]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [$input getNet]
        [$copy findITerm Y] connect $copy_net
        foreach point $half {
            [lindex $point 2] disconnect
            [lindex $point 2] connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr split
    }
    return $split
}

# A leaf buffer whose loads are all register clock pins, beside the tree
# builder's dummy loads, moves to the centroid of those pins when it stands
# farther than the given distance in um from it. Its dummy loads go with it.
proc center_leaf_buffers {distance} {
    set block    [ord::get_db_block]
    set distance [um $distance]
    set moved    0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {![is_repeater $inst] || [string match clkload* [$inst getName]]
            || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set registers {}
        set dummies   {}
        foreach iterm [net_sinks [$output getNet]] {
            set sink [$iterm getInst]
            if {[string match clkload* [$sink getName]]} {
                lappend dummies $sink
            } elseif {[is_gate $sink] || [is_repeater $sink]
                      || [[$iterm getMTerm] getName] ne "CLK"} {
                set registers {}
                break
            } else {
                lappend registers $iterm
            }
        }
        if {[llength $registers] == 0} {
            continue
        }

        set x 0
        set y 0
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set x [expr {$x / [llength $registers]}]
        set y [expr {$y / [llength $registers]}]
        lassign [$inst getLocation] buffer_x buffer_y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $distance} {
            continue
        }
        foreach cell [concat [list $inst] $dummies] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        incr moved
    }
    return $moved
}

# The tree builder can leave a register on a net that also drives tree
# buffers. One such register, 61 um from its level-1 buffer, read 62.2 ps of
# clock-pin slew at TT against 60 ps. Moving it onto the nearest leaf put 39 um
# of signal-layer wire on that leaf. Each such register instead gets a leaf
# buffer of its own, halfway along the wire from the net's driver, so that
# it is clocked at the leaf level like its neighbours.
proc adopt_stray_registers {master_name} {
    set block   [ord::get_db_block]
    set master  [[ord::get_db] findMaster $master_name]
    set adopted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            continue
        }
        set registers {}
        set buffers   0
        foreach iterm [net_sinks $net] {
            set inst [$iterm getInst]
            if {[string match clkload* [$inst getName]]} {
                continue
            }
            if {[is_repeater $inst]} {
                incr buffers
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_gate $inst]} {
                lappend registers $iterm
            }
        }
        if {$buffers == 0 || [llength $registers] == 0} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set name    clock_stray_$adopted
            set buffer  [odb::dbInst_create $block $master $name]
            set leaf    [odb::dbNet_create $block ${name}_net]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $net
            $iterm disconnect
            $iterm connect $leaf
            [$buffer findITerm Y] connect $leaf
            $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
            $buffer setPlacementStatus PLACED
            incr adopted
        }
    }
    return $adopted
}

# A buffer whose sinks are all leaf buffers can stand far from them: the tree
# builder put the level-1 buffer of the rewriter's gated branch in the 4 um
# channel west of a register file, with all nine of its leaves east of that
# macro. The register files block M1 to M4, so that net was routed around the
# macro's end, and the leaves behind it came 60 to 90 ps later than the
# placement estimate at the global route. Such a buffer moves to the centroid
# of its leaves when it stands farther than the reach in um from it, so that
# the long wire is the two-pin net from its parent, which carries one input
# pin, and not the net that loads all its leaves.
proc center_parent_buffers {reach} {
    set block [ord::get_db_block]
    set reach [um $reach]
    set moved 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {![is_repeater $inst] || [string match clkload* [$inst getName]]
            || $output eq "NULL" || [$output getNet] eq "NULL"
            || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set sinks {}
        foreach iterm [net_sinks [$output getNet]] {
            set sink [$iterm getInst]
            if {[string match clkload* [$sink getName]]} {
                continue
            }
            set sink_output [$sink findITerm Y]
            if {![is_repeater $sink] || $sink_output eq "NULL" || [$sink_output getNet] eq "NULL"
                || [llength [leaf_buffers [$sink_output getNet]]] > 0} {
                set sinks {}
                break
            }
            lappend sinks $iterm
        }
        if {[llength $sinks] < 2} {
            continue
        }
        lassign [centroid $sinks] x y
        lassign [$inst getLocation] buffer_x buffer_y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $reach} {
            continue
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc report_branches {trunk file_name} {
    set channel [open $file_name w]
    puts $channel [format "%-48s %6s %9s %9s %9s %9s" branch sinks ss_mean ss_min ss_max ff_mean]
    foreach branch [trunk_branches $trunk] {
        lassign $branch input sinks
        lassign [mean_arrival $sinks] late early count
        lassign [arrival_range $sinks] low high
        puts $channel [format "%-48s %6d %9.1f %9.1f %9.1f %9.1f" [[$input getInst] getName] $count \
            $late $low $high $early]
    }
    close $channel
}
