# ============================================================================
# clock_balance.tcl : core_clk sinks balanced on the routed, extracted top
# ============================================================================
# The tree stage balances the top's sinks on placement estimates, with the
# clock wires taken at M7's resistance along their Steiner length. Routed,
# the band between the banks gave long clock nets detours and lower layers:
# on the top of run rod_top_eco_8 the root net of g_slot[0]'s gated tree
# took 283 um of wire for a 50 um box (67 ps against 3.5 ps estimated), the
# gate tap's first nets 40 and 75 ps against 6, and the H-tree reached the
# port pins 275 to 321 ps after the clock pin against 234 ps everywhere.
# The event slots' registers came out 90 to 190 ps after the ungated ones,
# behind delay cells that the tree stage had put ahead of their gates on the
# estimate, and the SRAMs 80 ps ahead of them, as the tree stage wants.
#
# This stage takes the arrivals from the extracted layout and moves every
# group of sinks into the ports' window, with edits that leave the long
# clock wires as routed:
#   - each port core_clk pin gets a buffer of its own beside it;
#   - delay cells of the tree stage come out ahead of taps and clock gates
#     whose registers are late, from the end next to the gate, so that only
#     short nets change;
#   - delay stages go in after the driver of each early group (tap chain,
#     clock gate, leaf buffer, SRAM clock buffer), whose output nets are
#     short or are the group's own leaf net.
# The changed nets are routed in place. Round 1 starts from the routed
# database. Round 2 starts from round 1's, extracted again: it reports
# each group's offset from the aim without moving it, and routes again the
# nets that round 1's removals left (below).
#
# The window: a port's registers see core_clk 202 to 278 ps after its pin
# at SS (late arrivals of the routed port of run rod_port_eco_8: its
# insertion less its pin arrival, and its 72.4 ps of skew; the stage itself
# reads midpoints of early and late arrival, see insertion_cap), and the
# requirements hold all sinks within 100 ps and 600 ps of insertion. The
# top's sinks are aimed at the ports' mean register arrival (pin mean plus
# the port's latency) plus aim_offset, and accepted within aim_early and
# aim_late of that aim; SRAM clock pins are aimed sram_lead before it, for
# their input hold.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/rod_top/query.tcl
source flow/common/eco_nets.tcl

set round [expr {[info exists ::env(BALANCE_ROUND)] ? $::env(BALANCE_ROUND) : 1}]
set input_db   [dict get {1 route.odb 2 balance_1.odb} $round]
set input_spef [dict get {1 route.spef 2 balance_1.spef} $round]
set output_db  [dict get {1 balance_1.odb 2 balance.odb} $round]
set stage      balance_$round

set aim_offset  20.0
set aim_early   25.0
set aim_late    30.0
set sram_lead   35.0
# Latest arrival (ps at SS) that the aim may give a sink: the
# requirements' 600 ps, less a margin for the ECO stages that follow.
# Arrivals here are the midpoint of the early and late arrival, as in the
# flow's clock reports; insertion counts the late one, which the SDC's
# derates put about 5% later (654.6 against 608.9 ps at the latest sink of
# run rod_top_eco_9), so this cap is not the limit's equal.
set insertion_cap 590.0
# Router passes of the in-place route: the tree stage's dozen left 65
# markers among the event slots' clock gates in a first trial of round 1
set balance_route_iterations 30
# A clock gate's registers, or the ungated ones, may sit this far (ps) from
# the aim before delay cells ahead of it come out or go in
set group_tolerance 12.0
# Delay stages: a weak buffer between the driver and the stage that drives
# the group's load, which is a tree buffer (sinks) or an SRAM buffer
set delay_cell   BUFx4_ASAP7_75t_L
set strong_cell  BUFx12f_ASAP7_75t_L
set sram_cell    BUFx8_ASAP7_75t_L
set keep_span    40.0
# What a strong last stage adds (ps at SS): a BUFx12f at a leaf's load, the
# driver ahead of it then at one input's
set strong_nominal 18.0
# A tree net whose wire takes more than detour_delay ps at SS, and more than
# detour_rate ps for each um of its box, took a detour: on upper layers a
# 100 um net of the trees takes about 15 ps
set detour_delay 25.0
set detour_rate  0.3

