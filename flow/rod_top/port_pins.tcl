# ============================================================================
# port_pins.tcl : H-tree buffer sizes for the port clock pins
# ============================================================================
# Sourced by the ECO stages once the clocks are propagated and the
# parasitics read. Routed, the H-tree's four leaves reach their pairs of
# ports up to 31 ps apart (2 ps in the tree stage's estimate), against 15
# ps. The two branch buffers, four leaf buffers and the pin buffers are sized
# again, one at a time and three times over, for the least spread of the eight pin arrivals
# at the worse of the slow and fast corners, with every driver's output slew
# kept within the clock limit and every port pin's within 80 ps.
source /opt/signoff/sdc.tcl

set port_pin_slew_limit 80.0

proc port_pin_arrivals {corner} {
    global port_clock_pins
    lmap pin $port_clock_pins {
        sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk $corner]
    }
}

proc port_pin_cost {drivers} {
    global port_clock_pins clock_slew_limit port_pin_slew_limit
    sta::find_timing_cmd 0
    # Slew over a limit outweighs any spread, and a trial that lowers the
    # excess is still taken, so that a start over the limit can improve
    set excess 0.0
    foreach driver $drivers {
        set excess [expr {$excess + max(0.0, [get_property [get_pins $driver/Y] slew_max] - $clock_slew_limit)}]
    }
    foreach pin $port_clock_pins {
        set excess [expr {$excess + max(0.0, [get_property $pin slew_max] - $port_pin_slew_limit)}]
    }
    set slow [port_pin_arrivals slow]
    set fast [port_pin_arrivals fast]
    set slow_spread [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}]
    set fast_spread [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]
    expr {1000.0 * $excess + max($slow_spread, $fast_spread) + 0.1 * ($slow_spread + $fast_spread)}
}

proc pin_slews {} {
    global port_clock_pins
    join [lmap pin $port_clock_pins {format %.1f [get_property $pin slew_max]}] " "
}

proc pin_list {corner} {
    join [lmap time [port_pin_arrivals $corner] {format %.1f $time}] " "
}

# Returns the summary lines: arrivals before and after, and the sizes
proc balance_port_pins {ports stage} {
    global port_clock_pins
    set port_clock_pins [lmap inst $ports {sta::find_pin [$inst getName]/core_clk}]
    set lines {}
    # The pin buffers of the ECO stage, once there, are sized with the tree
    set tree_drivers {clk_h_north clk_h_south clk_h_north_east clk_h_north_west clk_h_south_east clk_h_south_west}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_port_pin_* [$inst getName]]} {
            lappend tree_drivers [$inst getName]
        }
    }
    set driver_sizes {}
    foreach size {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f} {
        foreach flavour {SL L R} {
            lappend driver_sizes ${size}_ASAP7_75t_$flavour
        }
    }
    ::clock_arrival::latencies [::clock_arrival::macros]
    set cost [port_pin_cost $tree_drivers]
    lappend lines "$stage: port clock pins at slow [pin_list slow], fast [pin_list fast], slew [pin_slews]"
    foreach round {1 2 3} {
        foreach driver $tree_drivers {
            set best [get_property [get_cells $driver] ref_name]
            foreach size $driver_sizes {
                replace_cell [get_cells $driver] $size
                set trial [port_pin_cost $tree_drivers]
                if {$trial < $cost - 0.5} {
                    set cost $trial
                    set best $size
                }
            }
            replace_cell [get_cells $driver] $best
        }
    }
    # A fixed driver that grew would overlap its neighbour: the ECO's
    # legalisation may move it
    set block [ord::get_db_block]
    foreach driver $tree_drivers {
        set inst [$block findInst $driver]
        if {[$inst getPlacementStatus] in {FIRM FIXED}} {
            $inst setPlacementStatus PLACED
        }
    }
    sta::find_timing_cmd 0
    lappend lines "$stage: port clock pins sized [join [lmap driver $tree_drivers {list $driver [get_property [get_cells $driver] ref_name]}] {, }]: slow [pin_list slow], fast [pin_list fast], slew [pin_slews]"
    return $lines
}
