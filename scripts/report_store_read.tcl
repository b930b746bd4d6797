# ============================================================================
# report_store_read.tcl : payload store read paths of the slice at SS
# ============================================================================

set_thread_count 4

set root     $::env(IPF_ROOT)
set platform $::env(PLATFORM_DIR)
set spef     [expr {[info exists ::env(IPF_SPEF)] ? $::env(IPF_SPEF) : ""}]
set macro_master fakeregfile_64x64

# ----------------------------------------------------------------------------
# Libraries, design and constraints
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
    }
}
read_liberty $platform/lib/NLDM/$macro_master.lib
read_db $::env(IPF_INPUT)

# A routed database has its tree, and the port budgets in the SDC then count
# from the mean clock arrival, as in sign-off. Parasitics go in first, so
# that the SDC measures that arrival on the extracted wires.
source $platform/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
}
read_sdc $root/flow/ipf_slice/func.sdc
if {$spef eq ""} {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set failures 0
set channel [open $::env(IPF_OUTPUT) w]
puts $channel "Payload store read paths, SS corner, func mode"
puts $channel [format "%-12s %s" database $::env(IPF_INPUT)]
puts $channel [format "%-12s %s" parasitics [expr {$spef ne "" ? $spef : "placement estimate"}]]

proc report_path {title through_or_to pins} {
    global channel failures
    set ends [find_timing_paths -path_delay max $through_or_to $pins -group_path_count 1]
    if {![llength $ends]} {
        puts "FAIL [format %-14s $title] no constrained path"
        incr failures
        return ""
    }
    set path_end [lindex $ends 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end_pin [$path_end pin]
    set end   [get_full_name $end_pin]
    set ok [expr {$slack >= 0}]
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-14s %8.1f ps  %s -> %s" [expr {$ok ? "PASS" : "FAIL"}] $title $slack $start $end]

    puts $channel ""
    puts $channel [string repeat - 76]
    puts $channel $title
    puts $channel [string repeat - 76]
    puts $channel [format "%-12s %s" start $start]
    puts $channel [format "%-12s %s" end $end]
    puts $channel [format "%-12s %.1f ps" slack $slack]
    sta::with_output_to_variable report [list report_checks -path_delay max $through_or_to $pins \
        -format full -fields {fanout cap slew} -digits 1]
    puts $channel $report

    # The search for the report frees the path found above, so only its pin
    # goes back.
    return $end_pin
}

set macros [get_cells -quiet -filter "ref_name == $macro_master" *]
if {![llength $macros]} {
    puts "FAIL no instance of $macro_master"
    incr failures
} else {
    set read_data    [get_pins -of_objects $macros -filter "lib_pin_name =~ rdata_out*"]
    set read_address [get_pins -of_objects $macros -filter "lib_pin_name =~ raddr_in* || lib_pin_name == ren_in"]
    puts "[llength $macros] $macro_master, [llength $read_data] read-data and [llength $read_address] address and enable pins"

    # Read data through the bank multiplexer. The path must end in a register,
    # the packer's input register, or it is not the read cycle.
    set end_pin [report_path "read data" -through $read_data]
    if {$end_pin ne "" && [lsearch -exact [all_registers -data_pins] $end_pin] < 0} {
        puts "FAIL read data ends at [get_full_name $end_pin], which is not a register input"
        incr failures
    }

    # Registered read address and enable to the macros
    report_path "read address" -to $read_address
}
close $channel

puts [expr {$failures ? "REPORT STORE READ FAIL ($failures)" : "REPORT STORE READ PASS"}]
exit [expr {$failures ? 1 : 0}]
