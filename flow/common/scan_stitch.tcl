# ============================================================================
# scan_stitch.tcl : stitch the scan chains by placed location
# ============================================================================

# Port that clocks a register pin, followed back through buffers, inverters
# and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set iterm [$inst findITerm $pin]
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Serpentine order over bands of rows, so that each link is short
proc serpentine {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $keyed] {
        lappend ordered $item
    }
    set result {}
    foreach item [lsort -integer -index 0 $ordered] {
        lappend result [lindex $item 2]
    }
    return $result
}

# The RTL ties each scan output low, directly or through a buffer. Return a
# buffer that drives the scan output with its input free, reusing the
# synthesis buffer where there is one, and drop tie cells left without a load.
proc scan_output_buffer {net buffer name} {
    set block [ord::get_db_block]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            error "scan_stitch: [$net getName] also feeds [[$iterm getInst] getName]"
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "scan_stitch: [$net getName] has no driver"
    }

    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $driver
        set driver [odb::dbInst_create $block $buffer $name]
        [$driver findITerm Y] connect $net
        return $driver
    }

    set input [$driver findITerm A]
    if {![string match BUF* $master_name] || $input eq "NULL"} {
        error "scan_stitch: [$net getName] is driven by [$driver getName], not a tie cell or buffer"
    }
    set tie_net [$input getNet]
    set tie ""
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_stitch: [$net getName] is not tied in the RTL"
    }
    $input disconnect
    set loads 0
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    return $driver
}

# groups: clock port and its chain numbers, for example {core_clk {0 1 2 3}}
proc stitch_scan_chains {groups scan_in scan_out buffer_master report_file} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set buffer [$db findMaster $buffer_master]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set band_height [expr {10 * [$row_height dy]}]

    # Scan flops by clock
    array set by_clock {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
            continue
        }
        set source [clock_source [$inst findITerm CLK]]
        if {![dict exists $groups $source]} {
            error "scan_stitch: [$inst getName] is clocked from '$source', which has no chain"
        }
        lappend by_clock($source) $inst
    }

    set channel [open $report_file w]
    puts $channel [format "%-6s %-10s %7s %10s" chain clock flops length_um]
    dict for {clock chains} $groups {
        if {![info exists by_clock($clock)]} {
            error "scan_stitch: no scan flop on $clock"
        }
        set ordered [serpentine $by_clock($clock) $band_height]
        set total   [llength $ordered]
        set count   [llength $chains]
        for {set part 0} {$part < $count} {incr part} {
            set chain [lindex $chains $part]
            set first [expr {$part * $total / $count}]
            set last  [expr {($part + 1) * $total / $count - 1}]
            set members [lrange $ordered $first $last]

            # Scan input, then each flop's QN into the next SI
            set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
            set length 0.0
            set previous_location ""
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set output [$inst findITerm QN]
                if {[$output getNet] eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
                    $output connect $net
                }
                set previous [$output getNet]
                set location [$inst getLocation]
                if {$previous_location ne ""} {
                    set length [expr {$length + abs([lindex $location 0] - [lindex $previous_location 0]) \
                                              + abs([lindex $location 1] - [lindex $previous_location 1])}]
                }
                set previous_location $location
            }

            # Last QN to the scan output through a buffer beside the last flop
            set out_net [[$block findBTerm "$scan_out\[$chain\]"] getNet]
            set driver [scan_output_buffer $out_net $buffer "scan_out_buffer_$chain"]
            [$driver findITerm A] connect $previous
            $driver setLocation {*}$previous_location
            $driver setPlacementStatus PLACED

            set dbu [$block getDbUnitsPerMicron]
            puts $channel [format "%-6d %-10s %7d %10.1f" $chain $clock [llength $members] \
                [expr {$length / $dbu}]]
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Stitching again by clock leaf
# ----------------------------------------------------------------------------

# The SI pin and the output-side pin that follow a net along a chain, through
# the buffers that repair put on it
proc chain_next {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list $iterm $current]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

# Reorder each chain so that flops on one clock leaf follow each other, leaves
# in serpentine order. Neighbours on one leaf see no clock skew, so the shift
# paths need few hold buffers.
proc restitch_by_leaf {chains scan_in scan_out band_height} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set band  [expr {round($band_height * $dbu)}]
    set moved 0
    foreach chain $chains {
        # Members in their present order, and the pins at each end
        set head_net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        set members {}
        set net $head_net
        set first_net ""
        while {[llength [set found [chain_next $net]]] == 2} {
            lassign $found si si_net
            if {$first_net eq ""} {
                set first_net $si_net
            }
            lappend members [$si getInst]
            set net [[[$si getInst] findITerm QN] getNet]
        }
        if {[llength $members] == 0} {
            error "restitch: chain $chain has no flops"
        }
        set out_name "$scan_out\[$chain\]"
        set tail_loads {}
        foreach iterm [[[[lindex $members end] findITerm QN] getNet] getITerms] {
            if {[$iterm isInputSignal] && [leads_to_port $iterm $out_name]} {
                lappend tail_loads $iterm
            }
        }
        if {[llength $tail_loads] != 1} {
            error "restitch: chain $chain does not end on its scan output"
        }

        # Leaves in serpentine order, flops on a leaf by location
        set keyed {}
        foreach inst $members {
            set leaf [clock_driver [$inst findITerm CLK]]
            lassign [$leaf getLocation] lx ly
            lassign [$inst getLocation] x y
            set row [expr {$ly / $band}]
            set along [expr {$row % 2 ? -$lx : $lx}]
            lappend keyed [list $row $along [$leaf getName] $x $y $inst]
        }
        set ordered {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 3 $keyed]]] {
            lappend ordered [lindex $item end]
        }

        foreach inst $members {
            [$inst findITerm SI] disconnect
        }
        set previous $first_net
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set tail [lindex $tail_loads 0]
        $tail disconnect
        $tail connect $previous
        incr moved [llength $ordered]
    }
    puts "restitch: $moved flops in [llength $chains] chains ordered by clock leaf"
}

