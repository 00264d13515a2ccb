# ============================================================================
# pin_clocks.tcl : pin register clocks settled on the routed port
# ============================================================================
# The clock tree stage places the pin registers' clocks on placement
# parasitics. Routed, the groups that it had moved up the tree came out up
# to 70 ps ahead of the mean at SS (run rod_port_eco_3, against a port
# skew limit of 50 ps), and the inputs into them missed setup by 34 ps
# while their hold at FF had 22 ps to spare. Here each group's clock is set
# on the extracted layout: a feed of the moved branches may take a buffer
# ahead of it, and each leaf buffer that drives pin registers is sized, for
# the best worst slack of the checks that the group's clock moves (setup
# and hold into its registers, setup out of them), within the port skew
# and the clock slew limits.

# The input pin registers take the SLVT flop of the same footprint. In
# run rod_port_eco_3 the swap gave trig_event[12] 2.9 ps of setup at SS and
# 2.4 ps of hold at FF (a faster setup time and a later hold window), the
# chain receivers' entries 3.3 and 1.7 ps.
set pin_register_master SDFHx1_ASAP7_75t_SL

# Sizes tried for a leaf buffer, and for a buffer ahead of a feed
set pin_leaf_sizes {
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
set pin_feed_stages {
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
    BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
}
# Within the port skew limit of 50 ps, and the clock pins' slew limit of
# 60 ps at TT, read at the slow corner as the top's ECO reads it
set pin_skew_limit 45.0
set pin_slew_limit 62.0

# Registers at the core_clk pins, as the clock tree stage finds them:
# {instance name} -> {clock pin, 1 for an input register}
proc find_pin_registers {ports} {
    set registers {}
    foreach cell [all_registers -edge_triggered -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set inputs  {}
    set outputs {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set found {}
    foreach path [find_timing_paths -path_delay max -from $inputs \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell ne "" && [dict exists $registers [get_full_name $cell]]} {
            dict set found [get_full_name $cell] [list $cell 1]
        }
    }
    foreach path [find_timing_paths -path_delay max -to $outputs \
                      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne "" && [dict exists $registers [get_full_name $cell]]
            && ![dict exists $found [get_full_name $cell]]} {
            dict set found [get_full_name $cell] [list $cell 0]
        }
    }
    return $found
}

proc pin_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The timer's instance of a database instance
proc pin_sta_instance {inst} {
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        error "pin clocks: no instance [$inst getName] in the timer"
    }
    return $cell
}

# Groups: leaf buffer name -> {register cells on its net, their pin flags}.
# A leaf whose net also drives a clock gate or a buffer is left alone.
proc pin_clock_groups {pin_registers} {
    set groups [dict create]
    set block [ord::get_db_block]
    dict for {name entry} $pin_registers {
        lassign $entry cell is_input
        set inst [sta::sta_to_db_inst $cell]
        set net [[$inst findITerm CLK] getNet]
        set driver [pin_net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set leaf [$driver getName]
        if {[dict exists $groups $leaf]} continue
        set cells {}
        set plain 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            # The tree builder's dummy loads, buffers that drive nothing,
            # move with the group and time nothing
            if {[regexp {^(BUF|INV)} [[$sink getMaster] getName]] && [[$sink findITerm Y] getNet] eq "NULL"} {
                continue
            }
            if {[$sink findITerm CLK] eq "NULL"} {
                set plain 0
                continue
            }
            lappend cells [pin_sta_instance $sink]
        }
        if {!$plain} {
            puts "pin clocks: leaf $leaf drives more than registers, left as it is"
            continue
        }
        dict set groups $leaf $cells
    }
    return $groups
}

# A cell's pin by its library name
proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "pin clocks: [get_full_name $cell] has no pin $name"
}

# Worst slack (ps) of the checks that a group's clock moves: setup and hold
# at the registers' data pins, and setup at their outputs. Hold out of
# them is left to the hold repair that follows: a later clock only adds to
# it. Pin slacks are the worst of the corners: setup binds at the slow one,
# hold mostly at the fast one.
proc pin_group_slack {cells} {
    set worst 1e30
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            set name [get_property $pin lib_pin_name]
            if {$name eq "D"} {
                set worst [expr {min($worst, [get_property $pin slack_max], [get_property $pin slack_min])}]
            } elseif {$name in {Q QN}} {
                set worst [expr {min($worst, [get_property $pin slack_max])}]
            }
        }
    }
    return $worst
}

# Whether a group's clock pins sit within the skew limit of each corner's
# mean and within the slew limit
proc pin_group_legal {cells means} {
    global pin_skew_limit pin_slew_limit
    foreach cell $cells {
        set pin [pin_of $cell CLK]
        dict for {corner mean} $means {
            set time [budget_arrival $pin $corner]
            if {$time eq "" || abs($time - $mean) > $pin_skew_limit * $mean / [dict get $means slow]} {
                return 0
            }
        }
        if {[get_property $pin slew_max] > $pin_slew_limit} {
            return 0
        }
    }
    return 1
}

