// ============================================================================
// event_writer.sv : record writer into the ring and the index
// ============================================================================
module event_writer (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [127:0]      sink_data,
  input  logic              sink_last,
  input  logic              sink_valid,
  output logic              sink_ready,

  input  logic [15:0][10:0] slot_pointer,

  output logic              pointer_write_valid,
  output logic [3:0]        pointer_write_slot,
  output logic [10:0]       pointer_write_value,

  output logic              write_valid,
  output logic [10:0]       write_address,
  output logic [127:0]      write_data,

  output logic              index_write_valid,
  output logic [3:0]        index_write_slot,
  output logic [4:0]        index_write_link,
  output logic [31:0]       index_write_data,

  output logic              record_done_valid,
  output logic              record_done_incomplete,
  output logic              slot_mismatch_pulse
);

  import rod_pkg::*;

  // ==========================================================================
  // Input: slot from the per-link record count
  // ==========================================================================
  // The count is advanced at the header, so the next record of the link
  // already sees the new value.
  logic        accept;
  logic        in_record;
  logic        header;
  logic [4:0]  link;
  logic [3:0]  link_slot;
  logic [3:0]  link_count [0:31];

  assign accept = sink_valid & sink_ready;
  assign header = ~in_record;
  assign link   = sink_data[HDR_PORT_LSB+2:HDR_LINK_LSB];

  assign link_slot = link_count[link];

  always_ff @(posedge clk) begin
    if (reset) begin
      sink_ready <= 1'b0;
      in_record  <= 1'b0;
    end else begin
      sink_ready <= 1'b1;
      if (accept) begin
        in_record <= ~sink_last;
      end
    end
  end

  for (genvar index = 0; index < 32; index++) begin : g_link_count
    always_ff @(posedge clk) begin
      if (reset) begin
        link_count[index] <= 4'd0;
      end else if (accept & header & (link == 5'(index))) begin
        link_count[index] <= link_count[index] + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Stage B: ring address
  // ==========================================================================
  logic         b_valid;
  logic         b_header;
  logic         b_last;
  logic [127:0] b_data;
  logic         b_clk;

  // Record context, loaded with the header
  logic [3:0]   b_slot;
  logic [4:0]   b_link;
  logic [2:0]   b_status;
  logic [2:0]   b_frames;
  logic         b_mismatch;

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_data <= sink_data;
    b_last <= sink_last;
    b_header <= header;
    if (header) begin
      b_slot     <= link_slot;
      b_link     <= link;
      b_status   <= sink_data[HDR_STATUS_LSB+2:HDR_STATUS_LSB];
      b_frames   <= sink_data[HDR_FRAMES_LSB+2:HDR_FRAMES_LSB];
      b_mismatch <= sink_data[HDR_EVENT_LSB+3:HDR_EVENT_LSB] != link_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= accept;
    end
  end

  // A trailer writes the slot pointer back in the cycle before the next
  // header can read it, so records of one slot need no bypass
  logic [10:0] address;
  logic [10:0] address_next;
  logic [10:0] next_address;
  logic [3:0]  words;
  logic [3:0]  word_count;

  assign address      = b_header ? slot_pointer[b_slot] : next_address;
  assign address_next = address + 11'd1;
  assign words        = b_header ? 4'd1 : word_count + 4'd1;

  always_ff @(posedge clk) begin
    if (b_valid) begin
      next_address <= address_next;
      word_count   <= words;
    end
  end

  assign pointer_write_valid = b_valid & b_last;
  assign pointer_write_slot  = b_slot;
  assign pointer_write_value = address_next;

  // ==========================================================================
  // Stage C: bank write and index entry
  // ==========================================================================
  logic         c_valid;
  logic         c_header;
  logic         c_last;
  logic [127:0] c_data;
  logic [10:0]  c_address;
  logic [3:0]   c_words;
  logic [3:0]   c_slot;
  logic [4:0]   c_link;
  logic [2:0]   c_status;
  logic [2:0]   c_frames;
  logic         c_mismatch;
  logic         c_clk;

  clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_data     <= b_data;
    c_header   <= b_header;
    c_last     <= b_last;
    c_address  <= address;
    c_words    <= words;
    c_slot     <= b_slot;
    c_link     <= b_link;
    c_status   <= b_status;
    c_frames   <= b_frames;
    c_mismatch <= b_mismatch;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  logic [10:0] record_start;
  logic [10:0] start;

  always_ff @(posedge clk) begin
    if (c_valid & c_header) begin
      record_start <= c_address;
    end
  end

  assign start = c_header ? c_address : record_start;

  assign write_valid   = c_valid;
  assign write_address = c_address;
  assign write_data    = c_data;

  assign index_write_valid = c_valid & c_last;
  assign index_write_slot  = c_slot;
  assign index_write_link  = c_link;
  assign index_write_data  = {11'd0, c_frames, c_status, c_words, start};

  assign record_done_valid      = index_write_valid;
  assign record_done_incomplete = c_status != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_mismatch_pulse <= 1'b0;
    end else begin
      slot_mismatch_pulse <= c_valid & c_header & c_mismatch;
    end
  end

endmodule
