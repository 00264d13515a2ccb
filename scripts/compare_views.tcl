# ============================================================================
# compare_views.tcl : arrivals and slacks at the port pins
# ============================================================================
# One sta session of one corner in the functional mode, on the routed
# levels: COMPARE_VIEW=flat reads the hierarchy with both netlists and their
# SPEF, COMPARE_VIEW=views the top with each port as its early (min) and late
# (max) Liberty views. Derates are removed in both, since the views are
# written without them. scripts/compare_views.py compares the two files.
source scripts/measure/flat_load.tcl

set compare_view [measure_setting COMPARE_VIEW flat]
set compare_out  [measure_setting COMPARE_OUT ""]
set compare_case [measure_setting COMPARE_CASE ""]
set corner       [measure_setting COMPARE_CORNER SS]
set mode         func
set script       compare_views

if {$compare_out eq ""} {
    measure_fail $script "COMPARE_OUT is not set"
}
if {$compare_view ni {flat views}} {
    measure_fail $script "COMPARE_VIEW is $compare_view, not flat or views"
}

# ============================================================================
# Design
# ============================================================================
if {$compare_view eq "flat"} {
    set view flat
    load_flat_design $script
} else {
    set view abstract
    if {$corner ni {SS TT FF}} {
        measure_fail $script "corner $corner is not one of SS, TT, FF"
    }
    set late_lib  $port_views/rod_port_[dict get $corner_views $corner].lib
    set early_lib $port_views/rod_port_[dict get $corner_views $corner]_early.lib
    # A test case may replace the views
    if {$compare_case ne ""} {
        source $compare_case
    }
    foreach path [list $early_lib $late_lib $top_netlist $top_spef $top_sdc] {
        if {![file readable $path]} {
            measure_fail $script "$path is missing"
        }
    }
    read_corner_libraries $corner
    read_liberty -min $early_lib
    read_liberty -max $late_lib
    read_verilog $top_netlist
    if {![link_design rod_top]} {
        measure_fail $script "rod_top does not link"
    }
    read_spef $top_spef
    set ::clock_tree_built 1
    read_sdc $top_sdc
    set_propagated_clock [all_clocks]
    puts "$script: views [file tail $early_lib] (min) and [file tail $late_lib] (max), corner $corner, loaded"
}
unset_timing_derate

# ============================================================================
# Pins
# ============================================================================
# The port SDC's core_clk budgets: chain hops, trigger and configuration.
# Scan and reset pins are left out, and so are the links: the top's SDC
# counts their input delay from the mean arrival of rx_clk at its
# registers, which lie inside the port in the flat design and at its
# rx_clk pin with the views, about 130 ps apart at SS.
set output_patterns {down_data* down_last down_valid up_ready* capture_ready cfg_ack cfg_err cfg_rdata*}
set input_patterns  {up_data* up_last up_valid down_ready* trig_* cfg_req cfg_write cfg_addr* cfg_wdata* port_index*}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Leaf pins on the net of a port pin, without the port pin itself: in the
# flat design these reach into the other ports, with the views they stop at
# the other ports' pins
proc leaf_pins {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return {}
    }
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && ![get_property $other is_hierarchical]} {
            lappend pins $other
        }
    }
    $iterator finish
    return $pins
}

proc inside {pin instance} {
    set prefix [get_full_name $instance]/
    return [expr {[string first $prefix [get_full_name $pin]] == 0}]
}

proc arrival {pin side rf} {
    set value [get_property $pin arrival_${side}_$rf]
    if {$value eq "" || abs($value) > 1e20} {
        return ""
    }
    return $value
}

proc slack {pin side rf} {
    set value [get_property $pin slack_${side}_$rf]
    if {$value eq "" || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# Earliest (min) or latest (max) of a list without empty entries
proc extreme {side values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} {
        return "-"
    }
    return [format %.2f [tcl::mathfunc::$side {*}$values]]
}

update_arrivals

# ============================================================================
# Figures per port and pin
# ============================================================================
# Outputs: early and late arrival at the loads of the pin's net outside the
# port. Inputs: setup and hold slack at the pin's loads inside the port (the
# pin itself with the views). Slack is the same at every pin of a path, so
# the port's own wire from the pin to its loads drops out.
set lines {}
set counted {out 0 in 0}
foreach instance $port_instances {
    set cell [get_cells $instance]
    set port [lindex [split $instance .] 0]
    foreach pin [get_pins -of_objects $cell] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction eq "output" && [matches $name $output_patterns]} {
            set loads [lsearch -all -inline -not [lmap other [leaf_pins $pin] {
                expr {[get_property $other direction] eq "input" && ![inside $other $cell] ? $other : ""}
            }] ""]
            if {![llength $loads]} {
                continue
            }
            set row [list out $port $name]
            foreach side {min max} {
                foreach rf {rise fall} {
                    lappend row [extreme $side [lmap load $loads {arrival $load $side $rf}]]
                }
            }
            lappend lines [join $row " "]
            dict incr counted out
        } elseif {$direction eq "input" && [matches $name $input_patterns]} {
            if {$view eq "flat"} {
                set loads [lsearch -all -inline -not [lmap other [leaf_pins $pin] {
                    expr {[get_property $other direction] eq "input" && [inside $other $cell] ? $other : ""}
                }] ""]
            } else {
                set loads [list $pin]
            }
            set row [list in $port $name]
            foreach side {max min} {
                foreach rf {rise fall} {
                    lappend row [extreme min [lmap load $loads {slack $load $side $rf}]]
                }
            }
            lappend lines [join $row " "]
            dict incr counted in
        }
    }
}

if {[dict get $counted out] == 0 || [dict get $counted in] == 0} {
    measure_fail $script "no port pins measured ($counted)"
}
file mkdir [file dirname $compare_out]
set channel [open $compare_out w]
puts $channel "# $compare_view $corner: out port pin early_rise early_fall late_rise late_fall"
puts $channel "# $compare_view $corner: in port pin setup_slack_rise setup_slack_fall hold_slack_rise hold_slack_fall"
puts $channel [join $lines "\n"]
close $channel
puts "$script: [dict get $counted out] outputs and [dict get $counted in] inputs in $compare_out"
exit 0
