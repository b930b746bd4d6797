# ============================================================================
# route_eco.tcl : electrical repair on the extracted routes, routed again
# ============================================================================
#
# Repair at global route reads the slew of some long nets well under what the
# extracted routes give: on the slice, scan flops (SDFHx1) driving about 55 um
# across the store read up to 397.5 ps at SS against the 320 ps limit. This
# stage reads the routed level with the parasitics of its detailed route,
# repairs slew and capacitance there, legalizes only the new and resized
# cells, and routes again only the nets whose pins changed. A level with
# nothing to repair passes through unchanged. Both parts of the repair,
# electrical and hold, run unless IPF_ECO_REPAIR names one of them.

source $::env(IPF_ROOT)/flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
# Reports are named after the stage: 9_route_eco on the slice, 9_hold_eco on
# the top
set eco_stage [file rootname [file tail $::env(IPF_OUTPUT)]]

# Margin of the repair inside Liberty's slew and capacitance limits, in
# percent. It is smaller than the 20% of the earlier stages, because the
# parasitics here are the extracted ones.
set eco_slew_margin 10

# The route repair swapped only flavours, which share a layout, so the
# parasitics of the detailed route still hold
foreach view $corners {
    read_spef -corner $view $::env(IPF_SPEF)
}
read_constraints_after_tree

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets_before [$net getName] [lsort $pins]
}

# Registers keep their cells: no flop or latch master may be chosen. Resized,
# a flop moves and its scan-enable and clock pins join the nets to route
# again; routing the scan-enable net again then stopped on another flop's
# enable pin without an access point (DRT-1231), however many wires around it
# were removed. Their outputs get buffers instead.
set_dont_use [get_lib_cells {*/SDF* */DFF* */DHL* */DLL* */ICG*}]
global_route -start_incremental

source $root/flow/common/resize_util.tcl
set slew_target [expr {320.0 * (100 - $eco_slew_margin) / 100.0}]

# Parts of the repair
set eco_parts {electrical hold}
if {[info exists ::env(IPF_ECO_REPAIR)]} {
    set eco_parts $::env(IPF_ECO_REPAIR)
}
foreach part $eco_parts {
    if {$part ni {electrical hold}} {
        error "route_eco: unknown repair '$part' in IPF_ECO_REPAIR"
    }
}
if {"electrical" in $eco_parts} {
    # Drivers first. On the top, the inverters behind the return bus's launch
    # registers (INVx3) drove slice pins at up to 479.6 ps; a stronger cell mends
    # such a net on its own wires, where a buffer would need new ones.
    set upsized [strengthen [$block getInsts] $slew_target "on the extracted routes"]
    puts "route_eco: [llength $upsized] drivers upsized"

    # What a stronger driver cannot mend (registers, and drivers at their
    # strongest cell) gets buffers
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

    # The repair can leave nets over the margin that it reads on estimates. On
    # one slice a flop drove two loads 52 um away over 82 um of M3, which read
    # 324.3 ps on the extracted routes after the repair (326.2 ps at sign-off),
    # and on another a BUFx16f drove 29 scan-enable pins over 135 um at 324.1 ps.
    # Each net still over the margin with the pins that it had before the repair
    # is mended here. A register or macro output, which keeps its cell, gets a
    # buffer beside its driver for all its loads. Any other driver is at its
    # strongest cell already, so the half of its loads farthest from it moves to
    # a buffer at that half's centroid. The sizing below then strengthens the new
    # buffers on their new nets.
    set eco_buffer BUFx4_ASAP7_75t_L
    set dbu [$block getDbUnitsPerMicron]
    set mended 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} {
            continue
        }
        set pins {}
        set loads {}
        foreach iterm [$net getITerms] {
            set path "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend pins $path
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $path $x $y]
            }
        }
        if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [lsort $pins]
            || [llength $loads] == 0 || [set worst [worst_load_slew $net]] <= $slew_target} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        if {![resizable [$driver getInst]]} {
            set moved [lmap load $loads {lindex $load 0}]
            set x $driver_x
            set y $driver_y
            set how "buffered beside its driver"
        } else {
            if {[llength $loads] < 2} {
                puts "route_eco: [$net getName] reads [format %.1f $worst] ps with one load and its strongest driver"
                continue
            }
            set ranked [lsort -real -decreasing -index 0 [lmap load $loads {
                list [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}] {*}$load
            }]]
            set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
            set moved [lmap load $far {lindex $load 1}]
            set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far])}]
            set how "its [llength $far] farthest loads buffered"
        }
        insert_buffer -buffer_cell $eco_buffer -load_pins [exact_pins $moved] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name eco_buffer -net_name eco_net
        puts "route_eco: [$net getName] from [[$driver getInst] getName] read [format %.1f $worst] ps, $how"
        incr mended
    }
    puts "route_eco: $mended nets mended after the repair"

    # The repair sizes the buffers that it adds without parasitics for their
    # nets (EST-0027, so wire-load models), because only the nets of the
    # extracted routes have them: on the top it put a BUFx2 on 110.8 fF of the
    # return bus, which read 2,476 ps at SS once extracted. Each new buffer is
    # therefore read again on placement estimates, which count its net's wire,
    # and takes stronger cells while a load reads over the margin. The extracted
    # parasitics are read back afterwards for the hold repair.
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    estimate_parasitics -placement
    set strengthened [strengthen $added $slew_target "on placement estimates"]
    puts "route_eco: [llength $added] cells added, [llength $strengthened] of them strengthened"
    foreach view $corners {
        read_spef -corner $view $::env(IPF_SPEF)
    }
}