# The feeds of branches that the tree stage moved up, with the leaves below
proc pin_feeds {groups} {
    set feeds [dict create]
    dict for {leaf cells} $groups {
        set inst [[ord::get_db_block] findInst $leaf]
        for {set depth 0} {$depth < 4} {incr depth} {
            set net [[$inst findITerm A] getNet]
            set inst [pin_net_driver $net]
            if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} break
            if {[string match pin_clock_feed_* [$inst getName]]} {
                dict lappend feeds [$inst getName] $leaf
                break
            }
        }
    }
    return $feeds
}

# Input registers to the SLVT flop, whose layout is the LVT one's with
# other implants: their wires stay. Returns a line for the stage's report.
proc swap_pin_registers {pin_registers} {
    global pin_register_master
    set swapped 0
    dict for {name entry} $pin_registers {
        lassign $entry cell is_input
        if {$is_input && [get_property $cell ref_name] ne $pin_register_master} {
            replace_cell $cell $pin_register_master
            incr swapped
        }
    }
    set line "pin clocks: $swapped input pin registers to $pin_register_master"
    puts $line
    return $line
}

# A buffer of the given master ahead of a feed, beside it; returns its
# name. The timer's own network edits keep its graph in step (a buffer
# made through the database alone left the slack totals wrong), and
# insert_buffer with one load pin takes names of its own.
proc pin_feed_stage {feed master name} {
    set input [get_pins $feed/A]
    set upper [get_nets -of_objects $input]
    make_instance $name [lindex [get_lib_cells */$master] 0]
    # make_net appends a number to the name that it is given
    set net [make_net ${name}_net]
    disconnect_pin $upper $input
    connect_pin $net $input
    connect_pin $upper [get_pins $name/A]
    connect_pin $net [get_pins $name/Y]
    set block [ord::get_db_block]
    set stage [$block findInst $name]
    $stage setLocation {*}[[$block findInst $feed] getLocation]
    $stage setPlacementStatus PLACED
    [$block findNet [get_full_name $net]] setSigType CLOCK
    return $name
}

# Takes a trial stage out again
proc pin_feed_unstage {feed name} {
    set input [get_pins $feed/A]
    set net [get_nets -of_objects $input]
    set upper [get_nets -of_objects [get_pins $name/A]]
    disconnect_pin $net $input
    disconnect_pin $upper [get_pins $name/A]
    disconnect_pin $net [get_pins $name/Y]
    delete_instance [get_cells $name]
    delete_net $net
    connect_pin $upper $input
}

# Settles the pin groups; returns lines for the stage's report
proc settle_pin_clocks {pin_registers} {
    global pin_leaf_sizes pin_feed_stages
    set lines {}
    lassign [::clock_arrival::measure core_clk] name pins raw_means
    set means [dict map {corner time} $raw_means {sta::time_sta_ui $time}]

    set groups [pin_clock_groups $pin_registers]
    set slacks [dict create]
    dict for {leaf cells} $groups {
        dict set slacks $leaf [pin_group_slack $cells]
    }
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]
    lappend lines [format "pin clocks: %d groups, worst group slack %.1f ps" [dict size $groups] $worst]

    # A buffer ahead of each feed, where it raises the worst slack of the
    # groups below
    set stages 0
    dict for {feed leaves} [pin_feeds $groups] {
        set before [tcl::mathfunc::min {*}[lmap leaf $leaves {dict get $slacks $leaf}]]
        set best ""
        set best_slack $before
        foreach master $pin_feed_stages {
            set stage [pin_feed_stage $feed $master pin_clock_stage_$stages]
            set trial 1e30
            set legal 1
            foreach leaf $leaves {
                set cells [dict get $groups $leaf]
                set trial [expr {min($trial, [pin_group_slack $cells])}]
                if {![pin_group_legal $cells $means]} {
                    set legal 0
                }
            }
            if {$legal && $trial > $best_slack + 1.0} {
                set best $master
                set best_slack $trial
            }
            pin_feed_unstage $feed $stage
        }
        if {$best ne ""} {
            pin_feed_stage $feed $best pin_clock_stage_$stages
            foreach leaf $leaves {
                dict set slacks $leaf [pin_group_slack [dict get $groups $leaf]]
            }
            lappend lines [format "pin clocks: %s ahead of %s: worst slack below %.1f to %.1f ps" \
                $best $feed $before $best_slack]
            incr stages
        }
    }

    # Each leaf buffer sized, twice round
    set resized 0
    foreach round {1 2} {
        dict for {leaf cells} $groups {
            set inst [pin_sta_instance [[ord::get_db_block] findInst $leaf]]
            set current [get_property $inst ref_name]
            set best $current
            set best_slack [dict get $slacks $leaf]
            foreach master $pin_leaf_sizes {
                if {$master eq $current} continue
                replace_cell $inst $master
                set trial [pin_group_slack $cells]
                if {$trial > $best_slack + 0.5 && [pin_group_legal $cells $means]} {
                    set best $master
                    set best_slack $trial
                }
            }
            replace_cell $inst $best
            if {$best ne $current} {
                incr resized
                puts [format "pin clocks: round %d: %s %s to %s, worst slack %.1f ps" \
                    $round $leaf $current $best $best_slack]
            }
            dict set slacks $leaf $best_slack
        }
    }
    set worst_after [tcl::mathfunc::min {*}[dict values $slacks]]
    lappend lines [format "pin clocks: %d leaf buffers resized; worst group slack %.1f ps" $resized $worst_after]
    foreach line $lines {
        puts $line
    }
    return $lines
}