read_libraries
read_port_libraries
read_db $build_dir/$input_db
set ::clock_tree_built 1
read_constraints [dict get $mode_sdcs func]
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $route_clock_layers
dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}
set parasitics [read_spef_except $build_dir/$input_spef "" {slow fast} ""]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ports [instances_by_index $port_master 8]
set port_pins [lmap inst $ports {$inst findITerm core_clk}]
set port_latency [expr {[info exists ::env(PORT_CLOCK_LATENCY)] ? $::env(PORT_CLOCK_LATENCY) : 0.0}]
set report_file $build_dir/reports/$stage.txt
file mkdir $build_dir/reports
set summary [list $parasitics]
proc note {line} {
    global summary
    lappend summary $line
    puts $line
}

source /opt/signoff/sdc.tcl
source flow/rod_top/clock_report.tcl

# ============================================================================
# Tree walks and arrivals
# ============================================================================
proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[$master isCore] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" \
                  && [llength [$master getMTerms]] == 4}]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc input_of {inst} {
    return [expr {[is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
}

proc output_of {inst} {
    return [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
}

proc arrival_at {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict size $times]} {
        error "clock_balance: no clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times [lindex [dict keys $times] 0] slow]]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The clock gate above a sink, or "" for the ungated tree
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Every core_clk sink of the top: register and latch clock pins, and the
# SRAMs' clock pins; name -> {iterm arrival}
proc top_sinks {} {
    global macros
    sta::worst_slack_cmd max
    set sinks [dict create]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $latencies core_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set sinks [get_full_name $pin] [list $iterm [sta::time_sta_ui [dict get $corners slow]]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $macros} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {[dict exists $times core_clk]} {
                    dict set sinks [get_full_name $pin] [list $iterm [sta::time_sta_ui [dict get $times core_clk slow]]]
                }
            }
        }
    }
    return $sinks
}

