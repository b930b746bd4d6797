# ============================================================================
# slow_store_read.tcl : delay chain on one read-data pin, for report_store_read
# ============================================================================

# Eight hold buffers go in series between one store macro's rdata_out[0] and
# its loads, so that the read cycle misses at SS by several hundred ps.
read_db $::env(IPF_INPUT)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set macro $inst
        break
    }
}
set pin [$macro findITerm {rdata_out[0]}]
set loads [$pin getNet]
$pin disconnect
lassign [$macro getLocation] x y

set previous [odb::dbNet_create $block slow_read_net_0]
$pin connect $previous
for {set i 1} {$i <= 8} {incr i} {
    set stage [odb::dbInst_create $block $buffer slow_read_buffer_$i]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $previous
    set previous [expr {$i < 8 ? [odb::dbNet_create $block slow_read_net_$i] : $loads}]
    [$stage findITerm Y] connect $previous
}
global_connect
write_db $::env(IPF_OUTPUT)
