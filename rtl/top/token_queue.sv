// ============================================================================
// token_queue.sv : sixteen-entry first-in first-out queue of trigger tokens
// ============================================================================
module token_queue #(
  parameter int WIDTH = 60,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             full,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;
  logic [POINTER_BITS:0]   count;
  logic                    do_push;
  logic                    do_pop;

  assign full       = (count == (POINTER_BITS + 1)'(DEPTH));
  assign head_valid = (count != '0);
  assign do_push    = push & ~full;
  assign do_pop     = pop & head_valid;

  // ==========================================================================
  // Write pointer, one-hot read pointer and count
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      count         <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (do_push & ~do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop & ~do_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entries, one clock gate each
  // ==========================================================================
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = do_push & (write_pointer == POINTER_BITS'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .reset       (1'b0),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign entries[entry] = entry_data;
  end

  // The head is selected by a one-hot pointer, so that no decoded pointer
  // bit fans out to every entry bit
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (entries[entry] & {WIDTH{read_select[entry]}});
    end
  end

endmodule
