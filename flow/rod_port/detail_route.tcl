# ============================================================================
# detail_route.tcl : detailed routing of a clean global route
# ============================================================================
source flow/rod_port/settings.tcl
source flow/common/load.tcl

read_libraries
load_design_from $build_dir/grt.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Global route and timing first
# ============================================================================
# Detailed routing takes most of the flow's time, so it starts only from a
# global route without overflow and with setup within the floor at SS
if {![grt::have_routes]} {
    error "detailed route: grt.odb holds no global route"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "detailed route: setup %.1f ps at global route" $setup_worst]
if {$setup_worst < $route_setup_floor} {
    error [format "detailed route: setup %.1f ps is below the floor of %.1f ps" $setup_worst $route_setup_floor]
}

# ============================================================================
# Detailed route
# ============================================================================
# The layers are those of set_routing_layers above
file mkdir $build_dir/reports
# ROUTE_END_ITERATION stops the router after that many passes, markers
# left, for a first pass whose layout is wanted for sign-off figures
set route_limit {}
if {[info exists ::env(ROUTE_END_ITERATION)]} {
    set route_limit [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
detailed_route \
    -output_drc           $build_dir/reports/route_drc.rpt \
    -drc_report_iter_step 1 \
    {*}$route_limit \
    -verbose 1

if {![design_is_routed]} {
    error "detailed route: nets left unrouted"
}

write_db $build_dir/routed.odb
