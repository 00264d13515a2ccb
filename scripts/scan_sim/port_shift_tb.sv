// ============================================================================
// port_shift_tb.sv : scan shift bench of the port netlist
// ============================================================================
`timescale 1ns / 1ps

module port_shift_tb;

  localparam int CHAINS = 8;

  logic              shift_clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clock    (shift_clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: both clocks in phase, resets released, functional inputs low
  rod_port dut (
    .core_clk      (shift_clock),
    .core_rst_n    (1'b1),
    .rx_clk        (shift_clock),
    .rx_rst_n      (1'b1),
    .link_0        (33'd0),
    .link_1        (33'd0),
    .link_2        (33'd0),
    .link_3        (33'd0),
    .port_index    (3'd0),
    .trig_valid    (1'b0),
    .trig_event    (16'd0),
    .trig_orbit    (32'd0),
    .trig_bunch    (12'd0),
    .trig_window   (2'd0),
    .capture_ready (),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (6'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_err       (),
    .cfg_rdata     (),
    .up_data       (128'd0),
    .up_last       (1'b0),
    .up_valid      (1'b0),
    .up_ready      (),
    .down_data     (),
    .down_last     (),
    .down_valid    (),
    .down_ready    (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
