# ============================================================================
# launch_eco.tcl : return-bus launch clock gate in SLVT
# ============================================================================
#
# Flat timing of both levels read -13.9 ps of setup at SS from a return-bus
# launch register into a slice register (scripts/flat_timing), the only
# endpoint that missed. Its launch clock comes about 35 ps after the slices'
# behind the arbiter's launch clock gate, an RVT ICGx1 whose output reads
# 123.9 ps of slew. The gate takes its SLVT flavour, which has the same
# layout, so the route stays as it is. In a flat session the swap gave
# +19.1 ps at SS, and hold at FF went from 8.7 to 10.1 ps.

source $::env(IPF_ROOT)/flow/common/setup.tcl

set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
    if {[string match *u_arbiter.u_launch_gate.u_icg [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 1} {
    error "launch_eco: [llength $gates] launch clock gates in the arbiter, not one"
}
set gate [lindex $gates 0]
set from [[$gate getMaster] getName]
if {![regsub {_ASAP7_75t_(L|R|SL)$} $from {_ASAP7_75t_SL} to]} {
    error "launch_eco: $from has no flavour suffix"
}
set master [[ord::get_db] findMaster $to]
if {$master eq "NULL"} {
    error "launch_eco: no master $to"
}
$gate swapMaster $master
puts "launch_eco: [$gate getName] $from -> $to"

write_db $::env(IPF_OUTPUT)
