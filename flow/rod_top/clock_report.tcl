# ============================================================================
# clock_report.tcl : clock arrivals, slack and hold cells of a stage
# ============================================================================
# Sourced by the top's layout stages once the clocks are propagated and the
# parasitics estimated or read. Times are in ps.

source /opt/signoff/sdc.tcl

proc clock_report {stage port_latency port_pins} {
    global build_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    file mkdir $build_dir/reports
    set report [open $build_dir/reports/${stage}_clock.txt w]
    set lines {}

    # ========================================================================
    # Clock arrivals
    # ========================================================================
    # Arrival at the top's own register clock pins by clock and corner, and
    # at the eight port core_clk pins
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    lappend lines [format "%-10s %-5s %6s %8s %8s %8s %8s" clock corner sinks min mean max spread]
    foreach clock [lsort [dict keys $latencies]] {
        foreach corner {slow fast} {
            set times {}
            dict for {pin corners} [dict get $latencies $clock] {
                if {[dict exists $corners $corner]} {
                    lappend times [sta::time_sta_ui [dict get $corners $corner]]
                }
            }
            if {![llength $times]} {
                continue
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set register_span $clock $corner [list $low $mean $high]
            lappend lines [format "%-10s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
        }
    }

    lappend lines "" "Port core_clk pins (arrival of the rising edge)"
    foreach corner {slow fast} {
        set times {}
        foreach iterm $port_pins {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            lappend times [sta::time_sta_ui [dict get $arrival core_clk $corner]]
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set pin_span $corner [list $low $high]
        lappend lines [format "  %-5s %s  spread %.1f" $corner [join [lmap time $times {format %.1f $time}] " "] [expr {$high - $low}]]
    }

    # Insertion and skew at the slow corner, with the ports' registers taken
    # at their pin arrival plus the port's own latency
    lassign [dict get $register_span core_clk slow] top_low top_mean top_high
    lassign [dict get $pin_span slow] pin_low pin_high
    set insertion [expr {max($top_high, $pin_high + $port_latency)}]
    set skew [expr {max($top_high, $pin_high + $port_latency) - min($top_low, $pin_low + $port_latency)}]
    lappend lines "" [format "core_clk at slow: insertion %.1f ps, skew %.1f ps (port latency %.1f ps, top mean %.1f ps)" \
        $insertion $skew $port_latency $top_mean]

    # ========================================================================
    # Slack
    # ========================================================================
    lappend lines ""
    foreach {kind corner} {max slow min slow min fast} {
        set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        set name [expr {$kind eq "max" ? "setup" : "hold"}]
        lappend lines [format "%-5s %-5s worst slack %s ps" $name $corner $worst]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            lappend lines "      [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    lappend lines [format "setup slow TNS %.1f ps over %d endpoints" $tns $failing]

    # ========================================================================
    # Hold cells
    # ========================================================================
    # Repair cells carry the stage that added them (cts_hold12, route_hold3)
    set cell_area 0.0
    set hold_count 0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(.*/)?[a-z_]+_hold[0-9]+$} [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    lappend lines "" [format "hold cells %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
        $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

    foreach line $lines {
        puts $report $line
        puts "$stage: $line"
    }
    close $report
    return [expr {100 * $hold_area / $cell_area}]
}

# ============================================================================
# Clock pin slew
# ============================================================================
# Worst slew (ps) at a pin over both edges at one corner
proc pin_slew {pin corner} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $corner] max 0 3])}]
        }
    }
    return $worst
}

proc is_tree_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[$master isCore] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" \
                  && [llength [$master getMTerms]] == 4}]
}

# A register or latch: sign-off's clock pin slew check leaves out the
# tree's buffers and gates, the ports and the SRAMs
proc is_clock_sink {inst} {
    return [expr {![is_tree_buffer $inst] && ![[$inst getMaster] isBlock] \
                  && ![string match ICG* [[$inst getMaster] getName]]}]
}

# Slew at every register and latch clock pin at each corner of the
# session, with the pin's driver, net, load count and the span of its loads
# and driver (um). Returns {pin {corner slew}}.
proc clock_pin_slews {stage} {
    global build_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corners [sta::scenes]
    sta::worst_slack_cmd max
    set found {}
    set lines {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$driver_pin eq "" || ![sta::is_clock $driver_pin]} {
            continue
        }
        lassign [$driver getAvgXY] valid x y
        set xs [list $x]
        set ys [list $y]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] valid x y
            lappend xs $x
            lappend ys $y
            if {[is_clock_sink [$iterm getInst]]} {
                lappend sinks $iterm
            }
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        foreach iterm $sinks {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin [sta::find_pin $name]
            if {$pin eq "" || ![sta::is_clock $pin]} {
                continue
            }
            set slews {}
            foreach corner $corners {
                dict set slews $corner [pin_slew $pin $corner]
            }
            dict set found $name $slews
            lappend lines [list [tcl::mathfunc::max {*}[dict values $slews]] [format "%-72s %s %4d %6.1f  %s %s" $name \
                [join [lmap corner $corners {format %6.1f [dict get $slews $corner]}]] \
                [expr {[llength $xs] - 1}] $span [[[$driver getInst] getMaster] getName] [$net getName]]]
        }
    }
    if {![dict size $found]} {
        error "$stage: no clock pins found"
    }

    set report [open $build_dir/reports/${stage}_clock_slew.txt w]
    puts $report [format "%-72s %s %4s %6s  %s" pin [join [lmap corner $corners {format %6s $corner}]] loads span "driver net"]
    foreach entry [lsort -real -decreasing -index 0 $lines] {
        puts $report [lindex $entry 1]
    }
    close $report
    foreach corner $corners {
        set worst_pin ""
        set worst 0.0
        dict for {name slews} $found {
            if {[dict get $slews $corner] > $worst} {
                set worst [dict get $slews $corner]
                set worst_pin $name
            }
        }
        puts [format "%s: clock pin slew at %s, worst %.1f ps at %s over %d pins" $stage $corner $worst $worst_pin [dict size $found]]
    }
    return $found
}
