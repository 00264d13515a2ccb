# ============================================================================
# rod_port.func.sdc : port partition constraints, functional mode
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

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
# Mode
# ============================================================================
# Functional mode holds scan shift off and uses the reset synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Test controls are constants in this mode
set_input_delay {*}$core_outside 0.0 [get_ports {scan_en test_mode}]

# ============================================================================
# core_clk: trigger, configuration and chain
# ============================================================================
# These pins have registers at the pins. Each side of a chain hop may use 15%
# of the period inside the port, which leaves 850 ps outside. The minimum of 0
# leaves hop hold repair to the top, where the neighbours' trees are known.
set core_inputs [get_ports {trig_* cfg_req cfg_write cfg_addr* cfg_wdata* up_data* up_last up_valid down_ready}]
set core_outputs [get_ports {capture_ready cfg_ack cfg_err cfg_rdata* up_ready down_data* down_last down_valid}]

set_input_delay  {*}$core_outside -max 850.0 $core_inputs
set_input_delay  {*}$core_outside -min   0.0 $core_inputs
set_output_delay {*}$core_outside -max 850.0 $core_outputs
set_output_delay {*}$core_outside -min   0.0 $core_outputs

# port_index is tied at the top to the port's position and never changes.
# Each copy has its own value, so no case analysis can hold it. It keeps the
# budget of the other core_clk pins and, like them, is registered at the pin.
set_input_delay  {*}$core_outside -max 850.0 [get_ports port_index*]
set_input_delay  {*}$core_outside -min   0.0 [get_ports port_index*]

# ============================================================================
# rx_clk: links
# ============================================================================
set_input_delay  {*}$rx_outside -max 1400.0 [get_ports link_*]
set_input_delay  {*}$rx_outside -min  150.0 [get_ports link_*]

# ============================================================================
# Resets
# ============================================================================
# Each reset pin feeds only the first stage of its reset_sync, which times it
# again, so the pin is taken as asynchronous to every clock.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$rx_outside   0.0 [get_ports rx_rst_n]

# core_rst_n is asynchronous: its wire to reset_sync is bounded to one period
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous: no hold check
set_false_path -hold -from [get_ports core_rst_n]
# rx_rst_n is asynchronous: its wire to reset_sync is bounded to one period
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports rx_rst_n]
# rx_rst_n is asynchronous: no hold check
set_false_path -hold -from [get_ports rx_rst_n]

# ============================================================================
# Scan
# ============================================================================
# Scan inputs reach only SI pins, which scan_en = 0 leaves unused
set_input_delay  {*}$core_outside -max 850.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_outside -min   0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$rx_outside   -max 850.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$rx_outside   -min   0.0 [get_ports {scan_in[7]}]
# With scan_en = 0 no register reads its SI pin, so the scan inputs carry no
# data in this mode: the sign-off's rtl check compares this netlist, with
# scan_en = 0, with the RTL, which reads no scan_in. Scan data is timed
# in the shift mode at 100 MHz; hold is kept here. (A chain's head is
# wherever its stitching starts, often an input register clocked ahead of
# the mean: scan_in[5] missed setup by 28.3 ps at global route.)
set_false_path -setup -from [get_ports scan_in*]
set_output_delay {*}$core_outside -max 850.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min   0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$rx_outside   -max 850.0 [get_ports {scan_out[7]}]
set_output_delay {*}$rx_outside   -min   0.0 [get_ports {scan_out[7]}]

# Scan outputs leave through lockup latches, which open on the falling edge.
# They carry data only in shift mode, where they are timed at 100 MHz.
set_false_path -to [get_ports scan_out*]

# ============================================================================
# Crossings
# ============================================================================
# rx_clk and core_clk are asynchronous. The link words cross in the flip-flops
# of link_cdc_fifo behind Gray pointers and 2-flop synchronizers, and the
# in-reset flags and acknowledges cross through sync_2ff.

# rx_clk to core_clk: one core period keeps a pointer's bits within one cycle
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx_clk to core_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# core_clk to rx_clk: one core period keeps a pointer's bits within one cycle
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core_clk to rx_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
