# ============================================================================
# core_tree.tcl : the port's core_clk tree, built by hand
# ============================================================================
# Sourced by cts.tcl once the rx_clk tree stands, with the SRAM clock pin
# disconnected and the pin registers' leads in register_leads.

# ============================================================================
# Helpers
# ============================================================================
# Recursive bisection of {payload x y} items along the longer side, until a
# group holds at most size items within diameter (um) on either side
proc bisect {items size diameter} {
    global dbu
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set count  [llength $items]
    if {$count <= $size && max($width, $height) <= $diameter} {
        return [list $items]
    }
    if {$count == 1} {
        return [list $items]
    }
    set parts [expr {max(2, int(ceil(double($count) / $size)))}]
    set lower [expr {$parts / 2}]
    set split [expr {max(1, min($count - 1, int(round(double($count) * $lower / $parts))))}]
    set ordered [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    return [concat [bisect [lrange $ordered 0 [expr {$split - 1}]] $size $diameter] \
                   [bisect [lrange $ordered $split end] $size $diameter]]
}

proc centroid {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A clock cell at x y whose input pin joins net input and whose output
# drives a new net, which is returned
proc clock_cell {master name input_pin input output_pin x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set output [clock_net ${name}_clk]
    [$inst findITerm $input_pin] connect $input
    [$inst findITerm $output_pin] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Lead (ps at SS) of a sink ahead of the balanced arrival
proc sink_lead {iterm} {
    global register_leads sram_clock_lead sram
    set inst [$iterm getInst]
    if {$inst eq $sram} {
        return $sram_clock_lead
    }
    if {[dict exists $register_leads [$inst getName]]} {
        return [dict get $register_leads [$inst getName]]
    }
    return 0.0
}

# ============================================================================
# Leaves
# ============================================================================
# Every clock gate is cloned to its registers: each group of at most
# leaf_size registers within leaf_diameter gets a gate of its own at its
# centre, which drives them with no buffer. Ungated registers get a leaf
# buffer a group. Registers of one lead share no group.
set core_pin_net [[$block findBTerm core_clk] getNet]
set gate_master  [[ord::get_db] findMaster $clock_gate_master]
set leaves       {}
set gate_copies  0
set leaf_buffers 0

set direct {}
foreach iterm [$core_pin_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set sinks {}
        foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend sinks $sink
            }
        }
        set groups {}
        foreach sink $sinks {
            dict lappend groups [sink_lead $sink] [list $sink {*}[[$sink getInst] getLocation]]
        }
        set first 1
        dict for {lead items} $groups {
            foreach group [bisect $items $leaf_size $leaf_diameter] {
                lassign [centroid $group] x y
                if {$first} {
                    $inst swapMaster $gate_master
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    set gate $inst
                    set net  [[$inst findITerm GCLK] getNet]
                    set first 0
                } else {
                    set gate [odb::dbInst_create $block $gate_master [$inst getName]_leaf$gate_copies]
                    set net  [clock_net [$inst getName]_leaf${gate_copies}_clk]
                    foreach pin {CLK ENA SE} {
                        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                    }
                    [$gate findITerm GCLK] connect $net
                    $gate setLocation $x $y
                    $gate setPlacementStatus PLACED
                    move_pins [lmap item $group {lindex $item 0}] $net
                    incr gate_copies
                }
                lappend leaves [list [$gate findITerm CLK] $x $y $lead]
            }
        }
    } else {
        lappend direct $iterm
    }
}

set groups {}
foreach sink $direct {
    dict lappend groups [sink_lead $sink] [list $sink {*}[[$sink getInst] getLocation]]
}
dict for {lead items} $groups {
    foreach group [bisect $items $leaf_size $leaf_diameter] {
        lassign [centroid $group] x y
        set net [clock_cell $clock_leaf_buffer core_leaf_$leaf_buffers A $core_pin_net Y $x $y]
        move_pins [lmap item $group {lindex $item 0}] $net
        lappend leaves [list [[$block findInst core_leaf_$leaf_buffers] findITerm A] $x $y $lead]
        incr leaf_buffers
    }
}

# The SRAM takes its own leaf buffer beside its pin, which keeps the
# macro's 25 fF off the taps
lassign [$sram_clock getAvgXY] found sram_x sram_y
set sram_net [clock_cell $sram_clock_buffer sram_clock_buffer A $core_pin_net Y \
    [expr {$sram_x - 3.0 * $dbu}] $sram_y]
$sram_clock connect $sram_net
lappend leaves [list [[$block findInst sram_clock_buffer] findITerm A] [expr {round($sram_x - 3.0 * $dbu)}] [expr {round($sram_y)}] $sram_clock_lead]

puts [format "cts: core_clk leaves: %d gates (%d copies) and %d leaf buffers, at most %d registers within %.0f um" \
    [expr {[llength $leaves] - $leaf_buffers - 1}] $gate_copies $leaf_buffers $leaf_size $leaf_diameter]