# Hold on the extracted routes. The route repair slows cells by flavour only,
# which cannot delay a path whose cells are at the slowest flavour already:
# on the top, the input buffers into the slices read -3.5 ps at FF after
# its swaps. Delay cells go on every path still under the margin; the
# resizer keeps setup as it is.
set eco_hold_margin 3.0
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {"hold" in $eco_parts && $hold_before < $eco_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
}

# The resizer tries the hold cells alone. On the top's tx_tready inputs the
# least that it could add, an HB4xp67 (40 ps at FF, about 115 ps at SS),
# would break setup, so it left them at -14.4 ps. Each endpoint still under
# the margin gets a BUFx2 on its pin instead, placed at its net's driver
# (28.5 ps at SS and 12 ps at FF on tx_tready, read in a trial session), one
# a round while its setup has room for it.
set eco_hold_buffer     BUFx2_ASAP7_75t_R
set eco_hold_rounds     3
set eco_hold_setup_room 40.0
set hold_buffers 0
if {"hold" in $eco_parts} {
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
            lappend endpoints [get_property $path endpoint]
        }
        set inserted 0
        foreach pin $endpoints {
            set name [get_full_name $pin]
            if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
                puts "route_eco: hold endpoint $name is no cell pin, left as it is"
                continue
            }
            set hold  [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$setup < $eco_hold_setup_room} {
                puts [format "route_eco: hold endpoint %s has %.1f ps of setup, too little for a buffer" \
                    $name $setup]
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                set driver $iterm
            }
            lassign [$driver getAvgXY] found x y
            insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name hold_eco -net_name hold_eco_net
            puts [format "route_eco: round %d, %s had %.1f ps of hold, %.1f ps after a buffer" \
                $round $name $hold [get_property $pin slack_min]]
            incr inserted
        }
        incr hold_buffers $inserted
        if {$inserted == 0} {
            break
        }
    }
}
puts "route_eco: $hold_buffers buffers for hold beyond the resizer's"
puts [format "route_eco: hold %.1f ps before, %.1f ps after its repair" $hold_before \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Only new and resized cells move: the rest are locked while the detailed
# placer legalizes, and placed again after it
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "route_eco: [llength $changed_insts] cells new or resized"
if {[llength $changed_insts] > 0} {
    # A site of room at each side, so that the new cells leave the access
    # points of their locked neighbours' pins free
    set_placement_padding -instances [exact_cells $changed_insts] -left 1 -right 1
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2]
        ne [list [$inst getLocation] [$inst getOrient]]
        && [lsearch -exact $changed_insts $inst] < 0} {
        lappend changed_insts $inst
    }
}

# The wires of each net whose pins changed or moved are removed, so that the
# incremental global route gives them guides and the router routes them
set dirty [dict create]
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $nets_before [$net getName]]
        || [dict get $nets_before [$net getName]] ne [lsort $pins]} {
        dict set dirty [$net getName] $net
    }
}
proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
set rerouted [dict size $dirty]
destroy_wires [dict values $dirty]
puts "route_eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/${eco_stage}_congestion.rpt
global_connect

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

# The router can stop on a pin of an untouched cell that it finds without an
# access point (DRT-1231): on the slice, the scan-enable pin of one input
# register far from every new buffer. The access points read back with the
# routed database are therefore computed again first. Should the router still
# stop, the wires of every net on the named pin's cell are removed as well and
# the changed nets are routed again, for a few rounds. Only if that does not
# settle it is every signal wire removed, and the router routes the level again
# on its global-route guides.
set eco_route_rounds 4
proc eco_detailed_route {} {
    global reports eco_stage
    pin_access
    detailed_route \
        -output_drc            $reports/${eco_stage}_drc.rpt \
        -drc_report_iter_step  5 \
        -verbose               1
}
proc eco_route {round} {
    global reports eco_stage
    set log $reports/${eco_stage}_route_$round.log
    file delete $log
    # tee takes one command and copies the router's messages into the log
    set failed [catch {tee -file $log eco_detailed_route} message]
    if {!$failed} {
        return {}
    }
    # The pins that the router names, as it names them. The block keeps the
    # escapes of bus indices in its instance names (skid_data\[233\]).
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    if {[llength $pins] == 0} {
        error "route_eco: the route stopped ($message) without naming a pin, see $log"
    }
    return $pins
}
proc instance_nets {pin} {
    set block [ord::get_db_block]
    set inst  [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
        error "route_eco: the router names $pin, whose cell is not in the block"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}
if {$rerouted > 0} {
    set round 1
    while {[llength [set pins [eco_route $round]]] > 0} {
        if {$round >= $eco_route_rounds} {
            puts "route_eco: the route still stopped after $round rounds ($pins); every signal net is routed again"
            puts "route_eco: [destroy_wires [$block getNets]] nets to route again"
            incr round
            if {[llength [eco_route $round]] > 0} {
                error "route_eco: the route of every signal net stopped, see $reports/${eco_stage}_route_$round.log"
            }
            break
        }
        set nets {}
        foreach pin $pins {
            lappend nets {*}[instance_nets $pin]
        }
        puts "route_eco: round $round stopped on [join $pins {, }] (DRT-1231); the wires of\
              [destroy_wires $nets] nets on those cells are removed and the route runs again"
        incr round
    }
}
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
puts "route_eco: $markers router violations"
if {![design_is_routed -verbose]} {
    error "route_eco: unrouted nets"
}
if {$markers > 0} {
    write_db $::env(IPF_OUTPUT).failed
    error "route_eco: $markers router violations, see $reports/${eco_stage}_drc.rpt"
}
check_placement -verbose
write_db $::env(IPF_OUTPUT)
