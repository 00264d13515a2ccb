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
# adds nothing. It leaves estimates from its guides on every net (the top's
# ECO read setup 258.4 ps in place of 14.5 ps after it, run rod_top_eco_4),
# so the extracted parasitics are read again.
global_route -congestion_iterations 50
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_input.spef
}

# Every signal port gets a buffer of its own, as sign-off expects. Repair
# can then also put hold cells on an input's path, which starts at a port.
set port_buffer BUFx4_ASAP7_75t_SL
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -verbose

# Hold is repaired within setup. The pin registers, and the clock gates of
# those behind one, are clocked a little ahead of the mean arrival that the
# budgets count from, so the inputs' hold at FF needs little delay. With
# -allow_setup_violations and the chain receivers' entries 50 ps after the
# mean, this repair took the input setup to -101.7 ps at SS (sign-off run
# rod_port_4). Setup is not repaired here: on the routed nets, moves that
# rebuild buffering crash (UnbufferMove) or stop (RSZ-0074).
unset_dont_use $hold_delay_cells
# The inputs first, alone, to a wider margin: after this stage the port is
# routed again whole, and sign-off then read the input hold at FF 21 ps
# worse than this repair had left it (cfg_wdata, +8.0 ps here, -13.5 ps in
# sign-off run rod_port_4). The register paths are held out of this first
# pass by a false path that is taken off again before the second.
set_false_path -hold -from [all_registers]
repair_timing -hold -hold_margin $input_hold_margin -max_utilization $repair_utilization -verbose
unset_path_exceptions -hold -from [all_registers]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization -verbose
# The delay cells are weak: their nets' slew is repaired with room for the
# route (11 pins over 320 ps at SS in run rod_port_4, on scan and hold nets)
set_dont_use $hold_delay_cells
repair_design -slew_margin $eco_slew_margin -verbose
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