# A shift toward the aim; a later one no more than room allows, and none
# where there is no room
proc later_bound {offset room} {
    return [expr {$offset > 0 ? max(0.0, min($offset, $room)) : $offset}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_arrivals {} {
    global port_pins
    sta::worst_slack_cmd max
    return [lmap iterm $port_pins {arrival_at $iterm}]
}

# Aim of the top's registers from the port pins' mean arrival
proc aim_of {pins} {
    global port_latency aim_offset
    return [expr {[mean $pins] + $port_latency + $aim_offset}]
}

proc summary_line {label} {
    global port_latency
    set sinks [top_sinks]
    set times [lmap {name entry} $sinks {lindex $entry 1}]
    set pins [pin_arrivals]
    set aim [aim_of $pins]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    return [format "%s: port pins %.1f to %.1f ps (spread %.1f), aim %.1f ps; top sinks %.1f to %.1f ps (mean %.1f); port registers about %.1f to %.1f ps; setup %.1f ps" \
        $label [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
        [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $aim \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
        [expr {[tcl::mathfunc::min {*}$pins] + 202.0}] [expr {[tcl::mathfunc::max {*}$pins] + 278.0}] $setup]
}

# ============================================================================
# Edits
# ============================================================================
# Each edit keeps the net above its point: a delay stage goes in after a
# driver, on the driver's own output net, and a removed delay cell hands its
# loads to the net that drove it.
set edit_count 0
proc location_of {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Inserts the given cells in order after the driver, the last one driving
# the driver's former loads; returns the cells
proc delay_after {driver cells} {
    global edit_count
    set net [[output_of $driver] getNet]
    lassign [location_of [output_of $driver]] x y
    set made {}
    foreach cell [lreverse $cells] {
        set loads [lmap iterm [loads_of $net] {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set name clk_balance_$edit_count
        incr edit_count
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        # The new buffer is the net's one load; insert_buffer may append a
        # number to the names given
        set loads [loads_of $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            error "clock_balance: no buffer after [$driver getName]"
        }
        set inst [[lindex $loads 0] getInst]
        [[$inst findITerm Y] getNet] setSigType CLOCK
        lappend made $inst
    }
    return $made
}

# Removes a buffer, its loads going to its input net
proc remove_delay {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [loads_of $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# The delay cells ahead of a gate or tap, nearest first: buffers whose name
# marks them as delay stages of the tree stage or of this one, each driving
# only the next
proc delay_chain {inst} {
    set chain {}
    set net [[input_of $inst] getNet]
    while {$net ne "NULL" && [llength [loads_of $net]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {![is_buffer $cell] || ![regexp {_delay_[0-9]+$|^clk_balance_[0-9]+$} [$cell getName]]} {
            break
        }
        lappend chain $cell
        set net [[$cell findITerm A] getNet]
    }
    return $chain
}

# The delay of a cell at SS, from its input's arrival to its output's
proc stage_delay {inst} {
    return [expr {[arrival_at [output_of $inst]] - [arrival_at [input_of $inst]]}]
}

# Shifts a group by removing delay cells ahead of it (negative) or adding
# stages after its driver (positive). The cell of the chain farthest from
# the group stays while another remains, so that the net above it keeps its
# loads. Returns the shift made, from the measured delays of the removed
# cells and the nominal delay of the added stages.
proc net_span {net} {
    global dbu
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / double($dbu)}]
}

# The cell that drives the group's load after the added stages: a tree
# buffer for register clock pins, an SRAM buffer for an SRAM's, the weak
# delay cell for buffers and clock gates
proc last_cell_for {driver} {
    global delay_cell strong_cell sram_cell
    set cell $delay_cell
    foreach iterm [loads_of [[output_of $driver] getNet]] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return $sram_cell
        }
        if {![is_buffer $inst] && ![is_gate $inst]} {
            set cell $strong_cell
        }
    }
    return $cell
}

proc shift_group {driver shift stage_nominal} {
    global delay_cell keep_span strong_nominal round
    # Round 2 reports the offsets and moves nothing (see its header)
    if {$round == 2} {
        return 0.0
    }
    if {$shift < 0} {
        set made 0.0
        set chain [delay_chain $driver]
        foreach cell $chain {
            set delay [stage_delay $cell]
            if {$made - $delay / 2.0 < $shift} {
                break
            }
            if {$cell eq [lindex $chain end] && [net_span [[$cell findITerm A] getNet]] > $keep_span} {
                break
            }
            set made [expr {$made - $delay}]
            remove_delay $cell
        }
        return $made
    }
    # A strong last cell adds about its own delay at its load; the driver
    # then drives one input
    set last_cell [last_cell_for $driver]
    set last_delay [expr {$last_cell eq $delay_cell ? $stage_nominal : $strong_nominal}]
    if {$shift < $last_delay / 2.0} {
        return 0.0
    }
    set count [expr {1 + max(0, int(round(($shift - $last_delay) / $stage_nominal)))}]
    set cells [lrepeat [expr {$count - 1}] $delay_cell]
    lappend cells $last_cell
    delay_after $driver $cells
    return [expr {($count - 1) * $stage_nominal + $last_delay}]
}

# ============================================================================
# Port core_clk pins
# ============================================================================
set before [cell_state]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
note [summary_line "$stage: extracted"]

if {$round == 1} {
    # Routed on the layout of c4a8078, the H-tree's leaf wires reached the
    # port clock pins with 58 to 83 ps of slew at SS against 80, and the leaf
    # buffers were BUFx24 already: each pin has a buffer of its own beside it
    set index 0
    foreach inst $ports {
        set iterm [$inst findITerm core_clk]
        lassign [location_of $iterm] x y
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [[$iterm getNet] getName] \
            -load_pins [list [sta::find_pin [$inst getName]/core_clk]] -location [list $x $y] \
            -buffer_name clk_port_pin_$index -net_name clk_port_pin_net_$index
        incr index
    }
    note "$stage: $index port clock pin buffers"
}
# The H-tree keeps its buffers as the tree stage sized them. Sized in the
# round that inserted the pin buffers, on the old leaf wires, the pins of
# run rod_top_eco_8 came out at 298 to 321 ps against 317 to 324 ps
# estimated. On this layout round 1's route left ports 0 and 1 at 344 ps
# and the others at 298 to 310 ps (the south-west leaf net rerouted with
# 46 um on M2), and threshold swaps that evened them to 324 to 344 ps put
# six more ports' registers past 600 ps: the pins stay as routed.

# ============================================================================
# Taps and clock gates
# ============================================================================
set pins [pin_arrivals]
set aim [aim_of $pins]
note [format "$stage: port pins %s ps, aim %.1f ps" [join [lmap pin $pins {format %.1f $pin}] " "] $aim]

set sinks [top_sinks]
set groups [dict create]
set leaves [dict create]
set leaf_group [dict create]
foreach {name entry} $sinks {
    lassign $entry iterm arrival
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set gate [gate_above $iterm]
    dict lappend groups $gate $arrival
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend leaves $driver $arrival
    dict set leaf_group $driver $gate
}
# The latest leaf (by its mean) of each group, and of all gated ones: a
# group is delayed only as far as its latest leaf allows
set latest_leaf [dict create]
set latest_gated 0.0
dict for {driver times} $leaves {
    set gate [dict get $leaf_group $driver]
    set leaf_mean [mean $times]
    if {![dict exists $latest_leaf $gate] || [dict get $latest_leaf $gate] < $leaf_mean} {
        dict set latest_leaf $gate $leaf_mean
    }
    if {$gate ne ""} {
        set latest_gated [expr {max($latest_gated, $leaf_mean)}]
    }
}

# Round 2 raises the aim to the latest leaf that round 1 could not bring
# in, as far as the insertion limit leaves room
if {$round == 2} {
    set latest_all [tcl::mathfunc::max {*}[dict values $latest_leaf]]
    if {$latest_all - $aim_late > $aim} {
        set aim [expr {max($aim, min($latest_all - $aim_late, $insertion_cap - $aim_late))}]
        note [format "$stage: latest leaf at %.1f ps, aim raised to %.1f ps" $latest_all $aim]
    }
}

# The nominal delay of a stage of delay_cell, from the tree stage's chains
set nominal {}
foreach inst [$block getInsts] {
    if {[regexp {_delay_[0-9]+$} [$inst getName]] && [[$inst getMaster] getName] eq $delay_cell} {
        lappend nominal [stage_delay $inst]
    }
}
set stage_nominal [expr {[llength $nominal] ? [mean $nominal] : 27.0}]
note [format "$stage: a delay stage takes %.1f ps at SS" $stage_nominal]

# Ungated registers at the register tap, gated ones at the gate tap, then
# each gate on its own: toward the aim, but no later than its latest leaf
# allows
set applied [dict create]
set register_tap [$block findInst clk_tap]
set gate_tap [$block findInst clk_tap_gates]
# The gate tap moves the gated registers by the late ones whose gates have
# no delay cells of their own to give up, when there are such
set gated {}
set gated_fixed {}
dict for {gate times} $groups {
    if {$gate ne ""} {
        lappend gated {*}$times
        if {![llength [delay_chain $gate]] && [mean $times] > $aim} {
            lappend gated_fixed {*}$times
        }
    }
}
if {[llength $gated_fixed]} {
    set gated $gated_fixed
}
foreach {tap times label latest} [list $register_tap [dict get $groups ""] ungated [dict get $latest_leaf ""] \
                                      $gate_tap $gated gated $latest_gated] {
    set offset [later_bound [expr {$aim - [mean $times]}] [expr {$aim + $aim_late - $latest}]]
    set made 0.0
    if {abs($offset) > $group_tolerance} {
        # The tap's chain ends at the tap: stages go in after the chain's
        # last cell, ahead of the tap
        set chain [delay_chain $tap]
        if {$offset < 0} {
            set made [shift_group $tap $offset $stage_nominal]
        } elseif {[llength $chain]} {
            set made [shift_group [lindex $chain 0] $offset $stage_nominal]
        }
    }
    dict set applied $label $made
    note [format "$stage: %s registers %+.1f ps from the aim (latest leaf %.1f ps), moved %+.1f ps at their tap" $label [expr {[mean $times] - $aim}] $latest $made]
}

dict for {gate times} $groups {
    if {$gate eq ""} {
        continue
    }
    set offset [later_bound [expr {$aim - [mean $times] - [dict get $applied gated]}] \
                            [expr {$aim + $aim_late - [dict get $latest_leaf $gate] - [dict get $applied gated]}]]
    set made 0.0
    if {abs($offset) > $group_tolerance} {
        set made [shift_group $gate $offset $stage_nominal]
        note [format "$stage: %s registers %+.1f ps from the aim after the tap (latest leaf %.1f ps), moved %+.1f ps" [$gate getName] [expr {[mean $times] + [dict get $applied gated] - $aim}] [dict get $latest_leaf $gate] $made]
    }
    dict set applied [$gate getName] [expr {$made + [dict get $applied gated]}]
}

# ============================================================================
# Leaves and SRAMs
# ============================================================================
# A leaf whose sinks stay early after the moves above gets stages after its
# buffer; one that stays late is listed, and its clock nets above it that
# took a detour lose their wires
set early_leaves 0
set late_leaves {}
dict for {driver times} $leaves {
    set gate [gate_above [lindex [loads_of [[output_of $driver] getNet]] 0]]
    set shift [dict get $applied [expr {$gate eq "" ? "ungated" : [$gate getName]}]]
    set predicted [expr {[mean $times] + $shift}]
    if {$predicted < $aim - $aim_early} {
        set made [shift_group $driver [expr {$aim - $predicted}] $stage_nominal]
        if {$made != 0.0} {
            incr early_leaves
            puts [format "$stage: leaf %s at %.1f ps, %+.1f ps" [$driver getName] $predicted $made]
        }
    } elseif {[tcl::mathfunc::max {*}$times] + $shift > $aim + $aim_late} {
        # Stages of an earlier round above the leaf come out first
        set made [shift_group $driver [expr {$aim + $aim_late - [tcl::mathfunc::max {*}$times] - $shift}] $stage_nominal]
        if {[tcl::mathfunc::max {*}$times] + $shift + $made > $aim + $aim_late} {
            lappend late_leaves [list $driver [expr {[tcl::mathfunc::max {*}$times] + $shift + $made}]]
        }
    }
}
note "$stage: $early_leaves early leaves delayed, [llength $late_leaves] leaves late"
foreach entry [lsort -real -decreasing -index 1 $late_leaves] {
    lassign $entry driver latest
    note [format "$stage:   late leaf %s, latest sink %.1f ps" [$driver getName] $latest]
}

set sram_aim [expr {$aim - $sram_lead}]
foreach {name entry} $sinks {
    lassign $entry iterm arrival
    if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set made 0.0
    if {$arrival < $sram_aim - $group_tolerance} {
        set made [shift_group $driver [expr {$sram_aim - $arrival}] $stage_nominal]
    } elseif {$arrival > $sram_aim + $group_tolerance} {
        set made [shift_group $driver [expr {$sram_aim - $arrival}] $stage_nominal]
    }
    note [format "$stage: %s at %.1f ps against %.1f, moved %+.1f ps" $name $arrival $sram_aim $made]
}

# ============================================================================
# Detoured clock nets
# ============================================================================
# Above each late leaf, a net of the built trees whose wire delay is far
# over what its box allows loses its wire and is routed again with the
# changed nets (round 1 only). The trunk and H-tree keep theirs.
set detoured {}
if {$round == 1} {
    foreach entry $late_leaves {
        set net [[input_of [lindex $entry 0]] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
                break
            }
            set box [$net getTermBBox]
            set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
            set start [arrival_at $driver]
            set wire_delay [tcl::mathfunc::max {*}[lmap iterm [loads_of $net] {expr {[arrival_at $iterm] - $start}}]]
            if {$wire_delay > $detour_delay && $wire_delay > $detour_rate * $span} {
                dict set detoured [$net getName] [format "%.1f ps of wire for a %.0f um box" $wire_delay $span]
            }
            set net [[input_of [$driver getInst]] getNet]
        }
    }
    dict for {name text} $detoured {
        note "$stage: detoured clock net $name, $text: routed again"
    }
}

# ============================================================================
# Place and route in place
# ============================================================================
global_route -congestion_iterations 50
read_spef_again
note [summary_line "$stage: edited, before routing (new nets without wires)"]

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

set cleared [clear_changed_wires $before]
# A removed delay cell hands its loads to the net that drove it, whose
# cells all stay as they were: round 1 kept such a net's wire, which ends
# at the removed cell's pin (and left four of them without one). Round 2
# routes again every clock net of 40 um or less that drives a clock gate or
# a tap, and every net left without a wire.
if {$round == 2} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set reroute [expr {[$net getWire] eq "NULL"}]
        if {!$reroute && [$net getSigType] eq "CLOCK" && [net_span $net] <= $keep_span} {
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                if {[is_gate $inst] || [$inst getName] in {clk_tap clk_tap_gates}} {
                    set reroute 1
                }
            }
        }
        if {$reroute} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr cleared
        }
    }
}
foreach name [dict keys $detoured] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
note "$stage: wires of $cleared nets removed"
if {$cleared > 0} {
    foreach line [route_changed_nets $build_dir/reports/${stage}_drc.rpt $balance_route_iterations 3] {
        note $line
    }
    # A net that the in-place route left without a wire is listed; the
    # first route of the ECO stages routes every net without one, and the
    # clock stage after them stops on any
    set unrouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        note "$stage: [llength $unrouted] nets left without a wire: [join [lrange $unrouted 0 19] {, }]"
    }
    if {[detailed_route_num_drvs] > 0} {
        error "$stage: [detailed_route_num_drvs] routing violations left"
    }
}
global_connect

write_db $build_dir/$output_db
set channel [open $report_file w]
puts $channel [join $summary \n]
close $channel
