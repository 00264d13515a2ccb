# ============================================================================
# eco_post_shift.tcl : shift round of the top's post-route ECO, route again
# ============================================================================
# Shift-mode hold and register clock pin slew on the functional round's
# database, read with the extracted parasitics but for the nets that round
# changed. Clock pins over 58 ps at SS get a buffer of their own, against
# the clock check's 60 ps at TT. The changed nets of both rounds are then
# routed in place.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl
source flow/common/eco_nets.tcl

read_libraries
read_port_libraries
read_db $build_dir/eco_post_func.odb
set ::clock_tree_built 1
set parasitics [read_spef_except $build_dir/eco_vt_input.spef $build_dir/eco_post_func_nets.txt \
    {slow fast} $build_dir/eco_post_shift_input.spef]
read_constraints [dict get $mode_sdcs shift]
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $route_clock_layers
dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set report $build_dir/reports/eco.txt

proc report_hold {label} {
    set hold [expr {min([get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack], \
                        [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack])}]
    set line [format "eco_post: shift mode %s: hold %.1f ps (tns %.1f)" $label \
        $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    return $line
}
set summary [list $parasitics [report_hold "before repair"]]
report_checks -path_delay min -corner fast -group_path_count 10 -format end -slack_max 0

set before [cell_state]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Tree buffers without a load
# ============================================================================
# The tree stage can leave a branch buffer whose sinks all went to the
# other branch (clkbuf_1_0__f_ttc_clk). It is deleted with its net, and the
# net that fed it is routed again without the branch.
set unloaded_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst findITerm Y] eq "NULL"} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    lappend summary "eco_post: tree buffer [$inst getName] drives no load: deleted with [$output getName]"
    puts [lindex $summary end]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {$input ne "NULL"} {
        lappend unloaded_nets [$input getName]
        if {[$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
    }
}

# ============================================================================
# Register clock pins over the slew target
# ============================================================================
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
        -location [list $x $y] -buffer_name eco_post_clock_$clock_buffers -net_name eco_post_clock_net_$clock_buffers
    puts [format "eco_post: %d clock pins of %s over %.0f ps at slow to a buffer at (%.1f, %.1f)" \
        [llength $pins] $net $clock_fix_slew $x $y]
    incr clock_buffers
}
lappend summary "eco_post: $clock_buffers clock buffers for [llength [join [dict values $far_sinks]]] register clock pins over $clock_fix_slew ps at slow"
puts [lindex $summary end]

# ============================================================================
# Shift hold
# ============================================================================
# Resized and inserted cells notify the global router, which must hold the
# design first; its estimates are then replaced by the parasitics read above
global_route -congestion_iterations 50
read_spef_again

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
lappend summary [report_hold "repaired, before routing"]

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
# The padding spaces the new cells only; cells placed by earlier stages
# stand closer, which the padding check would count against this stage
# (DPL-0011)
set_placement_padding -global -left 0 -right 0
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]
        && [regexp {^(.*/)?((hold|place|wire|rebuffer|split|max_cap|max_length|fanout|clone|load_slew)[0-9]+)$} $name -> path leaf]} {
        $inst rename ${path}eco_post_shift_$leaf
        incr added
    }
}
lappend summary "eco_post: shift mode: $added cells added"
puts [lindex $summary end]

set ports [instances_by_index $port_master 8]
set port_latency [expr {[info exists ::env(PORT_CLOCK_LATENCY)] ? $::env(PORT_CLOCK_LATENCY) : 0.0}]
source flow/rod_top/clock_report.tcl
set hold_percent [clock_report eco_post_shift $port_latency [lmap inst $ports {$inst findITerm core_clk}]]
if {$hold_percent > $hold_area_percent} {
    error [format "eco_post: hold cells take %.2f%% of the standard-cell area" $hold_percent]
}

# ============================================================================
# Route
# ============================================================================
# Only the changed nets of both rounds are routed again (eco_shift.tcl)
set cleared [clear_changed_wires $before]
lappend summary "eco_post: shift mode: wires of $cleared changed nets removed"
puts [lindex $summary end]

# route_changed_nets (eco_nets.tcl) routes them in place, and the whole
# design when the in-place route cannot finish clean
foreach line [route_changed_nets $build_dir/reports/eco_post_drc.rpt $detail_route_iterations 3] {
    lappend summary $line
}
if {[detailed_route_num_drvs] > 0} {
    error "eco_post: [detailed_route_num_drvs] routing violations left"
}
global_connect
write_db $build_dir/eco_post.odb

set channel [open $report a]
puts $channel [join $summary \n]
close $channel
