# ============================================================================
# eco_clock.tcl : clock pins over the slew target after the ECO route
# ============================================================================
# The post-route round buffers clock pins from the parasitics of the route
# before it, and its own in-place route can leave a rerouted clock net
# resistive: one 14-pin net came out at 84 to 101 ps at SS on pins 10 um
# from its driver. Here the routed layout is extracted again, every
# register clock pin over 58 ps at SS goes to a buffer at the centre of its
# cluster, hold is repaired in func, and the changed nets are routed in
# place.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/common/eco_nets.tcl

read_libraries
read_port_libraries
read_db $build_dir/eco_post.odb
set ::clock_tree_built 1
set parasitics [read_spef_except $build_dir/eco_clock_input.spef "" {slow fast} ""]
read_constraints [dict get $mode_sdcs func]
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $route_clock_layers
dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}

set block   [ord::get_db_block]
set report  $build_dir/reports/eco_clock.txt
set summary [list $parasitics]

proc report_hold {label} {
    set hold [expr {min([get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack], \
                        [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack])}]
    set line [format "eco_clock: %s: setup %.1f ps, hold %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold]
    puts $line
    return $line
}
lappend summary [report_hold "extracted"]

# ============================================================================
# Clock load pins over the target
# ============================================================================
set clock_fix_slew 58.0
set far_sinks [dict create]
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $clock_fix_slew} {
        dict lappend far_sinks [get_nets -of_objects $pin] [list $pin $slew]
    }
}
set over [llength [join [dict values $far_sinks]]]
lappend summary "eco_clock: $over register clock pins over $clock_fix_slew ps at slow on [dict size $far_sinks] nets"
puts [lindex $summary end]
dict for {name entries} $far_sinks {
    foreach entry $entries {
        lassign $entry pin slew
        puts [format "eco_clock:   %s %s %.1f ps" [get_full_name $name] [get_full_name $pin] $slew]
    }
}

if {$over == 0} {
    write_db $build_dir/eco_clock.odb
    set channel [open $report w]
    puts $channel [join $summary \n]
    close $channel
    exit
}

# ============================================================================
# A buffer for each cluster of such pins
# ============================================================================
# Pins within cluster_box microns of the cluster's first pin, in x and in y,
# share a buffer at their centre
set cluster_box 12.0
set dbu [$block getDbUnitsPerMicron]
set before [cell_state]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set clock_buffers 0
dict for {name entries} $far_sinks {
    set left [lmap entry $entries {lindex $entry 0}]
    while {[llength $left]} {
        lassign [[sta::sta_to_db_inst [[lindex $left 0] instance]] getLocation] x0 y0
        set cluster {}
        set rest {}
        set xs {}
        set ys {}
        foreach pin $left {
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
            if {abs($x - $x0) <= $cluster_box * $dbu && abs($y - $y0) <= $cluster_box * $dbu} {
                lappend cluster $pin
                lappend xs $x
                lappend ys $y
            } else {
                lappend rest $pin
            }
        }
        set left $rest
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $name -load_pins $cluster \
            -location [list $x $y] -buffer_name eco_clock_fix_$clock_buffers -net_name eco_clock_fix_net_$clock_buffers
        lappend summary [format "eco_clock: %d pins of %s to a buffer at (%.1f, %.1f)" [llength $cluster] [get_full_name $name] $x $y]
        puts [lindex $summary end]
        incr clock_buffers
    }
}

# ============================================================================
# Functional hold
# ============================================================================
# Inserted cells notify the global router, which must hold the design
# first. The extracted parasitics are then read again without the buffered
# nets, whose old wires reach pins that they no longer have.
set channel [open $build_dir/eco_clock_nets.txt w]
foreach net [dict keys $far_sinks] {
    puts $channel [[sta::sta_to_db_net $net] getName]
}
close $channel
global_route -congestion_iterations 50
lappend summary [read_spef_except $build_dir/eco_clock_input.spef $build_dir/eco_clock_nets.txt \
    {slow fast} $build_dir/eco_clock_hold_input.spef]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
lappend summary [report_hold "buffered and repaired, before routing"]

# New cells move, the rest stay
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
set_placement_padding -global -left 0 -right 0
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]
        && [regexp {^(.*/)?((hold|rebuffer|split)[0-9]+)$} $name -> path leaf]} {
        $inst rename ${path}eco_clock_$leaf
        incr added
    }
}
lappend summary "eco_clock: $clock_buffers clock buffers and $added hold cells added"
puts [lindex $summary end]

# ============================================================================
# Route of the changed nets
# ============================================================================
lappend summary "eco_clock: wires of [clear_changed_wires $before] changed nets removed"
puts [lindex $summary end]
foreach line [route_changed_nets $build_dir/reports/eco_clock_drc.rpt $detail_route_iterations 3] {
    lappend summary $line
    puts $line
}
if {![design_is_routed]} {
    error "eco_clock: nets left unrouted"
}
if {[detailed_route_num_drvs] > 0} {
    error "eco_clock: [detailed_route_num_drvs] routing violations left"
}
global_connect

write_db $build_dir/eco_clock.odb
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
