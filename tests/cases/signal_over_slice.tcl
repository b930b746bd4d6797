# ============================================================================
# signal_over_slice.tcl : signal wires where the top's new straps go
# ============================================================================

# A routed top with two wires of a new signal net: one on M7 across the
# westernmost slice, where the grid ECO adds M7 straps, and one on M8 in the
# channel north of the slices. The grid ECO (flow/ipf_top/grid_eco.tcl) must
# stop on both.
read_db $::env(IPF_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

set west ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ipf_slice"
        && ($west eq "" || [lindex [$inst getLocation] 0] < [lindex [$west getLocation] 0])} {
        set west $inst
    }
}
set box [$west getBBox]
set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]

set net [odb::dbNet_create $block probe_over_slice]
$net setSigType SIGNAL
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [expr {[$box xMin] + round(10 * $dbu)}] $y_mid
$encoder addPoint [expr {[$box xMax] - round(10 * $dbu)}] $y_mid
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {[$box xMin] + round(10 * $dbu)}] [expr {[$box yMax] + round(4 * $dbu)}]
$encoder addPoint [expr {[$box xMin] + round(30 * $dbu)}] [expr {[$box yMax] + round(4 * $dbu)}]
$encoder end
write_db $::env(IPF_OUTPUT)
