// ============================================================================
// link_cdc_fifo.sv : link words from rx_clk to core_clk
// ============================================================================
module link_cdc_fifo (
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic [131:0] write_words,

  output logic         read_valid,
  output logic [131:0] read_words,
  output logic         rx_in_reset
);

  localparam int ENTRIES = 8;

  // ==========================================================================
  // Reset handshake between the two sides
  // ==========================================================================
  logic rx_flag;
  logic rx_ack;
  logic rx_clear;
  logic rx_blocked;

  logic core_flag;
  logic core_ack;
  logic core_sees_rx_reset;
  logic core_clear;
  logic core_blocked;

  reset_handshake u_rx_handshake (
    .clk                    (rx_clk),
    .reset                  (rx_reset),
    .partner_in_reset_async (core_flag),
    .partner_ack_async      (core_ack),
    .in_reset               (rx_flag),
    .ack                    (rx_ack),
    .partner_in_reset       (),
    .clear_own              (rx_clear),
    .blocked                (rx_blocked)
  );

  reset_handshake u_core_handshake (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .partner_in_reset_async (rx_flag),
    .partner_ack_async      (rx_ack),
    .in_reset               (core_flag),
    .ack                    (core_ack),
    .partner_in_reset       (core_sees_rx_reset),
    .clear_own              (core_clear),
    .blocked                (core_blocked)
  );

  // The acknowledge stays up one cycle after the flag falls, so the
  // aligners see the rx side in reset until the read side may resume.
  assign rx_in_reset = core_sees_rx_reset | core_ack;

  // ==========================================================================
  // Write side (rx_clk)
  // ==========================================================================
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic       rx_blocked_delayed;
  logic       full;
  logic       write_enable;

  sync_2ff #(.WIDTH(4)) u_read_gray_sync (
    .clk   (rx_clk),
    .reset (1'b0),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // A pointer cleared by the partner reaches here as a jump of several Gray
  // bits. One extra blocked cycle lets every synchronizer bit settle first.
  always_ff @(posedge rx_clk) begin
    rx_blocked_delayed <= rx_blocked;
  end

  // Full cannot occur while the core side drains one entry per core cycle.
  // A word that finds the FIFO full is dropped and not counted.
  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  assign write_enable = ~rx_reset & ~rx_blocked & ~rx_blocked_delayed & ~full;

  assign write_pointer_next = write_pointer + 4'd1;

  // Frozen while the own side is in reset, cleared after the acknowledge
  always_ff @(posedge rx_clk) begin
    if (rx_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Entries, one clock gate each
  logic [ENTRIES-1:0][131:0] entries;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         entry_clk;
    logic         entry_write;
    logic [131:0] stored;

    assign entry_write = write_enable & (write_pointer[2:0] == 3'(entry));

    clock_gate u_entry_gate (
      .clk         (rx_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .reset       (1'b0),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_words;
    end

    assign entries[entry] = stored;
  end

  // ==========================================================================
  // Read side (core_clk)
  // ==========================================================================
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_sync;
  logic       core_blocked_delayed;
  logic       empty;
  logic       read_enable;

  sync_2ff #(.WIDTH(4)) u_write_gray_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge core_clk) begin
    core_blocked_delayed <= core_blocked;
  end

  assign empty = (read_gray == write_gray_sync);

  assign read_enable = ~core_reset & ~core_blocked & ~core_blocked_delayed & ~empty;

  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Output register
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_words <= entries[read_pointer[2:0]];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

endmodule
