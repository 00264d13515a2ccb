# ============================================================================
# eco_shift.tcl : shift-mode hold repair and route completion
# ============================================================================
source flow/rod_port/settings.tcl
source flow/common/load.tcl

read_libraries
load_design_from $build_dir/eco_func.odb
set ::clock_tree_built 1

# In shift mode both clocks run in phase, so the crossings between rx_clk and
# core_clk, false for hold in the functional constraints, have hold checks.
# Repair reads the sign-off's own shift constraints.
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
set report $build_dir/reports/eco.txt

# Placement estimates: the functional repair left wires on nets whose pins
# changed, which extraction cannot read back as parasitics
estimate_parasitics -placement
set line [format "eco: shift mode before repair: hold %.1f ps (tns %.1f)" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $line
set summary [list $line]

# ============================================================================
# Hold repair
# ============================================================================
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The functional inputs' hold is left where the functional repair left it:
# in shift mode, with no setup to guard, their repair would cost the
# functional setup that the shift constraints do not see
set_false_path -hold -from [get_ports {trig_* cfg_req cfg_write cfg_addr* cfg_wdata* up_data* up_last up_valid down_ready port_index*}]

unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization -verbose
# Slew of the new cells' nets, with room for the route
set_dont_use $hold_delay_cells
repair_design -slew_margin $eco_slew_margin -verbose
set line [format "eco: shift mode repaired: hold %.1f ps (tns %.1f)" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $line
lappend summary $line

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
# Only the cells that this repair added take its prefix
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]
        && [regexp {^(.*/)?((hold|place|wire|rebuffer|split|max_cap|max_length|fanout|clone|load_slew)[0-9]+)$} $name -> path leaf]} {
        $inst rename ${path}eco_shift_$leaf
    }
}

# ============================================================================
# Route
# ============================================================================
# The port is routed again whole. Kept wires around the changed nets stopped
# the incremental route twice on the pin of an untouched cell (DRT-1231),
# even with the nets of every cell near a change removed as well.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
lappend summary "eco: wires of all $cleared routed nets removed"
puts [lindex $summary end]

global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/grt_congestion_eco.rpt -verbose
detailed_route \
    -output_drc           $build_dir/reports/eco_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1

if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
global_connect
write_db $build_dir/eco.odb

set channel [open $report a]
puts $channel [join $summary \n]
close $channel
