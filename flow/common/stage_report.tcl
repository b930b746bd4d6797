# ============================================================================
# stage_report.tcl : timing and clock summary after a stage
# ============================================================================

proc capture {command} {
    sta::redirect_string_begin
    catch {uplevel 1 $command}
    return [sta::redirect_string_end]
}

# Worst slack and total negative slack of one corner, in ps
proc corner_slack {view side} {
    set worst ""
    set total 0.0
    foreach path_end [find_timing_paths -corner $view -path_delay $side -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0.0] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set total [expr {$total + $slack}]
    }
    set path_end [lindex [find_timing_paths -corner $view -path_delay $side -group_path_count 1 \
                              -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path_end ne ""} {
        set worst [sta::time_sta_ui [$path_end slack]]
    }
    return [list $worst $total]
}

# Register clock latencies by clock and corner, in ps, as the constraints'
# mean arrival counts them: {clock {corner {least mean largest}}}. Macro clock
# pins are left out.
proc register_latencies {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times {}
        dict for {pin corners} $pins {
            dict for {view seconds} $corners {
                dict lappend times $view [sta::time_sta_ui $seconds]
            }
        }
        dict for {view values} $times {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set found $clock $view [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
        }
    }
    return $found
}

proc report_stage {stage parasitics} {
    global reports corners level
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }

    set channel [open $reports/${stage}_timing.txt w]
    puts $channel [format "%-30s %s" level $level]
    puts $channel [format "%-30s %s" stage $stage]
    puts $channel [format "%-30s %s" parasitics $parasitics]
    puts $channel [format "%-30s %d" "standard cells" $cells]
    puts $channel [format "%-30s %.1f um2" "standard-cell area" $area]
    puts $channel ""
    puts $channel [format "%-8s %10s %12s %10s %12s" corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
    set summary {}
    foreach view $corners {
        lassign [corner_slack $view max] setup setup_total
        lassign [corner_slack $view min] hold hold_total
        puts $channel [format "%-8s %10.1f %12.1f %10.1f %12.1f" $view $setup $setup_total $hold $hold_total]
        lappend summary "$view setup $setup hold $hold"
    }
    puts $channel ""
    puts $channel [format "%-10s %-8s %9s %9s %9s %9s" clock corner least_ps mean_ps largest_ps skew_ps]
    dict for {clock views} [register_latencies] {
        dict for {view values} $views {
            lassign $values least mean largest
            puts $channel [format "%-10s %-8s %9.1f %9.1f %9.1f %9.1f" $clock $view $least $mean $largest \
                [expr {$largest - $least}]]
        }
    }
    close $channel
    puts "report_stage: $stage [join $summary {, }]"
}
