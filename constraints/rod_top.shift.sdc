# ============================================================================
# rod_top.shift.sdc : top level constraints, scan shift mode
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# ============================================================================
# Clocks
# ============================================================================
# The test controller drives every clock pin at 100 MHz, in phase
set clock_pins {core_clk ttc_clk ro_clk apb_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 rx_clk_5 rx_clk_6 rx_clk_7}
foreach pin $clock_pins {
    create_clock -name $pin -period 10000.0 -waveform {0.0 5000.0} [get_ports $pin]
}

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Shift: every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift: the reset synchronizers are bypassed, each reset pin holds its domain
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drive, load and derates
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Banks, index and readout FIFO macros have typical views only
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ttc_outside  [at_mean_arrival ttc_clk]
set ro_outside   [at_mean_arrival ro_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ============================================================================
# Ports, each against its own clock
# ============================================================================
set core_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8]}]
set ttc_inputs [get_ports {ttc_rst_n ttc_bunch_marker ttc_orbit_reset ttc_spy_command scan_in[10]}]
set ro_inputs [get_ports {ro_rst_n ro_ready scan_in[9]}]
set ro_outputs [get_ports {ro_data* ro_valid ro_sop ro_eop scan_out[9]}]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[11]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[11]}]

set_input_delay  {*}$core_outside -max 2500.0 $core_inputs
set_input_delay  {*}$core_outside -min    0.0 $core_inputs
set_output_delay {*}$core_outside -max 2500.0 $core_outputs
set_output_delay {*}$core_outside -min    0.0 $core_outputs

# core_rst_n reaches only the D pins of scan flops and the enables of clock
# gates here (740 and 32), which scan_en at 1 leaves unused, so it is timed
# as an asynchronous input: the other core inputs' 7.5 ns of the shift
# period, and no hold check. Its synchronizer stands 214 um from the pin on
# a late branch of the tree, and the delay cells for that hold broke the
# pin's 1.0 ns bound in func. The scan shift simulation toggles core_rst_n.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay 7500.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

set_input_delay  {*}$ttc_outside  -max 2500.0 $ttc_inputs
set_input_delay  {*}$ttc_outside  -min    0.0 $ttc_inputs
set_output_delay {*}$ttc_outside  -max 2500.0 [get_ports {scan_out[10]}]
set_output_delay {*}$ttc_outside  -min    0.0 [get_ports {scan_out[10]}]
set_input_delay  {*}$ro_outside   -max 2500.0 $ro_inputs
set_input_delay  {*}$ro_outside   -min    0.0 $ro_inputs
set_output_delay {*}$ro_outside   -max 2500.0 $ro_outputs
set_output_delay {*}$ro_outside   -min    0.0 $ro_outputs
set_input_delay  {*}$apb_outside  -max 2500.0 $apb_inputs
set_input_delay  {*}$apb_outside  -min    0.0 $apb_inputs
set_output_delay {*}$apb_outside  -max 2500.0 $apb_outputs
set_output_delay {*}$apb_outside  -min    0.0 $apb_outputs

# Links and rx resets of port N, and the rx_clk chain that enters at port 0
foreach port {0 1 2 3 4 5 6 7} {
    set rx_outside [at_mean_arrival rx_clk_$port]
    set rx_inputs [list rx_rst_n_$port]
    foreach link {0 1 2 3} {
        lappend rx_inputs link_[expr {4 * $port + $link}]
    }
    if {$port == 0} {
        lappend rx_inputs {scan_in[7]}
    }
    set_input_delay {*}$rx_outside -max 2500.0 [get_ports $rx_inputs]
    set_input_delay {*}$rx_outside -min    0.0 [get_ports $rx_inputs]
}
set_output_delay {*}[at_mean_arrival rx_clk_7] -max 2500.0 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival rx_clk_7] -min    0.0 [get_ports {scan_out[7]}]

# ============================================================================
# Crossings
# ============================================================================
# In shift every register takes its scan input and the clock gates stand
# open, so the functional crossings between core_clk and the ttc_clk,
# apb_clk and ro_clk domains end on data pins that the scan multiplexers do
# not select. No chain joins two of these domains: chains 0 to 6 and 8 are
# core_clk's, 9 ro_clk's, 10 ttc_clk's and 11 apb_clk's, and chain 7 stays
# on the rx clocks. With every clock in phase their hold would be timed
# across the trees' different latencies; like the functional mode, these
# clocks keep only their setup bound here.
foreach clock {ttc_clk apb_clk ro_clk} {
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
}
