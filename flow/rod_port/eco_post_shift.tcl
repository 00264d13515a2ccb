# ============================================================================
# eco_post_shift.tcl : shift round of the post-route ECO and its route
# ============================================================================
# Hold in shift mode is repaired on the functional round's database, on the
# extracted parasitics of the routed port (the functional round's changed
# nets without wire parasitics), and the port is then routed again. In
# sign-off run rod_port_5 the scan hops between registers of different
# leaves missed hold by up to 33.3 ps at FF: the shift stage before had
# repaired them on placement parasitics, ahead of a whole-port route.
source flow/rod_port/settings.tcl
source flow/common/load.tcl
source flow/common/eco_nets.tcl
source flow/rod_port/budgets.tcl

# The round (eco_post.tcl): 1 on eco_post_func.odb, 2 on eco_post2_func.odb,
# 3 on eco_post3_func.odb
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set stage     [dict get {1 eco_post 2 eco_post2 3 eco_post3} $eco_round]

read_libraries
load_design_from $build_dir/${stage}_func.odb
set ::clock_tree_built 1
# The parasitics come before the SDC, whose at_mean_arrival picks the
# budgets' reference from the arrivals that they give; the functional
# round's changed nets go without wire parasitics
set parasitics [read_spef_except $build_dir/${stage}_input.spef $build_dir/${stage}_func_nets.txt \
    {slow fast} $build_dir/${stage}_shift_input.spef]
puts $parasitics
read_constraints [dict get $mode_sdcs shift]
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}

set block  [ord::get_db_block]
set report $build_dir/reports/$stage.txt

proc report_hold {label} {
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
    set hold_slow [get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack]
    set line [format "eco_post: shift mode %s: hold %.1f ps at fast, %.1f ps at slow (tns %.1f)" $label \
        $hold $hold_slow [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    return $line
}

# Sign-off's budgets at the scan ports
set references [array names ::clock_arrival::chosen core_clk,*]
if {[llength $references] != 1} {
    error "eco_post: expected one core_clk budget reference, found [llength $references]"
}
set reference $::clock_arrival::chosen([lindex $references 0])
set summary [list $parasitics [corner_budgets $reference [list \
    [list [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] input $budget_shift 0.0] \
    [list [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}] output $budget_shift 0.0]]]]
puts [lindex $summary 1]
lappend summary [report_hold "before repair"]

# ============================================================================
# Hold repair
# ============================================================================
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [cell_footprint $inst]
}

# The functional inputs' hold is left where the functional round left it:
# in shift mode, with no setup to guard, their repair would cost the
# functional setup that the shift constraints do not see
set_false_path -hold -from [get_ports $budget_inputs]

# Resized and inserted cells notify the global router, which must hold the
# design first. In the top's sessions it left its estimates in place of the
# extracted parasitics, which are read again after it (eco_nets.tcl); the
# functional round's changed nets, left out of them, keep its estimates in
# place of no wire at all (round 3: hold +0.8 ps at FF before it, +7.0 ps
# after it; the second round, which did not read them again, found no hold
# violation after it where it had read -10.2 ps before).
global_route -congestion_iterations 50
read_spef_again
lappend summary [report_hold "after the global route"]
# The repairs run in an incremental global route, which routes the nets
# that they change or add when it ends
global_route -start_incremental

# Cells as they stand before this session's repair: the nets of those it
# adds or moves lose their wires for an in-place route
set before [cell_state]

unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $post_hold_margin -max_utilization $repair_utilization -verbose
set_dont_use $hold_delay_cells
repair_design -slew_margin $eco_slew_margin -verbose
lappend summary [report_hold "repaired, before routing"]
global_route -end_incremental

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [cell_footprint $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]
        && [regexp {^(.*/)?((hold|place|wire|rebuffer|split|max_cap|max_length|fanout|clone|load_slew)[0-9]+)$} $name -> path leaf]} {
        $inst rename ${path}${stage}_shift_$leaf
        incr added
    }
}
lappend summary "eco_post: shift mode: $added cells added"
puts [lindex $summary end]

if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY)} {
    set channel [open $report a]
    puts $channel [join $summary \n]
    close $channel
    exit
}

# ============================================================================
# Route
# ============================================================================
# The first two rounds route the port again whole. In place, the first
# round after the new port tree left 204 markers through 64 passes (run
# rod_port_eco_7), spacing and shorts to VDD and VSS on M1 and M2 from the
# rx_clk gated branches' root nets, whose wires the session's incremental
# global route had removed with those of 1,241 other nets, routed again
# under their non-default rule beside the rails. In run rod_port_eco_4 the
# router stopped three times in its third pass on pins of untouched
# registers without an access point (DRT-1231), 30 to 45 minutes in each
# time. The third round routes in place: route_changed_nets clears the
# signal wires around a cell that stops the router, and the nets that the
# stopped route left half routed, and routes again, up to four routes
# before it routes the port whole.
set route_tries [dict get {1 0 2 0 3 4} $eco_round]
if {$route_tries > 0} {
    lappend summary "eco_post: wires of [clear_changed_wires $before] nets that the shift repair changed removed"
    puts [lindex $summary end]
}
foreach line [route_changed_nets $build_dir/reports/${stage}_drc.rpt 64 $route_tries] {
    lappend summary $line
    puts $line
}
if {![design_is_routed]} {
    error "eco_post: nets left unrouted"
}
if {[detailed_route_num_drvs] > 0} {
    error "eco_post: [detailed_route_num_drvs] routing violations left"
}
global_connect
write_db $build_dir/$stage.odb

set channel [open $report a]
puts $channel [join $summary \n]
close $channel
