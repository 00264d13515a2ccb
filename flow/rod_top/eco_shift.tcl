# ============================================================================
# eco_shift.tcl : shift-mode hold repair on the extracted top, route again
# ============================================================================
# Hold in shift mode is repaired on the functional repairs' database
# (eco_hold.odb), and all of them are then routed at once. ECO_REPAIR_ONLY=1 stops before
# routing and writes only the report, to judge a repair without an hour of
# routing.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl

read_libraries
read_port_libraries
read_db $build_dir/eco_hold.odb
set ::clock_tree_built 1
read_constraints [dict get $mode_sdcs shift]
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $route_clock_layers
dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set ports [instances_by_index $port_master 8]
set port_pins [lmap inst $ports {$inst findITerm core_clk}]
set port_latency [expr {[info exists ::env(PORT_CLOCK_LATENCY)] ? $::env(PORT_CLOCK_LATENCY) : 0.0}]
set report $build_dir/reports/eco.txt

# The routed nets keep their extracted parasitics; the nets that the
# functional repairs changed go without
source flow/common/eco_nets.tcl
set parasitics [read_spef_except $build_dir/eco_input.spef $build_dir/eco_hold_nets.txt \
    {slow fast} $build_dir/eco_shift_input.spef]
puts $parasitics

proc report_hold {label} {
    set hold [expr {min([get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack], \
                        [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack])}]
    set line [format "eco: shift mode %s: hold %.1f ps (tns %.1f)" $label \
        $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    return $line
}
set summary [list $parasitics [report_hold "before repair"]]

# ============================================================================
# Repair
# ============================================================================
set before [cell_state]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The link nets stay as the functional stage left them. Their shift hold
# (about 110 ps at SS and 95 ps at FF, set by each port's own rx_clk tree)
# took three delay cells on each of the 1,056 links, 3,229 in all, which put
# the hold cells over 10% of the top's standard-cell area. It belongs in the
# port, paid once in its netlist.

# Resized and inserted cells notify the global router, which must hold the
# design first
global_route -congestion_iterations 50
# global_route leaves estimates from its guides on every net: in run
# rod_top_eco_4 the functional session read setup 258.4 ps in place of
# 14.5 ps once it had run, and write_data[56] into bank_write_data[56]
# +16.8 ps in place of -30.3 ps at FF, so the repairs worked on other
# parasitics than the extracted ones. Those are read again after it.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_shift_input.spef
}

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -slew_margin $eco_slew_margin
lappend summary [report_hold "repaired, before routing"]

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]
        && [regexp {^(.*/)?((hold|place|wire|rebuffer|split|max_cap|max_length|fanout|clone|load_slew)[0-9]+)$} $name -> path leaf]} {
        $inst rename ${path}eco_shift_$leaf
        incr added
    }
}
lappend summary "eco: shift mode: $added cells added"
puts [lindex $summary end]

# The hold-cell tally of both repairs; hold cells are held to the top's share
source flow/rod_top/clock_report.tcl
set hold_percent [clock_report eco_shift $port_latency $port_pins]
if {$hold_percent > $hold_area_percent} {
    error [format "eco: hold cells take %.2f%% of the standard-cell area" $hold_percent]
}

if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY)} {
    set channel [open $report a]
    puts $channel [join $summary \n]
    close $channel
    exit
}

# ============================================================================
# Route
# ============================================================================
# Only the nets that the two repairs changed are routed again. Routed again
# whole (run rod_top_eco_1), the clock wires came out slower, the port
# clock pins 25 to 35 ps later and apart, and the top's late sinks later
# still.
set cleared [clear_changed_wires $before]
lappend summary "eco: shift mode: wires of $cleared changed nets removed"
puts [lindex $summary end]

# route_changed_nets (eco_nets.tcl) routes them in place, and the whole
# design when the in-place route cannot finish clean
foreach line [route_changed_nets $build_dir/reports/eco_drc.rpt $detail_route_iterations 3] {
    lappend summary $line
}
if {[detailed_route_num_drvs] > 0} {
    error "eco: [detailed_route_num_drvs] routing violations left"
}
global_connect
write_db $build_dir/eco.odb

set channel [open $report a]
puts $channel [join $summary \n]
close $channel
