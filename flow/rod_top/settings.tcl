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
# Logic column between banks 3 and 4, where the read select of all eight
# banks (1,024 inputs) gathers; in a bank channel it overflowed global route
set middle_column   27.0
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
# Over the SRAMs every other M6 strap pair (5.4 um apart) is kept
set sram_m6_step      2
# M7 straps feed the ports and, through M6, the SRAMs
set m7_strap_width    0.544
# M8 and M9 carry no signals. Straps of each net every 12.5 um, so that the
# feed points on M9 stand on a 50 um grid at every fourth crossing.
set mesh_pitch        12.5
set mesh_offset       6.25
set mesh_width        1.6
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
# Clock trees
# ============================================================================
# The core_clk trunk and H-tree are placed by the flow; CTS builds the trees
# below the two tap buffers, behind the clock gates and of the other clocks.
set clock_wire_layer  M7
# The trunk and H-tree take six stages to the port pins, in SLVT to keep
# the port registers' insertion within 600 ps
set trunk_buffer      BUFx16f_ASAP7_75t_SL
set tap_buffer        BUFx12f_ASAP7_75t_L
set tree_buffers      {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set pin_buffer        BUFx4_ASAP7_75t_L
set clock_gate_cell   ICGx3_ASAP7_75t_R
# One stage of the chain that delays the top's own registers to the ports'
set delay_buffer      BUFx4_ASAP7_75t_L
# Each SRAM clock pin has a buffer of its own, fed from a tree net within
# reach (um) so that the SRAM is clocked the lead (ps) ahead of the mean
# register, for its 50 ps input hold
set sram_buffer       BUFx8_ASAP7_75t_L
set sram_buffer_delay 20.0
set sram_clock_lead   80.0
set sram_reach        60.0
# A clock gate's registers may differ this much (ps) from the ungated
# registers' mean arrival before the gate is moved or delayed
set gate_tolerance    15.0
# Largest slew at a tree net's loads at the slow corner (ps) before its
# driver is sized up
set clock_slew_limit  60.0
# Sinks a leaf buffer drives, and the span of a cluster in um
set sink_cluster_size     20
set sink_cluster_diameter 40
# Sign-off holds every register clock pin to 60 ps at the typical corner.
# On the routed top of run rod_top_eco_7, the clock pins of nets up to
# 60 um across read at most 10 ps over their estimate here, those of 60 to
# 100 um up to 21 ps over (1.53 times) and wider ones up to 81 ps over
# (2.2 times). A net that drives registers is held to the leaf target at
# the typical corner within the leaf span, and to the wide target beyond
# it. Over its target a wider net is halved, and a narrower one gets a
# larger driver until none is left. Such a net wider than the most span is
# halved whatever its slew. The stage stops with any register clock pin
# over the margin.
set leaf_span             60.0
set net_span_most         100.0
set leaf_slew_target      45.0
set wide_slew_target      36.0
set clock_pin_slew_margin 50.0
set leaf_rounds           6
# Hold repair works to this margin (ps); flat timing reads hold inside a
# port a few ps worse than the port alone. Every scan hop from QN to SI is a
# hold path a few ps short at the fast corner, so the count of repair
# buffers may reach a quarter of the instances. Their area must stay within
# 10% of the top's standard-cell area, or the stage stops.
set hold_margin          6.0
set hold_buffer_percent  25
set hold_area_percent    10.0
# The ECO's slew repair keeps this share (%) of each limit free for the
# route that follows it
set eco_slew_margin      20

# Global route of the top with its trees: the trees of the trigger queue's
# sixteen entry gates overlap in the row above banks 5 and 6, where M4 to
# M7 overflowed. Those layers keep the 0.12 that the router advised.
# Clocks stay on M4 to M7, the layers of the tree stage's estimates.
set route_clock_layers      $clock_layers
set route_layer_adjustments {M2-M3 0.25 M4-M7 0.12}
# Rounds of the detailed router's search and repair
set detail_route_iterations 12
# Detailed routing starts only with setup slack above this at global route
# (ps). The global route's estimate clocks the top's registers 50 to 100 ps
# later than the extracted layout does (top mean 689.3 against 633.4 ps in
# run rod_top_route_3), which shows most on paths from the reset
# synchroniser to the clock gates' enables, whose clock pins are early.
set route_setup_floor -80.0

# ============================================================================
# Scan
# ============================================================================
# The top's own chains by clock port; chains 0 to 7 run through the ports
set scan_chains   {core_clk {8} ro_clk {9} ttc_clk {10} apb_clk {11}}
set lockup_master DLLx1_ASAP7_75t_L
