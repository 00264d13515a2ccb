// ============================================================================
// frame_aligner.sv : frame marker search and bunch counting
// ============================================================================
module frame_aligner (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         rx_in_reset,
  input  logic         word_valid,
  input  logic [32:0]  word,

  output logic         frame_valid,
  output logic [255:0] frame,
  output logic [11:0]  frame_bunch,

  output logic         locked,
  output logic         bunch_valid,
  output logic         align_error
);

  localparam int          LOCK_FRAMES = 4;
  localparam logic [11:0] LAST_BUNCH  = 12'd3563;

  // ==========================================================================
  // Marker check
  // ==========================================================================
  logic        aligned;
  logic [2:0]  position;
  logic [1:0]  good_frames;
  logic        orbit_frame;
  logic [11:0] bunch;

  logic        marker;
  logic        missing_marker;
  logic        extra_marker;
  logic        bad_frame;
  logic        frame_done;
  logic        lock_done;
  logic        frame_out;
  logic [11:0] bunch_next;

  assign marker = word[32];

  // Position 0 while not aligned, so a marker there starts a frame
  assign missing_marker = word_valid & aligned & (position == 3'd0) & ~marker;
  assign extra_marker   = word_valid & marker & (position > 3'd1);
  assign bad_frame      = missing_marker | extra_marker;

  assign frame_done = word_valid & ~marker & (position == 3'd7);
  assign lock_done  = frame_done & ~locked & (good_frames == 2'(LOCK_FRAMES - 1));
  assign frame_out  = frame_done & locked & (bunch_valid | orbit_frame);
  // Wraps as the TTC bunch counter does when an orbit marker is missing
  assign bunch_next = (orbit_frame | (bunch == LAST_BUNCH)) ? 12'd0 : bunch + 12'd1;

  // ==========================================================================
  // Search, lock and bunch counter
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset | rx_in_reset) begin
      aligned     <= 1'b0;
      position    <= 3'd0;
      good_frames <= 2'd0;
      locked      <= 1'b0;
      bunch_valid <= 1'b0;
    end else if (word_valid) begin
      if (missing_marker) begin
        aligned  <= 1'b0;
        position <= 3'd0;
      end else if (marker & (position != 3'd1)) begin
        aligned  <= 1'b1;
        position <= 3'd1;
      end else if (aligned) begin
        position <= position + 3'd1;
      end

      if (bad_frame) begin
        good_frames <= 2'd0;
        locked      <= 1'b0;
        bunch_valid <= 1'b0;
      end else if (frame_done) begin
        if (~locked) begin
          good_frames <= good_frames + 2'd1;
        end
        if (lock_done) begin
          locked <= 1'b1;
        end
        if (locked & orbit_frame) begin
          bunch_valid <= 1'b1;
        end
      end
    end
  end

  // Orbit marker sits on word 1
  always_ff @(posedge clk) begin
    if (reset) begin
      orbit_frame <= 1'b0;
      bunch       <= 12'd0;
    end else if (word_valid) begin
      if (aligned & (position == 3'd1)) begin
        orbit_frame <= marker;
      end
      if (frame_done) begin
        bunch <= bunch_next;
      end
    end
  end

  // A bad frame counts as an alignment error only while locked
  always_ff @(posedge clk) begin
    if (reset) begin
      align_error <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      align_error <= bad_frame & locked & ~rx_in_reset;
      frame_valid <= frame_out & ~rx_in_reset;
    end
  end

  // ==========================================================================
  // Word and frame registers
  // ==========================================================================
  logic [2:0] store_position;

  assign store_position = (marker & (position != 3'd1)) ? 3'd0 : position;

  logic [6:0][31:0] words;

  for (genvar index = 0; index < 7; index++) begin : g_word
    logic        word_clk;
    logic [31:0] stored;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_valid & (store_position == 3'(index))),
      .test_enable (scan_en),
      .reset       (1'b0),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= word[31:0];
    end

    assign words[index] = stored;
  end

  // Held until the next frame, at least eight cycles later
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_out),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame       <= {word[31:0], words};
    frame_bunch <= bunch_next;
  end

endmodule
