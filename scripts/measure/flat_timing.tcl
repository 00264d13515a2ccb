# ============================================================================
# flat_timing.tcl : setup and hold slack per clock, one corner and mode
# ============================================================================
# On the flat design the slack is judged: setup at SS, hold at every corner.
# On the abstract one (the top with the port's Liberty views) it is only
# recorded, for timing_report.tcl to compare with the flat figures.
set script flat_timing
if {![info exists flat_session]} {
    source scripts/measure/flat_load.tcl
    load_flat_design $script
}

set slack_limit 0.0
set counted_paths 1000

proc group_paths {group side count {slack_max ""}} {
    set options [list -path_group [list $group] -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {$slack_max ne ""} {
        lappend options -slack_max $slack_max
    }
    return [find_timing_paths {*}$options]
}

proc path_line {path} {
    return [format "%9.1f  %-8s %-8s %s -> %s" [get_property $path slack] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
}

# ============================================================================
# Scan data inputs in the functional mode
# ============================================================================
# In the functional mode the SDC holds scan_en at 0, and every scan flop's
# SE pin with it, so the flop takes D and its SI pin selects nothing. The
# kit's scan flops time SI whatever SE is, and the flat design then reads
# the scan hop from one port's lockup latch into the next port's first
# chain register, half a cycle from the latch's falling edge through the
# port's scan-input hold cells, as a functional setup path (-205.5 ps at SS
# on the layouts of runs rod_port_eco_5 and rod_top_eco_4). Each SI pin
# whose flop's SE reads a constant 0 here is taken out of the functional
# checks; a flop whose SE is not constant 0 keeps its SI checks. The count
# of each goes into the summary.
set held_si 0
set open_si 0
if {$view eq "flat" && $mode eq "func"} {
    set held {}
    foreach cell [all_registers -edge_triggered -cells] {
        set se [$cell find_pin SE]
        set si [$cell find_pin SI]
        if {$se eq "NULL" || $si eq "NULL" || $se eq "" || $si eq ""} continue
        if {[sta::pin_sim_logic_value $se] eq "0"} {
            lappend held $si
        } else {
            incr open_si
        }
    }
    set held_si [llength $held]
    if {$held_si} {
        # Reason: SE is 0 under the functional mode's case analysis, checked
        # pin by pin above, so SI is not on any functional path
        set_false_path -to $held
    }
    puts "$script: $held_si SI pins with SE at constant 0 out of the functional checks, $open_si kept"
}

# ============================================================================
# Worst slack per path group
# ============================================================================
# Each clock's group holds the paths that it captures; crossings bounded by
# set_max_delay fall in the group "path delay".
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
if {![llength $groups]} {
    measure_fail $script "no path group"
}

file mkdir $out_dir/flat_timing
set summary_file $out_dir/flat_timing/${view}_${mode}_$corner.txt
set summary [open $summary_file w]
puts $summary "view $view mode $mode corner $corner"
puts $summary "inputs $top_netlist $top_spef [expr {$view eq "flat" ? "$port_netlist $port_spef" : $port_views}]"
puts $summary [list scan_si $held_si $open_si]

set context "$view $mode $corner"
set timed 0
foreach group $groups {
    set figures {}
    foreach {side check} {max setup min hold} {
        set worst [group_paths $group $side 1]
        if {![llength $worst]} {
            lappend figures $check - 0
            continue
        }
        incr timed
        set slack [get_property [lindex $worst 0] slack]
        # Failing endpoints are counted up to a cap, written as the cap
        set failing [llength [group_paths $group $side $counted_paths $slack_limit]]
        lappend figures $check [format %.1f $slack] $failing
        # The specification sets setup at SS and hold at every corner
        if {$view eq "flat" && ($check eq "hold" || $corner eq "SS")} {
            measure_judge $script "$context $check slack of $group" $slack $slack_limit min
        }
    }
    puts $summary [list group $group {*}$figures]
}
if {!$timed} {
    measure_fail $script "no path is timed in $context"
}

# ============================================================================
# Worst paths
# ============================================================================
# The five worst of all groups for each check
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
    foreach item [lrange $ranked 0 4] {
        puts $summary [list path $check [path_line [lindex $item 1]]]
    }
}
close $summary

set detail_file $out_dir/flat_timing/${view}_${mode}_${corner}_paths.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $detail_file
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $detail_file
puts "$script: $summary_file"

if {[measure_standalone]} {
    measure_exit $script
}
