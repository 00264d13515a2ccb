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

set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# ============================================================================
# Pin registers ahead of the mean
# ============================================================================
# The port budgets count from the mean register arrival. The tree clocks
# the registers at the north pins up to 17 ps after it, at the ends of the
# register tree's longest branches, so their input hold needed delay that
# the SS setup budget had to pay for (run rod_port_eco_1). The registers at
# the pins are moved up the tree to a point a little ahead of the mean.

# Registers at the core_clk pins, found by their paths to and from the pins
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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# A copy sits among its loads. Beside the driver that it copies, it left
# the north pin registers up to 9 ps after the mean at FF, at the far end
# of its long wire.
proc place_among_loads {inst} {
    set output [output_net $inst]
    set x 0
    set y 0
    set loads 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        incr loads
    }
    if {$loads} {
        $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    }
}

# The tree net one stage nearer the root, or "" at a clock gate's output
# or at the clock pin: a register never leaves the gate that it sits behind
proc upper_net {net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return ""
    }
    return [[$driver findITerm A] getNet]
}

# A group's distance from the point its lead ahead of the mean at SS (and
# as far ahead, in proportion, at FF), and whether it is later than
# pin_clock_lead ahead of the mean at either corner. A group with an input
# register takes pin_input_clock_lead: the budgets' derates put the capture
# register's late arrival against the reference's early one, about 20 ps
# apart at FF, and in sign-off run rod_port_4 the chain receivers' entries,
# 3 ps after the mean at SS, took three delay cells each for hold at FF,
# about 100 ps at SS, which the setup budget there could not pay for. Output registers keep the smaller lead,
# since their own hold at the outputs' minimum of 0 grows with it.
set register_means [dict create slow [mean_clock_arrival core_clk slow] fast [mean_clock_arrival core_clk fast]]
proc pin_group_cost {pins} {
    global register_means pin_clock_lead pin_input_clock_lead input_registers
    set group_lead $pin_clock_lead
    foreach pin $pins {
        if {[dict exists $input_registers [get_full_name [$pin instance]]]} {
            set group_lead $pin_input_clock_lead
            break
        }
    }
    set cost 0.0
    set late 0
    dict for {corner mean} $register_means {
        set scale  [expr {$mean / [dict get $register_means slow]}]
        set lead   [expr {$group_lead * $scale}]
        set offset [expr {[lindex [register_arrivals $pins $corner] 0] - $mean}]
        set cost [expr {$cost + abs($offset + $lead)}]
        if {$offset + ($group_lead - $pin_clock_lead) * $scale > 0.0} {
            set late 1
        }
    }
    return [list $cost $late]
}

lassign [register_arrivals [dict values $pin_registers] slow] pin_mean pin_earliest pin_latest
puts [format "cts: %d pin registers at %.1f to %.1f ps at SS (mean %.1f) against a register mean of %.1f ps" \
    [dict size $pin_registers] $pin_earliest $pin_latest $pin_mean [dict get $register_means slow]]

# Each leaf net's pin registers, as one group that moves together
set groups {}
dict for {name pin} $pin_registers {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict lappend groups [[$inst findITerm CLK] getNet] [list $inst $pin]
}

# A late group gets a leaf buffer of its own beside it, on the same net as
# its leaf's buffer, unless its registers are all that the leaf drives
set moving {}
set new_leaves 0
dict for {leaf members} $groups {
    set pins [lmap member $members {lindex $member 1}]
    lassign [pin_group_cost $pins] cost late
    if {!$late} continue
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    # The tree builder's dummy loads, buffers that drive nothing, stay with the leaf
    set sinks 0
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [output_net $inst] eq ""} continue
        incr sinks
    }
    if {$sinks > [llength $members]} {
        set x 0
        set y 0
        foreach member $members {
            lassign [[lindex $member 0] getLocation] member_x member_y
            incr x $member_x
            incr y $member_y
        }
        set buffer [odb::dbInst_create $block [$driver getMaster] pin_clock_buffer_$new_leaves]
        set output [odb::dbNet_create $block pin_clock_$new_leaves]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        foreach member $members {
            set clock [[lindex $member 0] findITerm CLK]
            $clock disconnect
            $clock connect $output
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        set driver $buffer
        incr new_leaves
    }
    lappend moving [list $driver $pins $cost $late [$leaf getName]]
}
estimate_parasitics -placement
set moving [lmap group $moving {
    lassign $group top pins cost late leaf
    list $top $pins {*}[pin_group_cost $pins] $leaf
}]

