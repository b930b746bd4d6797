# ============================================================================
# resize_util.tcl : driver sizing on the parasitics at hand
# ============================================================================
#
# Shared by the route ECO (on extracted routes) and the top's Vt ECO. A
# driver takes the next stronger cell of its family and flavour, so that its
# net keeps its wires and the parasitics at hand still hold.

# Timer objects of pins and cells, found by their exact database names. The
# names of registers in arrays carry escaped brackets, and get_pins and
# get_cells given a list of such names return only those without (2 of 22
# pins on one top net), so that a mend moved 1 of 25 loads. A name that is not
# found stops the stage.
proc exact_pins {names} {
    set pins {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            error "resize_util: no pin $name"
        }
        lappend pins $pin
    }
    return $pins
}

proc exact_cells {insts} {
    set cells {}
    foreach inst $insts {
        set cell [sta::find_instance [$inst getName]]
        if {$cell eq "" || $cell eq "NULL"} {
            error "resize_util: no cell [$inst getName]"
        }
        lappend cells $cell
    }
    return $cells
}

proc drive_strength {name} {
    if {![regexp {^.+?x(p?)(\d+)(p(\d+))?f?_ASAP7_75t_[A-Z]+$} $name -> point whole - fraction]} {
        return {}
    }
    if {$point ne ""} {
        return [expr "0.$whole"]
    }
    return [expr {$fraction eq "" ? $whole : "$whole.$fraction"}]
}
proc stronger_master {master} {
    set name [$master getName]
    set drive [drive_strength $name]
    if {$drive eq "" || ![regexp {^(.+?)x(p?\d+(p\d+)?)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> family - - - flavour]} {
        return NULL
    }
    set best NULL
    set best_drive {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set candidate_name [$candidate getName]
            # The flow bars the half-strength cells (the platform's dont-use list)
            if {![string match ${family}x*$flavour $candidate_name]
                || [string match *x1p*_ASAP7* $candidate_name] || [string match *xp*_ASAP7* $candidate_name]} {
                continue
            }
            if {![regexp "^[string map {. \\.} $family]x\\d+f?$flavour\$" $candidate_name]} {
                continue
            }
            set candidate_drive [drive_strength $candidate_name]
            if {$candidate_drive ne "" && $candidate_drive > $drive
                && ($best_drive eq "" || $candidate_drive < $best_drive)} {
                set best $candidate
                set best_drive $candidate_drive
            }
        }
    }
    return $best
}
proc resizable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    foreach pattern {SDF* DFF* ICG* DHL* DLL*} {
        if {[string match $pattern [$master getName]]} {
            return 0
        }
    }
    return 1
}
proc worst_load_slew {net} {
    set worst 0.0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set path "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set pin [sta::find_pin $path]
        if {$pin eq "NULL" || $pin eq ""} {
            error "strengthen: no timing pin for $path"
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# Each driver in the list whose net reads a load over the target (ps) takes
# the next stronger cell of its family and flavour, step by step until its
# loads read inside it or it has no stronger cell. Its wires stay as they
# are, so the parasitics at hand still hold. A driver that even its strongest
# cell leaves over the target keeps its own cell, unless keep_strongest is
# set, when it keeps the strongest. Returns the cells changed.
proc strengthen {insts slew_target what {keep_strongest 0}} {
    set changed {}
    foreach inst $insts {
        if {![resizable $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set from [$inst getMaster]
            while {[set worst [worst_load_slew $net]] > $slew_target} {
                set stronger [stronger_master [$inst getMaster]]
                if {$stronger eq "NULL"} {
                    break
                }
                $inst swapMaster $stronger
            }
            # A net that even the strongest cell leaves over the margin has
            # too much wire for its driver: it keeps its cell and gets buffers
            if {$worst > $slew_target && !$keep_strongest} {
                puts "strengthen: [$inst getName] drives a load at [format %.1f $worst] ps $what with [[$inst getMaster] getName], so it keeps [$from getName]"
                $inst swapMaster $from
                continue
            }
            if {[$inst getMaster] ne $from} {
                puts "strengthen: [$inst getName] [$from getName] -> [[$inst getMaster] getName], [format %.1f $worst] ps at its worst load $what"
                lappend changed $inst
                break
            }
        }
    }
    return $changed
}

# The buffers and inverters that a port's net reaches through buffers and
# inverters only, nearest first
proc port_repeaters {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port_repeaters: no net on port $port_name"
    }
    set found {}
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [lsearch -exact $found $inst] >= 0
                    || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    continue
                }
                lappend found $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
