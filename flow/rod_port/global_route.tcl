# ============================================================================
# global_route.tcl : global routing, repair on routed parasitics
# ============================================================================
source flow/rod_port/settings.tcl
source flow/common/load.tcl

read_libraries
load_design_from $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer

# No signal above M6, which carries the supply pins
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}

file mkdir $build_dir/reports

# ============================================================================
# Global route
# ============================================================================
# Stops with GRT-0116 if congestion is left after its iterations
pin_access
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $build_dir/reports/grt_congestion.rpt \
    -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
# Slew and load first, then setup and hold at both corners. Hop pins are left
# to the top for hold, as in the clock tree stage.
set_false_path -hold -from [get_ports $top_hold_inputs]

repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_design.rpt

# Setup repair works on the worst path only: on the 183 chain paths from
# down_ready, which share one fault, a full pass ran 700 moves without gain
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -repair_tns 0 -max_utilization $repair_utilization -verbose
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt

# Renamed only now: renaming before the incremental route stopped it with
# DRT-9419 on an instance that the router no longer found
name_stage_cells grt
check_placement -verbose
global_connect

write_db $build_dir/grt.odb

# ============================================================================
# Report
# ============================================================================
estimate_parasitics -global_routing
set report $build_dir/reports/grt.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
