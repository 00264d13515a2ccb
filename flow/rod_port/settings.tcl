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
set place_density     0.62

# ============================================================================
# Scan
# ============================================================================
# Chains by clock port: seven on core_clk and one on rx_clk
set scan_chains   {core_clk {0 1 2 3 4 5 6} rx_clk {7}}
set lockup_master DLLx1_ASAP7_75t_L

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
