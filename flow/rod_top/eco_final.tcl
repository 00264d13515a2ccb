# ============================================================================
# eco_final.tcl : clock pins and setup on the routed ECO, in place
# ============================================================================
# The port clock pins have their buffers now (eco_pins.tcl). This round
# sizes the H-tree and pin buffers and repairs setup on the extracted
# layout, and routes only the nets that it changed, so that the other clock
# wires stay as they are.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl

read_libraries
read_port_libraries
read_db $build_dir/eco_pins.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $route_clock_layers
dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}

set block [ord::get_db_block]
set ports [instances_by_index $port_master 8]
set port_pins [lmap inst $ports {$inst findITerm core_clk}]
set port_latency [expr {[info exists ::env(PORT_CLOCK_LATENCY)] ? $::env(PORT_CLOCK_LATENCY) : 0.0}]
set report $build_dir/reports/eco_final.txt

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_final_input.spef
}

proc report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [expr {min([get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack], \
                        [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack])}]
    set line [format "eco_final: %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label \
        $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    return $line
}
set summary [list [report_slack "routed"]]

# ============================================================================
# Repair
# ============================================================================
source flow/rod_top/eco_nets.tcl
set before [cell_state]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The link nets keep their state: their hold is the port's
foreach bterm [$block getBTerms] {
    if {[string match link_* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
    }
}
foreach inst $ports {
    foreach iterm [$inst getITerms] {
        if {[string match link_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# Resized and inserted cells notify the global router, which must hold the
# design first. Under global_route -start_incremental the hold repair
# legalized the whole top every few buffers and had placed 86 of them in
# 20 minutes.
global_route -congestion_iterations 50

# The port clock pins again, on the routed clock wires
source flow/rod_top/port_pins.tcl
foreach line [balance_port_pins $ports eco_final] {
    lappend summary $line
    puts $line
}

repair_timing -setup -verbose
# Hold is not repaired here. On the 130 chain_sink inputs behind port 7,
# which the port pins' sizing made 15 ps shorter, the repair placed one
# buffer a pass, about 10 seconds each, and had not finished in 25 minutes.
lappend summary [report_slack "repaired, before routing"]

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
        $inst rename ${path}eco_final_$leaf
        incr added
    }
}
lappend summary "eco_final: $added cells added"
puts [lindex $summary end]

source flow/rod_top/clock_report.tcl
set hold_percent [clock_report eco_final $port_latency $port_pins]
if {$hold_percent > $hold_area_percent} {
    error [format "eco_final: hold cells take %.2f%% of the standard-cell area" $hold_percent]
}

# ============================================================================
# Route the changed nets
# ============================================================================
# Nets on a new, resized or moved cell lose their wires and are routed
# again; every other wire stays
set cleared [clear_changed_wires $before]
lappend summary "eco_final: wires of $cleared changed nets removed"
puts [lindex $summary end]
# Guides for the nets without wires; the detailed router keeps the others
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/eco_final_congestion.rpt
detailed_route \
    -output_drc           $build_dir/reports/eco_final_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter      $detail_route_iterations \
    -verbose 1
puts "eco_final: [detailed_route_num_drvs] violations after detailed route"
global_connect
write_db $build_dir/eco_final.odb

set channel [open $report w]
puts $channel [join $summary \n]
close $channel
