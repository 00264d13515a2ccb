# ============================================================================
# eco.tcl : functional hold and slew repair on the extracted top
# ============================================================================
# The top's hold is repaired here, on the routed and extracted layout with
# its clock sinks balanced (clock_balance.tcl): on
# global-route parasitics the clock wires read slower than routed, and the
# repair there did not finish. The repaired cells are placed and the wires
# of the nets they changed removed (eco_func.odb); eco_hold.tcl repairs
# functional hold again in a session of its own, and eco_shift.tcl repairs
# the shift mode and routes the changed nets of all three.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl

read_libraries
read_port_libraries
read_db $build_dir/balance.odb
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
file mkdir $build_dir/reports
set report $build_dir/reports/eco.txt

source flow/common/eco_nets.tcl
set parasitics [read_spef_except $build_dir/eco_input.spef "" {slow fast} ""]

proc report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [expr {min([get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack], \
                        [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack])}]
    set line [format "eco: %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label \
        $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    return $line
}
set summary [list $parasitics [report_slack "routed"]]

# ============================================================================
# Repair
# ============================================================================
set before [cell_state]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Register clock pins over the slew limit
# ============================================================================
# A few registers sit far from their leaf buffer, at the end of a long
# clock wire (trig_orbit[18], 63 um from its leaf, had 97.7 ps at TT
# against 60 ps). On each such net a buffer at the far sinks' centre takes
# them over. The slow corner is read against 58 ps: on a long clock wire
# the slew is mostly the wire's, alike at every corner, and in run
# rod_top_eco_3 u_core_reset_sync's stage1, 73.5 ps at SS, read 67.6 ps at
# TT against 60 ps. At 58 ps a leaf net that such a buffer split
# (clknet_leaf_87_clk_tap_net) was routed again longer and left
# port_cfg_req[1] at 66.4 ps at SS and 60.6 ps at TT (trial A of run
# rod_top_eco_5, before eco_vt.tcl); at 52 ps, its trial B, 16 buffers
# for 138 pins left hold at -7.9 ps once routed, against +1.5 ps at 58.
set clock_fix_slew 58.0
set far_sinks [dict create]
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    if {[get_property $pin slew_max] > $clock_fix_slew} {
        dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
set dbu [$block getDbUnitsPerMicron]
set clock_buffers 0
dict for {net pins} $far_sinks {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $net -load_pins $pins \
        -location [list $x $y] -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers
    incr clock_buffers
}
lappend summary "eco: $clock_buffers clock buffers for [llength [join [dict values $far_sinks]]] register clock pins over $clock_fix_slew ps at slow"
puts [lindex $summary end]

# ============================================================================
# Scan input without a buffer
# ============================================================================
# scan_in[10] enters a scan flop of the timing block straight from its pin
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {!$buffered && [llength [$net getITerms]] == 1} {
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$net getName] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_input_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
        lappend summary "eco: input buffer on [$bterm getName]"
        puts [lindex $summary end]
    }
}

# The link nets keep the tree stage's state: their hold is the port's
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
# design first (the port's ECO crashed in addDirtyNet without it)
global_route -congestion_iterations 50
# global_route leaves estimates from its guides on every net: in run
# rod_top_eco_4 the functional session read setup 258.4 ps in place of
# 14.5 ps once it had run, and write_data[56] into bank_write_data[56]
# +16.8 ps in place of -30.3 ps at FF, so the repairs worked on other
# parasitics than the extracted ones. Those are read again after it.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_input.spef
}
lappend summary [report_slack "routed, after the global route"]

# Slew is repaired with room for the route: 10 pins of run rod_top_6 were
# over 320 ps at SS after it. The port's views limit the slew at its input
# pins (write_views.tcl), which the broadcast configuration and trigger
# nets broke by up to 961 ps at SS in run rod_top_eco_4.
repair_design -slew_margin $eco_slew_margin
lappend summary [report_slack "slew repaired"]
# A few reset paths from the core reset synchroniser to clock gates'
# enables, whose clock pins are early, miss setup by up to 23 ps
repair_timing -setup -verbose
# The kit's delay cells serve hold only: as a wire repeater an HB1xp67,
# which repair_design took when they were free, reached 463 ps of slew
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Slew again, for the nets that the hold cells made. On a routed net the
# repair builds its tree from the global route that the session's first
# global_route made of the wires, which can miss pins (RSZ-0074: the port's
# third post-route round stopped so). Such a stop ends only this repair,
# and the stage report says so; eco_vt.tcl takes the slew of the routed
# layout.
if {[catch {repair_design -slew_margin $eco_slew_margin} message]} {
    lappend summary "eco: slew repair after hold stopped: [lindex [split $message \n] 0]"
    puts [lindex $summary end]
}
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

# Only the cells that this repair added take its prefix
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]
        && [regexp {^(.*/)?((hold|place|wire|rebuffer|split|max_cap|max_length|fanout|clone|load_slew)[0-9]+)$} $name -> path leaf]} {
        $inst rename ${path}eco_$leaf
        incr added
    }
}
lappend summary "eco: $added cells added"
puts [lindex $summary end]

# Arrivals and the hold-cell tally of the repaired layout (new nets without
# parasitics until routed); hold cells are held to the top's share
source flow/rod_top/clock_report.tcl
set hold_percent [clock_report eco $port_latency $port_pins]
if {$hold_percent > $hold_area_percent} {
    error [format "eco: hold cells take %.2f%% of the standard-cell area" $hold_percent]
}

lappend summary "eco: wires of [clear_changed_wires $before $build_dir/eco_func_nets.txt] changed nets removed"
puts [lindex $summary end]

write_db $build_dir/eco_func.odb
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