# A group moves up one stage at a time, while that brings it nearer to the
# point ahead of the mean. Its top buffer skips the buffer that drives it
# and joins the net above, on a copy of that net's driver, so that the
# net's other loads keep their timing. A copy never hangs on a clock gate's
# output or the clock pin, whose nets belong to the netlist: one stage below
# them the group joins the net itself, and it goes no higher.
set copies {}
set moves 0
set settled {}
while {[llength $moving]} {
    set tried {}
    foreach group $moving {
        lassign $group top pins cost late leaf
        set from  [[$top findITerm A] getNet]
        set upper [upper_net $from]
        if {!$late || $upper eq "" || [upper_net $upper] eq ""} {
            lappend settled $group
            continue
        }
        set driver [net_driver $upper]
        if {[upper_net [upper_net $upper]] ne ""} {
            if {![dict exists $copies [$upper getName]]} {
                set copy   [odb::dbInst_create $block [$driver getMaster] pin_clock_branch_[dict size $copies]]
                set output [odb::dbNet_create $block pin_clock_branch_net_[dict size $copies]]
                $output setSigType CLOCK
                [$copy findITerm Y] connect $output
                [$copy findITerm A] connect [[$driver findITerm A] getNet]
                $copy setLocation {*}[$driver getLocation]
                $copy setPlacementStatus PLACED
                dict set copies [$upper getName] $output
            }
            set upper [dict get $copies [$upper getName]]
        }
        [$top findITerm A] disconnect
        [$top findITerm A] connect $upper
        lappend tried [list $group $from]
    }
    dict for {name output} $copies {
        place_among_loads [net_driver $output]
    }
    estimate_parasitics -placement
    set moving {}
    set reverted 0
    foreach trial $tried {
        lassign $trial group from
        lassign $group top pins cost late leaf
        lassign [pin_group_cost $pins] new_cost new_late
        if {$new_cost < $cost} {
            lappend moving [list $top $pins $new_cost $new_late $leaf]
            incr moves
        } else {
            [$top findITerm A] disconnect
            [$top findITerm A] connect $from
            lappend settled $group
            incr reverted
        }
    }
    if {$reverted} {
        estimate_parasitics -placement
    }
}

# A copy among its loads would hang a long wire on the net that it copies
# from, which made 734 registers on that net's other branches up to 14 ps
# later. Each copy in use is fed instead by a copy of that net's driver,
# beside it, which drives the wire alone.
set feeds 0
dict for {name output} $copies {
    set copy [net_driver $output]
    if {[llength [$output getITerms]] == 1} continue
    set upper [[$copy findITerm A] getNet]
    if {[upper_net [upper_net $upper]] eq ""} continue
    set driver [net_driver $upper]
    set feed   [odb::dbInst_create $block [$driver getMaster] pin_clock_feed_$feeds]
    set wire   [odb::dbNet_create $block pin_clock_feed_net_$feeds]
    $wire setSigType CLOCK
    [$feed findITerm Y] connect $wire
    [$feed findITerm A] connect [[$driver findITerm A] getNet]
    $feed setLocation {*}[$driver getLocation]
    $feed setPlacementStatus PLACED
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $wire
    incr feeds
}
estimate_parasitics -placement

# ============================================================================
# Clock gates of late pin registers
# ============================================================================
# Pin registers behind a clock gate settle at the gate's output, and the
# tree builder balances short gated branches with delay buffers above the
# gate. The chain receivers' entries sat there about 50 ps after the mean
# at SS (run rod_port_eco_2), and their input hold took the setup budget
# (384 of the 404 setup misses of sign-off run rod_port_4). Such a gate
# moves up the buffers above it, one stage at a time, while that brings its
# late pin registers nearer the point ahead of the mean. Every register
# behind the gate moves with it, and the repair below mends the hold that
# this opens inside the port.

