# ============================================================================
# check_top_ir.tcl : top static drop, slice load spread over its pins
# ============================================================================
# Environment: IPF_INPUT (database from check_top_ir_loads.tcl), IPF_DATA
# and IPF_LOAD_WATTS (written by scripts/check_top_ir), IPF_NET,
# IPF_VOLTAGES (voltage file to write)

read_db $::env(IPF_INPUT)
source $::env(IPF_DATA)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

read_liberty $load_liberty
source $::env(IPF_LOAD_WATTS)
set rail $::env(IPF_NET)
set net  [$block findNet $rail]
if {$net eq "NULL"} {
    error "no net $rail"
}

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------

# The platform's wire resistance per um times the layer's width gives ohms a
# square. M8 and M9 have no entry there, so they take M7's figure.
foreach {name ohms_per_um} $wire_ohms_per_um {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$ohms_per_um * [$layer getWidth] / double($dbu)}]
}
set m7 [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance $m7
}
foreach {name ohms} $cut_ohms {
    [$tech findLayer $name] setResistance $ohms
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend sheet "$name [format %.3f [[$tech findLayer $name] getResistance]]"
}
puts "ohms a square: [join $sheet {, }]"

# ----------------------------------------------------------------------------
# Top load
# ----------------------------------------------------------------------------

foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage $supply_volts
    } elseif {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
}

# Each cell's power from the sign-off run's power report
set watts [dict create]
set channel [open $power_file r]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "$power_file: unexpected header $header"
}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $channel
set loaded 0
set top_total 0.0
foreach inst [$block getInsts] {
    # The report writes names without the escapes of the database
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        continue
    }
    set power [dict get $watts $name]
    dict unset watts $name
    if {[[$inst getMaster] getName] eq $slice_master} {
        continue
    }
    # The macros' IR power from the specification comes on top of Liberty's
    if {[dict exists $macro_extra_watts [[$inst getMaster] getName]]} {
        set power [expr {$power + [dict get $macro_extra_watts [[$inst getMaster] getName]]}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set top_total [expr {$top_total + $power}]
    incr loaded
}
if {[dict size $watts] > 0} {
    error "[dict size $watts] instances of $power_file are not in the database, [lindex [dict keys $watts] 0] first"
}
puts [format "top load: %d instances, %.2f mW" $loaded [expr {$top_total * 1e3}]]
set slice_total 0.0
foreach {name power} $load_watts {
    if {[string match "ir_load_${rail}_*" $name]} {
        psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $power
        set slice_total [expr {$slice_total + $power}]
    }
}
puts [format "slice load: %.2f mW" [expr {$slice_total * 1e3}]]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The top's supply pins become plain straps, and a 1.6 um square pin, the
# strap's width, stands at each feed point under the assumed bumps
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net feed]
}
set pin  [odb::dbBPin_create $port]
set half [expr {round(0.8 * $dbu)}]
foreach point [dict get $feed_points $rail] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM
puts "feed points: [llength [dict get $feed_points $rail]]"

analyze_power_grid -net $rail -voltage_file $::env(IPF_VOLTAGES)
puts "CHECK TOP IR DONE"
