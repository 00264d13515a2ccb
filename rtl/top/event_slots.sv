// ============================================================================
// event_slots.sv : event slot table and ring region accounting
// ============================================================================
module event_slots (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                admit_valid,
  input  logic [3:0]          admit_slot,
  input  logic [31:0]         admit_orbit,
  input  logic [11:0]         admit_bunch,
  input  logic [1:0]          admit_window,

  input  logic                pointer_write_valid,
  input  logic [3:0]          pointer_write_slot,
  input  logic [10:0]         pointer_write_value,

  input  logic                record_done_valid,
  input  logic [3:0]          record_done_slot,
  input  logic                record_done_incomplete,

  input  logic                release_valid,
  input  logic [3:0]          release_slot,

  output logic [15:0][31:0]   slot_orbit,
  output logic [15:0][11:0]   slot_bunch,
  output logic [15:0][1:0]    slot_window,
  output logic [15:0][10:0]   slot_base,
  output logic [15:0][10:0]   slot_pointer,
  output logic [15:0][5:0]    slot_incomplete,
  output logic [15:0]         slot_complete,
  output logic [15:0]         slot_pad,

  output logic [4:0]          events_in_builder,
  output logic [11:0]         ring_free_words
);

  import rod_pkg::*;

  logic [10:0] head;
  logic [15:0][5:0] record_count;

  // ==========================================================================
  // Slot table
  // ==========================================================================
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic        admit_here;
    logic        info_clk;
    logic [31:0] orbit;
    logic [11:0] bunch;
    logic [1:0]  window;
    logic [10:0] base;

    assign admit_here = admit_valid & (admit_slot == 4'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (admit_here),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (info_clk)
    );

    // Admission data
    always_ff @(posedge info_clk) begin
      orbit        <= admit_orbit;
      bunch        <= admit_bunch;
      window       <= admit_window;
      base         <= head;
    end

    assign slot_orbit[slot]  = orbit;
    assign slot_bunch[slot]  = bunch;
    assign slot_window[slot] = window;
    assign slot_base[slot]   = base;

    // Write pointer: region base plus the words of the records written so far
    always_ff @(posedge clk) begin
      if (admit_here) begin
        slot_pointer[slot] <= head;
      end else if (pointer_write_valid & (pointer_write_slot == 4'(slot))) begin
        slot_pointer[slot] <= pointer_write_value;
      end
    end

    always_ff @(posedge clk) begin
      if (reset | admit_here) begin
        slot_incomplete[slot] <= 6'd0;
      end else begin
        if (record_done_valid & record_done_incomplete & (record_done_slot == 4'(slot))) begin
          slot_incomplete[slot] <= slot_incomplete[slot] + 6'd1;
        end
      end
    end

    // A slot holds 32 records when bit 5 of its count is set
    always_ff @(posedge clk) begin
      if (reset | (release_valid & (release_slot == 4'(slot)))) begin
        record_count[slot] <= 6'd0;
      end else if (record_done_valid & (record_done_slot == 4'(slot))) begin
        record_count[slot] <= record_count[slot] + 6'd1;
      end
    end

    assign slot_complete[slot] = record_count[slot][5];

    // Record words are odd when base and pointer differ in bit 0
    assign slot_pad[slot] = base[0] ^ slot_pointer[slot][0];
  end

  // ==========================================================================
  // Ring regions
  // ==========================================================================
  logic [8:0]  admit_words;
  logic [8:0]  release_words;
  logic [11:0] free_next;
  logic [4:0]  events_next;

  assign admit_words   = admit_valid ? region_words(admit_window) : 9'd0;
  assign release_words = release_valid ? region_words(slot_window[release_slot]) : 9'd0;

  assign free_next   = ring_free_words - 12'(admit_words) + 12'(release_words);
  assign events_next = events_in_builder + 5'(admit_valid) - 5'(release_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      head              <= 11'd0;
      ring_free_words   <= 12'd2048;
      events_in_builder <= 5'd0;
    end else begin
      if (admit_valid) begin
        head <= head + 11'(admit_words);
      end
      ring_free_words   <= free_next;
      events_in_builder <= events_next;
    end
  end

endmodule
