# ============================================================================
# cts.tcl : clock trees, setup and hold repair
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
$sram_clock disconnect

# ============================================================================
# Pin registers
# ============================================================================
# Registers at the core_clk pins, found by their paths to and from the pins
# before the tree; the tree clocks them ahead of the balanced arrival
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}
set pin_inputs  {}
set pin_outputs {}
foreach port [get_ports $pin_register_ports] {
    if {[get_property $port direction] eq "input"} {
        lappend pin_inputs $port
    } else {
        lappend pin_outputs $port
    }
}
set pin_registers {}
set input_registers {}
foreach path [find_timing_paths -path_delay max -from $pin_inputs \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne "" && [dict exists $registers [get_full_name $cell]]} {
        dict set pin_registers [get_full_name $cell] [$cell find_pin CLK]
        dict set input_registers [get_full_name $cell] 1
    }
}
foreach path [find_timing_paths -path_delay max -to $pin_outputs \
                  -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne "" && [dict exists $registers [get_full_name $cell]]} {
        dict set pin_registers [get_full_name $cell] [$cell find_pin CLK]
    }
}
if {![dict size $pin_registers]} {
    error "cts: no register found at the pins $pin_register_ports"
}

# Latest (max) or earliest (min) rising arrival of a clock at a pin and
# corner, in ps, or "" where the clock does not reach
proc clock_arrival {pin corner {side max} {clock core_clk}} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_corner path_clock]} continue
        if {$path_clock ne $clock} continue
        if {$path_corner ne $corner} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# Mean, earliest and latest arrival of a clock at the given register clock
