# ============================================================================
# clock_tree.tcl : core_clk insertion and skew on the flat design
# ============================================================================
set script clock_tree
if {![info exists flat_session]} {
    source scripts/measure/flat_load.tcl
    load_flat_design $script
}

# Limits of the specification and the plan's target for the port pins
set insertion_limit 600.0
set skew_limit      100.0
set port_skew_limit  80.0
set port_pin_target  15.0

# ============================================================================
# Sinks
# ============================================================================
# Flop, latch and SRAM clock pins that core_clk reaches. Clock gates are
# part of the tree, not sinks.
update_arrivals
set clock_source [sta::get_port_pin [get_ports core_clk]]
lassign [clock_pin_latency $clock_source core_clk] source_early source_late
if {$source_late eq ""} {
    measure_fail $script "core_clk has no arrival at its pin"
}

set groups {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set name [get_full_name $pin]
    set latency [clock_pin_latency $pin core_clk]
    if {$latency eq ""} {
        lappend unclocked $name
        continue
    }
    lassign $latency early late
    set group top
    regexp {^g_port\[(\d)\]\.u_port/} $name -> group
    dict lappend groups $group [list $name [expr {$early - $source_early}] [expr {$late - $source_late}]]
}
if {[llength $unclocked]} {
    measure_fail $script "[llength $unclocked] core_clk sinks have no rising edge, first [lindex $unclocked 0]"
}
foreach group {top 0 1 2 3 4 5 6 7} {
    if {![dict exists $groups $group]} {
        measure_fail $script "no core_clk sink in group $group"
    }
}

# Insertion from the late arrival, skew from the midpoint of early and late
# arrival at each sink, so that the SDC's derates do not count as skew
proc group_figures {sinks} {
    set first [lindex $sinks 0]
    set latest $first
    set earliest_mid $first
    set latest_mid $first
    foreach sink $sinks {
        lassign $sink name early late
        if {$late > [lindex $latest 2]} {
            set latest $sink
        }
        set mid [expr {($early + $late) / 2}]
        if {$mid < [mid_of $earliest_mid]} {
            set earliest_mid $sink
        }
        if {$mid > [mid_of $latest_mid]} {
            set latest_mid $sink
        }
    }
    set skew [expr {[mid_of $latest_mid] - [mid_of $earliest_mid]}]
    return [list count [llength $sinks] insertion [lindex $latest 2] latest [lindex $latest 0] \
                skew $skew early_sink [lindex $earliest_mid 0] late_sink [lindex $latest_mid 0]]
}

proc mid_of {sink} {
    return [expr {([lindex $sink 1] + [lindex $sink 2]) / 2}]
}

set figures {}
set all_sinks {}
foreach group {0 1 2 3 4 5 6 7 top} {
    dict set figures $group [group_figures [dict get $groups $group]]
    lappend all_sinks {*}[dict get $groups $group]
}
dict set figures all [group_figures $all_sinks]

# ============================================================================
# Port core_clk pins
# ============================================================================
# A hierarchical pin has no arrival of its own, so each port's pin is timed
# at the cells that its core_clk net reaches first inside the port
set pin_arrivals {}
foreach port {0 1 2 3 4 5 6 7} {
    set net [get_nets -quiet "g_port\[$port\].u_port/core_clk"]
    if {$net eq ""} {
        measure_fail $script "no core_clk net inside port $port"
    }
    set arrival ""
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set latency [clock_pin_latency $load core_clk]
        if {$latency eq ""} {
            continue
        }
        set mid [expr {([lindex $latency 0] + [lindex $latency 1]) / 2 - ($source_early + $source_late) / 2}]
        if {$arrival eq "" || $mid > $arrival} {
            set arrival $mid
        }
    }
    if {$arrival eq ""} {
        measure_fail $script "core_clk reaches no cell inside port $port"
    }
    dict set pin_arrivals $port $arrival
}
set pin_times [dict values $pin_arrivals]
set pin_spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]

# ============================================================================
# Report and limits
# ============================================================================
file mkdir $out_dir/clock_tree
set report_file $out_dir/clock_tree/${view}_${mode}_$corner.txt
set report [open $report_file w]
puts $report "core_clk tree on the $view design, mode $mode, corner $corner"
puts $report "Netlists $top_netlist, $port_netlist; parasitics $top_spef, $port_spef"
puts $report "Latency of the rising edge from the core_clk pin, late arrival with the SDC's derates;"
puts $report "skew from the midpoint of early and late arrival at each sink.\n"
puts $report [format "%-6s %7s %10s %10s %9s  %s" group sinks "insertion" "port pin" "skew" "latest sink"]
foreach group {0 1 2 3 4 5 6 7 top all} {
    set row [dict get $figures $group]
    set pin_arrival [expr {[dict exists $pin_arrivals $group] ? [format %.1f [dict get $pin_arrivals $group]] : "-"}]
    set label [expr {[string is integer $group] ? "port $group" : $group}]
    puts $report [format "%-6s %7d %10.1f %10s %9.1f  %s" $label [dict get $row count] \
        [dict get $row insertion] $pin_arrival [dict get $row skew] [dict get $row latest]]
}
set all [dict get $figures all]
puts $report "\nEarliest sink [dict get $all early_sink], latest [dict get $all late_sink]"
puts $report [format "Port core_clk pins: spread %.1f ps against a target of %.1f ps" $pin_spread $port_pin_target]

set worst_port 0
foreach port {0 1 2 3 4 5 6 7} {
    if {[dict get $figures $port skew] > [dict get $figures $worst_port skew]} {
        set worst_port $port
    }
}
puts $report "\nLimits"
set context "$view $mode $corner"
foreach {what value limit} [list \
        "core_clk insertion" [dict get $all insertion] $insertion_limit \
        "core_clk skew over all sinks" [dict get $all skew] $skew_limit \
        "core_clk skew in port $worst_port, the worst port" [dict get $figures $worst_port skew] $port_skew_limit] {
    set verdict [measure_judge $script "$context $what" $value $limit]
    puts $report [format "%-4s %-45s %8.1f ps, limit %6.1f ps" $verdict $what $value $limit]
}
# The port pin spread is a target of the plan, not a limit
set target_word [expr {$pin_spread <= $port_pin_target ? "met" : "missed"}]
puts "INFO $script: $context port core_clk pin spread [format %.1f $pin_spread] ps, target $port_pin_target ps $target_word"
puts $report [format "%-4s %-45s %8.1f ps, target %5.1f ps" INFO "port core_clk pin spread" $pin_spread $port_pin_target]
close $report
puts "$script: $report_file"

if {[measure_standalone]} {
    measure_exit $script
}
