# ============================================================================
# timing_report.tcl : flat against abstract slack, every mode and corner
# ============================================================================
# Reads the summaries that flat_timing.tcl leaves for each view, mode and
# corner and writes the short report. Every summary must be there.
source scripts/measure/flat_load.tcl
set script timing_report

proc read_summary {script path} {
    if {![file readable $path]} {
        measure_fail $script "$path is missing"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set summary [dict create groups {} paths {} inputs "" scan_si ""]
    foreach line $lines {
        if {[catch {set kind [lindex $line 0]}]} {
            measure_fail $script "unread line in $path: $line"
        }
        switch -- $kind {
            view {}
            inputs {
                dict set summary inputs [lrange $line 1 end]
            }
            group {
                if {[llength $line] != 8 || [lindex $line 2] ne "setup" || [lindex $line 5] ne "hold"} {
                    measure_fail $script "unread line in $path: $line"
                }
                dict set summary groups [lindex $line 1] [list [lindex $line 3] [lindex $line 4] [lindex $line 6] [lindex $line 7]]
            }
            path {
                dict lappend summary paths [lrange $line 1 end]
            }
            scan_si {
                if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]]
                    || ![string is integer -strict [lindex $line 2]]} {
                    measure_fail $script "unread line in $path: $line"
                }
                dict set summary scan_si [lrange $line 1 2]
            }
            default {
                measure_fail $script "unread line in $path: $line"
            }
        }
    }
    if {![dict size [dict get $summary groups]]} {
        measure_fail $script "$path holds no path group"
    }
    return $summary
}

set report_file $out_dir/flat_timing.txt
set report [open $report_file w]
puts $report "Timing of rod_top with its eight port instances, flat and on the port's Liberty views"
puts $report "Worst slack in ps per path group; failing endpoints counted up to 1000."
puts $report "Setup is judged at SS and hold at every corner, both against 0 ps."
puts $report "Abstract less flat is the slack that the views show beyond the flat design.\n"

set first 1
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        set flat     [read_summary $script $out_dir/flat_timing/flat_${mode}_$corner.txt]
        set abstract [read_summary $script $out_dir/flat_timing/abstract_${mode}_$corner.txt]
        if {$first} {
            puts $report "Flat inputs:     [dict get $flat inputs]"
            puts $report "Abstract inputs: [dict get $abstract inputs]\n"
            puts $report [format "%-5s %-6s %-12s %9s %6s %9s %8s  %9s %6s %9s %8s" \
                mode corner group "setup" fail "abstract" diff "hold" fail "abstract" diff]
            set first 0
        }
        dict for {group figures} [dict get $flat groups] {
            lassign $figures setup setup_failing hold hold_failing
            # Groups without paths (no recovery checks, no gated clocks) are left out
            if {$setup eq "-" && $hold eq "-"} {
                continue
            }
            set other {- 0 - 0}
            if {[dict exists $abstract groups $group]} {
                set other [dict get $abstract groups $group]
            }
            lassign $other abstract_setup - abstract_hold -
            set setup_diff [expr {$setup ne "-" && $abstract_setup ne "-" ? [format %.1f [expr {$abstract_setup - $setup}]] : "-"}]
            set hold_diff [expr {$hold ne "-" && $abstract_hold ne "-" ? [format %.1f [expr {$abstract_hold - $hold}]] : "-"}]
            puts $report [format "%-5s %-6s %-12s %9s %6s %9s %8s  %9s %6s %9s %8s" $mode $corner $group \
                $setup $setup_failing $abstract_setup $setup_diff $hold $hold_failing $abstract_hold $hold_diff]
            foreach {check slack} [list setup $setup hold $hold] {
                if {$slack ne "-" && ($check eq "hold" || $corner eq "SS")} {
                    measure_judge $script "$mode $corner $check slack of $group" $slack 0.0 min
                }
            }
        }
        dict set worst_paths "$mode $corner" [dict get $flat paths]
        if {$mode eq "func"} {
            if {[llength [dict get $flat scan_si]] != 2} {
                measure_fail $script "flat_${mode}_$corner.txt gives no count of scan data pins"
            }
            dict set scan_counts $corner [dict get $flat scan_si]
        }
    }
}

puts $report "\nScan data pins (SI) out of the flat functional checks, their flop's SE at constant 0 under the"
puts $report "functional case analysis, and those kept:"
dict for {corner counts} $scan_counts {
    puts $report [format "  func %-3s %6d out, %d kept" $corner {*}$counts]
}

puts $report "\nWorst paths of the flat design (slack, launch and capture clock, startpoint -> endpoint)"
dict for {run paths} $worst_paths {
    puts $report "\n$run"
    foreach path $paths {
        puts $report "  [lindex $path 0] [lindex $path 1]"
    }
}
close $report
puts "$script: $report_file"
measure_exit $script
