# ============================================================================
# budgets.tcl : port budgets of sign-off's single-corner sessions
# ============================================================================
# The SDC counts the port budgets from at_mean_arrival's register, the one
# nearest the mean at every corner loaded. Sign-off times one corner a
# session, so its reference sits at that corner's mean; in a session of
# both corners the one register serves both, and on the layout of run
# rod_port_eco_3 it sat 6.5 ps ahead of the mean at SS and 14 ps ahead at
# FF. A repair then saw the inputs' setup at SS 7 ps better, and their hold
# at FF up to 13 ps worse, than sign-off did.
#
# corner_budgets moves each core_clk budget by the distance, at its binding
# corner, between that register and the one sign-off would take: setup at
# the slow corner, hold at the fast one. The delays keep their reference
# pin, so the other corner's checks are off by the difference between the
# two corners' distances.

# Midpoint arrival of core_clk at a register clock pin at one corner, in the
# session's time unit, or "" where it does not reach
proc budget_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# The signed distance at each corner (ps) from the session's reference to
# the register nearest that corner's own mean
proc budget_offsets {reference} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set offsets [dict create]
    dict for {corner mean} $means {
        set mean [sta::time_sta_ui $mean]
        set best ""
        set best_off 0.0
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set off [expr {abs([sta::time_sta_ui [dict get $corners $corner]] - $mean)}]
            if {$best eq "" || $off < $best_off} {
                set best $pin
                set best_off $off
            }
        }
        if {$best eq ""} {
            error "budgets: core_clk reaches no register at $corner"
        }
        dict set offsets $corner [expr {[budget_arrival $best $corner] - [budget_arrival $reference $corner]}]
    }
    return $offsets
}

# Re-issues the budgets of the given ports, whose nominal values are the
# SDC's, against the session's reference. Each item: ports kind max min,
# kind "input" or "output". Returns a line for the stage's report.
proc corner_budgets {reference items} {
    set offsets [budget_offsets $reference]
    set slow [dict get $offsets slow]
    set fast [dict get $offsets fast]
    set outside [list -clock core_clk -reference_pin $reference]
    foreach item $items {
        lassign $item ports kind max min
        if {$kind eq "input"} {
            # Setup launches from the reference's late arrival, hold from its early one
            set_input_delay {*}$outside -max [expr {$max + 1.05 * $slow}] $ports
            set_input_delay {*}$outside -min [expr {$min + 0.95 * $fast}] $ports
        } else {
            # Setup captures at the reference's early arrival, hold at its late one
            set_output_delay {*}$outside -max [expr {$max - 0.95 * $slow}] $ports
            set_output_delay {*}$outside -min [expr {$min - 1.05 * $fast}] $ports
        }
    }
    return [format "budgets: reference %s, sign-off's references %+.1f ps at slow, %+.1f ps at fast" \
        [get_full_name $reference] $slow $fast]
}
