# ============================================================================
# eco_post.tcl : functional round of the top's post-route ECO
# ============================================================================
# A repair round on the routed top after the threshold swaps, with the
# extraction of that layout (the swaps change no wire) and the sign-off's
# functional constraints, which bound each reset pin's path to one core
# period where the flow's allow the shift mode's budget. Hold cells on
# paths that miss setup come out first. Setup is then repaired by sizing
# alone, slew by repair_design and functional hold by hold cells. The
# shift round (eco_post_shift.tcl) follows on this database.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl
source flow/common/eco_nets.tcl

read_libraries
read_port_libraries
read_db $build_dir/eco_vt.odb
set ::clock_tree_built 1
# Parasitics before the SDC, whose budgets follow the clock arrivals
set parasitics [read_spef_except $build_dir/eco_vt_input.spef "" {slow fast} ""]
read_constraints [dict get $mode_sdcs func]
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $route_clock_layers
dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}

set block [ord::get_db_block]
set report $build_dir/reports/eco.txt

proc report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [expr {min([get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack], \
                        [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack])}]
    set line [format "eco_post: %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label \
        $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    return $line
}
set summary [list $parasitics [report_slack "routed, func constraints"]]
report_checks -path_delay max -corner slow -group_path_count 12 -format end -slack_max 0
report_checks -path_delay min -corner fast -group_path_count 12 -format end -slack_max 0

set before [cell_state]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Each signal net's pins, so that a net whose pins the repairs change (a
# buffer that they remove joins two nets) loses its wires too.
# repair_timing removes buffers on setup paths even with
# -skip_buffer_removal.
proc net_pins {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}
set pins_before [net_pins]

# The link nets keep their state: their hold is the port's
foreach bterm [$block getBTerms] {
    if {[string match link_* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
    }
}
foreach inst [instances_by_index $port_master 8] {
    foreach iterm [$inst getITerms] {
        if {[string match link_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# ============================================================================
# Hold cells on paths that miss setup
# ============================================================================
# A hold cell is one that a repair stage named *_hold<n>. Each such cell on
# the worst path to an endpoint that misses setup at the slow corner is
# removed; the nets on both of its sides are listed, and whichever of them
# remains loses its wires.
set hold_cells {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} {
            continue
        }
        if {[regexp {_hold[0-9]+$} [$inst getName]] && [$inst findITerm A] ne "NULL"} {
            dict set hold_cells [$inst getName] $inst
        }
    }
}
set removed_nets {}
foreach {name inst} $hold_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend removed_nets [[$iterm getNet] getName]
        }
    }
}
if {[llength [dict keys $hold_cells]]} {
    # remove_buffers with no name strips every buffer, so it is called only
    # with the names found
    remove_buffers {*}[dict keys $hold_cells]
    foreach name [dict keys $hold_cells] {
        if {[$block findInst $name] ne "NULL"} {
            error "eco_post: hold cell $name was not removed"
        }
    }
}
lappend summary "eco_post: [llength [dict keys $hold_cells]] hold cells on paths that miss setup removed: [join [dict keys $hold_cells] {, }]"
puts [lindex $summary end]
# The nets that remain keep the extracted parasitics of their old part:
# they are read again without them, and lose their wires below
set remaining {}
foreach name [lsort -unique $removed_nets] {
    if {[$block findNet $name] ne "NULL"} {
        lappend remaining $name
    }
}
set channel [open $build_dir/eco_post_drop_nets.txt w]
puts $channel [join $remaining \n]
close $channel
set parasitics [read_spef_except $build_dir/eco_vt_input.spef $build_dir/eco_post_drop_nets.txt \
    {slow fast} $build_dir/eco_post_input.spef]
lappend summary $parasitics
lappend summary [report_slack "hold cells removed"]

# ============================================================================
# Repair
# ============================================================================
# Resized and inserted cells notify the global router, which must hold the
# design first; its estimates are then replaced by the extracted parasitics
# (eco_hold.tcl)
global_route -congestion_iterations 50
read_spef_again

# Setup by sizing only: no buffer, clone or pin swap on a routed net
repair_timing -setup -setup_margin 3.0 -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -verbose
lappend summary [report_slack "setup repaired"]

# repair_design can stop on a net whose tree it cannot build from the
# session's global route (RSZ-0074, flow/rod_port/eco_post.tcl); the stop
# ends only this repair, and the report names the net
utl::redirectStringBegin
set failed [catch {repair_design -slew_margin $eco_slew_margin -verbose} message]
set output [utl::redirectStringEnd]
puts -nonewline $output
if {$failed} {
    set net_name "no net named"
    regexp {RSZ-0074[^\n]*net '([^']+)'} $output -> net_name
    lappend summary "eco_post: slew repair stopped ($message, $net_name)"
    puts [lindex $summary end]
}
lappend summary [report_slack "slew repaired"]

# The port's views give each input pin a max_transition of 80 ps. A port
# input pin over 76 ps at the slow corner gets a buffer of its own beside
# the pin, since sign-off's own extraction can read it a few ps slower.
set port_pin_slew_target 76.0
set pin_buffers 0
foreach inst [instances_by_index $port_master 8] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew <= $port_pin_slew_target} {
            continue
        }
        set box [$iterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [$net getName] -load_pins [list $pin] \
            -location [list $x $y] -buffer_name eco_post_pin_$pin_buffers -net_name eco_post_pin_net_$pin_buffers
        lappend summary [format "eco_post: %s/%s at %.1f ps: buffer beside the pin" [$inst getName] \
            [[$iterm getMTerm] getName] $slew]
        puts [lindex $summary end]
        incr pin_buffers
    }
}

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
lappend summary [report_slack "repaired, before routing"]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# ============================================================================
# Placement of the new cells
# ============================================================================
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
        $inst rename ${path}eco_post_$leaf
        incr added
    }
}
lappend summary "eco_post: functional: $added cells added"
puts [lindex $summary end]

# The changed nets, with the nets that the removed hold cells left, lose
# their wires and are listed for the shift round
set cleared [clear_changed_wires $before $build_dir/eco_post_own_nets.txt]
set channel [open $build_dir/eco_post_own_nets.txt r]
set names [split [string trim [read $channel]] \n]
close $channel
set rejoined 0
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
        continue
    }
    lappend names $name
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        incr rejoined
    }
}
lappend summary "eco_post: functional: $rejoined nets whose pins changed lost their wires"
set channel [open $build_dir/eco_post_func_nets.txt w]
puts $channel [join [lsort -unique [concat $names $remaining]] \n]
close $channel
lappend summary "eco_post: functional: wires of $cleared changed nets removed"
puts [lindex $summary end]

write_db $build_dir/eco_post_func.odb
set channel [open $report a]
puts $channel [join $summary \n]
close $channel
