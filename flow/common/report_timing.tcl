# ============================================================================
# report_timing.tcl : placed timing of one mode, slow and fast corners
# ============================================================================
# Run as its own session, with REPORT_MODE and REPORT_STAGE set, after the
# level's settings.tcl has been named in LEVEL_SETTINGS. Reads the mode's
# committed SDC with placement parasitics and ideal clocks.
source $::env(LEVEL_SETTINGS)
source flow/common/load.tcl

set mode  $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)

read_libraries
load_design_from $build_dir/$stage.odb
read_constraints [dict get $mode_sdcs $mode]
set_wire_parasitics
estimate_parasitics -placement

# OpenSTA passes no rising edge through an ICG whose SE is a constant 1, and
# would leave every gated register unclocked in shift. The scan enable is
# therefore held at the flops' SE pins instead, which is the same mode for
# every register, and the gates' SE is left free.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach pin [get_pins -hierarchical */SE] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set_case_analysis 1 $pin
        }
    }
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/${stage}_$mode.txt w]

# Setup at the slow corner, hold at the fast one, for each clock
proc clock_slack {clock side corner} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst $total $failing]
}

puts $report "Placed timing, mode $mode, stage $stage: setup at slow, hold at fast, ideal clocks"
puts $report [format "%-10s %-6s %10s %12s %8s" clock check wns_ps tns_ps failing]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach {side corner check} {max slow setup min fast hold} {
        lassign [clock_slack $clock $side $corner] worst total failing
        set line [format "%-10s %-6s %10s %12.1f %8d" $clock $check \
            [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $total $failing]
        puts $report $line
        puts "timing $mode: $line"
    }
}

# Worst setup paths with their start and end points
puts $report "\nWorst setup paths at slow"
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $build_dir/reports/${stage}_$mode.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
    >> $build_dir/reports/${stage}_$mode.txt

# Registers left unclocked or unconstrained
check_setup -verbose -unconstrained_endpoints -no_clock >> $build_dir/reports/${stage}_$mode.txt
