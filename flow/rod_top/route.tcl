# ============================================================================
# route.tcl : global route and repair
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl

read_libraries
read_port_libraries
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $signal_layers -clock $route_clock_layers
dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}
# The hold buffers (HB*xp67) pass the kit's weak-cell bar: they give a hold
# hop its few ps in less area than a buffer
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set ports [instances_by_index $port_master 8]
set port_pins [lmap inst $ports {$inst findITerm core_clk}]
set port_latency [expr {[info exists ::env(PORT_CLOCK_LATENCY)] ? $::env(PORT_CLOCK_LATENCY) : 0.0}]
source flow/rod_top/clock_report.tcl

# ============================================================================
# Tied scan outputs
# ============================================================================
# The place stage took off the ties that held the top's scan_out pins low
# when port 7's scan outputs took those pins over. Where synthesis had put
# a buffer behind a tie, the buffer stayed and drove the pin's net beside
# the port, and the repair after global route stopped on it (RSZ-0074).
# Such buffers and their ties are removed.
set removed 0
foreach net [$block getNets] {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] < 2} {
        continue
    }
    foreach driver $drivers {
        set inst [$driver getInst]
        set input [expr {[$inst findITerm A] eq "NULL" ? "NULL" : [[$inst findITerm A] getNet]}]
        if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"} {
            continue
        }
        set source [$input getFirstOutput]
        if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
            continue
        }
        odb::dbInst_destroy $inst
        if {[llength [$input getITerms]] == 1} {
            odb::dbInst_destroy [$source getInst]
            odb::dbNet_destroy $input
        }
        incr removed
    }
}
puts "groute: $removed tied buffers removed from driven nets"

# ============================================================================
# Global route
# ============================================================================
# The tree builder's double spacing on its root nets left overflow after
# 30 iterations around one gate's tree, where global route then dropped the
# rule and started over: the rules are taken off before routing
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

global_route \
    -guide_file             $build_dir/route.guide \
    -congestion_iterations  30 \
    -congestion_report_file $build_dir/reports/route_congestion.rpt \
    -verbose

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
estimate_parasitics -global_routing
# Extracted wires come out slower than the global route's estimate: on the
# first routed top, 65 pins (scan inputs behind reordered chains, clock gate
# enables) exceeded the 320 ps slew limit at sign-off, to 595 ps
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -skip_last_gasp

# Hold is not repaired here. On global-route parasitics 1,370 endpoints
# miss hold (to -101.6 ps at SS, mostly scan inputs across clock leaves),
# and repair_timing -hold had not finished its first round after 45
# minutes; the clock wires' estimate here is also slower than the routed
# and extracted result (port pins 324 to 393 ps at global route, 277 to
# 321 ps extracted, run rod_top_route_3). Hold is left to a repair on the
# extracted layout.
name_stage_cells route

global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -guide_file $build_dir/route.guide

estimate_parasitics -global_routing
set hold_percent [clock_report groute $port_latency $port_pins]
if {$hold_percent > $hold_area_percent} {
    error [format "groute: hold cells take %.2f%% of the standard-cell area" $hold_percent]
}

# ============================================================================
# Timing within reach
# ============================================================================
# global_route stops the stage on any overflow left after its iterations.
# Detailed routing also needs timing within reach of the target.
# The paths into the ports' core_rst_n pins stand apart: the port's views
# ask 545 ps of setup there at the slow corner (the reset bypass of the
# shift mode counts too), which a register clocked with the others cannot
# give; detailed routing cannot change that, so they do not hold it back
# and are reported on their own.
set setup_worst ""
set reset_worst ""
foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[string match */core_rst_n [get_full_name [get_property $path endpoint]]]} {
        if {$reset_worst eq ""} {
            set reset_worst $slack
        }
    } elseif {$setup_worst eq ""} {
        set setup_worst $slack
    }
}
if {$setup_worst eq ""} {
    error "groute: no setup path outside the ports' reset pins among the 100 worst"
}
if {$reset_worst ne ""} {
    puts [format "groute: setup into the ports' core_rst_n pins %.1f ps" $reset_worst]
}
set hold_worst  [expr {min([get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack], \
                           [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack])}]
puts [format "groute: setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]
if {$setup_worst < $route_setup_floor} {
    error [format "groute: setup %.1f ps is too far for detailed routing" $setup_worst]
}

write_db $build_dir/groute.odb
