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
# nothing to repair passes through unchanged.

source $::env(IPF_ROOT)/flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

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
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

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
    set_placement_padding -instances [get_cells [lmap inst $changed_insts {$inst getName}]] -left 1 -right 1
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
global_route -end_incremental -congestion_report_file $reports/9_route_eco_congestion.rpt
global_connect

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

# The router stopped on a pin of an untouched cell that it found without an
# access point (DRT-1231): on the slice, the scan-enable pin of one input
# register far from every new buffer, whichever nets were routed again, and
# with the wires of every net within 5 um of the new buffers removed too. The
# access points read back with the routed database are therefore computed
# again first. Should the router still stop, every signal wire is removed and
# the router routes the level again on its global-route guides.
proc eco_route {} {
    global reports
    pin_access
    detailed_route \
        -output_drc            $reports/9_route_eco_drc.rpt \
        -drc_report_iter_step  5 \
        -verbose               1
}
if {$rerouted > 0} {
    if {[catch eco_route message]} {
        puts "route_eco: the route stopped ($message); every signal net is routed again"
        puts "route_eco: [destroy_wires [$block getNets]] nets to route again"
        eco_route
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
    error "route_eco: $markers router violations, see $reports/9_route_eco_drc.rpt"
}
check_placement -verbose
write_db $::env(IPF_OUTPUT)