# The clock gate that drives a net through buffers only, or ""
proc gate_above {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

set gate_pins [dict create]
foreach group $settled {
    lassign $group top pins cost late leaf
    if {!$late} continue
    set gate [gate_above [[$top findITerm A] getNet]]
    if {$gate eq ""} continue
    foreach pin $pins {
        dict lappend gate_pins [$gate getName] $pin
    }
}
set gate_moves 0
dict for {name pins} $gate_pins {
    set clock_pin [[$block findInst $name] findITerm CLK]
    lassign [pin_group_cost $pins] cost late
    set start_cost $cost
    set stages 0
    while {$late} {
        set from  [$clock_pin getNet]
        set upper [upper_net $from]
        # Never onto the clock pin's net or a clock gate's output
        if {$upper eq "" || [upper_net $upper] eq ""} break
        $clock_pin disconnect
        $clock_pin connect $upper
        estimate_parasitics -placement
        lassign [pin_group_cost $pins] new_cost new_late
        if {$new_cost >= $cost} {
            $clock_pin disconnect
            $clock_pin connect $from
            estimate_parasitics -placement
            break
        }
        set cost $new_cost
        set late $new_late
        incr stages
        incr gate_moves
    }
    lassign [register_arrivals $pins slow] slow_arrival
    lassign [register_arrivals $pins fast] fast_arrival
    puts [format "cts: gate %s moved up %d stages for %d pin registers, now at %.1f ps at SS and %.1f at FF (cost %.1f from %.1f)" \
        $name $stages [llength $pins] $slow_arrival $fast_arrival $cost $start_cost]
}
puts [format "cts: %d clock gates of late pin registers, %d stages moved up" [dict size $gate_pins] $gate_moves]

foreach group $settled {
    lassign $group top pins cost late leaf
    lassign [register_arrivals $pins slow] slow_arrival
    lassign [register_arrivals $pins fast] fast_arrival
    puts [format "cts: %3d pin registers of %s at %.1f ps at SS, %.1f at FF, from %s on %s" [llength $pins] $leaf \
        $slow_arrival $fast_arrival [$top getName] [[[$top findITerm A] getNet] getName]]
}

# Tree buffers left with nothing to drive. The resizer removes them, since
# its parasitic estimates still refer to their nets (deleted through odb or
# the timer, they crashed the repair below).
set removed 0
set idle {""}
while {[llength $idle]} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        if {[upper_net [upper_net $output]] eq ""} continue
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            lappend idle [get_cells [$inst getName]]
        }
    }
    # One at a time: with no instance that it can find, remove_buffers
    # takes out every buffer of the design
    foreach cell $idle {
        set before [llength [$block getInsts]]
        remove_buffers $cell
        if {[llength [$block getInsts]] != $before - 1} {
            error "cts: removing [get_full_name $cell] took [expr {$before - [llength [$block getInsts]]}] instances"
        }
        incr removed
    }
}
estimate_parasitics -placement

# ============================================================================
# Long leaf nets
# ============================================================================
# A leaf buffer whose sinks lay spread over 70 um drove its clock pins at
# 64.5 ps of slew at TT after the route, against the 60 ps that sign-off
# allows (u_zero_suppress count_frame registers, run rod_port_4). A leaf
# net whose sinks span more than leaf_span_limit is split across its longer
# side: a copy of its buffer, on the same input net, drives the far half.
set leaf_splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"
            || [string match ICG* [[$inst getMaster] getName]]} {
            set leaf 0
            break
        }
        lappend sinks [list $iterm {*}[$inst getLocation]]
    }
    if {!$leaf || [llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {max($width, $height) <= $leaf_span_limit} continue
    set index [expr {$width > $height ? 1 : 2}]
    set ordered [lsort -integer -index $index $sinks]
    set half [expr {[llength $ordered] / 2}]
    set copy   [odb::dbInst_create $block [$driver getMaster] leaf_split_buffer_$leaf_splits]
    set output [odb::dbNet_create $block leaf_split_$leaf_splits]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    foreach group [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] target [list $driver $copy] {
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
            if {$target eq $copy} {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $output
            }
        }
        $target setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $target setPlacementStatus PLACED
    }
    incr leaf_splits
}
estimate_parasitics -placement
puts [format "cts: %d leaf nets over %.0f um split" $leaf_splits $leaf_span_limit]

lassign [register_arrivals [dict values $pin_registers] slow] pin_mean pin_earliest pin_latest
puts [format "cts: %d late pin register groups, %d leaf buffers, %d branch copies and %d feeds added, %d stages moved up, %d idle tree buffers removed" \
    [llength $settled] $new_leaves [dict size $copies] $feeds $moves $removed]
puts [format "cts: pin registers now at %.1f to %.1f ps at SS (mean %.1f) against a register mean of %.1f ps" \
    $pin_earliest $pin_latest $pin_mean [mean_clock_arrival core_clk slow]]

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
# SRAM clock tap
# ============================================================================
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
    set arrival [clock_arrival [get_pins [$inst getName]/Y] slow]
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

set sram_arrival [clock_arrival [get_pins [$sram getName]/$sram_clock_pin] slow]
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
