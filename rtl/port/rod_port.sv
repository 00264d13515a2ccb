// ============================================================================
// rod_port.sv : port partition, four links to the record chain
// ============================================================================
module rod_port
  import rod_pkg::READY_COPIES;
#(
  parameter int OWN_QUEUE_RECORDS = 2
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,

  input  logic [32:0]             link_0,
  input  logic [32:0]             link_1,
  input  logic [32:0]             link_2,
  input  logic [32:0]             link_3,

  input  logic [2:0]              port_index,

  input  logic                    trig_valid,
  input  logic [15:0]             trig_event,
  input  logic [31:0]             trig_orbit,
  input  logic [11:0]             trig_bunch,
  input  logic [1:0]              trig_window,
  output logic                    capture_ready,

  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [5:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic                    cfg_err,
  output logic [31:0]             cfg_rdata,

  input  logic [127:0]            up_data,
  input  logic                    up_last,
  input  logic                    up_valid,
  output logic [READY_COPIES-1:0] up_ready,

  output logic [127:0]            down_data,
  output logic                    down_last,
  output logic                    down_valid,
  input  logic [READY_COPIES-1:0] down_ready,

  input  logic                    scan_en,
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]              scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset;
  logic rx_reset;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .reset    (core_reset)
  );

  reset_sync u_rx_reset (
    .clk      (rx_clk),
    .rst_n_in (rx_rst_n),
    .test_mode(test_mode),
    .reset    (rx_reset)
  );

  // ==========================================================================
  // Port index
  // ==========================================================================
  // Static at the top, but registered at the pin like every core_clk input,
  // since the port is timed alone
  logic [2:0] port_index_seen;

  always_ff @(posedge core_clk) begin
    port_index_seen <= port_index;
  end

  // ==========================================================================
  // Links
  // ==========================================================================
  logic [131:0] rx_words;
  logic         link_word_valid;
  logic [131:0] link_words;
  logic         rx_in_reset;

  link_input u_link_input (
    .clk    (rx_clk),
    .link_0 (link_0),
    .link_1 (link_1),
    .link_2 (link_2),
    .link_3 (link_3),
    .words  (rx_words)
  );

  link_cdc_fifo u_link_cdc_fifo (
    .rx_clk      (rx_clk),
    .rx_reset    (rx_reset),
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .write_words (rx_words),
    .read_valid  (link_word_valid),
    .read_words  (link_words),
    .rx_in_reset (rx_in_reset)
  );

  logic [3:0]             frame_valid;
  logic [3:0][255:0]      frame_data;
  logic [3:0][11:0]       frame_bunch;
  logic [3:0]             link_locked;
  logic [3:0]             link_bunch_valid;
  logic [3:0]             align_error_pulse;

  for (genvar link = 0; link < 4; link++) begin : g_aligner
    frame_aligner u_frame_aligner (
      .clk         (core_clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .rx_in_reset (rx_in_reset),
      .word_valid  (link_word_valid),
      .word        (link_words[33*link +: 33]),
      .frame_valid (frame_valid[link]),
      .frame       (frame_data[link]),
      .frame_bunch (frame_bunch[link]),
      .locked      (link_locked[link]),
      .bunch_valid (link_bunch_valid[link]),
      .align_error (align_error_pulse[link])
    );
  end

  // ==========================================================================
  // Capture
  // ==========================================================================
  logic         win_valid;
  logic         win_ready;
  logic         win_last;
  logic         win_has_frame;
  logic [255:0] win_frame;
  logic [15:0]  win_event;
  logic [31:0]  win_orbit;
  logic [11:0]  win_bunch;
  logic [1:0]   win_link;
  logic [1:0]   win_window;
  logic [2:0]   win_frames;
  logic [2:0]   win_status;
  logic         incomplete_pulse;
  logic [15:0]  capture_timeout;

  // The formatter keeps its own record state, so win_first is not used
  spy_capture u_spy_capture (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .trig_valid       (trig_valid),
    .trig_event       (trig_event),
    .trig_orbit       (trig_orbit),
    .trig_bunch       (trig_bunch),
    .trig_window      (trig_window),
    .capture_ready    (capture_ready),
    .capture_timeout  (capture_timeout),
    .rx_in_reset      (rx_in_reset),
    .link_locked      (link_locked),
    .link_bunch_valid (link_bunch_valid),
    .frame_valid      (frame_valid),
    .frame_data       (frame_data),
    .frame_bunch      (frame_bunch),
    .win_valid        (win_valid),
    .win_ready        (win_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .win_first        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .win_last         (win_last),
    .win_has_frame    (win_has_frame),
    .win_frame        (win_frame),
    .win_event        (win_event),
    .win_orbit        (win_orbit),
    .win_bunch        (win_bunch),
    .win_link         (win_link),
    .win_window       (win_window),
    .win_frames       (win_frames),
    .win_status       (win_status),
    .incomplete_pulse (incomplete_pulse)
  );

  // ==========================================================================
  // Record path
  // ==========================================================================
  localparam int SIDEBAND_BITS = 72;

  logic [SIDEBAND_BITS-1:0] win_sideband;
  logic                     item_valid;
  logic                     item_ready;
  logic [15:0]              item_mask;
  logic [4:0]               item_count;
  logic [255:0]             item_channels;
  logic [SIDEBAND_BITS-1:0] item_sideband;

  assign win_sideband = {win_last, win_has_frame, win_event, win_orbit, win_bunch,
                         win_link, win_window, win_frames, win_status};

  zero_suppress #(
    .SIDEBAND_BITS (SIDEBAND_BITS)
  ) u_zero_suppress (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .in_valid     (win_valid),
    .in_ready     (win_ready),
    .in_frame     (win_frame),
    .in_sideband  (win_sideband),
    .out_valid    (item_valid),
    .out_ready    (item_ready),
    .out_mask     (item_mask),
    .out_count    (item_count),
    .out_channels (item_channels),
    .out_sideband (item_sideband)
  );

  logic         queue_start_ready;
  logic         queue_start;
  logic         queue_write_valid;
  logic [127:0] queue_write_data;
  logic         queue_write_last;

  record_formatter u_record_formatter (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .port_index        (port_index_seen),
    .item_valid        (item_valid),
    .item_ready        (item_ready),
    .item_last         (item_sideband[71]),
    .item_has_frame    (item_sideband[70]),
    .item_event        (item_sideband[69:54]),
    .item_orbit        (item_sideband[53:22]),
    .item_bunch        (item_sideband[21:10]),
    .item_link         (item_sideband[9:8]),
    .item_window       (item_sideband[7:6]),
    .item_frames       (item_sideband[5:3]),
    .item_status       (item_sideband[2:0]),
    .item_mask         (item_mask),
    .item_count        (item_count),
    .item_channels     (item_channels),
    .queue_start_ready (queue_start_ready),
    .queue_start       (queue_start),
    .write_valid       (queue_write_valid),
    .write_data        (queue_write_data),
    .write_last        (queue_write_last)
  );

  logic         own_valid;
  logic         own_ready;
  logic [127:0] own_data;
  logic         own_last;
  logic         record_sent_pulse;

  own_queue #(
    .RECORDS (OWN_QUEUE_RECORDS)
  ) u_own_queue (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .start_ready       (queue_start_ready),
    .start_record      (queue_start),
    .write_valid       (queue_write_valid),
    .write_data        (queue_write_data),
    .write_last        (queue_write_last),
    .read_valid        (own_valid),
    .read_ready        (own_ready),
    .read_data         (own_data),
    .read_last         (own_last),
    .record_sent_pulse (record_sent_pulse)
  );

  // ==========================================================================
  // Chain
  // ==========================================================================
  chain_merge u_chain_merge (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .port_index (port_index_seen),
    .up_data    (up_data),
    .up_last    (up_last),
    .up_valid   (up_valid),
    .up_ready   (up_ready),
    .own_valid  (own_valid),
    .own_ready  (own_ready),
    .own_data   (own_data),
    .own_last   (own_last),
    .down_data  (down_data),
    .down_last  (down_last),
    .down_valid (down_valid),
    .down_ready (down_ready)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  port_registers u_port_registers (
    .clk               (core_clk),
    .reset             (core_reset),
    .port_index        (port_index_seen),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_err           (cfg_err),
    .cfg_rdata         (cfg_rdata),
    .link_locked       (link_locked),
    .link_bunch_valid  (link_bunch_valid),
    .align_error_pulse (align_error_pulse),
    .incomplete_pulse  (incomplete_pulse),
    .record_sent_pulse (record_sent_pulse),
    .capture_timeout   (capture_timeout)
  );

endmodule
