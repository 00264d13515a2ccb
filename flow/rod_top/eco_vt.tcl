# ============================================================================
# eco_vt.tcl : slew by threshold swaps on the routed top
# ============================================================================
# The repairs before the route time the nets that they change without
# wires, and their slew repair (repair_design) found such nets over the
# limit but buffered none of them (eco_shift.tcl, run rod_top_eco_4: 52
# nets found, none repaired). Once routed, sign-off read 7 pins over 320 ps
# at SS in that run: a delay cell of the functional hold stage
# (eco_hold_hold8451) driving 396.5 ps into a long wire, two hold cells of
# the functional repair and one placement buffer just over the limit.
# On the routed layout, with its own extraction (eco_vt_input.spef), the
# drivers of such pins take faster threshold flavours (vt_swap.tcl), and so
# do the drivers of clock nets whose register clock pins the route left
# over the clock check's limit.
source flow/rod_top/settings.tcl
source flow/common/load.tcl
source flow/rod_top/load_port.tcl
source flow/common/eco_nets.tcl
source flow/common/vt_swap.tcl

read_libraries
read_port_libraries
read_db $build_dir/eco.odb
set ::clock_tree_built 1
# Parasitics before the SDC, whose budgets follow the clock arrivals
set parasitics [read_spef_except $build_dir/eco_vt_input.spef "" {slow fast} ""]
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# Register clock pins at the slow corner, against the clock check's 60 ps
# at TT (the functional stage's clock buffers aim at 58 ps at slow too)
set clock_pin_slew_target 58.0

set summary [concat [list $parasitics] [swap_for_slew] [swap_for_clock_slew $clock_pin_slew_target]]

write_db $build_dir/eco_vt.odb
set channel [open $build_dir/reports/eco.txt a]
puts $channel [join $summary \n]
close $channel
