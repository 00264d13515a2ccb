// ============================================================================
// top_shift_tb.sv : scan shift bench of the top netlist
// ============================================================================
`timescale 1ns / 1ps

module top_shift_tb;

  localparam int CHAINS = 12;

  // Functional inputs, toggled during the shift
  typedef struct packed {
    logic              core_rst_n;
    logic [31:0][32:0] link;
    logic              ttc_bunch_marker;
    logic              ttc_orbit_reset;
    logic              ttc_spy_command;
    logic              ro_ready;
    logic              apb_psel;
    logic              apb_penable;
    logic              apb_pwrite;
    logic [11:0]       apb_paddr;
    logic [31:0]       apb_pwdata;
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
  assign pins.core_rst_n       = dut.core_rst_n;
  assign pins.link[0]          = dut.link_0;
  assign pins.link[1]          = dut.link_1;
  assign pins.link[2]          = dut.link_2;
  assign pins.link[3]          = dut.link_3;
  assign pins.link[4]          = dut.link_4;
  assign pins.link[5]          = dut.link_5;
  assign pins.link[6]          = dut.link_6;
  assign pins.link[7]          = dut.link_7;
  assign pins.link[8]          = dut.link_8;
  assign pins.link[9]          = dut.link_9;
  assign pins.link[10]         = dut.link_10;
  assign pins.link[11]         = dut.link_11;
  assign pins.link[12]         = dut.link_12;
  assign pins.link[13]         = dut.link_13;
  assign pins.link[14]         = dut.link_14;
  assign pins.link[15]         = dut.link_15;
  assign pins.link[16]         = dut.link_16;
  assign pins.link[17]         = dut.link_17;
  assign pins.link[18]         = dut.link_18;
  assign pins.link[19]         = dut.link_19;
  assign pins.link[20]         = dut.link_20;
  assign pins.link[21]         = dut.link_21;
  assign pins.link[22]         = dut.link_22;
  assign pins.link[23]         = dut.link_23;
  assign pins.link[24]         = dut.link_24;
  assign pins.link[25]         = dut.link_25;
  assign pins.link[26]         = dut.link_26;
  assign pins.link[27]         = dut.link_27;
  assign pins.link[28]         = dut.link_28;
  assign pins.link[29]         = dut.link_29;
  assign pins.link[30]         = dut.link_30;
  assign pins.link[31]         = dut.link_31;
  assign pins.ttc_bunch_marker = dut.ttc_bunch_marker;
  assign pins.ttc_orbit_reset  = dut.ttc_orbit_reset;
  assign pins.ttc_spy_command  = dut.ttc_spy_command;
  assign pins.ro_ready         = dut.ro_ready;
  assign pins.apb_psel         = dut.apb_psel;
  assign pins.apb_penable      = dut.apb_penable;
  assign pins.apb_pwrite       = dut.apb_pwrite;
  assign pins.apb_paddr        = dut.apb_paddr;
  assign pins.apb_pwdata       = dut.apb_pwdata;

  // Shift mode: every clock in phase, the other resets released. core_rst_n
  // toggles, since the shift constraints time no hold from it.
  rod_top dut (
    .core_clk         (shift_clock),
    .core_rst_n       (functional.core_rst_n),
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
    .link_0           (functional.link[0]),
    .link_1           (functional.link[1]),
    .link_2           (functional.link[2]),
    .link_3           (functional.link[3]),
    .link_4           (functional.link[4]),
    .link_5           (functional.link[5]),
    .link_6           (functional.link[6]),
    .link_7           (functional.link[7]),
    .link_8           (functional.link[8]),
    .link_9           (functional.link[9]),
    .link_10          (functional.link[10]),
    .link_11          (functional.link[11]),
    .link_12          (functional.link[12]),
    .link_13          (functional.link[13]),
    .link_14          (functional.link[14]),
    .link_15          (functional.link[15]),
    .link_16          (functional.link[16]),
    .link_17          (functional.link[17]),
    .link_18          (functional.link[18]),
    .link_19          (functional.link[19]),
    .link_20          (functional.link[20]),
    .link_21          (functional.link[21]),
    .link_22          (functional.link[22]),
    .link_23          (functional.link[23]),
    .link_24          (functional.link[24]),
    .link_25          (functional.link[25]),
    .link_26          (functional.link[26]),
    .link_27          (functional.link[27]),
    .link_28          (functional.link[28]),
    .link_29          (functional.link[29]),
    .link_30          (functional.link[30]),
    .link_31          (functional.link[31]),
    .ttc_bunch_marker (functional.ttc_bunch_marker),
    .ttc_orbit_reset  (functional.ttc_orbit_reset),
    .ttc_spy_command  (functional.ttc_spy_command),
    .ro_data          (),
    .ro_valid         (),
    .ro_sop           (),
    .ro_eop           (),
    .ro_ready         (functional.ro_ready),
    .apb_psel         (functional.apb_psel),
    .apb_penable      (functional.apb_penable),
    .apb_pwrite       (functional.apb_pwrite),
    .apb_paddr        (functional.apb_paddr),
    .apb_pwdata       (functional.apb_pwdata),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
