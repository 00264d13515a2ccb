# ============================================================================
# rod_top.flow.sdc : top level constraints for placement and repair
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF. This is the functional
# mode with scan_en and test_mode left free, so that repair also sees the
# scan paths and the reset bypass of the shift mode.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period  1000.00 [get_ports core_clk]
create_clock -name ttc_clk  -period 24950.10 [get_ports ttc_clk]
create_clock -name ro_clk   -period  2560.00 [get_ports ro_clk]
create_clock -name apb_clk  -period 10000.00 [get_ports apb_clk]
foreach port {0 1 2 3 4 5 6 7} {
    create_clock -name rx_clk_$port -period 3118.76 [get_ports rx_clk_$port]
}

# Setup uncertainty is 3% of each period
set_clock_uncertainty -setup  30.0 [get_clocks core_clk]
set_clock_uncertainty -setup 748.6 [get_clocks ttc_clk]
set_clock_uncertainty -setup  76.8 [get_clocks ro_clk]
set_clock_uncertainty -setup 300.0 [get_clocks apb_clk]
set_clock_uncertainty -setup  93.6 [get_clocks rx_clk_*]
set_clock_uncertainty -hold    8.0 [all_clocks]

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
# core_clk: resets and test controls
# ============================================================================
set_input_delay {*}$core_outside 0.0 [get_ports {core_rst_n scan_en test_mode}]

# ============================================================================
# rx_clk_N: links and resets of port N
# ============================================================================
foreach port {0 1 2 3 4 5 6 7} {
    set rx_outside [at_mean_arrival rx_clk_$port]
    set links {}
    foreach link {0 1 2 3} {
        lappend links link_[expr {4 * $port + $link}]
    }
    set_input_delay {*}$rx_outside -max 1400.0 [get_ports $links]
    set_input_delay {*}$rx_outside -min  150.0 [get_ports $links]
    set_input_delay {*}$rx_outside 0.0 [get_ports rx_rst_n_$port]
}

# ============================================================================
# ttc_clk: timing
# ============================================================================
set ttc_inputs [get_ports {ttc_bunch_marker ttc_orbit_reset ttc_spy_command}]

set_input_delay {*}$ttc_outside -max 12000.0 $ttc_inputs
set_input_delay {*}$ttc_outside -min  1000.0 $ttc_inputs
set_input_delay {*}$ttc_outside 0.0 [get_ports ttc_rst_n]

# ============================================================================
# ro_clk: readout
# ============================================================================
set ro_outputs [get_ports {ro_data* ro_valid ro_sop ro_eop}]

set_input_delay  {*}$ro_outside -max 1280.0 [get_ports ro_ready]
set_input_delay  {*}$ro_outside -min    0.0 [get_ports ro_ready]
set_output_delay {*}$ro_outside -max 1280.0 $ro_outputs
set_output_delay {*}$ro_outside -min    0.0 $ro_outputs
set_input_delay  {*}$ro_outside 0.0 [get_ports ro_rst_n]

# ============================================================================
# apb_clk: APB
# ============================================================================
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 5500.0 $apb_inputs
set_input_delay  {*}$apb_outside -min    0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000.0 $apb_outputs
set_output_delay {*}$apb_outside -min    0.0 $apb_outputs
set_input_delay  {*}$apb_outside 0.0 [get_ports apb_rst_n]

# ============================================================================
# Asynchronous resets
# ============================================================================
# Each reset pin feeds only the first stage of its domain's reset_sync (in
# the ports too), so the pins are asynchronous to every clock. With
# test_mode free the pins also reach every register of their domain through
# the synchronizers' bypass, which serves only the shift mode, so the bound
# is the shift mode's: 10 ns less 2.5 ns outside and 0.3 ns of uncertainty.
# The functional mode bounds the wire to the synchronizer to one core period.
set reset_pins [get_ports {core_rst_n ttc_rst_n ro_rst_n apb_rst_n rx_rst_n_*}]
set_max_delay 7200.0 -ignore_clock_latency -from $reset_pins
# Asynchronous resets: the synchronizer's first stage needs no hold
set_false_path -hold -from $reset_pins

# ============================================================================
# Scan
# ============================================================================
# Chains 0 to 6 and 8 are core_clk chains, 7 the rx_clk chain through the
# ports (in at port 0, out at port 7), 9 ro_clk, 10 ttc_clk and 11 apb_clk.
set_input_delay  {*}$core_outside           0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8]}]
set_input_delay  {*}[at_mean_arrival rx_clk_0] 0.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ro_outside             0.0 [get_ports {scan_in[9]}]
set_input_delay  {*}$ttc_outside            0.0 [get_ports {scan_in[10]}]
set_input_delay  {*}$apb_outside            0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$core_outside           0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8]}]
set_output_delay {*}[at_mean_arrival rx_clk_7] 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ro_outside             0.0 [get_ports {scan_out[9]}]
set_output_delay {*}$ttc_outside            0.0 [get_ports {scan_out[10]}]
set_output_delay {*}$apb_outside            0.0 [get_ports {scan_out[11]}]

# Scan outputs carry data only in shift, where they are timed at 100 MHz
# from their lockup latches. Their hold is kept here.
set_false_path -setup -to [get_ports scan_out*]
# Test controls and scan data change only at 100 MHz, so their setup is
# judged in the shift mode. Their hold is kept here.
set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]

# ============================================================================
# Crossings
# ============================================================================
# ttc_clk, apb_clk and ro_clk cross only to and from core_clk: held tokens,
# requests and responses with toggle handshakes, the spy target copy, the
# Gray drop count, the readout FIFO and its Gray pointers, and the in-reset
# flags. Each bound is one core period, the faster clock of every pair, so
# that a Gray pointer's bits and a held word settle within one sample.

# ttc_clk to core_clk: token, toggles, Gray drop count, in-reset flag
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks ttc_clk] -to [get_clocks core_clk]
# ttc_clk to core_clk: asynchronous, sampled by synchronizers, no hold check
set_false_path -hold -from [get_clocks ttc_clk] -to [get_clocks core_clk]

# core_clk to ttc_clk: spy target copy, toggles, in-reset flag
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ttc_clk]
# core_clk to ttc_clk: asynchronous, sampled by synchronizers, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ttc_clk]

# apb_clk to core_clk: held request, its toggle, in-reset flag
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# apb_clk to core_clk: asynchronous, sampled by synchronizers, no hold check
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# core_clk to apb_clk: held response, its toggle, in-reset flag
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# core_clk to apb_clk: asynchronous, sampled by synchronizers, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# core_clk to ro_clk: readout FIFO entries, write pointer, in-reset flag
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ro_clk]
# core_clk to ro_clk: asynchronous, sampled by synchronizers, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ro_clk]

# ro_clk to core_clk: read pointer, in-reset flag, event-cut flag
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks ro_clk] -to [get_clocks core_clk]
# ro_clk to core_clk: asynchronous, sampled by synchronizers, no hold check
set_false_path -hold -from [get_clocks ro_clk] -to [get_clocks core_clk]
