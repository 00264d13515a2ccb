// ============================================================================
// event_builder.sv : event assembly in the ring and event readout
// ============================================================================
module event_builder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         admit_valid,
  // Events are numbered in admission order from 0, so the builder keeps
  // only the slot and counts the numbers itself
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  admit_event,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  admit_orbit,
  input  logic [11:0]  admit_bunch,
  input  logic [1:0]   admit_window,

  output logic [4:0]   events_in_builder,
  output logic [11:0]  ring_free_words,
  output logic         events_sent_pulse,
  output logic         slot_mismatch_pulse,

  input  logic [127:0] sink_data,
  input  logic         sink_last,
  input  logic         sink_valid,
  output logic         sink_ready,

  output logic [255:0] fifo_data,
  output logic         fifo_sop,
  output logic         fifo_eop,
  output logic         fifo_valid,
  input  logic         fifo_ready
);

  // Slot table
  logic [15:0][31:0] slot_orbit;
  logic [15:0][11:0] slot_bunch;
  logic [15:0][1:0]  slot_window;
  logic [15:0][10:0] slot_base;
  logic [15:0][10:0] slot_pointer;
  logic [15:0][5:0]  slot_incomplete;
  logic [15:0]       slot_complete;
  logic [15:0]       slot_pad;

  // Writer
  logic         pointer_write_valid;
  logic [3:0]   pointer_write_slot;
  logic [10:0]  pointer_write_value;
  logic         write_valid;
  logic [10:0]  write_address;
  logic [127:0] write_data;
  logic         index_write_valid;
  logic [3:0]   index_write_slot;
  logic [4:0]   index_write_link;
  logic [31:0]  index_write_data;
  logic         record_done_valid;
  logic         record_done_incomplete;

  // Reader
  logic         index_read_valid;
  logic [3:0]   index_read_slot;
  logic [4:0]   index_read_link;
  // Status and frames of an index entry are not needed by the reader
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]  index_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic         read_valid;
  logic [10:0]  read_address;
  logic [127:0] bank_read_data;
  logic         issue_valid;
  logic [1:0]   issue_kind;
  logic [3:0]   issue_slot;
  logic         release_valid;
  logic [3:0]   release_slot;

  event_slots u_slots (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .admit_valid            (admit_valid),
    .admit_slot             (admit_event[3:0]),
    .admit_orbit            (admit_orbit),
    .admit_bunch            (admit_bunch),
    .admit_window           (admit_window),
    .pointer_write_valid    (pointer_write_valid),
    .pointer_write_slot     (pointer_write_slot),
    .pointer_write_value    (pointer_write_value),
    .record_done_valid      (record_done_valid),
    .record_done_slot       (index_write_slot),
    .record_done_incomplete (record_done_incomplete),
    .release_valid          (release_valid),
    .release_slot           (release_slot),
    .slot_orbit             (slot_orbit),
    .slot_bunch             (slot_bunch),
    .slot_window            (slot_window),
    .slot_base              (slot_base),
    .slot_pointer           (slot_pointer),
    .slot_incomplete        (slot_incomplete),
    .slot_complete          (slot_complete),
    .slot_pad               (slot_pad),
    .events_in_builder      (events_in_builder),
    .ring_free_words        (ring_free_words)
  );

  event_writer u_writer (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .sink_data              (sink_data),
    .sink_last              (sink_last),
    .sink_valid             (sink_valid),
    .sink_ready             (sink_ready),
    .slot_pointer           (slot_pointer),
    .pointer_write_valid    (pointer_write_valid),
    .pointer_write_slot     (pointer_write_slot),
    .pointer_write_value    (pointer_write_value),
    .write_valid            (write_valid),
    .write_address          (write_address),
    .write_data             (write_data),
    .index_write_valid      (index_write_valid),
    .index_write_slot       (index_write_slot),
    .index_write_link       (index_write_link),
    .index_write_data       (index_write_data),
    .record_done_valid      (record_done_valid),
    .record_done_incomplete (record_done_incomplete),
    .slot_mismatch_pulse    (slot_mismatch_pulse)
  );

  bank_array u_banks (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_data     (bank_read_data)
  );

  index_array u_index (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (index_write_valid),
    .write_slot  (index_write_slot),
    .write_link  (index_write_link),
    .write_data  (index_write_data),
    .read_valid  (index_read_valid),
    .read_slot   (index_read_slot),
    .read_link   (index_read_link),
    .read_data   (index_read_data)
  );

  event_reader u_reader (
    .clk               (clk),
    .reset             (reset),
    .slot_complete     (slot_complete),
    .slot_pad          (slot_pad),
    .write_valid       (write_valid),
    .write_bank        (write_address[2:0]),
    .index_write_valid (index_write_valid),
    .index_write_ram   (index_write_slot[3]),
    .index_read_valid  (index_read_valid),
    .index_read_slot   (index_read_slot),
    .index_read_link   (index_read_link),
    .index_read_data   (index_read_data[14:0]),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .fifo_ready        (fifo_ready),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_slot        (issue_slot)
  );

  event_packer u_packer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_slot        (issue_slot),
    .bank_read_data    (bank_read_data),
    .slot_orbit        (slot_orbit),
    .slot_bunch        (slot_bunch),
    .slot_window       (slot_window),
    .slot_base         (slot_base),
    .slot_pointer      (slot_pointer),
    .slot_incomplete   (slot_incomplete),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .events_sent_pulse (events_sent_pulse),
    .fifo_data         (fifo_data),
    .fifo_sop          (fifo_sop),
    .fifo_eop          (fifo_eop),
    .fifo_valid        (fifo_valid)
  );

endmodule
