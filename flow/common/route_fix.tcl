# ============================================================================
# route_fix.tcl : last router violations, nets routed again
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The detailed route can end with a few violations that its own passes no
# longer move: on the top, two M2 spacing markers between one template SRAM
# and the net of its own output pin rd_out[113] stood through the last 32
# passes. The routed database that it left is read here, the wires of the
# nets at each marker are removed and the router routes them again on their
# global-route guides, with every other wire in place. Each later round also
# takes in the nets of the cells within a wider distance of a marker.
#
# On the top of runs/closure_run.rst, a round with the markers' own nets
# alone (a distance of 0) stood at 2 violations from its 27th pass to its
# 46th, where it was stopped, at the same SRAM edge, so the rounds start at
# 1 um. Each round stops after fix_end_iter router passes: left at the
# router's default of 64, that round's passes took up to 22 minutes each
# from the 50th, and the rounds that take in more nets never started.
set fix_distances {1.0 3.0 6.0}
set fix_end_iter 25

# ----------------------------------------------------------------------------
# Markers and their nets
# ----------------------------------------------------------------------------

# The markers' sources cannot be read through the database's Tcl interface, so
# they are read from the router's report: each marker's nets and its box.
proc marker_count {} {
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return 0
    }
    return [$category getMarkerCount]
}

proc report_markers {file_name} {
    set channel [open $file_name r]
    set markers {}
    set nets {}
    set type ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[string match net:* $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                       -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
        }
    }
    close $channel
    return $markers
}

# The nets named at each marker and, beyond a distance of zero, every signal
# net on a standard cell within that distance of it
proc marker_nets {markers distance} {
    global block dbu
    set nets [dict create]
    set windows {}
    foreach marker $markers {
        lassign $marker type layer x0 y0 x1 y1 names
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "route_fix: the router names net $name, which is not in the block"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                dict set nets $name $net
            }
        }
        lappend windows [lmap value [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] \
            [expr {$x1 + $distance}] [expr {$y1 + $distance}]] {expr {round($value * $dbu)}}]
    }
    if {$distance > 0} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                            dict set nets [$net getName] $net
                        }
                    }
                    break
                }
            }
        }
    }
    return [dict values $nets]
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# The last M3 track before the low template SRAM
# ----------------------------------------------------------------------------

# Every routed top so far has left an M2 spacing marker on the low template
# SRAM's pin edge (x = 210.600 um). The last M3 track before that edge, at
# x = 210.573 um (210.564 to 210.582), stands exactly the M3 spacing of
# 18 nm from the SRAM's M3 obstruction, so the router uses it; but a V2 on
# that track has an M2 enclosure that reaches 210.587 um, 13 nm from the
# SRAM's M2 obstruction, against a spacing of 18 nm. The router's passes move
# that marker from net to net without ending it (rsp_data[228] in the trunk
# trial's and the closure run's routes, read_data[13] and read_data[106] of
# the SRAM in the route fix's second round). An M3 blockage fix_strip um wide
# along each template SRAM's pin edge, over its whole height, takes that one
# track away. On the high SRAM's edge (x = 201.946 um) the nearest M3 track,
# at 201.969 um, already stands within the spacing, so the blockage changes
# nothing there. On the closure run's routed top one net, rsp_data[228],
# has M3 on the blockage; the router's first pass finds it and routes it
# again. An M2 blockage of 0.05 um tried first left the same enclosure
# 1 nm over its edge from the next track in, at 79 violations after 8
# passes, and was stopped.
set fix_strip 0.03
foreach name {u_template_table.u_high.u_macro u_template_table.u_low.u_macro} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "route_fix: no template SRAM $name"
    }
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        lappend pin_x [$pin_box xMin] [$pin_box xMax]
    }
    set pin_x [lsort -integer $pin_x]
    set width [expr {round($fix_strip * $dbu)}]
    if {[lindex $pin_x 0] == [$box xMin] && [lindex $pin_x end] < [$box xMin] + $width} {
        set x0 [expr {[$box xMin] - $width}]
        set x1 [$box xMin]
    } elseif {[lindex $pin_x end] == [$box xMax] && [lindex $pin_x 0] > [$box xMax] - $width} {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $width}]
    } else {
        error "route_fix: the pins of $name are not on one vertical edge"
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M3] $x0 [$box yMin] $x1 [$box yMax]
    puts "route_fix: M3 blockage from [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}] um\
          beside $name"
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set markers [marker_count]
set report  $reports/9_route_drc.rpt
puts "route_fix: $markers router violations read"
set round 0
foreach distance $fix_distances {
    if {$markers == 0} {
        break
    }
    incr round
    set listed [report_markers $report]
    if {[llength $listed] != $markers} {
        error "route_fix: $report lists [llength $listed] violations, the database holds $markers"
    }
    foreach marker $listed {
        lassign $marker type layer x0 y0
        puts "route_fix: round $round, $type at $x0 $y0 on $layer"
    }
    set nets [marker_nets $listed $distance]
    puts "route_fix: round $round, the wires of [destroy_wires $nets] nets within $distance um removed:\
          [join [lrange [lmap net $nets {$net getName}] 0 9] {, }]"
    set report $reports/9_route_fix_drc_$round.rpt
    pin_access
    detailed_route \
        -output_drc            $report \
        -droute_end_iter       $fix_end_iter \
        -drc_report_iter_step  5 \
        -verbose               1
    set markers [marker_count]
    puts "route_fix: round $round left $markers router violations"
}

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

if {![design_is_routed -verbose]} {
    error "route_fix: unrouted nets"
}
if {$markers > 0} {
    error "route_fix: $markers router violations after $round rounds, see $report"
}
if {[check_antennas -report_file $reports/9_antennas.txt] != 0} {
    error "route_fix: antenna violations, see $reports/9_antennas.txt"
}
write_db $::env(IPF_OUTPUT)
