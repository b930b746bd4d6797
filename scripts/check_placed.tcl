# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed level
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl

set block [ord::get_db_block]
set failures 0

proc result {ok item detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Driver of a net, followed back through buffers and inverters
proc source_driver {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# An ICG whose SE is held at 1, as in shift, passes no edge in OpenSTA, so the
# registers behind it launch nothing here. Sign-off times those paths, so an
# endpoint fed only by such a register is listed and not failed.
proc fed_from_gated_register {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set split [string last / $name]
        # The database keeps the brackets of instance names escaped
        set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]
        set inst [$block findInst $inst_name]
        if {$split < 0 || $inst eq "NULL"} {
            return 0
        }
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    }
    set register [source_driver $net]
    if {$register eq "" || [$register findITerm CLK] eq "NULL"} {
        return 0
    }
    set gate [source_driver [[$register findITerm CLK] getNet]]
    return [expr {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]}]
}

# Unconstrained endpoints, unclocked registers, loops and the rest
sta::with_output_to_variable setup_report { check_setup -verbose }
set warnings {}
set gated 0
set section ""
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
        set section $text
        if {![string match "*unconstrained endpoints*" $text]} {
            lappend warnings $text
        }
    } elseif {[string match "*unconstrained endpoints*" $section] && [string trim $line] ne ""} {
        set name [string trim $line]
        if {[fed_from_gated_register $name]} {
            incr gated
        } else {
            lappend warnings "unconstrained $name"
        }
    }
}
result [expr {![llength $warnings]}] "check_setup [file tail $::env(IPF_SDC)]" \
    "[llength $warnings] faults [join [lrange $warnings 0 3] {; }], $gated endpoints behind open clock gates"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && \
                      [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {!$inside || ![$inst isFixed] || [$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal [$inst getName]
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && \
            [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
result [expr {![llength $illegal]}] macros "[llength $illegal] outside the die, not fixed or overlapping [lrange $illegal 0 3]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {![llength $unconnected]}] "supply pins" "[llength $unconnected] unconnected [lrange $unconnected 0 3]"

foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    result $ok "grid $net" [expr {$ok ? "the grid is connected and reaches its pins" : $message}]
}

puts [expr {$failures ? "CHECK PLACED FAIL ($failures)" : "CHECK PLACED PASS"}]
exit [expr {$failures ? 1 : 0}]
