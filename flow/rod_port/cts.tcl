# ============================================================================
# cts.tcl : clock trees, SRAM clock tap, setup and hold repair
# ============================================================================
source flow/rod_port/settings.tcl
source flow/common/load.tcl

read_libraries
load_design_from $build_dir/placed.odb
read_constraints $flow_sdc
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM clock pin off the tree
# ============================================================================
# The tree builder would give the SRAM a macro tree of its own, balanced to
# nothing. It is taken off and hung on the register tree once that is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 1} {
    error "cts: expected one $sram_master, found [llength $srams]"
}
set sram           [lindex $srams 0]
set sram_clock     [$sram findITerm $sram_clock_pin]
set sram_clock_net [$sram_clock getNet]
set core_clock_net [[$block findBTerm core_clk] getNet]
$sram_clock disconnect

# ============================================================================
# Trees
# ============================================================================
# core_clk starts at its pin in the middle of the north edge and rx_clk at
# the middle of the south edge. Both are built from their pins.
repair_clock_inverters

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -balance_levels \
    -repair_clock_nets

# Port budgets now count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Scan chains by clock leaf
# ============================================================================
# Chain links between leaf nets of different latency were most of the hold
# repair (6,052 of 6,099 cells in run rod_port_cts_2)
set chain_report $build_dir/scan_chains_cts.txt
source flow/common/scan_reorder.tcl
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# ============================================================================
# SRAM clock tap
# ============================================================================
# Latest rising arrival of core_clk at a pin and corner, in ps
proc clock_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ core_clk \^} [$path tag] -> path_corner]} continue
        if {$path_corner ne $corner} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# Buffers of the ungated trunk: from the core_clk pin through buffers only
set trunk {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend trunk $inst
                lappend nets [$output getNet]
            }
        }
    }
}

set register_mean [mean_clock_arrival core_clk slow]
set target        [expr {$register_mean - $sram_clock_lead}]
lassign [$sram_clock getAvgXY] found sram_x sram_y

# The latest trunk buffer whose output leaves room for the tap buffer's own
# delay, and among those within 10 ps of it the nearest to the SRAM pin
set candidates {}
foreach inst $trunk {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    set arrival [clock_arrival [$inst getName]/Y slow]
    if {$arrival eq "" || $arrival + $sram_tap_delay > $target} continue
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / double($dbu)}]
    lappend candidates [list $arrival $distance $inst $output]
}
if {![llength $candidates]} {
    error "cts: no trunk buffer of core_clk reaches [format %.1f $target] ps at SS"
}
set latest [lindex [lsort -real -decreasing -index 0 $candidates] 0 0]
set near {}
foreach candidate $candidates {
    if {[lindex $candidate 0] >= $latest - 10.0} {
        lappend near $candidate
    }
}
lassign [lindex [lsort -real -index 1 $near] 0] arrival distance tap_inst tap_net

# The tap buffer keeps the macro's 25 fF off the trunk net. It is legalized
# with the repair cells below.
set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer]
set tap_output [odb::dbNet_create $block sram_clock]
$tap_output setSigType CLOCK
$sram_clock connect $tap_output
[$tap_buffer findITerm Y] connect $tap_output
[$tap_buffer findITerm A] connect $tap_net
$tap_buffer setLocation [expr {round($sram_x - 3.0 * $dbu)}] [expr {round($sram_y)}]
$tap_buffer setPlacementStatus PLACED
estimate_parasitics -placement

set sram_arrival [clock_arrival [$sram getName]/$sram_clock_pin slow]
puts [format "cts: SRAM clock from %s (%.1f ps, %.1f um away), %.1f ps at SS against a register mean of %.1f ps" \
    [$tap_inst getName] $arrival $distance $sram_arrival $register_mean]

# ============================================================================
# Setup and hold repair
# ============================================================================
# Repair sees both corners. The registers at the core_clk input pins take a
# minimum input delay of 0 from the mean arrival, and their hold depends on
# the neighbour's tree, so the top repairs them; here they are left out of the
# hold repair alone.
set_false_path -hold -from [get_ports $top_hold_inputs]

repair_timing -setup -skip_last_gasp -max_utilization $repair_utilization -verbose
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization -verbose
name_stage_cells cts

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/cts.odb

# ============================================================================
# Report
# ============================================================================
estimate_parasitics -placement
file mkdir $build_dir/reports
set report $build_dir/reports/cts.txt
report_clock_latency -clocks [all_clocks]  > $report
report_clock_skew -setup                   >> $report
report_clock_skew -hold                    >> $report
report_worst_slack -max                    >> $report
report_worst_slack -min                    >> $report
report_tns -max                            >> $report
report_tns -min                            >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

# Hold-fix cells of this stage against the budget
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match cts_hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set line [format "cts: %d hold-fix cells, %.1f um2 of %.1f um2 of standard cells (%.2f%%, budget %.0f%%)" \
    $hold_cells $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] [expr {100.0 * $hold_fix_budget}]]
puts $line
set file [open $report a]
puts $file $line
close $file
