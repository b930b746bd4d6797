# ============================================================================
# widen_top_channels.tcl : wider top channels, for check_channels
# ============================================================================

# The easternmost slice moves 1.5 um east and every other macro 2.16 um north,
# which widens one slice channel to 10.57 um and the band channel to 10.80 um.
read_db $::env(IPF_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set east ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    if {[$master getName] ne "ipf_slice"} {
        $inst setLocation $x [expr {$y + round(2.16 * $dbu)}]
    } elseif {$east eq "" || $x > [lindex [$east getLocation] 0]} {
        set east $inst
    }
}
lassign [$east getLocation] x y
$east setLocation [expr {$x + round(1.5 * $dbu)}] $y
write_db $::env(IPF_OUTPUT)
