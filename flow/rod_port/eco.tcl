# ============================================================================
# eco.tcl : functional timing repair on the routed port
# ============================================================================
source flow/rod_port/settings.tcl
source flow/common/load.tcl

read_libraries
load_design_from $build_dir/routed.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}

set block [ord::get_db_block]
file mkdir $build_dir/reports
set report $build_dir/reports/eco.txt

# ============================================================================
# Extracted parasitics
# ============================================================================
# Extracted in a session of its own (extract.tcl), since extraction drops
# the router's patches from the database that it reads
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_input.spef
}

proc report_slack {label} {
    set line [format "eco: %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    return $line
}
set summary [list [report_slack "routed"]]

# ============================================================================
# Repair
# ============================================================================
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Resized and inserted cells notify the global router, which must hold the
# design first (else a crash in addDirtyNet). It finds every net routed and
# adds nothing.
global_route -congestion_iterations 50

# Every signal port gets a buffer of its own, as sign-off expects. Repair
# can then also put hold cells on an input's path, which starts at a port.
set port_buffer BUFx4_ASAP7_75t_SL
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -verbose

# The pin registers are clocked about 45 ps after the mean arrival that the
# budgets count from, so at the inputs the setup budget at SS is narrower
# than the delay that hold at FF asks for. Hold is repaired whole and the
# setup budget gives way: the top's paths to these pins have most of a
# period to spare, and a hold miss there would need about 1,000 cells in the
# top's crowded strips along the port edges. Setup is not repaired here: on
# the routed nets, moves that rebuild buffering crash (UnbufferMove) or stop
# (RSZ-0074), and sizing alone made the down_ready paths worse.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations \
    -max_utilization $repair_utilization -verbose
lappend summary [report_slack "repaired, before routing"]

# Only new and resized cells move in legalization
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
        && [regexp {^(.*/)?((hold|input|output|place|wire|rebuffer|split|max_cap|max_length|fanout|clone|load_slew)[0-9]+)$} $name -> path leaf]} {
        $inst rename ${path}eco_$leaf
    }
}
write_db $build_dir/eco_func.odb

set channel [open $report w]
puts $channel [join $summary \n]
close $channel
