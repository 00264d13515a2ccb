// ============================================================================
// port_shift_tb.sv : scan shift bench of the port netlist
// ============================================================================
`timescale 1ns / 1ps

module port_shift_tb;

  localparam int CHAINS = 8;

  // Functional inputs, toggled during the shift
  typedef struct packed {
    logic [3:0][32:0] link;
    logic [2:0]       port_index;
    logic             trig_valid;
    logic [15:0]      trig_event;
    logic [31:0]      trig_orbit;
    logic [11:0]      trig_bunch;
    logic [1:0]       trig_window;
    logic             cfg_req;
    logic             cfg_write;
    logic [5:0]       cfg_addr;
    logic [31:0]      cfg_wdata;
    logic [127:0]     up_data;
    logic             up_last;
    logic             up_valid;
    logic [3:0]       down_ready;
  } functional_t;

  logic              shift_clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  functional_t       functional;
  functional_t       pins;

  scan_shift_check #(.CHAINS(CHAINS), .INPUTS($bits(functional_t))) u_check (
    .clock      (shift_clock),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .functional (functional),
    .observed   (pins)
  );

  // Inputs as the netlist's own ports see them
  assign pins.link[0]     = dut.link_0;
  assign pins.link[1]     = dut.link_1;
  assign pins.link[2]     = dut.link_2;
  assign pins.link[3]     = dut.link_3;
  assign pins.port_index  = dut.port_index;
  assign pins.trig_valid  = dut.trig_valid;
  assign pins.trig_event  = dut.trig_event;
  assign pins.trig_orbit  = dut.trig_orbit;
  assign pins.trig_bunch  = dut.trig_bunch;
  assign pins.trig_window = dut.trig_window;
  assign pins.cfg_req     = dut.cfg_req;
  assign pins.cfg_write   = dut.cfg_write;
  assign pins.cfg_addr    = dut.cfg_addr;
  assign pins.cfg_wdata   = dut.cfg_wdata;
  assign pins.up_data     = dut.up_data;
  assign pins.up_last     = dut.up_last;
  assign pins.up_valid    = dut.up_valid;
  assign pins.down_ready  = dut.down_ready;

  // Shift mode: both clocks in phase, resets released
  rod_port dut (
    .core_clk      (shift_clock),
    .core_rst_n    (1'b1),
    .rx_clk        (shift_clock),
    .rx_rst_n      (1'b1),
    .link_0        (functional.link[0]),
    .link_1        (functional.link[1]),
    .link_2        (functional.link[2]),
    .link_3        (functional.link[3]),
    .port_index    (functional.port_index),
    .trig_valid    (functional.trig_valid),
    .trig_event    (functional.trig_event),
    .trig_orbit    (functional.trig_orbit),
    .trig_bunch    (functional.trig_bunch),
    .trig_window   (functional.trig_window),
    .capture_ready (),
    .cfg_req       (functional.cfg_req),
    .cfg_write     (functional.cfg_write),
    .cfg_addr      (functional.cfg_addr),
    .cfg_wdata     (functional.cfg_wdata),
    .cfg_ack       (),
    .cfg_err       (),
    .cfg_rdata     (),
    .up_data       (functional.up_data),
    .up_last       (functional.up_last),
    .up_valid      (functional.up_valid),
    .up_ready      (),
    .down_data     (),
    .down_last     (),
    .down_valid    (),
    .down_ready    (functional.down_ready),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