# ============================================================================
# Taps, branches, trunk and root
# ============================================================================
# Taps gather nearby leaves, branches gather taps and trunk buffers gather
# branches. The root buffer at the pin drives the trunk buffers. Each level
# is grouped by the same bisection, its buffer at the group's centre.
set level_nodes {}
set early_leaves {}
foreach leaf $leaves {
    if {[lindex $leaf 3] > 0.0} {
        lappend early_leaves [lrange $leaf 0 2]
    } else {
        lappend level_nodes [lrange $leaf 0 2]
    }
}
foreach {level_name fanout diameter master} [list tap $tap_fanout $tap_diameter $clock_tap_buffer \
                                                   branch $branch_fanout $branch_diameter $clock_branch_buffer \
                                                   trunk $trunk_fanout $trunk_diameter $clock_trunk_buffer] {
    if {$fanout == 0} continue
    set next {}
    set count 0
    foreach group [bisect $level_nodes $fanout $diameter] {
        lassign [centroid $group] x y
        set net [clock_cell $master core_${level_name}_$count A $core_pin_net Y $x $y]
        move_pins [lmap item $group {lindex $item 0}] $net
        lappend next [list [[$block findInst core_${level_name}_$count] findITerm A] $x $y]
        incr count
    }
    puts [format "cts: core_clk %d %s buffers, at most %d loads within %.0f um" $count $level_name $fanout $diameter]
    set level_nodes $next
    # Leaves of pin registers and the SRAM join one level higher, so that
    # their lead comes from the tree rather than from delay elsewhere
    if {$level_name eq "tap"} {
        set level_nodes [concat $level_nodes $early_leaves]
    }
}

set pin_box [[$block findBTerm core_clk] getBBox]
set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y  [expr {[$pin_box yMin] - 2 * $dbu}]
set root_net [clock_cell $core_root_master core_root_buffer A $core_pin_net Y $root_x $root_y]
move_pins [lmap item $level_nodes {lindex $item 0}] $root_net
estimate_parasitics -placement

# ============================================================================
# Balance
# ============================================================================
# Delay cells go in top-down: ahead of each buffer or gate, as many as the
# latest sink below it leaves room for against the latest sink without a
# lead, a sink with a lead counted that much later. The cell delay is only
# assumed, so a second pass with a smaller one fills what the first left.
proc mid_arrival {pin} {
    set early [clock_arrival $pin slow min]
    set late  [clock_arrival $pin slow max]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc node_below {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        return [[$inst findITerm Y] getNet]
    }
    if {[string match ICG* $master]} {
        return [[$inst findITerm GCLK] getNet]
    }
    return ""
}

proc latest_below {iterm} {
    upvar #0 latest_arrivals latest_arrivals
    set net [node_below $iterm]
    if {$net eq "NULL"} {
        return ""
    }
    if {$net eq ""} {
        set name [$iterm getName /]
        if {![dict exists $latest_arrivals $name]} {
            set pin  [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set time [expr {$pin eq "" ? "" : [mid_arrival $pin]}]
            if {$time ne ""} {
                set time [expr {$time + [sink_lead $iterm]}]
            }
            dict set latest_arrivals $name $time
        }
        return [dict get $latest_arrivals $name]
    }
    set name [$net getName]
    if {![dict exists $latest_arrivals $name]} {
        set latest ""
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set time [latest_below $load]
            if {$time ne "" && ($latest eq "" || $time > $latest)} {
                set latest $time
            }
        }
        dict set latest_arrivals $name $latest
    }
    return [dict get $latest_arrivals $name]
}

proc latest_plain {iterm} {
    set net [node_below $iterm]
    if {$net eq "NULL"} {
        return ""
    }
    if {$net eq ""} {
        if {[sink_lead $iterm] > 0.0} {
            return ""
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        return [expr {$pin eq "" ? "" : [mid_arrival $pin]}]
    }
    set latest ""
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set time [latest_plain $load]
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
        }
    }
    return $latest
}

proc add_delays {net added} {
    global balance_target balance_step clock_delay_buffer delay_cells
    foreach iterm [$net getITerms] {
        set next [node_below $iterm]
        if {![$iterm isInputSignal] || $next eq "" || $next eq "NULL"} continue
        set latest [latest_below $iterm]
        if {$latest eq ""} continue
        set cells [expr {int(floor(($balance_target - $latest - $added) / $balance_step + 0.2))}]
        set below $added
        if {$cells > 0} {
            lassign [[$iterm getInst] getLocation] x y
            set input [$iterm getNet]
            for {set cell 0} {$cell < $cells} {incr cell} {
                set input [clock_cell $clock_delay_buffer core_delay_$delay_cells A $input Y $x $y]
                incr delay_cells
            }
            $iterm disconnect
            $iterm connect $input
            set below [expr {$added + $cells * $balance_step}]
        }
        add_delays $next $below
    }
}

set delay_cells 0
foreach balance_step $clock_delay_steps {
    set latest_arrivals {}
    # Every arrival is read before the first edit, since a read after an
    # edit times the whole design again
    latest_below [[$block findInst core_root_buffer] findITerm A]
    set balance_target [latest_plain [[$block findInst core_root_buffer] findITerm A]]
    set before $delay_cells
    add_delays $root_net 0.0
    estimate_parasitics -placement
    puts [format "cts: core_clk balanced to %.1f ps at SS with %d delay cells of %.0f ps" \
        $balance_target [expr {$delay_cells - $before}] $balance_step]
}
