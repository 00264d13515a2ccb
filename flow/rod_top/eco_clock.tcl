# ============================================================================
# eco_clock.tcl : clock buffers for clock pins the route left slow
# ============================================================================
# The functional stage buffers register clock pins over 58 ps at SS, but
# the in-place route of the nets it changes can lengthen a leaf net. In run
# rod_top_eco_6 the leaf net clknet_leaf_87_clk_tap_net, whose west end had
# taken such a buffer, came out longer and left port_cfg_req[1] at 65.7 ps
# at SS and 61.0 ps at TT, against sign-off's 60 ps at TT, behind a BUFx24
# SLVT leaf buffer that eco_vt.tcl could not make faster. On the routed
# layout, such pins take a buffer of their own beside them, and only the
# nets of those buffers are routed.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/common/eco_nets.tcl

read_libraries
read_port_libraries
read_db $build_dir/eco_vt.odb
set ::clock_tree_built 1
# eco_vt.tcl changes no wire, so its extraction holds for this layout
set parasitics [read_spef_except $build_dir/eco_vt_input.spef "" {slow fast} ""]
read_constraints $flow_sdc
derate_port_arcs
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $route_clock_layers
dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set summary [list $parasitics]

proc report_timing_line {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    return [format "eco_clock: %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
}
lappend summary [report_timing_line "routed"]

# Register clock pins over the target at SS, as in eco.tcl
set clock_pin_slew_target 58.0
set slow_pins {}
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    if {[get_property $pin slew_max] > $clock_pin_slew_target} {
        lappend slow_pins $pin
    }
}
lappend summary "eco_clock: [llength $slow_pins] register clock pins over $clock_pin_slew_target ps at slow"

if {[llength $slow_pins]} {
    set before [cell_state]

    # One buffer beside each such pin, on the same leaf net
    set buffers 0
    foreach pin $slow_pins {
        set net [get_full_name [get_nets -of_objects $pin]]
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $net -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_pin_clock_$buffers -net_name eco_pin_clock_net_$buffers
        lappend summary [format "eco_clock: %s %.1f ps at slow, buffer eco_pin_clock_%d" \
                             [get_full_name $pin] [get_property $pin slew_max] $buffers]
        incr buffers
    }

    # Only the new buffers move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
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

    set cleared [clear_changed_wires $before]
    lappend summary "eco_clock: wires of $cleared changed nets removed"
    set summary [concat $summary [route_changed_nets $build_dir/reports/eco_clock_drc.rpt $detail_route_iterations 3]]
    set markers [detailed_route_num_drvs]
    if {$markers > 0} {
        error "eco_clock: $markers route violations left"
    }
}

write_db $build_dir/eco_clock.odb
set channel [open $build_dir/reports/eco.txt a]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
