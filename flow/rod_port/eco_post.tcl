# ============================================================================
# eco_post.tcl : functional round of the post-route ECO
# ============================================================================
# A repair round on the routed port (eco.odb), with the parasitics of that
# layout extracted in a session of its own (eco_post_input.spef):
# - the pin registers' clocks settled on the extracted layout
#   (pin_clocks.tcl), which the tree stage could place only on placement
#   parasitics;
# - register clock pins over the slew limit each get a buffer among them;
# - setup by resized cells, slew and hold repaired on extracted wires
#   against sign-off's budgets (budgets.tcl).
# The repaired cells are placed and the wires of the nets they changed
# removed (eco_post_func.odb); eco_post_shift.tcl repairs the shift mode on
# that database and routes the port again.
#
# A second round (ECO_ROUND=2, files eco_post2*) repairs the layout that the
# first one routed (eco_post.odb), on its own extraction: slew, and hold in
# both modes. It moves no clock and resizes no cell for setup, so that the
# pin registers' clocks stay where the first round set them. A register
# whose output net breaks the slew limit takes the SLVT flop of the same
# layout, since no larger scan flop exists to size it to.
#
# A third round (ECO_ROUND=3, files eco_post3*) repeats the second on the
# layout that it routed (eco_post2.odb), and routes only the changed nets,
# so that the clock wires stay: the whole route of the second round moved
# a gated branch's clock by up to 35 ps at FF (sign-off run rod_port at
# 332f093). The first two rounds repaired on global-route estimates; each
# session now reads the extracted parasitics again after its global route.
source flow/rod_port/settings.tcl
source flow/common/load.tcl
source flow/common/eco_nets.tcl
source flow/rod_port/budgets.tcl
source flow/rod_port/pin_clocks.tcl

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set stage     [dict get {1 eco_post 2 eco_post2 3 eco_post3} $eco_round]
set source_db [dict get {1 eco.odb 2 eco_post.odb 3 eco_post2.odb} $eco_round]

read_libraries
load_design_from $build_dir/$source_db
set ::clock_tree_built 1
# The parasitics come before the SDC, whose at_mean_arrival picks the
# budgets' reference from the arrivals that they give (read after it, in
# run rod_port_eco_4, a fresh session's reference sat 36.9 ps from sign-off's
# at SS: corner_budgets corrects the binding corner, but the other corner's
# checks were left 11 ps pessimistic)
set parasitics [read_spef_except $build_dir/${stage}_input.spef "" {slow fast} ""]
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
set report $build_dir/reports/$stage.txt

proc report_slack {label} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
    set hold_slow [get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack]
    set line [format "eco_post: %s: setup %.1f ps at slow (tns %.1f), hold %.1f ps at fast, %.1f ps at slow (tns %.1f)" $label \
        $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        $hold $hold_slow [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    return $line
}

# Registers that drive a pin over its slew limit, less the margin (%), at
# the slow corner take the SLVT flavour of their cell. The kit's limit is
# 320 ps at SS on every pin, and the SDC sets none. Returns a line.
proc swap_slow_register_drivers {margin} {
    set_max_transition [expr {320.0 * (1.0 - $margin / 100.0)}] [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators -corner slow }
    set_max_transition 1.0e6 [current_design]
    set swapped {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        # Brackets in a pattern are wildcards here
        regsub -all {[][]} $name ? pattern
        foreach pin [get_pins -quiet $pattern] {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                set cell [$driver instance]
                set master [get_property $cell ref_name]
                if {![regexp {^(SDFH|DFFH)} $master]} continue
                if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
                replace_cell $cell $faster
                lappend swapped "[get_full_name $cell] ($master)"
            }
        }
    }
    set swapped [lsort -unique $swapped]
    return "eco_post: [llength $swapped] registers over the slew limit less ${margin}% take the SLVT flop: [join $swapped {, }]"
}

# Sign-off's budgets: the reference that the SDC's at_mean_arrival chose
set references [array names ::clock_arrival::chosen core_clk,*]
if {[llength $references] != 1} {
    error "eco_post: expected one core_clk budget reference, found [llength $references]"
}
set reference $::clock_arrival::chosen([lindex $references 0])
set budget_items [list \
    [list [get_ports $budget_inputs] input $budget_max $budget_min_input] \
    [list [get_ports $budget_outputs] output $budget_max $budget_min_output]]
set summary [list $parasitics [corner_budgets $reference $budget_items]]
puts [lindex $summary 1]
lappend summary [report_slack "extracted"]
report_checks -path_delay max -corner slow -group_path_count 40 -format end

# ============================================================================
# Slew repair on the session's global route
# ============================================================================
# repair_design builds each routed net's tree from the session's global
# route, which can miss pins of a net (RSZ-0074, "found route to 1 pins,
# expected 19"). The stop ends the whole repair. In round 3 of run
# rod_port_eco_6 it came after hold repair. In the first round after the new
# port tree it came at once, and with the incremental route ended and
# started again, and then on one net after another (137 nets, two-pin nets
# among them, once each was set dont_touch). A stop therefore ends only
# this repair, the stage report names its net, and eco_vt.tcl takes the
# slew of the routed layout.
proc repair_slew {label} {
    global eco_slew_margin summary
    utl::redirectStringBegin
    set failed [catch {repair_design -slew_margin $eco_slew_margin -verbose} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {$failed} {
        set net_name "no net named"
        regexp {RSZ-0074[^\n]*net '([^']+)'} $output -> net_name
        lappend summary "eco_post: $label stopped ($message, $net_name)"
        puts [lindex $summary end]
    }
}

