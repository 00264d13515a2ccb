# ============================================================================
# eco_hold.tcl : functional hold on the functional repair, in a session of
# its own
# ============================================================================
# The functional repair (eco.tcl) splits long nets with repeaters before it
# repairs hold. In that session a split net's driver side keeps the
# extracted parasitics of the whole old wire, so a path through it reads
# slower than it is once routed: in run rod_top_eco_4, write_data[56] into
# the banks' bank_write_data[56] read within the hold margin there and
# -20.1 ps at FF once routed (-19.2 ps in run rod_top_eco_3). This session
# reads the extracted parasitics of every net that the functional repair
# left alone and of its clock nets, and none for the data nets it changed,
# which is the safe side for hold on data paths, and repairs functional
# hold again. The nets that both
# changed are listed for the shift stage (eco_hold_nets.txt).
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl

read_libraries
read_port_libraries
read_db $build_dir/eco_func.odb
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
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set report $build_dir/reports/eco.txt

# The clock nets that the functional repair changed (the port clock pin
# buffers, the H-tree, the clock slew buffers) keep their extracted
# parasitics: without them the port clock pins read early, and in a trial
# of this stage 780 endpoints, most of them chain_sink entries from port 7,
# missed hold by up to 65 ps. A clock net split by a buffer keeps its
# whole old wire on the driver's side, about its routed total.
source flow/common/eco_nets.tcl
set channel [open $build_dir/eco_func_nets.txt r]
set data_nets {}
foreach name [split [read $channel] \n] {
    if {$name ne "" && ![regexp {^(clk_|clknet_|eco_clock_net_)} $name]} {
        lappend data_nets $name
    }
}
close $channel
set channel [open $build_dir/eco_hold_drop_nets.txt w]
puts $channel [join $data_nets \n]
close $channel
set parasitics [read_spef_except $build_dir/eco_input.spef $build_dir/eco_hold_drop_nets.txt \
    {slow fast} $build_dir/eco_hold_input.spef]
puts $parasitics

proc report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [expr {min([get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack], \
                        [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack])}]
    set line [format "eco: functional hold %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label \
        $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $line
    return $line
}
set summary [list $parasitics [report_slack "before repair"]]
report_checks -path_delay min -corner fast -group_path_count 10 -format end -slack_max 0

# ============================================================================
# Repair
# ============================================================================
set before [cell_state]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The link nets keep the tree stage's state: their hold is the port's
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

# Resized and inserted cells notify the global router, which must hold the
# design first
global_route -congestion_iterations 50
# global_route leaves estimates from its guides on every net: in run
# rod_top_eco_4 the functional session read setup 258.4 ps in place of
# 14.5 ps once it had run, and write_data[56] into bank_write_data[56]
# +16.8 ps in place of -30.3 ps at FF, so the repairs worked on other
# parasitics than the extracted ones. Those are read again after it.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_hold_input.spef
}

# Hold cells only: a repeater here would split a routed net again
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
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
        $inst rename ${path}eco_hold_$leaf
        incr added
    }
}
lappend summary "eco: functional hold: $added cells added"
puts [lindex $summary end]

# This stage's changed nets, and with them the functional repair's, go
# without parasitics in the shift stage
set cleared [clear_changed_wires $before $build_dir/eco_hold_own_nets.txt]
set names {}
foreach file [list $build_dir/eco_func_nets.txt $build_dir/eco_hold_own_nets.txt] {
    set channel [open $file r]
    foreach name [split [read $channel] \n] {
        if {$name ne ""} {
            lappend names $name
        }
    }
    close $channel
}
set channel [open $build_dir/eco_hold_nets.txt w]
puts $channel [join [lsort -unique $names] \n]
close $channel
lappend summary "eco: functional hold: wires of $cleared changed nets removed"
puts [lindex $summary end]

write_db $build_dir/eco_hold.odb
set channel [open $report a]
puts $channel [join $summary \n]
close $channel
