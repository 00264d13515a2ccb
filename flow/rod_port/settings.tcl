# ============================================================================
# settings.tcl : port partition settings for the flow stages
# ============================================================================
# Lengths in um. The sizes are derived in the specification's floorplan.

set design     rod_port
set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rod_port"}]
set netlist    $build_dir/results/asap7/rod_port/base/1_2_yosys.v
set flow_sdc   constraints/rod_port.flow.sdc
set mode_sdcs  {func constraints/rod_port.func.sdc shift constraints/rod_port.shift.sdc}
set macros     {fakeram7_64x256}

# ============================================================================
# Floorplan
# ============================================================================
# Cells and macro over the core, and the core's height over its width
set utilization   0.54
set aspect_ratio  2.3
# Outline of the RTL freeze (die, um), 641 rows by 1,392 sites of core
set frozen_die    {77.328 175.230}
set core_margin   1.08

set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25.0
set tie_cells     {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}

# ============================================================================
# Capture SRAM
# ============================================================================
# Against the east wall at mid-height, pins (west edge) facing the logic
set sram_master   fakeram7_64x256
set sram_halo     1.0
# Room at the pin edge for about five hold buffers an input
set sram_pin_room 3.0

# ============================================================================
# Pins
# ============================================================================
set pin_layer_horizontal M4
set pin_layer_vertical   M5
# Chain buses: one bit every four tracks, down from the inner end
set chain_pin_pitch      0.192
set chain_pin_top_offset 4.0

# ============================================================================
# Power grid
# ============================================================================
set supply_pin_layer M6

# ============================================================================
# Routing and placement
# ============================================================================
set signal_layers     M2-M6
set clock_layers      M4-M6
set layer_adjustment  0.25
# Global route keeps more of M2 and M3 free than placement assumed: the
# first detailed route (run rod_port_route_1) left 14,670 markers there
set route_layer_adjustments {M2 0.50 M3 0.40 M4 0.25 M5 0.25 M6 0.25}
set place_density     0.62

# ============================================================================
# Scan
# ============================================================================
# Chains by clock port: seven on core_clk and one on rx_clk
set scan_chains   {core_clk {0 1 2 3 4 5 6} rx_clk {7}}
set lockup_master DLLx1_ASAP7_75t_L

# ============================================================================
# Clock tree
# ============================================================================
# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's flat
# 51 ohm/um, which overstates the tree's wire delay by half
set clock_wire_layer  M5

# rx_clk, built by the tree builder: SLVT buffers, and leaf clusters of at
# most 20 sinks within 20 um. With 30 sinks in 60 um some leaves took 50 ps
# at FF against 20 for the rest, and the scan paths between them missed
# hold by 60 ps.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cluster_size      20
set cluster_diameter  20

# core_clk, built by hand (core_tree.tcl). Every clock gate is cloned to its
# registers as a leaf; ungated registers take leaf buffers. Levels above
# gather at most fanout loads within a diameter (um). The sizes are derived
# in the specification's clocking section.
set clock_gate_master   ICGx5_ASAP7_75t_SL
set clock_leaf_buffer   BUFx8_ASAP7_75t_SL
set leaf_size           20
set leaf_diameter       20.0
set clock_tap_buffer    BUFx16f_ASAP7_75t_SL
set tap_fanout          10
set tap_diameter        30.0
set clock_branch_buffer BUFx16f_ASAP7_75t_SL
set branch_fanout       8
set branch_diameter     100.0
set clock_trunk_buffer  BUFx24_ASAP7_75t_SL
set trunk_fanout        3
set trunk_diameter      200.0
set core_root_master    BUFx24_ASAP7_75t_SL
# Delay cells bring every sink to the latest, one pass for each assumed cell
# delay (ps at SS)
set clock_delay_buffer  BUFx4_ASAP7_75t_SL
set clock_delay_steps   {24.0 20.0}

