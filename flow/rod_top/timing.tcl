# ============================================================================
# timing.tcl : placed timing of one mode, per clock
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl

set mode   $::env(TIMING_MODE)
set stage  [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "place"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_libraries
read_port_libraries
read_db $build_dir/$stage.odb
read_constraints [dict get $mode_sdcs $mode]
set_wire_parasitics
estimate_parasitics -placement

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register unclocked in shift. The scan enable is
# held at the flops' SE pins instead, the same mode for every register.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach pin [get_pins -hierarchical */SE] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set_case_analysis 1 $pin
        }
    }
}

# ============================================================================
# Slack per capturing clock
# ============================================================================
# Setup at the slow corner, hold at the slow and fast corners. A clock's
# figures cover the paths that it captures.
proc clock_paths {clock kind corner count} {
    return [find_timing_paths -path_group $clock -path_delay $kind -corner $corner \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
}

set summary [open $report_dir/timing_$mode.csv w]
puts $summary "mode,clock,period_ps,setup_wns_ps,setup_tns_ps,setup_failing,hold_slow_wns_ps,hold_fast_wns_ps"

set report [open $report_dir/timing_$mode.txt w]
puts $report "Placed timing, mode $mode, stage $stage, setup at slow, hold at slow and fast\n"

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set period [get_property [get_clocks $clock] period]

    set worst ""
    set tns 0.0
    set failing 0
    foreach path [clock_paths $clock max slow 100000] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }

    set hold {}
    foreach corner {slow fast} {
        set paths [clock_paths $clock min $corner 1]
        lappend hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    }
    set figures [lmap value [list $period $worst $tns {*}$hold] {expr {$value eq "" ? "" : [format %.1f $value]}}]
    lassign $figures period worst tns hold_slow hold_fast
    puts $summary [join [list $mode $clock $period $worst $tns $failing $hold_slow $hold_fast] ,]

    puts $report [format "%-10s period %8s  setup WNS %8s  TNS %10s  failing %5d  hold WNS slow %8s fast %8s" \
        $clock $period $worst $tns $failing $hold_slow $hold_fast]
    foreach path [clock_paths $clock max slow 5] {
        puts $report [format "    %8.1f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $summary

# ============================================================================
# Full reports
# ============================================================================
close $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap input_pin fanout} -digits 1 \
    >> $report_dir/timing_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1 >> $report_dir/timing_$mode.txt
# Unconstrained endpoints, unclocked registers and loops
check_setup -verbose >> $report_dir/timing_$mode.txt

puts "timing: $report_dir/timing_$mode.txt"
