// ============================================================================
// event_packer.sv : event words, CRC-32 trailer and FIFO entries
// ============================================================================
module event_packer (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              issue_valid,
  input  logic [1:0]        issue_kind,
  input  logic [3:0]        issue_slot,
  input  logic [127:0]      bank_read_data,

  input  logic [15:0][31:0] slot_orbit,
  input  logic [15:0][11:0] slot_bunch,
  input  logic [15:0][1:0]  slot_window,
  input  logic [15:0][10:0] slot_base,
  input  logic [15:0][10:0] slot_pointer,
  input  logic [15:0][5:0]  slot_incomplete,

  output logic              release_valid,
  output logic [3:0]        release_slot,
  output logic              events_sent_pulse,

  output logic [255:0]      fifo_data,
  output logic              fifo_sop,
  output logic              fifo_eop,
  output logic              fifo_valid
);

  import rod_pkg::*;

  localparam logic [1:0] KIND_READ    = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_PAD     = 2'd2;
  localparam logic [1:0] KIND_TRAILER = 2'd3;

  // ==========================================================================
  // CRC-32 as XOR masks
  // ==========================================================================
  // Each bit of the word update is the parity of masked state and data
  // bits, so synthesis builds balanced trees instead of a 128-step chain.
  function automatic logic [32*128-1:0] build_data_masks();
    logic [32*128-1:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int source = 0; source < 128; source++) begin
      column = crc32_word(32'd0, 128'd1 << source);
      for (int target = 0; target < 32; target++) begin
        masks[target*128 + source] = column[target];
      end
    end
    return masks;
  endfunction

  function automatic logic [32*32-1:0] build_state_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    masks = '0;
    for (int source = 0; source < 32; source++) begin
      column = crc32_word(32'd1 << source, 128'd0);
      for (int target = 0; target < 32; target++) begin
        masks[target*32 + source] = column[target];
      end
    end
    return masks;
  endfunction

  localparam logic [32*128-1:0] DATA_MASKS  = build_data_masks();
  localparam logic [32*32-1:0]  STATE_MASKS = build_state_masks();

  // ==========================================================================
  // Tag pipeline to the bank read data
  // ==========================================================================
  // The record words of the event are counted on the way, for the length
  // field of the header and trailer.
  logic        tag_valid_1;
  logic [1:0]  tag_kind_1;
  logic [3:0]  tag_slot_1;
  logic        tag_valid_2;
  logic [1:0]  tag_kind_2;
  logic [3:0]  tag_slot_2;
  logic [10:0] tag_fill_2;
  logic [31:0] tag_orbit_2;
  logic [11:0] tag_bunch_2;
  logic [1:0]  tag_window_2;
  logic [5:0]  tag_incomplete_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid_1 <= 1'b0;
      tag_valid_2 <= 1'b0;
    end else begin
      tag_valid_1 <= issue_valid;
      tag_valid_2 <= tag_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    tag_kind_1 <= issue_kind;
    tag_slot_1 <= issue_slot;
    tag_kind_2 <= tag_kind_1;
    tag_slot_2 <= tag_slot_1;
  end

  // Slot fields are selected a stage ahead of the word register, so that
  // the wide selects end in registers
  always_ff @(posedge clk) begin
    tag_fill_2       <= slot_pointer[tag_slot_1] - slot_base[tag_slot_1];
    tag_orbit_2      <= slot_orbit[tag_slot_1];
    tag_bunch_2      <= slot_bunch[tag_slot_1];
    tag_window_2     <= slot_window[tag_slot_1];
    tag_incomplete_2 <= slot_incomplete[tag_slot_1];
  end

  // ==========================================================================
  // Word register after the banks
  // ==========================================================================
  // Header and trailer fields come from the slot table and the event count.
  // The trailer CRC is added on the way out.
  logic [11:0]  event_length;
  logic [15:0]  event_number;
  logic [127:0] header_word;
  logic [127:0] trailer_word;
  logic [127:0] word_data;

  assign event_length = 12'(tag_fill_2) + 12'd2 + 12'(tag_fill_2[0]);

  always_comb begin
    header_word = '0;
    header_word[EVH_EVENT_LSB +: 16]     = event_number;
    header_word[EVH_ORBIT_LSB +: 32]     = tag_orbit_2;
    header_word[EVH_BUNCH_LSB +: 12]     = tag_bunch_2;
    header_word[EVH_WINDOW_LSB +: 2]     = tag_window_2;
    header_word[EVH_LENGTH_LSB +: 12]    = event_length;
    header_word[EVH_INCOMPLETE_LSB +: 6] = tag_incomplete_2;

    trailer_word = '0;
    trailer_word[EVT_EVENT_LSB +: 16]  = event_number;
    trailer_word[EVT_LENGTH_LSB +: 12] = event_length;

    case (tag_kind_2)
      KIND_READ:    word_data = bank_read_data;
      KIND_HEADER:  word_data = header_word;
      KIND_PAD:     word_data = '0;
      default:      word_data = trailer_word;
    endcase
  end

  // Event number, advanced by each trailer
  always_ff @(posedge clk) begin
    if (reset) begin
      event_number <= 16'd0;
    end else if (tag_valid_2 & (tag_kind_2 == KIND_TRAILER)) begin
      event_number <= event_number + 16'd1;
    end
  end

  logic         word_valid;
  logic [1:0]   word_kind;
  logic [3:0]   word_slot;
  logic [127:0] word;
  logic         word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (tag_valid_2),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word      <= word_data;
    word_kind <= tag_kind_2;
    word_slot <= tag_slot_2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= tag_valid_2;
    end
  end

  // ==========================================================================
  // CRC
  // ==========================================================================
  // The data term of each word is registered; the running CRC takes it one
  // cycle later. A trailer in the word register gets the CRC of every word
  // ahead of it, including one still in the data-term register.
  logic        term_valid;
  logic [1:0]  term_kind;
  logic [31:0] data_term;
  logic [31:0] data_term_next;
  logic        term_clk;

  always_comb begin
    for (int target = 0; target < 32; target++) begin
      data_term_next[target] = ^(word & DATA_MASKS[target*128 +: 128]);
    end
  end

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_kind <= word_kind;
    data_term <= data_term_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= word_valid;
    end
  end

  logic        crc_update;
  logic [31:0] crc_state;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic [31:0] crc_current;

  assign crc_update = term_valid & (term_kind != KIND_TRAILER);
  assign crc_base   = (term_kind == KIND_HEADER) ? 32'hFFFF_FFFF : crc_state;

  always_comb begin
    for (int target = 0; target < 32; target++) begin
      crc_next[target] = ^(crc_base & STATE_MASKS[target*32 +: 32]) ^ data_term[target];
    end
  end

  always_ff @(posedge clk) begin
    if (crc_update) begin
      crc_state <= crc_next;
    end
  end

  assign crc_current = crc_update ? crc_next : crc_state;

  logic         is_trailer;
  logic [127:0] out_word;

  assign is_trailer = word_kind == KIND_TRAILER;
  assign out_word   = is_trailer ? {word[127:32], ~crc_current} : word;

  assign release_valid = word_valid & is_trailer;
  assign release_slot  = word_slot;

  // ==========================================================================
  // FIFO entries
  // ==========================================================================
  // Events have an even length, so the header always fills the low half.
  logic         high_half;
  logic [127:0] low_word;
  logic [127:0] high_word;
  logic         low_sop;
  logic         low_clk;
  logic         high_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (word_valid & ~high_half),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (word_valid & high_half),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= out_word;
    low_sop  <= word_kind == KIND_HEADER;
  end

  // The gate opens in reset, so the framing bits take a known value
  always_ff @(posedge high_clk) begin
    high_word <= out_word;
    if (reset) begin
      fifo_sop <= 1'b0;
      fifo_eop <= 1'b0;
    end else begin
      fifo_sop <= low_sop;
      fifo_eop <= is_trailer;
    end
  end

  assign fifo_data = {high_word, low_word};

  always_ff @(posedge clk) begin
    if (reset) begin
      high_half         <= 1'b0;
      fifo_valid        <= 1'b0;
      events_sent_pulse <= 1'b0;
    end else begin
      high_half         <= high_half ^ word_valid;
      fifo_valid        <= word_valid & high_half;
      events_sent_pulse <= word_valid & high_half & is_trailer;
    end
  end

endmodule
