# ============================================================================
# pin_place.tcl : port pins by edge, outer edge south
# ============================================================================
# In R0 the links enter at the south (outer) edge and the chain, trigger and
# configuration pins sit at the north (inner) end. The chain buses face each
# other across the port at the same heights, bit for bit, so that a hop is a
# straight wire between neighbouring ports.
source flow/rod_port/settings.tcl
source flow/common/load.tcl

load_design_from $build_dir/macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Port names matching a pattern, bus bits in ascending order
proc ports_by_bit {pattern} {
    set names [lmap port [get_ports $pattern] {get_name $port}]
    if {![llength $names]} {
        error "pin placement: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# ============================================================================
# Clocks at the middle of their edges
# ============================================================================
place_pin -pin_name core_clk -layer $pin_layer_vertical \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
place_pin -pin_name rx_clk -layer $pin_layer_vertical \
    -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# ============================================================================
# Chain: west (upstream) and east (downstream) at the inner end
# ============================================================================
set west [concat [ports_by_bit up_valid] [ports_by_bit up_last] [ports_by_bit up_ready] \
    [ports_by_bit up_data*] [ports_by_bit scan_in*]]
set east [concat [ports_by_bit down_valid] [ports_by_bit down_last] [ports_by_bit down_ready] \
    [ports_by_bit down_data*] [ports_by_bit scan_out*]]

set y [expr {$die_height - $chain_pin_top_offset}]
foreach upstream $west downstream $east {
    place_pin -pin_name $upstream -layer $pin_layer_horizontal \
        -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $downstream -layer $pin_layer_horizontal \
        -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y - $chain_pin_pitch}]
}

# ============================================================================
# Links at the outer edge, everything else at the inner edge
# ============================================================================
set_io_pin_constraint -region bottom:* -group -order \
    -pin_names [concat [ports_by_bit link_0*] [ports_by_bit link_1*] \
                       [ports_by_bit link_2*] [ports_by_bit link_3*] [ports_by_bit rx_rst_n]]
set_io_pin_constraint -region top:* -group -order \
    -pin_names [concat [ports_by_bit core_rst_n] [ports_by_bit trig_*] [ports_by_bit cfg_*] \
                       [ports_by_bit capture_ready] [ports_by_bit port_index*] \
                       [ports_by_bit scan_en] [ports_by_bit test_mode]]

place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -min_distance 4 -min_distance_in_tracks \
    -corner_avoidance 2.0

write_db $build_dir/pins.odb