# ============================================================================
# Repair
# ============================================================================
# Resized and inserted cells notify the global router, which must hold the
# design first (else a crash in addDirtyNet)
global_route -congestion_iterations 50
# In the top's sessions the global route left its estimates in place of the
# extracted parasitics, which are read again here too (eco_nets.tcl); in
# round 3 the slack read the same before and after it
read_spef_again
lappend summary [report_slack "extracted, after the global route"]
# The repairs run in an incremental global route, which routes the nets
# that they change or add when it ends
global_route -start_incremental

if {$eco_round == 1} {
    set pin_registers [find_pin_registers $pin_register_ports]
    lappend summary [swap_pin_registers $pin_registers]
}

# Cells as they stand after the swap, which moves no wire
set before [cell_state]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [cell_footprint $inst]
}

if {$eco_round == 1} {
    # ============================================================================
    # Pin register clocks
    # ============================================================================
    foreach line [settle_pin_clocks $pin_registers] {
        lappend summary $line
    }
    # The pin registers moved the mean, and perhaps the reference: the budgets
    # are set again
    lappend summary [corner_budgets $reference $budget_items]
    puts [lindex $summary end]
    lappend summary [report_slack "pin clocks settled"]
    report_checks -path_delay max -corner slow -group_path_count 30 -format end -slack_max 0
    report_checks -path_delay max -corner fast -group_path_count 30 -format end -slack_max 0
    report_checks -path_delay max -corner fast
    report_tns -max

    # Setup by resizing cells in place: on the routed nets, moves that rebuild
    # buffering crash (UnbufferMove) or stop (RSZ-0074), and a pin swap would
    # leave wires on the wrong pins. A threshold swap keeps its wires; the kit's
    # Liberty names no footprints, so larger cells come too (208 of 255 in run
    # rod_port_eco_4), and their nets are routed again.
    repair_timing -setup -setup_margin 2.0 -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_size_down -verbose
    lappend summary [report_slack "threshold swaps for setup"]

    # ============================================================================
    # Register clock pins over the slew limit
    # ============================================================================
    # A register far from its leaf buffer, at the end of a long clock wire, had
    # 88.6 ps at TT against 60 ps (scan_lockup_3, sign-off run rod_port_5). On
    # each such net a buffer at the far sinks' centre takes them over. The slow
    # corner is read against 58 ps: on a long clock wire the slew is mostly the
    # wire's, alike at every corner (the top's u_core_reset_sync.stage1 read
    # 73.5 ps at SS and 67.6 ps at TT in run rod_top_eco_3).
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
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net $net -load_pins $pins \
            -location [list $x $y] -buffer_name eco_post_clock_$clock_buffers -net_name eco_post_clock_net_$clock_buffers
        incr clock_buffers
    }
    lappend summary "eco_post: $clock_buffers clock buffers for [llength [join [dict values $far_sinks]]] register clock pins over $clock_fix_slew ps at slow"
    puts [lindex $summary end]

}

# ============================================================================
# Slew and hold on the extracted wires
# ============================================================================
# Slew first: 24 pins over 320 ps at SS in sign-off run rod_port_5, on nets
# that the whole-port route of the ECO made longer
repair_slew "slew repair"
if {$eco_round >= 2} {
    # A register's output net that repair_design leaves over the limit
    # (it neither buffers a routed net nor has a larger scan flop): in run
    # rod_port_eco_4, two SDFHx1 in u_record_formatter drove 22 fF of wire
    # at 325 to 347 ps at SS against 320
    lappend summary [swap_slow_register_drivers $eco_slew_margin]
    puts [lindex $summary end]
}
# Hold within setup, against sign-off's budgets
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $post_hold_margin -max_utilization $repair_utilization -verbose
set_dont_use $hold_delay_cells
# Slew again, for the nets that the hold cells made
repair_slew "slew repair after hold"
lappend summary [report_slack "repaired, before routing"]
global_route -end_incremental

# ============================================================================
# Legalization
# ============================================================================
# Only new and resized cells move, with a site of room on each side, so that
# the pins of the cells beside them keep their access
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [cell_footprint $inst]} {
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

# Only the cells that this round added take its prefix
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]
        && [regexp {^(.*/)?((hold|place|wire|rebuffer|split|max_cap|max_length|fanout|clone|load_slew)[0-9]+)$} $name -> path leaf]} {
        $inst rename ${path}${stage}_$leaf
        incr added
    }
}
lappend summary "eco_post: $added cells added"
puts [lindex $summary end]

lappend summary "eco_post: wires of [clear_changed_wires $before $build_dir/${stage}_func_nets.txt] changed nets removed"
puts [lindex $summary end]

write_db $build_dir/${stage}_func.odb
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
