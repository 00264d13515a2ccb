# ============================================================================
# eco_slew.tcl : buffers on nets left over the slew limit
# ============================================================================
# The threshold swaps cannot mend a net whose wire is simply too long for
# its driver. The post-route round's slew repair can stop early on another
# net (RSZ-0074), and in run rod_port_eco_8 it left two scan enable
# branches of 84 and 82 pins at up to 386.7 ps. Here every net with a pin
# over the swaps' target is repaired alone: all other nets are held by
# dont_touch, the repair reads placement estimates (the global route of a
# routed net can miss pins), and only the nets that it changed are routed
# again.
source flow/rod_port/settings.tcl
source flow/common/load.tcl
source flow/common/eco_nets.tcl
source flow/common/vt_swap.tcl

read_libraries
load_design_from $build_dir/eco_vt.odb
set ::clock_tree_built 1
set parasitics [read_spef_except $build_dir/eco_vt_input.spef "" {slow fast} ""]
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set report  $build_dir/reports/eco_slew.txt
set summary [list $parasitics]

# ============================================================================
# Nets over the target
# ============================================================================
set target [expr {$vt_slew_limit * (100 - $vt_slew_margin) / 100.0}]
set nets [dict create]
dict for {pin slew} [vt_slew_violators $target] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
        set net [get_nets -quiet -of_objects [get_ports -quiet $pin]]
    }
    if {$net ne ""} {
        regsub -all {\\} [get_full_name $net] {} name
        dict set nets $name 1
    }
}
# repair_design leaves clock nets to the tree
set repair_nets [dict keys $nets]
lappend summary [format "eco_slew: %d nets with a pin over %.0f ps at slow" [llength $repair_nets] $target]
puts [lindex $summary end]

if {![llength $repair_nets]} {
    write_db $build_dir/eco_slew.odb
    set channel [open $report w]
    puts $channel [join $summary \n]
    close $channel
    exit
}

# ============================================================================
# Repair of those nets alone
# ============================================================================
set before [cell_state]
set held {}
foreach net [$block getNets] {
    regsub -all {\\} [$net getName] {} name
    if {![$net isSpecial] && [lsearch -exact $repair_nets $name] < 0} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# The placement estimate of such a net meets the slew limit (78.6 ps at the
# driver of the scan enable branch), since its excess lies in the routed
# wire's resistance, so the net is cut by length. 20 um gave 11 buffers on
# the two branches of run rod_port_eco_8, 10 um gave 26.
set eco_slew_wire_length 20
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}
repair_design -max_wire_length $eco_slew_wire_length -slew_margin $eco_slew_margin -verbose

foreach net $held {
    $net setDoNotTouch 0
}

# New and resized cells move, the rest stay
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [cell_footprint $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        regexp {^(.*/)?([^/]+)$} $name -> path leaf
        $inst rename ${path}eco_slew_$leaf
        incr added
    }
}
lappend summary "eco_slew: $added cells added"
puts [lindex $summary end]

# ============================================================================
# Route of the changed nets
# ============================================================================
lappend summary "eco_slew: wires of [clear_changed_wires $before] changed nets removed"
puts [lindex $summary end]
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach line [route_changed_nets $build_dir/reports/eco_slew_drc.rpt 64 4] {
    lappend summary $line
    puts $line
}
if {![design_is_routed]} {
    error "eco_slew: nets left unrouted"
}
if {[detailed_route_num_drvs] > 0} {
    error "eco_slew: [detailed_route_num_drvs] routing violations left"
}
global_connect

write_db $build_dir/eco_slew.odb
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
