// ============================================================================
// rod_top.sv : Arrowhead-ROD top level with eight port partitions
// ============================================================================
module rod_top
  import rod_pkg::READY_COPIES;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk_0,
  input  logic         rx_clk_1,
  input  logic         rx_clk_2,
  input  logic         rx_clk_3,
  input  logic         rx_clk_4,
  input  logic         rx_clk_5,
  input  logic         rx_clk_6,
  input  logic         rx_clk_7,
  input  logic         rx_rst_n_0,
  input  logic         rx_rst_n_1,
  input  logic         rx_rst_n_2,
  input  logic         rx_rst_n_3,
  input  logic         rx_rst_n_4,
  input  logic         rx_rst_n_5,
  input  logic         rx_rst_n_6,
  input  logic         rx_rst_n_7,
  input  logic         ttc_clk,
  input  logic         ttc_rst_n,
  input  logic         ro_clk,
  input  logic         ro_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Links, port p takes links 4p to 4p + 3
  input  logic [32:0]  link_0,
  input  logic [32:0]  link_1,
  input  logic [32:0]  link_2,
  input  logic [32:0]  link_3,
  input  logic [32:0]  link_4,
  input  logic [32:0]  link_5,
  input  logic [32:0]  link_6,
  input  logic [32:0]  link_7,
  input  logic [32:0]  link_8,
  input  logic [32:0]  link_9,
  input  logic [32:0]  link_10,
  input  logic [32:0]  link_11,
  input  logic [32:0]  link_12,
  input  logic [32:0]  link_13,
  input  logic [32:0]  link_14,
  input  logic [32:0]  link_15,
  input  logic [32:0]  link_16,
  input  logic [32:0]  link_17,
  input  logic [32:0]  link_18,
  input  logic [32:0]  link_19,
  input  logic [32:0]  link_20,
  input  logic [32:0]  link_21,
  input  logic [32:0]  link_22,
  input  logic [32:0]  link_23,
  input  logic [32:0]  link_24,
  input  logic [32:0]  link_25,
  input  logic [32:0]  link_26,
  input  logic [32:0]  link_27,
  input  logic [32:0]  link_28,
  input  logic [32:0]  link_29,
  input  logic [32:0]  link_30,
  input  logic [32:0]  link_31,

  // Timing
  input  logic         ttc_bunch_marker,
  input  logic         ttc_orbit_reset,
  input  logic         ttc_spy_command,

  // Readout
  output logic [255:0] ro_data,
  output logic         ro_valid,
  output logic         ro_sop,
  output logic         ro_eop,
  input  logic         ro_ready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  localparam int PORTS = 8;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset;
  logic ttc_reset;
  logic ro_reset;
  logic apb_reset;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .reset    (core_reset)
  );

  reset_sync u_ttc_reset_sync (
    .clk      (ttc_clk),
    .rst_n_in (ttc_rst_n),
    .test_mode(test_mode),
    .reset    (ttc_reset)
  );

  reset_sync u_ro_reset_sync (
    .clk      (ro_clk),
    .rst_n_in (ro_rst_n),
    .test_mode(test_mode),
    .reset    (ro_reset)
  );

  reset_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .test_mode(test_mode),
    .reset    (apb_reset)
  );

  // ==========================================================================
  // APB bridge and configuration bus
  // ==========================================================================
  logic                  cfg_write;
  logic [5:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  top_cfg_req;
  logic                  top_cfg_ack;
  logic [31:0]           top_cfg_rdata;
  logic                  top_cfg_err;
  logic [PORTS-1:0]      port_cfg_req;
  logic [PORTS-1:0]      port_cfg_ack;
  logic [PORTS-1:0][31:0] port_cfg_rdata;
  logic [PORTS-1:0]      port_cfg_err;

  apb_bridge u_apb_bridge (
    .apb_clk        (apb_clk),
    .apb_reset      (apb_reset),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .top_cfg_req    (top_cfg_req),
    .top_cfg_ack    (top_cfg_ack),
    .top_cfg_rdata  (top_cfg_rdata),
    .top_cfg_err    (top_cfg_err),
    .port_cfg_req   (port_cfg_req),
    .port_cfg_ack   (port_cfg_ack),
    .port_cfg_rdata (port_cfg_rdata),
    .port_cfg_err   (port_cfg_err)
  );

  // ==========================================================================
  // Timing and trigger control
  // ==========================================================================
  logic        token_toggle;
  logic [31:0] token_orbit;
  logic [11:0] token_bunch;
  logic        token_ack;
  logic        target_toggle;
  logic [31:0] target_orbit;
  logic [11:0] target_bunch;
  logic [11:0] target_spacing;
  logic [15:0] target_count;
  logic        target_ack;
  logic [15:0] drops_gray;
  logic        ttc_in_reset;
  logic        ttc_ack;
  logic        core_in_reset;
  logic        core_ack;

  ttc_timing u_ttc_timing (
    .clk                  (ttc_clk),
    .reset                (ttc_reset),
    .scan_en              (scan_en),
    .ttc_bunch_marker     (ttc_bunch_marker),
    .ttc_orbit_reset      (ttc_orbit_reset),
    .ttc_spy_command      (ttc_spy_command),
    .token_toggle         (token_toggle),
    .token_orbit          (token_orbit),
    .token_bunch          (token_bunch),
    .token_ack_async      (token_ack),
    .target_toggle_async  (target_toggle),
    .target_orbit_async   (target_orbit),
    .target_bunch_async   (target_bunch),
    .target_spacing_async (target_spacing),
    .target_count_async   (target_count),
    .target_ack           (target_ack),
    .drops_gray           (drops_gray),
    .in_reset             (ttc_in_reset),
    .reset_ack            (ttc_ack),
    .core_in_reset_async  (core_in_reset),
    .core_ack_async       (core_ack)
  );

  logic [PORTS-1:0] capture_ready;
  logic             trig_valid;
  logic [15:0]      trig_event;
  logic [31:0]      trig_orbit;
  logic [11:0]      trig_bunch;
  logic [1:0]       trig_window;
  logic             admit_valid;
  logic [15:0]      admit_event;
  logic [31:0]      admit_orbit;
  logic [11:0]      admit_bunch;
  logic [1:0]       admit_window;
  logic [4:0]       events_in_builder;
  logic [11:0]      ring_free_words;
  logic             events_sent_pulse;
  logic             slot_mismatch_pulse;
  logic             flush_drop_pulse;

  trigger_control u_trigger_control (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .token_toggle_async  (token_toggle),
    .token_orbit_async   (token_orbit),
    .token_bunch_async   (token_bunch),
    .token_ack           (token_ack),
    .target_toggle       (target_toggle),
    .target_orbit        (target_orbit),
    .target_bunch        (target_bunch),
    .target_spacing      (target_spacing),
    .target_count        (target_count),
    .target_ack_async    (target_ack),
    .drops_gray_async    (drops_gray),
    .in_reset            (core_in_reset),
    .reset_ack           (core_ack),
    .ttc_in_reset_async  (ttc_in_reset),
    .ttc_ack_async       (ttc_ack),
    .capture_ready       (capture_ready),
    .trig_valid          (trig_valid),
    .trig_event          (trig_event),
    .trig_orbit          (trig_orbit),
    .trig_bunch          (trig_bunch),
    .trig_window         (trig_window),
    .admit_valid         (admit_valid),
    .admit_event         (admit_event),
    .admit_orbit         (admit_orbit),
    .admit_bunch         (admit_bunch),
    .admit_window        (admit_window),
    .events_in_builder   (events_in_builder),
    .ring_free_words     (ring_free_words),
    .events_sent_pulse   (events_sent_pulse),
    .slot_mismatch_pulse (slot_mismatch_pulse),
    .flush_drop_pulse    (flush_drop_pulse),
    .cfg_req             (top_cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (top_cfg_ack),
    .cfg_rdata           (top_cfg_rdata),
    .cfg_err             (top_cfg_err)
  );

  // ==========================================================================
  // Port core resets
  // ==========================================================================
  // Each port takes its core reset from a register of its own, which can be
  // placed beside it, because the port's view charges its core_rst_n pin with
  // the reset of every register inside. keep stops synthesis from merging
  // the eight copies. test_mode bypasses them as it does the synchronizers.
  logic [PORTS-1:0] port_reset;
  logic [PORTS-1:0] port_rst_n;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      port_reset[p] <= core_reset;
    end

    assign port_rst_n[p] = test_mode ? core_rst_n : ~port_reset[p];
  end

  // ==========================================================================
  // Port partitions in chain order
  // ==========================================================================
  logic [4*PORTS-1:0][32:0] links;
  logic [PORTS-1:0]         rx_clks;
  logic [PORTS-1:0]         rx_rst_ns;

  assign links = {link_31, link_30, link_29, link_28, link_27, link_26, link_25, link_24,
                  link_23, link_22, link_21, link_20, link_19, link_18, link_17, link_16,
                  link_15, link_14, link_13, link_12, link_11, link_10, link_9,  link_8,
                  link_7,  link_6,  link_5,  link_4,  link_3,  link_2,  link_1,  link_0};

  assign rx_clks   = {rx_clk_7, rx_clk_6, rx_clk_5, rx_clk_4, rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};
  assign rx_rst_ns = {rx_rst_n_7, rx_rst_n_6, rx_rst_n_5, rx_rst_n_4,
                      rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};

  // Hop p enters port p, hop 8 enters chain_sink. Port 0's input is idle.
  logic [PORTS:0][127:0] chain_data;
  logic [PORTS:0]        chain_last;
  logic [PORTS:0]        chain_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [PORTS:0][READY_COPIES-1:0] chain_ready;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [PORTS:0][7:0]   port_scan;
  // verilator lint_on UNUSEDSIGNAL

  assign chain_data[0]  = 128'd0;
  assign chain_last[0]  = 1'b0;
  assign chain_valid[0] = 1'b0;

  // Port chains run through the ports in chain order; the flow stitches
  // them and the top's own chains to scan_out
  assign port_scan[0] = scan_in[7:0];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rod_port u_port (
      .core_clk      (core_clk),
      .core_rst_n    (port_rst_n[p]),
      .rx_clk        (rx_clks[p]),
      .rx_rst_n      (rx_rst_ns[p]),
      .link_0        (links[4*p]),
      .link_1        (links[4*p+1]),
      .link_2        (links[4*p+2]),
      .link_3        (links[4*p+3]),
      .port_index    (3'(p)),
      .trig_valid    (trig_valid),
      .trig_event    (trig_event),
      .trig_orbit    (trig_orbit),
      .trig_bunch    (trig_bunch),
      .trig_window   (trig_window),
      .capture_ready (capture_ready[p]),
      .cfg_req       (port_cfg_req[p]),
      .cfg_write     (cfg_write),
      .cfg_addr      (cfg_addr),
      .cfg_wdata     (cfg_wdata),
      .cfg_ack       (port_cfg_ack[p]),
      .cfg_err       (port_cfg_err[p]),
      .cfg_rdata     (port_cfg_rdata[p]),
      .up_data       (chain_data[p]),
      .up_last       (chain_last[p]),
      .up_valid      (chain_valid[p]),
      .up_ready      (chain_ready[p]),
      .down_data     (chain_data[p+1]),
      .down_last     (chain_last[p+1]),
      .down_valid    (chain_valid[p+1]),
      .down_ready    (chain_ready[p+1]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (port_scan[p]),
      .scan_out      (port_scan[p+1])
    );
  end

  assign scan_out = 12'd0;

  // ==========================================================================
  // Event assembly
  // ==========================================================================
  logic [127:0] sink_data;
  logic         sink_last;
  logic         sink_valid;
  logic         sink_ready;

  chain_sink u_chain_sink (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .chain_data  (chain_data[PORTS]),
    .chain_last  (chain_last[PORTS]),
    .chain_valid (chain_valid[PORTS]),
    .chain_ready (chain_ready[PORTS]),
    .sink_data   (sink_data),
    .sink_last   (sink_last),
    .sink_valid  (sink_valid),
    .sink_ready  (sink_ready)
  );

  logic [255:0] fifo_data;
  logic         fifo_sop;
  logic         fifo_eop;
  logic         fifo_valid;
  logic         fifo_ready;

  event_builder u_event_builder (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .admit_valid         (admit_valid),
    .admit_event         (admit_event),
    .admit_orbit         (admit_orbit),
    .admit_bunch         (admit_bunch),
    .admit_window        (admit_window),
    .events_in_builder   (events_in_builder),
    .ring_free_words     (ring_free_words),
    .events_sent_pulse   (events_sent_pulse),
    .slot_mismatch_pulse (slot_mismatch_pulse),
    .sink_data           (sink_data),
    .sink_last           (sink_last),
    .sink_valid          (sink_valid),
    .sink_ready          (sink_ready),
    .fifo_data           (fifo_data),
    .fifo_sop            (fifo_sop),
    .fifo_eop            (fifo_eop),
    .fifo_valid          (fifo_valid),
    .fifo_ready          (fifo_ready)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================
  logic         entry_available;
  logic         entry_take;
  logic [255:0] entry_data;
  logic         entry_sop;
  logic         entry_eop;
  logic         ro_blocked;
  logic         ro_event_cut;

  readout_fifo u_readout_fifo (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .ro_clk           (ro_clk),
    .ro_reset         (ro_reset),
    .fifo_data        (fifo_data),
    .fifo_sop         (fifo_sop),
    .fifo_eop         (fifo_eop),
    .fifo_valid       (fifo_valid),
    .fifo_ready       (fifo_ready),
    .flush_drop_pulse (flush_drop_pulse),
    .entry_available  (entry_available),
    .entry_take       (entry_take),
    .entry_data       (entry_data),
    .entry_sop        (entry_sop),
    .entry_eop        (entry_eop),
    .ro_blocked       (ro_blocked),
    .ro_event_cut     (ro_event_cut)
  );

  readout_tx u_readout_tx (
    .clk             (ro_clk),
    .reset           (ro_reset),
    .scan_en         (scan_en),
    .flush           (ro_blocked),
    .entry_available (entry_available),
    .entry_take      (entry_take),
    .entry_data      (entry_data),
    .entry_sop       (entry_sop),
    .entry_eop       (entry_eop),
    .ro_data         (ro_data),
    .ro_valid        (ro_valid),
    .ro_sop          (ro_sop),
    .ro_eop          (ro_eop),
    .ro_ready        (ro_ready),
    .event_cut       (ro_event_cut)
  );

endmodule
