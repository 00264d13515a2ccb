// ============================================================================
// event_reader.sv : index prefetch and word issue of complete events
// ============================================================================
module event_reader (
  input  logic              clk,
  input  logic              reset,

  input  logic [15:0]       slot_complete,
  input  logic [15:0]       slot_pad,

  // Writes of the same cycle, which win the bank or index RAM
  input  logic              write_valid,
  input  logic [2:0]        write_bank,
  input  logic              index_write_valid,
  input  logic              index_write_ram,

  output logic              index_read_valid,
  output logic [3:0]        index_read_slot,
  output logic [4:0]        index_read_link,
  input  logic [14:0]       index_read_data,

  output logic              read_valid,
  output logic [10:0]       read_address,

  // Room in the readout FIFO for the words in flight
  input  logic              fifo_ready,

  output logic              issue_valid,
  output logic [1:0]        issue_kind,
  output logic [3:0]        issue_slot
);

  localparam logic [1:0] KIND_READ    = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_PAD     = 2'd2;
  localparam logic [1:0] KIND_TRAILER = 2'd3;

  // ==========================================================================
  // Index fetch
  // ==========================================================================
  // Runs ahead of the issue through the links of complete slots, into a
  // queue of four entries. Reads in flight count against the queue.
  logic [3:0]  fetch_slot;
  logic [4:0]  fetch_link;
  logic        fetch_go;
  logic        fetch_room;
  logic        fetch_pending_1;
  logic        fetch_pending_2;
  logic [2:0]  queue_count;
  logic [2:0]  queue_claimed;
  logic        queue_pop;
  logic        queue_push;

  assign queue_claimed = queue_count + 3'(fetch_pending_1) + 3'(fetch_pending_2);
  assign fetch_room    = queue_claimed < 3'd4;

  assign fetch_go = slot_complete[fetch_slot] & fetch_room &
                    ~(index_write_valid & (index_write_ram == fetch_slot[3]));

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_slot      <= 4'd0;
      fetch_link      <= 5'd0;
      fetch_pending_1 <= 1'b0;
      fetch_pending_2 <= 1'b0;
    end else begin
      if (fetch_go) begin
        fetch_link <= fetch_link + 5'd1;
        if (fetch_link == 5'd31) begin
          fetch_slot <= fetch_slot + 4'd1;
        end
      end
      fetch_pending_1 <= fetch_go;
      fetch_pending_2 <= fetch_pending_1;
    end
  end

  assign index_read_valid = fetch_go;
  assign index_read_slot  = fetch_slot;
  assign index_read_link  = fetch_link;

  // Entry queue: start address and length
  logic [14:0] queue_entry [0:3];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;

  assign queue_push = fetch_pending_2;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write_pointer] <= index_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer  <= 2'd0;
      queue_count         <= 3'd0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 2'(queue_push);
      queue_read_pointer  <= queue_read_pointer + 2'(queue_pop);
      queue_count         <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // ==========================================================================
  // Word issue
  // ==========================================================================
  // One word per cycle: the event header, the words of the 32 records, a pad
  // word when the record words are odd, and the trailer. The record being
  // read is taken straight from the queue head, so records follow each other
  // without a gap.
  typedef enum logic [1:0] {
    STATE_HEADER,
    STATE_RECORDS,
    STATE_PAD,
    STATE_TRAILER
  } state_t;

  state_t      state;
  logic [3:0]  slot;
  logic [4:0]  records_done;
  logic        record_valid;
  logic [10:0] record_address;
  logic [3:0]  record_left;

  logic        head_valid;
  logic [10:0] current_address;
  logic [3:0]  current_left;
  logic        last_word;
  logic        candidate;
  logic [1:0]  candidate_kind;
  logic        bank_busy;
  logic        issue;

  logic pad_needed;

  assign pad_needed = slot_pad[slot];

  assign head_valid      = queue_count != 3'd0;
  assign current_address = record_valid ? record_address : queue_entry[queue_read_pointer][10:0];
  assign current_left    = record_valid ? record_left : queue_entry[queue_read_pointer][14:11];
  assign last_word       = current_left == 4'd1;

  always_comb begin
    case (state)
      STATE_HEADER: begin
        candidate      = slot_complete[slot];
        candidate_kind = KIND_HEADER;
      end
      STATE_RECORDS: begin
        candidate      = record_valid | head_valid;
        candidate_kind = KIND_READ;
      end
      STATE_PAD: begin
        candidate      = 1'b1;
        candidate_kind = KIND_PAD;
      end
      default: begin
        candidate      = 1'b1;
        candidate_kind = KIND_TRAILER;
      end
    endcase
  end

  assign bank_busy = (state == STATE_RECORDS) & write_valid & (write_bank == current_address[2:0]);
  assign issue     = candidate & fifo_ready & ~bank_busy;
  assign queue_pop = issue & (state == STATE_RECORDS) & ~record_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= STATE_HEADER;
      slot         <= 4'd0;
      records_done <= 5'd0;
      record_valid <= 1'b0;
    end else if (issue) begin
      case (state)
        STATE_HEADER: begin
          state        <= STATE_RECORDS;
          records_done <= 5'd0;
        end
        STATE_RECORDS: begin
          record_valid <= ~last_word;
          if (last_word) begin
            records_done <= records_done + 5'd1;
            if ((records_done == 5'd31) & pad_needed) begin
              state <= STATE_PAD;
            end else if (records_done == 5'd31) begin
              state <= STATE_TRAILER;
            end
          end
        end
        STATE_PAD: begin
          state <= STATE_TRAILER;
        end
        default: begin
          state <= STATE_HEADER;
          slot  <= slot + 4'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue & (state == STATE_RECORDS)) begin
      record_address <= current_address + 11'd1;
      record_left    <= current_left - 4'd1;
    end
  end

  assign read_valid   = issue & (state == STATE_RECORDS);
  assign read_address = current_address;

  assign issue_valid = issue;
  assign issue_kind  = candidate_kind;
  assign issue_slot  = slot;

endmodule
