// ============================================================================
// chain_merge.sv : chain stages and merge of own and upstream records
// ============================================================================
module chain_merge
  import rod_pkg::READY_COPIES;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [2:0]              port_index,

  input  logic [127:0]            up_data,
  input  logic                    up_last,
  input  logic                    up_valid,
  output logic [READY_COPIES-1:0] up_ready,

  input  logic                    own_valid,
  output logic                    own_ready,
  input  logic [127:0]            own_data,
  input  logic                    own_last,

  output logic [127:0]            down_data,
  output logic                    down_last,
  output logic                    down_valid,
  input  logic [READY_COPIES-1:0] down_ready
);

  // ==========================================================================
  // Up stage
  // ==========================================================================
  // Ready has a latency of one cycle. up_ready high in one cycle promises to
  // take whatever is on the pins in the next, and up_open is that promise a
  // cycle late. Three entries written in turn take the pins in every open
  // cycle, valid or not, so that no pin reaches a gate before its register.
  // A capture counts as a word from the next cycle, once its valid bit is in
  // the entry.
  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  logic [READY_COPIES-1:0] up_ready_n;
  logic                    up_open;
  logic                    up_captured;
  logic [1:0]              up_write_pointer;
  logic [1:0]              up_read_pointer;
  logic [1:0]              up_count;
  logic                    up_entry_valid [0:2];
  logic [128:0]            up_entry_data [0:2];
  logic                    up_arrived;
  logic [1:0]              up_target;
  logic [1:0]              up_words;
  logic [1:0]              up_words_next;
  logic                    up_pop;

  assign up_arrived = up_captured & up_entry_valid[up_write_pointer];
  assign up_target  = up_arrived ? next_entry(up_write_pointer) : up_write_pointer;
  assign up_words   = up_count + {1'b0, up_arrived};

  for (genvar entry = 0; entry < 3; entry++) begin : g_up_entry
    logic         entry_clk;
    logic         entry_valid;
    logic [128:0] entry_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (up_open & (up_target == 2'(entry))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_valid <= up_valid;
      entry_data  <= {up_last, up_data};
    end

    assign up_entry_valid[entry] = entry_valid;
    assign up_entry_data[entry]  = entry_data;
  end

  // up_ready for the next cycle leaves room for one more word after the
  // words held, the open capture and the capture already promised, each
  // counted as a word whether it brings one or not. No pop is counted
  // ahead. Low while the core is in reset.
  logic [2:0] up_claimed;
  logic       up_full_next;

  assign up_words_next = up_words - {1'b0, up_pop};
  assign up_claimed    = {1'b0, up_words_next} + {2'b0, up_open} + {2'b0, ~up_ready_n[0]};
  assign up_full_next  = up_claimed > 3'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      up_open          <= 1'b0;
      up_captured      <= 1'b0;
      up_write_pointer <= 2'd0;
      up_read_pointer  <= 2'd0;
      up_count         <= 2'd0;
    end else begin
      up_open          <= ~up_ready_n[0];
      up_captured      <= up_open;
      up_write_pointer <= up_target;
      up_read_pointer  <= up_pop ? next_entry(up_read_pointer) : up_read_pointer;
      up_count         <= up_words_next;
    end
  end

  // One register for each ready pin, each of which feeds the register that
  // selects a slice of the upstream port's output register. Kept apart in
  // synthesis. Stored inverted, so that each pin hangs on a flip-flop's QN.
  // Copy 0 also serves this stage.
  for (genvar copy = 0; copy < READY_COPIES; copy++) begin : g_up_ready
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        up_ready_n[copy] <= 1'b1;
      end else begin
        up_ready_n[copy] <= up_full_next;
      end
    end
  end

  assign up_ready = ~up_ready_n;

  logic         up_word_valid;
  logic [128:0] up_word;

  assign up_word_valid = up_words != 2'd0;
  assign up_word       = up_entry_data[up_read_pointer];

  // ==========================================================================
  // Merge
  // ==========================================================================
  // Own queue gets one record, then upstream up to port_index records. The
  // count starts saturated so that the own queue goes first after reset.
  logic       in_record;
  logic       record_from_own;
  logic [2:0] upstream_records;
  logic       stage_ready;

  logic       select_own;
  logic       select_up;
  logic       grant_own;
  logic       grant_up;
  logic       push;
  logic [128:0] push_word;

  always_comb begin
    grant_own = 1'b0;
    grant_up  = 1'b0;
    if (!in_record) begin
      if (own_valid & ((upstream_records >= port_index) | ~up_word_valid)) begin
        grant_own = 1'b1;
      end else if (up_word_valid) begin
        grant_up = 1'b1;
      end
    end
  end

  assign select_own = in_record ? record_from_own : grant_own;
  assign select_up  = in_record ? ~record_from_own : grant_up;

  assign own_ready = stage_ready & select_own;
  assign up_pop    = stage_ready & select_up & up_word_valid;
  assign push      = (own_ready & own_valid) | up_pop;
  assign push_word = select_own ? {own_last, own_data} : up_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_record        <= 1'b0;
      record_from_own  <= 1'b0;
      upstream_records <= 3'd7;
    end else if (push) begin
      in_record <= ~push_word[128];
      if (!in_record) begin
        record_from_own <= grant_own;
        if (grant_own) begin
          upstream_records <= 3'd0;
        end else if (upstream_records != 3'd7) begin
          upstream_records <= upstream_records + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Down stage
  // ==========================================================================
  // The word on the pins moves in a cycle in which down_valid is high and
  // down_ready was high in the cycle before. Each down_ready pin goes
  // straight into a register of its own, which selects one slice of the
  // output register between the next word and the held one. The output
  // register takes the next word when it is empty or its word moves. Copy 0
  // also tells the merge.
  logic [READY_COPIES-1:0] ready_seen;

  for (genvar copy = 0; copy < READY_COPIES; copy++) begin : g_ready_seen
    (* keep *)
    always_ff @(posedge clk) begin
      ready_seen[copy] <= down_ready[copy];
    end
  end

  logic [127:0] down_data_n;
  logic         down_last_n;
  logic         down_valid_n;
  logic         output_clk;
  logic [128:0] held_word_n;
  logic         held_valid_n;

  assign stage_ready = down_valid_n | ready_seen[0];

  // An empty output register takes the next word whatever ready was
  assign held_word_n  = down_valid_n ? ~push_word : {down_last_n, down_data_n};
  assign held_valid_n = down_valid_n & ~push;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (~down_valid_n | push),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clk)
  );

  // Stored inverted, so that every pin hangs on a flip-flop's QN. The reset
  // sets valid and last on both sides of the select, so that no gate follows
  // it. down_last has a reset value, so no framing output is unknown after
  // reset.
  logic [129:0] output_taken_n;
  logic [129:0] output_held_n;
  logic [129:0] output_next_n;

  assign output_taken_n = {reset | ~push, reset | ~push_word[128], ~push_word[127:0]};
  assign output_held_n  = {reset | held_valid_n, reset | held_word_n[128], held_word_n[127:0]};

  localparam int SLICE = (130 + READY_COPIES - 1) / READY_COPIES;

  for (genvar copy = 0; copy < READY_COPIES; copy++) begin : g_ready_slice
    localparam int LOW   = copy * SLICE;
    localparam int WIDTH = (LOW + SLICE > 130) ? 130 - LOW : SLICE;

    ready_select #(
      .WIDTH (WIDTH)
    ) u_ready_select (
      .ready    (ready_seen[copy]),
      .ready_n  (~ready_seen[copy]),
      .taken    (output_taken_n[LOW +: WIDTH]),
      .held     (output_held_n[LOW +: WIDTH]),
      .selected (output_next_n[LOW +: WIDTH])
    );
  end

  always_ff @(posedge output_clk) begin
    {down_valid_n, down_last_n, down_data_n} <= output_next_n;
  end

  assign down_data  = ~down_data_n;
  assign down_last  = ~down_last_n;
  assign down_valid = ~down_valid_n;

endmodule
