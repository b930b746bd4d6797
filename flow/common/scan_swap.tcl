# ============================================================================
# scan_swap.tcl : replace flip-flops by scan flip-flops
# ============================================================================

source $::env(IPF_ROOT)/flow/common/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Each plain flop has a scan twin of the same drive and Vt with extra SE and SI
# pins. The synchronizer stages (u_stage1 and u_stage2 inside ipf_sync and
# ipf_reset_sync) stay plain, so that no chain passes through them.
set twins {DFFHQN SDFH DFFLQN SDFL}
set scan_enable_net [[$block findBTerm $scan_enable] getNet]

set swapped 0
set kept    0
array set count {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQN|DFFLQN)(x\d+_ASAP7_75t_\w+)$} $master_name -> family suffix]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {(^|[./])u_stage[12]$} $name]} {
        incr kept
        continue
    }
    set twin_name "[dict get $twins $family]$suffix"
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no master $twin_name for $name"
    }

    # Create the twin beside the flop, move the connections, then take the name
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        [$inst findITerm $pin] disconnect
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }

    incr swapped
    incr count($twin_name)
}

# ----------------------------------------------------------------------------
# Report and output
# ----------------------------------------------------------------------------

set channel [open $reports/4_scan.txt w]
puts $channel [format "%-24s %6d" "flops swapped" $swapped]
puts $channel [format "%-24s %6d" "synchronizer flops kept" $kept]
foreach twin_name [lsort [array names count]] {
    puts $channel [format "  %-22s %6d" $twin_name $count($twin_name)]
}
close $channel
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"

if {$swapped == 0} {
    error "scan_swap: no flop swapped"
}
global_connect
write_db $::env(IPF_OUTPUT)
