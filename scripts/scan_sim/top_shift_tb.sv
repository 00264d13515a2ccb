// ============================================================================
// top_shift_tb.sv : scan shift bench of the top netlist
// ============================================================================
`timescale 1ns / 1ps

module top_shift_tb;

  localparam int CHAINS = 12;

  logic              shift_clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clock    (shift_clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: every clock in phase, resets released, functional inputs low
  rod_top dut (
    .core_clk         (shift_clock),
    .core_rst_n       (1'b1),
    .rx_clk_0         (shift_clock),
    .rx_clk_1         (shift_clock),
    .rx_clk_2         (shift_clock),
    .rx_clk_3         (shift_clock),
    .rx_clk_4         (shift_clock),
    .rx_clk_5         (shift_clock),
    .rx_clk_6         (shift_clock),
    .rx_clk_7         (shift_clock),
    .rx_rst_n_0       (1'b1),
    .rx_rst_n_1       (1'b1),
    .rx_rst_n_2       (1'b1),
    .rx_rst_n_3       (1'b1),
    .rx_rst_n_4       (1'b1),
    .rx_rst_n_5       (1'b1),
    .rx_rst_n_6       (1'b1),
    .rx_rst_n_7       (1'b1),
    .ttc_clk          (shift_clock),
    .ttc_rst_n        (1'b1),
    .ro_clk           (shift_clock),
    .ro_rst_n         (1'b1),
    .apb_clk          (shift_clock),
    .apb_rst_n        (1'b1),
    .link_0           (33'd0),
    .link_1           (33'd0),
    .link_2           (33'd0),
    .link_3           (33'd0),
    .link_4           (33'd0),
    .link_5           (33'd0),
    .link_6           (33'd0),
    .link_7           (33'd0),
    .link_8           (33'd0),
    .link_9           (33'd0),
    .link_10          (33'd0),
    .link_11          (33'd0),
    .link_12          (33'd0),
    .link_13          (33'd0),
    .link_14          (33'd0),
    .link_15          (33'd0),
    .link_16          (33'd0),
    .link_17          (33'd0),
    .link_18          (33'd0),
    .link_19          (33'd0),
    .link_20          (33'd0),
    .link_21          (33'd0),
    .link_22          (33'd0),
    .link_23          (33'd0),
    .link_24          (33'd0),
    .link_25          (33'd0),
    .link_26          (33'd0),
    .link_27          (33'd0),
    .link_28          (33'd0),
    .link_29          (33'd0),
    .link_30          (33'd0),
    .link_31          (33'd0),
    .ttc_bunch_marker (1'b0),
    .ttc_orbit_reset  (1'b0),
    .ttc_spy_command  (1'b0),
    .ro_data          (),
    .ro_valid         (),
    .ro_sop           (),
    .ro_eop           (),
    .ro_ready         (1'b0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
