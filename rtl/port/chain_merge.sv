// ============================================================================
// chain_merge.sv : chain stages and merge of own and upstream records
// ============================================================================
module chain_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [2:0]   port_index,

  input  logic [127:0] up_data,
  input  logic         up_last,
  input  logic         up_valid,
  output logic         up_ready,

  input  logic         own_valid,
  output logic         own_ready,
  input  logic [127:0] own_data,
  input  logic         own_last,

  output logic [127:0] down_data,
  output logic         down_last,
  output logic         down_valid,
  input  logic         down_ready
);

  // ==========================================================================
  // Up stage
  // ==========================================================================
  // Two entries written in turn, so that the pins drive the data
  // registers without a multiplexer.
  logic         up_accept;
  logic         up_write_pointer;
  logic         up_read_pointer;
  logic [1:0]   up_count;
  logic [1:0]   up_count_next;
  logic [128:0] up_entry_data [0:1];
  logic         up_pop;

  assign up_accept = up_valid & up_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_up_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (up_accept & (up_write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    logic [128:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= {up_last, up_data};
    end

    assign up_entry_data[entry] = entry_data;
  end

  always_comb begin
    up_count_next = up_count;
    if (up_accept & ~up_pop) begin
      up_count_next = up_count + 2'd1;
    end else if (~up_accept & up_pop) begin
      up_count_next = up_count - 2'd1;
    end
  end

  // up_ready stays low while the core is in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      up_write_pointer <= 1'b0;
      up_read_pointer  <= 1'b0;
      up_count         <= 2'd0;
      up_ready         <= 1'b0;
    end else begin
      up_write_pointer <= up_write_pointer ^ up_accept;
      up_read_pointer  <= up_read_pointer ^ up_pop;
      up_count         <= up_count_next;
      up_ready         <= up_count_next != 2'd2;
    end
  end

  logic         up_word_valid;
  logic [128:0] up_word;

  assign up_word_valid = up_count != 2'd0;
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
  // Output register at the pins and a skid register behind it. The merge
  // sees only the skid state, and down_ready reaches just the output clock
  // gate and two control flip-flops.
  logic         skid_valid;
  logic [128:0] skid_word;
  logic         output_open;
  logic         skid_clk;
  logic         output_clk;

  assign output_open = ~down_valid | down_ready;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push & ~skid_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= push_word;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_open & (skid_valid | push)),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      down_data <= skid_word[127:0];
    end else begin
      down_data <= push_word[127:0];
    end
  end

  // down_last has a reset value, so no framing output is unknown after reset
  always_ff @(posedge output_clk) begin
    if (reset) begin
      down_last <= 1'b0;
    end else if (skid_valid) begin
      down_last <= skid_word[128];
    end else begin
      down_last <= push_word[128];
    end
  end

  assign stage_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      down_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_open) begin
        down_valid <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

endmodule
