# ============================================================================
# cts_repair.tcl : timing repair on the built clock trees
# ============================================================================
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl

read_libraries
read_port_libraries
read_db $build_dir/cts_tree.odb
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}
# The hold buffers (HB*xp67) pass the kit's weak-cell bar: they give a hold
# hop its few ps in less area than a buffer
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set ports [instances_by_index $port_master 8]
set port_pins [lmap inst $ports {$inst findITerm core_clk}]
set port_latency [expr {[info exists ::env(PORT_CLOCK_LATENCY)] ? $::env(PORT_CLOCK_LATENCY) : 0.0}]

# ============================================================================
# Repair
# ============================================================================
# The clock buffers were held in place by the tree stage. The constraints
# are read with the tree built, so that the port budgets count from the
# registers' mean arrival.
# ============================================================================
# Link inputs left to the ports
# ============================================================================
# Hold at the ports' link pins is repaired inside the port, at its input
# pins. The strips between the die edge and the port rows are one row
# pair high, and the 1,000 hold cells that the top put on the link inputs
# there overflowed global route along the north edge (3,545 overflows).
# The link nets on both sides of the input buffers are not touched.
set block [ord::get_db_block]
set link_nets {}
foreach bterm [$block getBTerms] {
    if {[string match link_* [$bterm getName]]} {
        lappend link_nets [$bterm getNet]
    }
}
foreach inst $ports {
    foreach iterm [$inst getITerms] {
        if {[string match link_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend link_nets [$iterm getNet]
        }
    }
}
foreach net $link_nets {
    $net setDoNotTouch 1
}
puts "cts: [llength $link_nets] link nets left out of repair"

set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
name_stage_cells cts

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
source flow/rod_top/clock_report.tcl
set hold_percent [clock_report cts $port_latency $port_pins]
clock_pin_slews cts
if {$hold_percent > $hold_area_percent} {
    error [format "cts: hold cells take %.2f%% of the standard-cell area" $hold_percent]
}

write_db $build_dir/cts.odb
