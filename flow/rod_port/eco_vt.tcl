# ============================================================================
# eco_vt.tcl : slew and hold by threshold swaps on the routed port
# ============================================================================
# The slew repair of a post-route round can stop on a routed net whose
# global route misses pins (RSZ-0074), so nets go unrepaired into the route.
# On the routed layout, with its own extraction (eco_vt_input.spef), the
# drivers of pins over the limit take faster threshold flavours
# (vt_swap.tcl); no wire changes.
# The whole route of the last round moves wires around its cells, so
# register paths that the round had timed with margin can come out short or
# long. Endpoints that miss setup take faster flavours on their worst path
# (round 1 of run rod_port_eco_7 came out at -0.8 ps), and the cells of a
# register path that misses hold slower ones. In run rod_port_eco_6 the
# output net of the formatter's buffer[54] went from 26 to 9 fF in the
# route, and its path into write_data read -9.4 ps of hold at FF.
source flow/rod_port/settings.tcl
source flow/common/load.tcl
source flow/common/eco_nets.tcl
source flow/rod_port/budgets.tcl
source flow/common/vt_swap.tcl

read_libraries
load_design_from $::env(ECO_VT_SOURCE)
set ::clock_tree_built 1
# Parasitics before the SDC, whose at_mean_arrival picks the budgets'
# reference from the arrivals that they give
set parasitics [read_spef_except $build_dir/eco_vt_input.spef "" {slow fast} ""]
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# Sign-off's budgets, as in the post-route rounds
set references [array names ::clock_arrival::chosen core_clk,*]
if {[llength $references] != 1} {
    error "eco_vt: expected one core_clk budget reference, found [llength $references]"
}
set reference $::clock_arrival::chosen([lindex $references 0])
set budgets [corner_budgets $reference [list \
    [list [get_ports $budget_inputs] input $budget_max $budget_min_input] \
    [list [get_ports $budget_outputs] output $budget_max $budget_min_output]]]

set summary [concat [list $parasitics $budgets] [swap_for_slew] [swap_for_setup] [swap_for_hold]]

write_db $build_dir/eco_vt.odb
set channel [open $build_dir/reports/eco_vt.txt w]
puts $channel [join $summary \n]
close $channel
