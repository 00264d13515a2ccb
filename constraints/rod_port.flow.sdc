# ============================================================================
# rod_port.flow.sdc : port partition constraints for placement and repair
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF. This is the functional
# mode with scan_en and test_mode left free, so that repair also sees the
# scan paths and the reset bypass that the shift mode uses.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 1000.00 [get_ports core_clk]
create_clock -name rx_clk   -period 3118.76 [get_ports rx_clk]

set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]
set_clock_uncertainty -setup 93.6 [get_clocks rx_clk]
set_clock_uncertainty -hold   8.0 [get_clocks rx_clk]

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
# core_clk: trigger, configuration and chain
# ============================================================================
set core_inputs [get_ports {trig_* cfg_req cfg_write cfg_addr* cfg_wdata* up_data* up_last up_valid down_ready port_index*}]
set core_outputs [get_ports {capture_ready cfg_ack cfg_err cfg_rdata* up_ready down_data* down_last down_valid}]

set_input_delay  {*}$core_outside -max 850.0 $core_inputs
set_input_delay  {*}$core_outside -min   0.0 $core_inputs
set_output_delay {*}$core_outside -max 850.0 $core_outputs
set_output_delay {*}$core_outside -min   0.0 $core_outputs

# ============================================================================
# rx_clk: links
# ============================================================================
set_input_delay  {*}$rx_outside -max 1400.0 [get_ports link_*]
set_input_delay  {*}$rx_outside -min  150.0 [get_ports link_*]

# ============================================================================
# Resets
# ============================================================================
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$rx_outside   0.0 [get_ports rx_rst_n]

# core_rst_n is asynchronous; with test_mode free it also reaches the domain
# through the bypass, so the bound is one core period
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous: no hold check
set_false_path -hold -from [get_ports core_rst_n]
# rx_rst_n is asynchronous; bounded like core_rst_n
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports rx_rst_n]
# rx_rst_n is asynchronous: no hold check
set_false_path -hold -from [get_ports rx_rst_n]

# ============================================================================
# Test controls and scan
# ============================================================================
set scan_core_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 2500.0 $scan_core_inputs
set_input_delay  {*}$core_outside -min    0.0 $scan_core_inputs
set_input_delay  {*}$rx_outside   -max 2500.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$rx_outside   -min    0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 2500.0 $scan_core_outputs
set_output_delay {*}$core_outside -min    0.0 $scan_core_outputs
set_output_delay {*}$rx_outside   -max 2500.0 [get_ports {scan_out[7]}]
set_output_delay {*}$rx_outside   -min    0.0 [get_ports {scan_out[7]}]

# scan_en and test_mode change only between shift and capture, and scan data
# moves at 100 MHz: their setup is judged in the shift mode, hold is kept
# here. In the functional mode scan_in reaches only SI pins that scan_en = 0
# leaves unused, and its setup is false there too (rod_port.func.sdc).
set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
# Scan outputs leave through lockup latches and are judged in the shift mode
set_false_path -setup -to [get_ports scan_out*]

# ============================================================================
# Crossings
# ============================================================================
# rx_clk to core_clk: one core period keeps a pointer's bits within one cycle
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx_clk to core_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# core_clk to rx_clk: one core period keeps a pointer's bits within one cycle
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core_clk to rx_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
