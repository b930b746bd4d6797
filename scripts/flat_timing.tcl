# ============================================================================
# flat_timing.tcl : one corner and mode of flat timing
# ============================================================================

set platform   $::env(PLATFORM_DIR)
set seq_views  $::env(IPF_SEQ_VIEWS)
set corner     $::env(IPF_CORNER)
set mode       $::env(IPF_MODE)
set top_spef   $::env(IPF_TOP_SPEF)
set slice_spef $::env(IPF_SLICE_SPEF)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit ships a second, later SIMPLE RVT FF view. The earlier one is the one
# that the platform lists.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set folder [expr {$group eq "SEQ" ? $seq_views : "$platform/lib/NLDM"}]
        read_liberty [lindex [lsort [glob $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
    }
}
foreach macro {fakeregfile_64x64 fakeram7_256x256 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The slice module comes from its own netlist, so no abstract of it is read.
read_verilog $::env(IPF_TOP_NETLIST)
read_verilog $::env(IPF_SLICE_NETLIST)
link_design ipf_top

set slices [get_cells -filter "ref_name == ipf_slice" *]
if {[llength $slices] == 0} {
    error "flat_timing: ipf_top holds no ipf_slice"
}
set missing {}
if {$top_spef ne ""} {
    read_spef $top_spef
    foreach inst $slices {
        read_spef -path [get_full_name $inst] $slice_spef
    }
    set ::clock_tree_built 1

    # A slice copy whose SPEF missed its path keeps its nets without
    # parasitics, so every net with a load that has none fails the run.
    sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        if {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        # The tree's dummy loads drive no net, and unused inputs feed none
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc $::env(IPF_SDC)

# The reset synchronizers force rxN_tready and apb_pready low through their
# asynchronous set (SETN to QN), an arc that OpenSTA leaves untimed unless
# told otherwise. It is timed here, so those paths take the SDC's bounds.
set sta_preset_clear_arcs_enabled 1

# The top SDC derates only its own typical-view SRAMs. The slices' register
# files have a typical view too, and the slice SDC that gives them the 10%
# derate is not read here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Worst setup and hold
# ----------------------------------------------------------------------------

set failures [llength $missing]
if {$failures} {
    puts "FAIL $mode $corner: [llength $missing] loaded nets without parasitics, [lrange $missing 0 3]"
}
set channel [open $::env(IPF_OUTPUT) w]
puts $channel "Flat timing of ipf_top with [llength $slices] ipf_slice, $mode mode, $corner corner"
puts $channel [format "%-12s %s" parasitics [expr {$top_spef ne "" ? "$top_spef, $slice_spef" : "none"}]]

foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts [format "FAIL %-6s %-5s %-3s no constrained path" $mode $check $corner]
        incr failures
        continue
    }
    set path_end [lindex $ends 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end   [get_full_name [$path_end pin]]
    set ok [expr {$slack >= 0}]
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-6s %-5s %-3s %8.1f ps  %s -> %s" [expr {$ok ? "PASS" : "FAIL"}] \
        $mode $check $corner $slack $start $end]

    sta::with_output_to_variable report [list report_checks -path_delay $delay -group_path_count 3 \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1]
    puts $channel ""
    puts $channel [string repeat - 76]
    puts $channel "$check, worst paths"
    puts $channel [string repeat - 76]
    puts $channel $report
}

# ----------------------------------------------------------------------------
# Asynchronous forcing paths
# ----------------------------------------------------------------------------

# Each raw reset must reach the outputs that it forces on a timed path within
# its bound, and the core reset must reach no APB read data or error output
# except through apb_clk registers.
proc forcing_paths {from to} {
    find_timing_paths -from [get_ports $from] -to $to -path_delay max -unconstrained \
        -group_path_count 1 -endpoint_path_count 1
}

set forced [concat [lmap slice {0 1 2 3} {list core_rst_n rx${slice}_tready}] {{apb_rst_n apb_pready}}]
foreach pair $forced {
    lassign $pair from to
    set ends [forcing_paths $from [get_ports $to]]
    if {![llength $ends]} {
        puts [format "FAIL %-6s force %-3s no path from %s to %s" $mode $corner $from $to]
        incr failures
        continue
    }
    set path_end [lindex $ends 0]
    if {[$path_end is_unconstrained]} {
        puts [format "FAIL %-6s force %-3s %s -> %s is unconstrained" $mode $corner $from $to]
        incr failures
        continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set ok [expr {$slack >= 0}]
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-6s force %-3s %8.1f ps  %s -> %s, arrival %.1f ps" [expr {$ok ? "PASS" : "FAIL"}] \
        $mode $corner $slack $from $to $arrival]
    sta::with_output_to_variable report [list report_checks -from [get_ports $from] -to [get_ports $to] \
        -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1]
    puts $channel ""
    puts $channel [string repeat - 76]
    puts $channel "forcing path $from -> $to"
    puts $channel [string repeat - 76]
    puts $channel $report
}

set apb_response [get_ports {apb_prdata[*] apb_pslverr}]
set ends [forcing_paths core_rst_n $apb_response]
if {[llength $ends]} {
    incr failures
    puts [format "FAIL %-6s force %-3s core_rst_n reaches %s without an apb_clk register" $mode $corner \
        [get_full_name [[lindex $ends 0] pin]]]
} else {
    puts [format "PASS %-6s force %-3s no path from core_rst_n to apb_prdata or apb_pslverr" $mode $corner]
}

# ----------------------------------------------------------------------------
# Register clocks
# ----------------------------------------------------------------------------

# A register clock pin that no rising clock transition reaches gets no setup
# or hold check, so its paths would be missing from the worst paths above.
sta::find_timing_cmd 0
set clock_pins 0
set unclocked  {}
foreach clock [all_clocks] {
    set pattern [format {^\S+ \S+ \^max %s [v^] \(clock } [get_name $clock]]
    foreach pin [all_registers -clock $clock -clock_pins] {
        incr clock_pins
        set reached 0
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {!$reached && [$paths has_next]} {
            set reached [regexp $pattern [[$paths next] tag]]
        }
        $paths finish
        if {!$reached} {
            lappend unclocked [get_full_name $pin]
        }
    }
}

set ok [expr {$clock_pins > 0 && [llength $unclocked] == 0}]
if {!$ok} {
    incr failures
}
puts [string trimright [format "%-4s %-6s %-5s %-3s %8d of %d register clock pins without a rising clock  %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $mode clock $corner [llength $unclocked] $clock_pins [join [lrange $unclocked 0 2]]]]
if {[llength $unclocked]} {
    puts $channel ""
    puts $channel "register clock pins without a rising clock, first 20 of [llength $unclocked]"
    puts $channel [join [lrange $unclocked 0 19] "\n"]
}
close $channel

puts [expr {$failures ? "FLAT TIMING FAIL ($failures)" : "FLAT TIMING PASS"}]
exit [expr {$failures ? 1 : 0}]
