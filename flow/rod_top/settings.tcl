# ============================================================================
# settings.tcl : top level settings for the flow stages
# ============================================================================
# Lengths in um.

set design     rod_top
set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rod_top"}]
set netlist    [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$build_dir/results/asap7/rod_top/base/1_2_yosys.v"}]
set flow_sdc   constraints/rod_top.flow.sdc
set mode_sdcs  {func constraints/rod_top.func.sdc shift constraints/rod_top.shift.sdc}
set macros     {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}

# The hardened port partition, by its abstract views
set port_master rod_port
set port_views  [expr {[info exists ::env(PORT_VIEWS)] ? $::env(PORT_VIEWS) : "build/rod_port/views"}]
set port_lef    $port_views/rod_port.lef
set port_libs   [dict create slow $port_views/rod_port_slow.lib fast $port_views/rod_port_fast.lib]

# ============================================================================
# Floorplan
# ============================================================================
# Cells and SRAMs over the band between the port rows
set utilization   0.52
set core_margin   1.08

# Rows between the die edge and a port row hold the link input buffers, the
# channels between ports and the columns at the row ends carry the chain hops
set edge_strip    2.16
set port_channel  6.048
set end_column    6.048
# Rows of the channels and end columns reach this far from the band: the
# ports' chain and scan pins lie within 31 um of their inner edges
set hop_reach     40.0
# Rows above and below the banks: over a bank M6 is the only horizontal
# layer for the buses that cross the band
set band_clearance  8.64

set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25.0
set tie_cells     {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}

# ============================================================================
# SRAMs in the band
# ============================================================================
# Facing pairs have their pin edges towards a logic channel that holds the
# input registers and about five hold buffers an input
set bank_channel    10.80
set index_channel   8.64
set fifo_channel    12.96
set pair_gap        2.16
set sram_halo       1.08
# The width that the SRAM row leaves is shared between the record writer,
# chain sink and APB bridge on the west and the reader, readout_tx,
# ttc_timing and the chain hop on the east, with these least widths
set west_logic_least 30.0
set east_logic_least 16.0

# ============================================================================
# Pins
# ============================================================================
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ============================================================================
# Power grid
# ============================================================================
set port_supply_layer M6
# M8 and M9 straps of each net every 25 um, so that the feed points on M9
# can stand on a 50 um grid
set mesh_pitch        25.0
set mesh_offset       12.5
set feed_pitch        50.0

# ============================================================================
# Routing and placement
# ============================================================================
set signal_layers     M2-M7
set clock_layers      M4-M7
set layer_adjustment  0.25
set place_density     0.60
# Nets with more loads wait for repair_design (see place.tcl)
set wide_net_loads    1000

# ============================================================================
# Scan
# ============================================================================
# The top's own chains by clock port; chains 0 to 7 run through the ports
set scan_chains   {core_clk {8} ro_clk {9} ttc_clk {10} apb_clk {11}}
set lockup_master DLLx1_ASAP7_75t_L
