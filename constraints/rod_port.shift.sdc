# ============================================================================
# rod_port.shift.sdc : port partition constraints, scan shift mode
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# ============================================================================
# Clocks
# ============================================================================
# The test controller drives every clock pin at 100 MHz, in phase
create_clock -name core_clk -period 10000.0 -waveform {0.0 5000.0} [get_ports core_clk]
create_clock -name rx_clk   -period 10000.0 -waveform {0.0 5000.0} [get_ports rx_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -hold    8.0 [get_clocks {core_clk rx_clk}]

# ============================================================================
# Mode
# ============================================================================
# Shift: every flop takes SI, clock gates are open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drive, load and derates
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The capture SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside   [at_mean_arrival rx_clk]

# ============================================================================
# core_clk ports
# ============================================================================
set core_inputs [get_ports {core_rst_n trig_* cfg_req cfg_write cfg_addr* cfg_wdata* up_data* up_last up_valid down_ready port_index* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {capture_ready cfg_ack cfg_err cfg_rdata* up_ready down_data* down_last down_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 2500.0 $core_inputs
set_input_delay  {*}$core_outside -min    0.0 $core_inputs
set_output_delay {*}$core_outside -max 2500.0 $core_outputs
set_output_delay {*}$core_outside -min    0.0 $core_outputs

# ============================================================================
# rx_clk ports
# ============================================================================
set rx_inputs [get_ports {rx_rst_n link_* scan_in[7]}]

set_input_delay  {*}$rx_outside -max 2500.0 $rx_inputs
set_input_delay  {*}$rx_outside -min    0.0 $rx_inputs
set_output_delay {*}$rx_outside -max 2500.0 [get_ports {scan_out[7]}]
set_output_delay {*}$rx_outside -min    0.0 [get_ports {scan_out[7]}]

# ============================================================================
# Crossings
# ============================================================================
# In shift every register takes its scan input, so the link FIFO's words and
# pointers, which cross between rx_clk and core_clk, end on data pins that
# the scan multiplexers do not select. Each chain stays on one clock and
# leaves through a lockup latch. With both clocks in phase their hold would
# be timed across the two trees' different latencies; like the functional
# mode, the two clocks keep only their setup bound here.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
