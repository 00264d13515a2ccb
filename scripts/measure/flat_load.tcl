# ============================================================================
# flat_load.tcl : whole hierarchy with parasitics, one corner and mode
# ============================================================================
# Sourced by the measurements that run in sta. The top's netlist has rod_port
# as a cell, which links here to the port's own netlist, and each port
# instance gets the port's SPEF. With MEASURE_VIEW=abstract the ports are
# their Liberty views instead. Inputs default to the routed levels.

source scripts/measure/common.tcl

set flow_home    [measure_setting FLOW_HOME /opt/orfs/flow]
set lib_dir      $flow_home/platforms/asap7/lib/NLDM

set corner       [measure_setting MEASURE_CORNER SS]
set mode         [measure_setting MEASURE_MODE func]
set view         [measure_setting MEASURE_VIEW flat]
set port_netlist [measure_setting MEASURE_PORT_NETLIST build/rod_port/final.v]
set port_spef    [measure_setting MEASURE_PORT_SPEF    build/rod_port/final.spef]
set top_netlist  [measure_setting MEASURE_TOP_NETLIST  build/rod_top/final.v]
set top_spef     [measure_setting MEASURE_TOP_SPEF     build/rod_top/final.spef]
set port_views   [measure_setting MEASURE_PORT_VIEWS   build/rod_port/views]
set top_sdc      [measure_setting MEASURE_TOP_SDC constraints/rod_top.$mode.sdc]

set corner_views {SS slow TT typical FF fast}
set port_instances {}
foreach port {0 1 2 3 4 5 6 7} {
    lappend port_instances "g_port\[$port\].u_port"
}
set top_macros  {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
set port_macros {fakeram7_64x256}

proc read_corner_libraries {corner} {
    global lib_dir top_macros port_macros
    # Asynchronous clocks have no common period, which OpenSTA notes each time
    suppress_msg 1010 1111 1140 1212
    foreach vt {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The SRAMs have one typical view, which serves every corner
    foreach macro [concat $top_macros $port_macros] {
        read_liberty $lib_dir/$macro.lib
    }
}

proc load_flat_design {script} {
    global corner mode view port_netlist port_spef top_netlist top_spef top_sdc
    global port_views corner_views port_instances

    if {$corner ni {SS TT FF}} {
        measure_fail $script "corner $corner is not one of SS, TT, FF"
    }
    if {$mode ni {func shift}} {
        measure_fail $script "mode $mode is not one of func, shift"
    }
    if {$view ni {flat abstract}} {
        measure_fail $script "view $view is not flat or abstract"
    }
    set port_lib $port_views/rod_port_[dict get $corner_views $corner].lib
    set inputs [list $top_netlist $top_spef $top_sdc]
    if {$view eq "flat"} {
        lappend inputs $port_netlist $port_spef
    } else {
        lappend inputs $port_lib
    }
    foreach path $inputs {
        if {![file readable $path]} {
            measure_fail $script "$path is missing"
        }
    }

    read_corner_libraries $corner
    if {$view eq "flat"} {
        read_verilog $port_netlist
    } else {
        read_liberty $port_lib
    }
    read_verilog $top_netlist
    if {![link_design rod_top]} {
        measure_fail $script "rod_top does not link"
    }
    foreach instance $port_instances {
        set cell [get_cells -quiet $instance]
        if {$cell eq ""} {
            measure_fail $script "no port instance $instance in $top_netlist"
        }
        if {$view eq "flat" && ![get_property $cell is_hierarchical]} {
            measure_fail $script "$instance did not link to the port netlist"
        }
    }

    # Parasitics of each level, the port's under every instance
    read_spef $top_spef
    if {$view eq "flat"} {
        foreach instance $port_instances {
            read_spef -path $instance $port_spef
        }
    }

    # Checked before the SDC, whose reading takes most of the load
    set unannotated [unannotated_loads]
    if {[llength $unannotated] > 0} {
        measure_fail $script "[llength $unannotated] loaded nets lack parasitics: [lrange $unannotated 0 4]"
    }

    set ::clock_tree_built 1
    read_sdc $top_sdc
    set_propagated_clock [all_clocks]

    # The top's SDC times each port as its Liberty view, so it holds none of
    # the crossings inside the ports. Those between each port's rx_clk and
    # core_clk get the bounds of the port's own SDC of the mode: in func one
    # core period and no hold check, in shift no hold check, since every
    # register takes its scan input and each chain stays on one clock.
    if {$view eq "flat"} {
        foreach port {0 1 2 3 4 5 6 7} {
            set rx_clock [get_clocks rx_clk_$port]
            if {$mode eq "func"} {
                set_max_delay 1000.0 -ignore_clock_latency -from $rx_clock -to [get_clocks core_clk]
                set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clock
            }
            set_false_path -hold -from $rx_clock -to [get_clocks core_clk]
            set_false_path -hold -from [get_clocks core_clk] -to $rx_clock
        }
    }

    # The top's SDC derates only its own SRAMs. The capture SRAM inside the
    # ports also has a typical view only, so it gets the port SDC's derate.
    if {$view eq "flat"} {
        set capture_srams [get_lib_cells */fakeram7_64x256]
        set_timing_derate -early 0.90 -cell_delay $capture_srams
        set_timing_derate -late  1.10 -cell_delay $capture_srams
    }

    # OpenSTA passes no rising edge through an ICG whose SE is a constant 1,
    # which would leave every gated register unclocked in shift. The scan
    # enable is held at the flops' SE pins instead, the same mode for every
    # register, and the gates' SE is left free.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        foreach pin [get_pins -hierarchical */SE] {
            if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
                set_case_analysis 1 $pin
            }
        }
    }

    puts "$script: $view design, mode $mode, corner $corner, loaded"
}

# Drivers without parasitics are allowed only where nothing is loaded
# (unused SRAM outputs)
proc unannotated_loads {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set missing {}
    set counted ""
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> counted]} {
            continue
        }
        if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
            if {$partial > 0} {
                lappend missing "$partial partially annotated drivers"
            }
            continue
        }
        set pin [get_pins -quiet [string map {\\ {}} $line]]
        if {$pin eq ""} {
            set pin [get_ports -quiet $line]
        }
        if {$pin eq ""} {
            lappend missing "unread line '$line'"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
            lappend missing $line
        }
    }
    if {$counted eq ""} {
        lappend missing "no annotation report"
    }
    return $missing
}

# Arrivals are read from the timing graph, which a query does not update
proc update_arrivals {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
}

# Latency of the rising source edge at a clock pin: early and late, in ps
proc clock_pin_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set edge_time [[sta::find_clock $clock] time rise]
    set times {min {} max {}}
    foreach side {min max} {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                    dict lappend times $side [expr {([$path arrival] - $edge_time) * 1e12}]
                }
            }
            $paths finish
        }
    }
    if {![llength [dict get $times min]] || ![llength [dict get $times max]]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}[dict get $times min]] [tcl::mathfunc::max {*}[dict get $times max]]]
}