# Whether a load pin reaches the named output port through buffers alone
proc leads_to_port {iterm port_name} {
    set inst [$iterm getInst]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port_name} {
                return 1
            }
        }
        set next ""
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [llength [$net getITerms]] != 2} {
            return 0
        }
        set inst $next
    }
    return 0
}

# The clock buffer or gate that drives a flop's clock pin
proc clock_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "restitch: [[$iterm getInst] getName] has an undriven clock"
}

# Scan-enable tree: the enable pins in serpentine groups, each group behind a
# buffer at its centroid, then the buffers in groups again until one group is
# left on the port's net. The resizer had buffered the net as chains of 174
# BUFx16f, 56 um2 of the slice.
proc build_scan_enable_tree {port_name fanout leaf_master branch_master band_height} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm $port_name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set master_name $leaf_master
    set level 0
    set count 0
    while {[llength $loads] > $fanout} {
        set master [[ord::get_db] findMaster $master_name]
        set pin_of {}
        foreach iterm $loads {
            dict set pin_of [$iterm getInst] $iterm
        }
        set ordered [serpentine [dict keys $pin_of] $band_height]
        set next {}
        for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
            set group  [lrange $ordered $first [expr {$first + $fanout - 1}]]
            set name   scan_enable_${level}_[expr {$first / $fanout}]
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            set x 0
            set y 0
            foreach inst $group {
                set iterm [dict get $pin_of $inst]
                $iterm disconnect
                $iterm connect $branch
                lassign [$inst getLocation] inst_x inst_y
                set x [expr {$x + $inst_x}]
                set y [expr {$y + $inst_y}]
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
            incr count
        }
        set loads $next
        set master_name $branch_master
        incr level
    }
    puts "scan_stitch: $count buffers in $level levels of the $port_name tree"
}
