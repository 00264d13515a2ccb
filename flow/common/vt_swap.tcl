# ============================================================================
# vt_swap.tcl : slew and hold by threshold swaps on a routed layout
# ============================================================================
# Each cell that drives a pin over the kit's slew limit less a margin at the
# slow corner takes a faster threshold flavour of the same cell (_R to _L to
# _SL). The flavours share the layout, all but the implant, so no wire
# changes and nothing is routed again. The slowest flavour whose slew meets
# the target, or failing that the limit itself, is taken, provided hold on
# the paths through the cell keeps the margin at both corners (a faster
# delay cell gives hold back) or is no worse than before; otherwise the
# cell keeps its flavour and is listed, as is any pin left over the limit
# itself, for sign-off's electrical check to judge.
# The session holds the level's corners slow and fast, its extracted
# parasitics and its SDC, which sets no slew limit of its own.

# The kit's slew limit at the slow corner (ps), the share of it (%) that a
# swap must leave free, and the hold margin (ps) that a swap must keep
set vt_slew_limit  320.0
set vt_slew_margin 10
set vt_hold_margin 1.0

# Hold swaps: the slack (ps) that a register path's hold is brought to, and
# the setup slack (ps) that a slower cell must leave on its own paths
set vt_hold_target   2.0
set vt_setup_margin 10.0

proc vt_worst_hold {} {
    return [expr {min([get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack], \
                      [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack])}]
}

proc vt_state {label} {
    set line [format "eco_vt: %s: setup %.1f ps, hold %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [vt_worst_hold]]
    puts $line
    return $line
}

# Pins over the given slew (ps) at the slow corner: name -> slew
proc vt_slew_violators {limit} {
    set_max_transition $limit [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators -corner slow }
    set_max_transition 1.0e6 [current_design]
    set pins [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
            dict set pins $name $slew
        }
    }
    return $pins
}

# The worst hold slack at either corner of the paths through an instance's
# output pins (ps)
proc vt_instance_hold {inst} {
    set worst 1.0e6
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        foreach corner {slow fast} {
            set paths [find_timing_paths -through $pin -path_delay min -corner $corner]
            if {[llength $paths]} {
                set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
            }
        }
    }
    return $worst
}

# The slowest slew at the slow corner on the nets that an instance drives (ps)
proc vt_driven_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
    }
    return $worst
}

# The swaps; returns lines for the stage's report
proc swap_for_slew {} {
    set summary [list [vt_state "routed"]]
    set target [expr {$::vt_slew_limit * (1.0 - $::vt_slew_margin / 100.0)}]
    set violators [vt_slew_violators $target]
    lappend summary "eco_vt: [dict size $violators] pins over [format %.0f $target] ps at slow"
    puts [lindex $summary end]

    # The drivers of the nets that hold those pins
    set drivers [dict create]
    dict for {name slew} $violators {
        # Brackets in a pattern are wildcards here
        regsub -all {[][]} $name ? pattern
        foreach pin [get_pins -quiet $pattern] {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                dict set drivers [get_full_name [$driver instance]] [$driver instance]
            }
        }
    }

    set swapped 0
    set kept 0
    dict for {name inst} $drivers {
        set master [get_property $inst ref_name]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
            lappend summary "eco_vt: kept $name $master (no threshold flavours)"
            incr kept
            continue
        }
        set hold_before [vt_instance_hold $inst]
        set slew_before [vt_driven_slew $inst]
        # The slowest flavour that meets the target, or else the slowest
        # that meets the limit itself
        set chosen ""
        foreach faster_flavour [dict get {R {L SL} L {SL} SL {}} $flavour] {
            regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$faster_flavour" faster
            if {[get_lib_cells -quiet */$faster] eq ""} continue
            replace_cell $inst $faster
            set slew [vt_driven_slew $inst]
            set hold [vt_instance_hold $inst]
            if {$hold < $::vt_hold_margin && $hold < $hold_before} continue
            if {$slew <= $target} {
                set chosen [list $faster $slew $hold]
                break
            }
            if {$slew <= $::vt_slew_limit && $chosen eq ""} {
                set chosen [list $faster $slew $hold]
            }
        }
        if {$chosen ne ""} {
            lassign $chosen faster slew hold
            replace_cell $inst $faster
            lappend summary [format "eco_vt: swapped %s %s to %s (slew %.1f to %.1f ps, hold %.1f to %.1f ps)" \
                $name $master $faster $slew_before $slew $hold_before $hold]
            incr swapped
        } else {
            replace_cell $inst $master
            lappend summary [format "eco_vt: kept %s %s (slew %.1f ps, hold %.1f ps)" $name $master $slew_before $hold_before]
            incr kept
        }
        puts [lindex $summary end]
    }
    lappend summary "eco_vt: $swapped cells swapped, $kept kept"
    lappend summary [vt_state "after the swaps"]

    set left [vt_slew_violators $::vt_slew_limit]
    lappend summary "eco_vt: [dict size $left] pins over [format %.0f $::vt_slew_limit] ps at slow after the swaps"
    puts [lindex $summary end]
    if {[dict size $left] > 0} {
        lappend summary "eco_vt: left over the limit: [join [dict keys $left] {, }]"
        puts [lindex $summary end]
    }
    return $summary
}

