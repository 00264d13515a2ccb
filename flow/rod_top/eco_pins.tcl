# ============================================================================
# eco_pins.tcl : a buffer beside each port clock pin
# ============================================================================
# Routed on the layout of c4a8078, the H-tree's leaf wires reached the port
# clock pins with 58 to 83 ps of slew at SS against 80, and the leaf buffers
# were BUFx24 already. The H-tree is sized for the least spread of the pin
# arrivals on the extracted ECO layout, with the pins' own slew left aside,
# and then each pin gets a buffer of its own beside it, the eight alike. The
# changed nets are routed in place.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl

read_libraries
read_port_libraries
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $route_clock_layers
dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ports [instances_by_index $port_master 8]
set report $build_dir/reports/eco_pins.txt

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_pins_input.spef
}

source flow/rod_top/eco_nets.tcl
set before [cell_state]

# Resized and inserted cells notify the global router, which must hold the
# design first
global_route -congestion_iterations 50

# The buffers to come take the pins' slew, so only the drivers' counts here
source flow/rod_top/port_pins.tcl
set port_pin_slew_limit 1000.0
set summary [balance_port_pins $ports eco_pins]
puts [join $summary \n]

set index 0
foreach inst $ports {
    set iterm [$inst findITerm core_clk]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [[$iterm getNet] getName] \
        -load_pins [list [sta::find_pin [$inst getName]/core_clk]] -location [list $x $y] \
        -buffer_name clk_port_pin_$index -net_name clk_port_pin_net_$index
    incr index
}
lappend summary "eco_pins: $index port clock pin buffers"
puts [lindex $summary end]

# New and resized cells move into legal sites, the rest stay
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
    if {[string match clk_port_pin_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts [format "eco_pins: %s at (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

puts "eco_pins: wires of [clear_changed_wires $before] changed nets removed"
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/eco_pins_congestion.rpt
detailed_route \
    -output_drc           $build_dir/reports/eco_pins_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter      $detail_route_iterations \
    -verbose 1
puts "eco_pins: [detailed_route_num_drvs] violations after detailed route"
global_connect
write_db $build_dir/eco_pins.odb
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
