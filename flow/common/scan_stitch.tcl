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
