# ============================================================================
# clock_slew.tcl : slew at every clock tree pin against the SDC
# ============================================================================
set script clock_slew
if {![info exists flat_session]} {
    source scripts/measure/flat_load.tcl
    load_flat_design $script
}

# ============================================================================
# Limits that the SDCs set on clock paths
# ============================================================================
# Each set_max_transition -clock_path of the top's SDC binds every pin of its
# clocks; one in the port's SDC binds the pins inside the ports, where
# rx_clk is rx_clk_N of port N. An object that cannot be read fails.
proc sdc_commands {path} {
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set commands {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^set_max_transition\s} $line] && [regexp {(^|\s)-clock_path(\s|$)} $line]} {
            lappend commands $line
        }
    }
    return $commands
}

proc clock_path_limits {script path port_level} {
    set limits {}
    foreach command [sdc_commands $path] {
        if {![regexp {^set_max_transition\s+([^\[]*)(\[.*\])([^\]]*)$} $command -> before objects after]} {
            measure_fail $script "unread line in $path: $command"
        }
        set values {}
        foreach word [concat $before $after] {
            if {[string is double -strict $word]} {
                lappend values $word
            } elseif {$word ni {-clock_path -rise -fall}} {
                measure_fail $script "unread word $word in $path: $command"
            }
        }
        if {[llength $values] != 1} {
            measure_fail $script "no single limit in $path: $command"
        }
        set value [lindex $values 0]
        if {![regexp {^\[(get_clocks|all_clocks)\M} $objects]} {
            measure_fail $script "limit on objects other than clocks in $path: $command"
        }
        if {$port_level} {
            set names [port_clock_names $script $path $objects]
        } elseif {[catch {set names [lmap clock [uplevel #0 [list eval [string range $objects 1 end-1]]] {get_name $clock}]} message]} {
            measure_fail $script "cannot read the clocks of '$command' in $path: $message"
        }
        if {![llength $names]} {
            measure_fail $script "no clock matches '$command' in $path"
        }
        foreach name $names {
            if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
                dict set limits $name $value
            }
        }
    }
    return $limits
}

# The port's clocks are not clocks of this session: match its patterns
# against its own two clock names
proc port_clock_names {script path objects} {
    if {[regexp {^\[all_clocks\]$} $objects]} {
        return {core_clk rx_clk}
    }
    if {![regexp {^\[get_clocks\s+(?:\{([^\}]*)\}|(\S+))\]$} $objects -> listed single]} {
        measure_fail $script "cannot read the clocks of '$objects' in $path"
    }
    set names {}
    foreach pattern [concat $listed $single] {
        foreach name {core_clk rx_clk} {
            if {[string match $pattern $name] && $name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

set port_sdc [measure_setting MEASURE_PORT_SDC constraints/rod_port.$mode.sdc]
foreach path [list $top_sdc $port_sdc] {
    if {![file readable $path]} {
        measure_fail $script "$path is missing"
    }
}
set top_limits  [clock_path_limits $script $top_sdc 0]
set port_limits [clock_path_limits $script $port_sdc 1]

proc pin_limit {name clock} {
    global top_limits port_limits
    set limits {}
    if {[dict exists $top_limits $clock]} {
        lappend limits [dict get $top_limits $clock]
    }
    if {[regexp {^g_port\[(\d)\]\.u_port/} $name -> port]} {
        set port_clock [expr {$clock eq "rx_clk_$port" ? "rx_clk" : $clock}]
        if {[dict exists $port_limits $port_clock]} {
            lappend limits [dict get $port_limits $port_clock]
        }
    }
    return [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]
}

# ============================================================================
# Slew at the clock network's pins
# ============================================================================
# Every cell pin that a clock propagates through or ends at: buffers,
# inverters, gates, muxes and the clock pins of registers and SRAMs
update_arrivals
set worst {}
set over {}
set checked 0
# Hierarchical pins are left out first: OpenSTA crashes on is_clock there
foreach pin [get_pins -hierarchical -filter "is_hierarchical==0" *] {
    if {![get_property $pin is_clock]} {
        continue
    }
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    incr checked
    foreach clock [get_property $pin clocks] {
        set clock [get_name $clock]
        if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $slew $name]
        }
        set limit [pin_limit $name $clock]
        if {$limit ne "" && $slew > $limit} {
            lappend over [list $slew $limit $clock $name]
        }
    }
}
if {!$checked} {
    measure_fail $script "no clock network pin found"
}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {![dict exists $worst $clock]} {
        measure_fail $script "clock $clock reaches no cell pin"
    }
}

# ============================================================================
# Report
# ============================================================================
file mkdir $out_dir/clock_slew
set report_file $out_dir/clock_slew/${view}_${mode}_$corner.txt
set report [open $report_file w]
set context "$view $mode $corner"
puts $report "Clock pin slew on the $view design, mode $mode, corner $corner, $checked clock network pins"
if {![dict size $top_limits] && ![dict size $port_limits]} {
    set note "$top_sdc and $port_sdc set no set_max_transition -clock_path: worst slew per clock only"
    puts "INFO $script: $context $note"
    puts $report $note
}
puts $report [format "\n%-10s %9s %9s  %s" clock "worst ps" "limit ps" "pin"]
foreach clock [lsort [dict keys $worst]] {
    lassign [dict get $worst $clock] slew name
    set limits {}
    if {[dict exists $top_limits $clock]} {
        lappend limits [dict get $top_limits $clock]
    }
    set port_clock [regsub {^rx_clk_\d$} $clock rx_clk]
    if {[dict exists $port_limits $port_clock]} {
        lappend limits [dict get $port_limits $port_clock]
    }
    set limit [expr {[llength $limits] ? [format %.1f [tcl::mathfunc::min {*}$limits]] : "none"}]
    puts $report [format "%-10s %9.1f %9s  %s" $clock $slew $limit $name]
    puts [format "INFO %s: %s worst slew of %s %.1f ps at %s, limit %s" $script $context $clock $slew $name $limit]
}
if {[llength $over]} {
    set over [lsort -real -decreasing -index 0 $over]
    puts $report "\n[llength $over] pins over their limit, worst first:"
    foreach item [lrange $over 0 19] {
        lassign $item slew limit clock name
        puts $report [format "%9.1f %9.1f  %-10s %s" $slew $limit $clock $name]
    }
    lassign [lindex $over 0] slew limit clock name
    puts [format "FAIL %s: %s %d clock pins over the slew limit, worst %.1f ps at %s against %.1f ps" \
        $script $context [llength $over] $slew $name $limit]
    incr measure_failures
} elseif {[dict size $top_limits] || [dict size $port_limits]} {
    puts "PASS $script: $context every clock pin within its slew limit"
}
close $report
puts "$script: $report_file"

if {[measure_standalone]} {
    measure_exit $script
}