# The SRAM needs 50 ps of hold on its inputs at every corner. Its clock pin
# takes a leaf buffer of its own beside it and is balanced this far (ps, at
# SS) ahead of the registers, within the 80 ps of skew that a port may have.
set sram_clock_pin    clk
set sram_clock_lead   35.0
set sram_clock_buffer BUFx12_ASAP7_75t_SL

# The link registers are clocked by leaf buffers of their own on the rx_clk
# pin's net, so that their hold arcs at the link pins in the port's view stay
# small
set link_clock_buffer BUFx12_ASAP7_75t_SL

# Hold repair at the link pins takes the links to change this long (ps)
# after the rx_clk pin. The fast corner binds, and the view's hold arcs at
# the link pins come to about 5 to 20 ps below this value there. At SS,
# where the delay cells are slower, they come to 30 to 45 ps below it (at
# 25 ps: -20.8 to -2.8 ps at SS, 6.4 to 20.1 ps at FF, written at the tree
# stage without SPEF). At the top the links reach a port's link pins about
# 17 ps before rx_clk reaches its pin in shift (22.4 ps against 39.7 ps at
# SS, run rod_top_6), so the arcs must come below about -25 ps at every
# corner. At -15 ps they came to -153.7 to -100.2 ps at SS and -52.2 to
# -30.2 ps at FF on the same placed port, for about 790 hold cells.
set link_change_after_clock -15.0

# Registers at these core_clk pins are clocked this far (ps, at SS) ahead
# of the mean register arrival that the port budgets count from, so that
# input hold at the budgets' minimum of 0 needs no delay that the setup
# budget then pays for
set pin_register_ports {trig_* cfg_* up_* down_* capture_ready port_index*}
set pin_clock_lead     10.0
# Registers at the core_clk inputs are clocked this far (ps, at SS) ahead
set pin_input_clock_lead 30.0

# The functional core_clk ports and their budgets (ps), as the SDCs set
# them, for the post-route ECO's single-corner budgets (budgets.tcl)
set budget_inputs  {trig_* cfg_req cfg_write cfg_addr* cfg_wdata* up_data* up_last up_valid down_ready port_index*}
set budget_outputs {capture_ready cfg_ack cfg_err cfg_rdata* up_ready down_data* down_last down_valid}
set budget_max     850.0
# Sign-off bars a minimum input delay above 0 at the port's pins
set budget_min_input   0.0
set budget_min_output  0.0
set budget_shift   2500.0

# Pins whose hold is repaired at the top, where the neighbour's tree is known
set top_hold_inputs   {trig_* cfg_req cfg_write cfg_addr* cfg_wdata* up_data* up_last up_valid down_ready port_index* scan_in*}

# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone
set hold_margin       8.0
# Hold margin (ps) of the ECO's first pass, on the paths from the inputs
set input_hold_margin 20.0
# Hold margin (ps) of the post-route ECO, whose in-place route changes
# few nets and whose budgets are sign-off's
set post_hold_margin 6.0
# The ECO's slew repair keeps this share (%) of each limit free for the
# route that follows it
set eco_slew_margin   20
# The kit's delay cells, barred elsewhere with the other xp67 cells
set hold_delay_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_fix_budget   0.08
set repair_utilization 70

# ============================================================================
# Routing
# ============================================================================
# Detailed routing starts only from a global route whose setup at SS is no
# worse than this (ps)
set route_setup_floor -25.0

# ============================================================================
# Finish
# ============================================================================
# One pair per Vt, since a gap beside an SLVT or RVT cell needs its implant
set filler_cells  {
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# ============================================================================
# Floorplan checks
# ============================================================================
# Edges of the pins in R0, first match wins; core_clk and rx_clk at the middle
set pin_edges {
    link_*        south
    rx_clk        south
    rx_rst_n      south
    up_*          west
    scan_in*      west
    down_*        east
    scan_out*     east
    *             north
}
set centred_pins      {core_clk north rx_clk south}
set sram_orientation  R0
set sram_wall         east
set utilization_slack 0.02
set top_signal_layer  M6