# pins, each midway between its early and late arrival as the budgets take it
proc register_arrivals {pins corner {clock core_clk}} {
    set times {}
    foreach pin $pins {
        set early [clock_arrival $pin $corner min $clock]
        set late  [clock_arrival $pin $corner max $clock]
        if {$early ne "" && $late ne ""} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times]} {
        error "cts: $clock reaches none of [llength $pins] register clock pins at $corner"
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                 [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Lead of each pin register, by database name
set register_leads {}
dict for {name pin} $pin_registers {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set register_leads [$inst getName] [expr {[dict exists $input_registers $name] ? $pin_input_clock_lead : $pin_clock_lead}]
}

# ============================================================================
# Trees
# ============================================================================
# rx_clk is built by the tree builder from its pin in the middle of the south
# edge, its gated nets listed so that each gets a tree. core_clk is built by
# hand from its pin in the middle of the north edge.
repair_clock_inverters

set rx_nets [list [[$block findBTerm rx_clk] getNet]]
foreach iterm [[lindex $rx_nets 0] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend rx_nets [[$inst findITerm GCLK] getNet]
    }
}
clock_tree_synthesis \
    -clk_nets [join [lmap net $rx_nets {$net getName}] " "] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -balance_levels

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/rod_port/core_tree.tcl


# ============================================================================
# Link registers at the rx_clk pin
# ============================================================================
# The hold arc of a link pin in the port's view follows the link registers'
# clock latency, and the top can meet it only with delay cells on each of
# its 1,056 links. Behind the rx tree's delay buffers the registers were
# clocked about 180 ps after the pin at SS. They are taken off the tree onto
# leaf buffers of their own on the pin's net. Their words then reach the
# FIFO entries before those are clocked, which the hold repair below mends.
set link_registers {}
foreach path [find_timing_paths -path_delay max -from [get_ports link_*] \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    if {[$inst findITerm CLK] ne "NULL"} {
        dict set link_registers [$inst getName] $inst
    }
}
if {![dict size $link_registers]} {
    error "cts: no register found at the link pins"
}

# Clusters of at most cluster_size along the edge, one leaf buffer each
set rx_pin_net [[$block findBTerm rx_clk] getNet]
set link_clock_master [[ord::get_db] findMaster $link_clock_buffer]
set ordered [lsort -integer -index 1 [lmap inst [dict values $link_registers] {
    list $inst [lindex [$inst getLocation] 0]
}]]
set link_leaves [expr {([llength $ordered] + $cluster_size - 1) / $cluster_size}]
set per_leaf    [expr {([llength $ordered] + $link_leaves - 1) / $link_leaves}]
for {set leaf 0} {$leaf < $link_leaves} {incr leaf} {
    set members [lrange $ordered [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    set buffer  [odb::dbInst_create $block $link_clock_master link_clock_buffer_$leaf]
    set output  [odb::dbNet_create $block link_clock_$leaf]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $rx_pin_net
    set x 0
    set y 0
    foreach member $members {
        set inst  [lindex $member 0]
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $output
        lassign [$inst getLocation] member_x member_y
        incr x $member_x
        incr y $member_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
puts [format "cts: %d link registers on %d leaf buffers at the rx_clk pin" [dict size $link_registers] $link_leaves]

# Port budgets now count from the mean register arrival of the finished
# tree. The SDC picks the register nearest the mean when it is read, so it
# is read after the parasitics.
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
# Setup and hold repair
# ============================================================================
# Repair sees both corners. The registers at the core_clk input pins take a
# minimum input delay of 0 from the mean arrival, and their hold depends on
# the neighbour's tree, so the top repairs them; here they are left out of the
# hold repair alone.
set_false_path -hold -from [get_ports $top_hold_inputs]

repair_timing -setup -skip_last_gasp -max_utilization $repair_utilization -verbose

# At the top the links reach the link pins about when rx_clk reaches the
# port's pin. Their hold is repaired here against a change
# link_change_after_clock after that pin, so that the hold arcs of the
# port's view at the link pins stay near zero. With the port pin itself as
# the reference OpenSTA finds no path, so a link leaf buffer's input on the
# pin's net stands in. OpenSTA moves the reference of the links' maximum
# delay there as well, which only eases their setup check in this repair.
set_input_delay -add_delay -min $link_change_after_clock -clock rx_clk \
    -reference_pin [get_pins link_clock_buffer_0/A] [get_ports link_*]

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

# Clock arrival at the registers and at the pin registers, and insertion
set core_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[clock_arrival $pin slow] ne ""} {
        lappend core_sinks $pin
    }
}
set file [open $report a]
foreach corner {slow fast} {
    lassign [register_arrivals $core_sinks $corner] mean earliest latest
    lassign [register_arrivals [dict values $pin_registers] $corner] pin_mean pin_earliest pin_latest
    set line [format "cts: core_clk at %s, %d registers %.1f to %.1f ps (mean %.1f, budgets' mean %.1f), %d pin registers %.1f to %.1f ps (mean %.1f)" \
        $corner [llength $core_sinks] $earliest $latest $mean [mean_clock_arrival core_clk $corner] \
        [dict size $pin_registers] $pin_earliest $pin_latest $pin_mean]
    puts $line
    puts $file $line
}

# rx_clk at the registers and at the link registers
set rx_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[clock_arrival $pin slow max rx_clk] ne ""} {
        lappend rx_sinks $pin
    }
}
set link_clocks [lmap inst [dict values $link_registers] {get_pins [$inst getName]/CLK}]
foreach corner {slow fast} {
    lassign [register_arrivals $rx_sinks $corner rx_clk] mean earliest latest
    lassign [register_arrivals $link_clocks $corner rx_clk] link_mean link_earliest link_latest
    set line [format "cts: rx_clk at %s, %d registers %.1f to %.1f ps (mean %.1f, budgets' mean %.1f), %d link registers %.1f to %.1f ps (mean %.1f)" \
        $corner [llength $rx_sinks] $earliest $latest $mean [mean_clock_arrival rx_clk $corner] \
        [llength $link_clocks] $link_earliest $link_latest $link_mean]
    puts $line
    puts $file $line
}

# Insertion is the latest arrival at SS, the SRAM included
set insertion 0.0
foreach pin [concat $core_sinks [get_pins [$sram getName]/$sram_clock_pin]] {
    set insertion [expr {max($insertion, [clock_arrival $pin slow])}]
}
set line [format "cts: core_clk insertion %.1f ps at SS" $insertion]
puts $line
puts $file $line
close $file
