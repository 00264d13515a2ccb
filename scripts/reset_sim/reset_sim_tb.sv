// ============================================================================
// reset_sim_tb.sv : four-state reset simulation of rod_top
// ============================================================================
module reset_sim_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // ==========================================================================
  // Clocks and reset lengths
  // ==========================================================================
  localparam real CORE_PERIOD = 1.000;
  localparam real RX_PERIOD   = 3.11876;
  localparam real TTC_PERIOD  = 24.9501;
  localparam real RO_PERIOD   = 2.560;
  localparam real APB_PERIOD  = 10.000;

  // First rising edges are spread so that no two domains start together
  localparam real CORE_PHASE = 0.25;
  localparam real RX_PHASE   = 0.61;
  localparam real TTC_PHASE  = 7.30;
  localparam real RO_PHASE   = 0.90;
  localparam real APB_PHASE  = 3.70;

  localparam real CORE_RESET = 200.0;
  localparam real RX_RESET   = 50.0;
  localparam real TTC_RESET  = 200.0;
  localparam real RO_RESET   = 50.0;
  localparam real APB_RESET  = 100.0;

  // The core and ttc resets are released last. The slower ttc handshake
  // has cleared 7P + 3Pp = 177.7 ns later, at 377.7 ns.
  localparam real SETTLED = 380.0;

  // Each reset's own outputs are checked from this long before its release,
  // which is well after its synchronizer has passed the reset
  localparam real IN_RESET_LEAD = 20.0;

  // With nothing in reset an APB access ends within 10 cycles of access phase
  localparam int  ACCESS_CYCLES_MAX = 10;

  localparam real WATCHDOG    = 2000.0;
  localparam int  ERRORS_SHOWN = 20;

  logic core_clk = 1'b0;
  logic ttc_clk  = 1'b0;
  logic ro_clk   = 1'b0;
  logic apb_clk  = 1'b0;
  logic [7:0] rx_clk = 8'd0;

  initial begin
    #(CORE_PHASE);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(TTC_PHASE);
    forever #(TTC_PERIOD / 2.0) ttc_clk = ~ttc_clk;
  end

  initial begin
    #(RO_PHASE);
    forever #(RO_PERIOD / 2.0) ro_clk = ~ro_clk;
  end

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // The eight rx clocks share a period but not a phase
  for (genvar p = 0; p < 8; p++) begin : g_rx_clock
    initial begin
      #(RX_PHASE + 0.37 * p);
      forever #(RX_PERIOD / 2.0) rx_clk[p] = ~rx_clk[p];
    end
  end

  // ==========================================================================
  // Pins at idle
  // ==========================================================================
  logic        core_rst_n = 1'b0;
  logic [7:0]  rx_rst_n   = 8'd0;
  logic        ttc_rst_n  = 1'b0;
  logic        ro_rst_n   = 1'b0;
  logic        apb_rst_n  = 1'b0;

  logic [32:0] link_idle = 33'd0;
  logic        ro_ready;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = 12'd0;
  logic [31:0] apb_pwdata  = 32'd0;

  logic [255:0] ro_data;
  logic         ro_valid;
  logic         ro_sop;
  logic         ro_eop;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [11:0]  scan_out;

  integer ro_ready_value;

  initial begin
    if (!$value$plusargs("ro_ready=%d", ro_ready_value)) begin
      $display("RESET_SIM FAIL: no +ro_ready=0|1 given");
      $finish;
    end
    ro_ready = (ro_ready_value != 0);
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  rod_top u_rod_top (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk[0]),
    .rx_clk_1         (rx_clk[1]),
    .rx_clk_2         (rx_clk[2]),
    .rx_clk_3         (rx_clk[3]),
    .rx_clk_4         (rx_clk[4]),
    .rx_clk_5         (rx_clk[5]),
    .rx_clk_6         (rx_clk[6]),
    .rx_clk_7         (rx_clk[7]),
    .rx_rst_n_0       (rx_rst_n[0]),
    .rx_rst_n_1       (rx_rst_n[1]),
    .rx_rst_n_2       (rx_rst_n[2]),
    .rx_rst_n_3       (rx_rst_n[3]),
    .rx_rst_n_4       (rx_rst_n[4]),
    .rx_rst_n_5       (rx_rst_n[5]),
    .rx_rst_n_6       (rx_rst_n[6]),
    .rx_rst_n_7       (rx_rst_n[7]),
    .ttc_clk          (ttc_clk),
    .ttc_rst_n        (ttc_rst_n),
    .ro_clk           (ro_clk),
    .ro_rst_n         (ro_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .link_0           (link_idle),
    .link_1           (link_idle),
    .link_2           (link_idle),
    .link_3           (link_idle),
    .link_4           (link_idle),
    .link_5           (link_idle),
    .link_6           (link_idle),
    .link_7           (link_idle),
    .link_8           (link_idle),
    .link_9           (link_idle),
    .link_10          (link_idle),
    .link_11          (link_idle),
    .link_12          (link_idle),
    .link_13          (link_idle),
    .link_14          (link_idle),
    .link_15          (link_idle),
    .link_16          (link_idle),
    .link_17          (link_idle),
    .link_18          (link_idle),
    .link_19          (link_idle),
    .link_20          (link_idle),
    .link_21          (link_idle),
    .link_22          (link_idle),
    .link_23          (link_idle),
    .link_24          (link_idle),
    .link_25          (link_idle),
    .link_26          (link_idle),
    .link_27          (link_idle),
    .link_28          (link_idle),
    .link_29          (link_idle),
    .link_30          (link_idle),
    .link_31          (link_idle),
    .ttc_bunch_marker (1'b0),
    .ttc_orbit_reset  (1'b0),
    .ttc_spy_command  (1'b0),
    .ro_data          (ro_data),
    .ro_valid         (ro_valid),
    .ro_sop           (ro_sop),
    .ro_eop           (ro_eop),
    .ro_ready         (ro_ready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (12'd0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Error count
  // ==========================================================================
  integer errors  = 0;
  integer samples = 0;

  task automatic report_error(input string message);
    errors = errors + 1;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // A value with an x or z bit reduces to x
  task automatic expect_value(input string name, input logic [31:0] value,
                              input logic [31:0] expected);
    if (^value === 1'bx) begin
      report_error($sformatf("%s is unknown (%0b)", name, value));
    end else if (value !== expected) begin
      report_error($sformatf("%s is 0x%0h, expected 0x%0h", name, value, expected));
    end
  endtask

  task automatic expect_known(input string name, input logic [31:0] value);
    if (^value === 1'bx) begin
      report_error($sformatf("%s is unknown (%0b)", name, value));
    end
  endtask

  // ==========================================================================
  // Reset pins
  // ==========================================================================
  // Every reset is low from time 0 and rises after its minimum length
  initial begin
    #(RX_RESET);
    rx_rst_n = 8'hff;
  end

  initial begin
    #(RO_RESET);
    ro_rst_n = 1'b1;
  end

  initial begin
    #(APB_RESET);
    apb_rst_n = 1'b1;
  end

  initial begin
    #(CORE_RESET);
    core_rst_n = 1'b1;
  end

  initial begin
    #(TTC_RESET);
    ttc_rst_n = 1'b1;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  // Readout: valid, sop and eop are 0 from late in the ro reset to the end,
  // since no event is ever admitted. ro_data carries meaning only while
  // ro_valid is 1, and only then must it be known.
  logic ro_checking = 1'b0;

  initial begin
    #(RO_RESET - IN_RESET_LEAD);
    ro_checking = 1'b1;
  end

  always @(negedge ro_clk) begin
    if (ro_checking) begin
      samples = samples + 1;
      expect_value("ro_valid", ro_valid, 0);
      expect_value("ro_sop", ro_sop, 0);
      expect_value("ro_eop", ro_eop, 0);
      if (ro_valid === 1'b1 && ^ro_data === 1'bx) begin
        report_error("ro_data is unknown while ro_valid is 1");
      end
    end
  end

  // APB: ready is 0 outside an access and known inside one. The error
  // output carries meaning only with ready, so in reset it need only be
  // known, and 0 once the reset is over. apb_prdata is checked only where
  // an access completes without error.
  logic apb_checking = 1'b0;
  logic apb_access   = 1'b0;

  initial begin
    #(APB_RESET - IN_RESET_LEAD);
    apb_checking = 1'b1;
  end

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      samples = samples + 1;
      if (apb_access) begin
        expect_known("apb_pready", apb_pready);
        expect_known("apb_pslverr", apb_pslverr);
      end else if (!apb_rst_n) begin
        expect_value("apb_pready", apb_pready, 0);
        expect_known("apb_pslverr", apb_pslverr);
      end else begin
        expect_value("apb_pready", apb_pready, 0);
        expect_value("apb_pslverr", apb_pslverr, 0);
      end
    end
  end

  // Scan outputs are 0 until the chains are stitched
  always @(negedge core_clk) begin
    samples = samples + 1;
    expect_value("scan_out", scan_out, 0);
  end

  // ==========================================================================
  // APB read
  // ==========================================================================
  integer reads = 0;

  task automatic apb_read(input string name, input logic [11:0] address,
                          input logic [31:0] expected);
    integer cycles;
    logic   done;

    @(negedge apb_clk);
    apb_access  = 1'b1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;

    @(negedge apb_clk);
    apb_penable = 1'b1;

    cycles = 0;
    done   = 1'b0;
    while (!done) begin
      @(posedge apb_clk);
      cycles = cycles + 1;
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        expect_value({name, " read: apb_pslverr"}, apb_pslverr, 0);
        expect_value({name, " read: apb_prdata"}, apb_prdata, expected);
        $display("APB read %s at 0x%03h: 0x%08h after %0d access cycles",
                 name, address, apb_prdata, cycles);
      end else if (cycles >= ACCESS_CYCLES_MAX) begin
        done = 1'b1;
        report_error($sformatf("%s read: no apb_pready within %0d access cycles (pready %b)",
                               name, ACCESS_CYCLES_MAX, apb_pready));
      end
    end

    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 12'd0;
    apb_access  = 1'b0;
    reads = reads + 1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  integer ro_data_unknown;

  initial begin
    #(SETTLED);
    $display("After all resets, at %0.1f ns: ro_valid %b ro_sop %b ro_eop %b apb_pready %b apb_pslverr %b scan_out %h",
             $realtime, ro_valid, ro_sop, ro_eop, apb_pready, apb_pslverr, scan_out);

    apb_read("ID", 12'h000, 32'h524F_4401);
    apb_read("BUILDER_STATUS", 12'h038, 32'h0001_0000);
    apb_read("port 7 PORT_ID", 12'hF00, 32'd7);

    repeat (4) @(negedge apb_clk);

    ro_data_unknown = 0;
    for (int i = 0; i < 256; i++) begin
      if (ro_data[i] !== 1'b0 && ro_data[i] !== 1'b1) begin
        ro_data_unknown = ro_data_unknown + 1;
      end
    end

    $display("ro_ready %0d: %0d output samples, %0d APB reads, %0d ro_data bits unknown with ro_valid 0",
             ro_ready_value, samples, reads, ro_data_unknown);
    if (errors == 0) begin
      $display("RESET_SIM PASS");
    end else begin
      $display("RESET_SIM FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("RESET_SIM FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