# The worst setup slack at either corner on an instance's pins (ps): the
# paths through it and those into its own data pins
proc vt_instance_setup {inst} {
    set worst 1.0e6
    foreach pin [get_pins -quiet -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The worst hold slack at either corner on an instance's input pins (ps),
# which for a register is its own hold check
proc vt_input_hold {inst} {
    set worst 1.0e6
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Register paths that miss hold on the routed layout take slower threshold
# flavours of their own cells (_SL to _L to _R), from the launching
# register towards the endpoint, until the endpoint reaches the target. A
# flavour is kept only if setup on the cell's pins keeps the setup margin or
# is no worse, the slew that it drives stays within the slew target or is no
# worse, and hold at its own input pins keeps the target or is no worse. The
# in-place route after a repair round reroutes the nets around its cells,
# which can leave a register path shorter than the round timed it, and this
# is the first session that reads the routed wires. Paths from the level's
# input pins are left to the top. Returns lines for the stage's report.
proc swap_for_hold {} {
    set summary [list [vt_state "before the hold swaps"]]
    set target [expr {$::vt_slew_limit * (1.0 - $::vt_slew_margin / 100.0)}]
    set slower {SL {L R} L {R} R {}}
    # Endpoints by name: a path end lasts only until the next path search
    set ends {}
    foreach corner {fast slow} {
        foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $::vt_hold_target \
                         -group_path_count 100000 -endpoint_path_count 1] {
            if {[[get_property $end startpoint] is_top_level_port]} continue
            set pin [get_property $end endpoint]
            if {[$pin is_top_level_port]} continue
            dict set ends [get_full_name $pin] $pin
        }
    }
    lappend summary "eco_vt: [dict size $ends] register endpoints under [format %.1f $::vt_hold_target] ps of hold"
    puts [lindex $summary end]

    set swapped 0
    set closed 0
    dict for {name endpoint} $ends {
        set before [get_property $endpoint slack_min]
        # The launching register and the cells of the data path, in order,
        # on the worse corner's path
        set cells {}
        set worst ""
        foreach corner {fast slow} {
            set end [lindex [find_timing_paths -to $endpoint -path_delay min -corner $corner] 0]
            if {$end eq ""} continue
            set slack [get_property $end slack]
            if {$worst ne "" && $slack >= $worst} continue
            set worst $slack
            set cells {}
            foreach point [get_property $end points] {
                set inst [[get_property $point pin] instance]
                if {$inst ne [$endpoint instance] && $inst ni $cells} {
                    lappend cells $inst
                }
            }
        }
        set changes {}
        foreach inst $cells {
            if {[get_property $endpoint slack_min] >= $::vt_hold_target} break
            set master [get_property $inst ref_name]
            if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
            set setup_before [vt_instance_setup $inst]
            set input_before [vt_input_hold $inst]
            set slew_before  [vt_driven_slew $inst]
            set chosen $master
            foreach slower_flavour [dict get $slower $flavour] {
                regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$slower_flavour" candidate
                if {[get_lib_cells -quiet */$candidate] eq ""} continue
                replace_cell $inst $candidate
                set setup [vt_instance_setup $inst]
                if {$setup < $::vt_setup_margin && $setup < $setup_before} break
                if {[vt_input_hold $inst] < min($input_before, $::vt_hold_target)} break
                set slew [vt_driven_slew $inst]
                if {$slew > $target && $slew > $slew_before} break
                set chosen $candidate
                if {[get_property $endpoint slack_min] >= $::vt_hold_target} break
            }
            replace_cell $inst $chosen
            if {$chosen ne $master} {
                lappend changes "[get_full_name $inst] $master to $chosen"
                incr swapped
            }
        }
        set after [get_property $endpoint slack_min]
        if {$after >= $::vt_hold_target} {
            incr closed
        }
        lappend summary [format "eco_vt: hold at %s %.1f to %.1f ps: %s" $name $before $after \
            [expr {[llength $changes] ? [join $changes {, }] : "no cell swapped"}]]
        puts [lindex $summary end]
    }
    lappend summary "eco_vt: $swapped cells swapped for hold, $closed of [dict size $ends] endpoints at the target"
    lappend summary [vt_state "after the hold swaps"]
    return $summary
}

# Endpoints that miss setup at the slow corner on the routed layout take
# faster threshold flavours of the cells on their worst path (_R to _L to
# _SL), from the launching register towards the endpoint, until the
# endpoint reaches the target. A flavour is kept only if it raises the
# endpoint's slack, and hold on the paths through the cell and at its own
# input pins keeps the margin or is no worse. Returns lines for the stage's
# report.
set vt_setup_target 2.0

proc swap_for_setup {} {
    set summary [list [vt_state "before the setup swaps"]]
    set faster {R {L SL} L {SL} SL {}}
    set ends {}
    foreach end [find_timing_paths -path_delay max -corner slow -slack_max $::vt_setup_target \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        dict set ends [get_full_name $pin] $pin
    }
    lappend summary "eco_vt: [dict size $ends] endpoints under [format %.1f $::vt_setup_target] ps of setup"
    puts [lindex $summary end]

    set swapped 0
    set closed 0
    dict for {name endpoint} $ends {
        set before [get_property $endpoint slack_max]
        set end [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [$pin instance]
            if {$inst in $cells} continue
            if {[$endpoint is_top_level_port] || $inst ne [$endpoint instance]} {
                lappend cells $inst
            }
        }
        set changes {}
        foreach inst $cells {
            if {[get_property $endpoint slack_max] >= $::vt_setup_target} break
            set master [get_property $inst ref_name]
            if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
            set hold_before  [vt_instance_hold $inst]
            set input_before [vt_input_hold $inst]
            set chosen $master
            set best [get_property $endpoint slack_max]
            foreach faster_flavour [dict get $faster $flavour] {
                regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$faster_flavour" candidate
                if {[get_lib_cells -quiet */$candidate] eq ""} continue
                replace_cell $inst $candidate
                if {[vt_instance_hold $inst] < min($hold_before, $::vt_hold_margin)} break
                if {[vt_input_hold $inst] < min($input_before, $::vt_hold_margin)} break
                set slack [get_property $endpoint slack_max]
                if {$slack <= $best} break
                set chosen $candidate
                set best $slack
                if {$slack >= $::vt_setup_target} break
            }
            replace_cell $inst $chosen
            if {$chosen ne $master} {
                lappend changes "[get_full_name $inst] $master to $chosen"
                incr swapped
            }
        }
        set after [get_property $endpoint slack_max]
        if {$after >= $::vt_setup_target} {
            incr closed
        }
        lappend summary [format "eco_vt: setup at %s %.1f to %.1f ps: %s" $name $before $after \
            [expr {[llength $changes] ? [join $changes {, }] : "no cell swapped"}]]
        puts [lindex $summary end]
    }
    lappend summary "eco_vt: $swapped cells swapped for setup, $closed of [dict size $ends] endpoints at the target"
    lappend summary [vt_state "after the setup swaps"]
    return $summary
}

# Register clock pins over the given slew (ps) at the slow corner, for the
# clock check's limit at TT: a clock net's slew is mostly its wire's, and on
# the top's routed layout of run rod_top_eco_5 one leaf net read 66.4 ps at
# SS and 60.6 ps at TT against 60, behind a leaf buffer whose own input
# read 163 ps. The net's driver, and then the driver of that buffer's
# input, take the slowest faster flavour that brings the register clock
# pins within the target, or else the one that lowers their slew most, if
# the worst setup and hold of the design then stay as they were or above 0
# and the hold margin. Pins of hardened blocks are not register clock pins
# here. Returns lines for the stage's report.
proc swap_for_clock_slew {target} {
    set summary {}
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
        if {![string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} continue
        if {[get_property $pin slew_max] > $target} {
            set net [get_nets -of_objects $pin]
            dict set nets [get_full_name $net] $net
        }
    }
    lappend summary "eco_vt: [dict size $nets] clock nets with register clock pins over [format %.0f $target] ps at slow"
    puts [lindex $summary end]
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_before [vt_worst_hold]
    dict for {name net} $nets {
        set worst_before [vt_clock_slew $net]
        set worst $worst_before
        set changes {}
        # The net's driver, then the driver of its input
        set candidates {}
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] == 1} {
            set inst [$driver instance]
            lappend candidates $inst
            set input [get_pins -quiet -of_objects $inst -filter "direction==input"]
            if {[llength $input] == 1} {
                set upper [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
                if {[llength $upper] == 1} {
                    lappend candidates [$upper instance]
                }
            }
        }
        foreach inst $candidates {
            if {$worst <= $target} break
            set master [get_property $inst ref_name]
            if {![regexp {^(BUF|INV).*_ASAP7_75t_(L|R|SL)$} $master -> - flavour]} continue
            set best [list $master $worst]
            foreach faster_flavour [dict get {R {L SL} L {SL} SL {}} $flavour] {
                regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$faster_flavour" faster
                if {[get_lib_cells -quiet */$faster] eq ""} continue
                replace_cell $inst $faster
                set slew [vt_clock_slew $net]
                set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
                set hold [vt_worst_hold]
                if {!(($setup >= $setup_before || $setup >= 0.0) && ($hold >= $hold_before || $hold >= $::vt_hold_margin))} continue
                if {$slew < [lindex $best 1] - 0.5} {
                    set best [list $faster $slew]
                }
                if {$slew <= $target} break
            }
            lassign $best chosen slew
            replace_cell $inst $chosen
            if {$chosen ne $master} {
                lappend changes "[get_full_name $inst] $master to $chosen"
                set worst $slew
            }
        }
        if {[llength $changes]} {
            lappend summary [format "eco_vt: clock net %s: %s (%.1f to %.1f ps)" $name [join $changes {, }] $worst_before $worst]
        } else {
            lappend summary [format "eco_vt: kept clock net %s (%.1f ps)" $name $worst_before]
        }
        puts [lindex $summary end]
    }
    lappend summary [vt_state "after the clock swaps"]
    return $summary
}

# The slowest slew at the slow corner at a net's register clock pins (ps)
proc vt_clock_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_register_clock]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
