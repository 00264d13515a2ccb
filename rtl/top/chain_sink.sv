// ============================================================================
// chain_sink.sv : chain input register after port 7
// ============================================================================
module chain_sink
  import rod_pkg::READY_COPIES;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [127:0]            chain_data,
  input  logic                    chain_last,
  input  logic                    chain_valid,
  output logic [READY_COPIES-1:0] chain_ready,

  output logic [127:0]            sink_data,
  output logic                    sink_last,
  output logic                    sink_valid,
  input  logic                    sink_ready
);

  // Ready has a latency of one cycle, as on every hop, and open is
  // chain_ready a cycle late. Three entries written in turn take the pins in
  // every open cycle, valid or not, so that the pins drive the data
  // registers without a multiplexer. A capture counts as a word from the
  // next cycle, once its valid bit is in the entry.
  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  logic         open;
  logic         captured;
  logic         arrived;
  logic         pop;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   target;
  logic [1:0]   count;
  logic [1:0]   words;
  logic [1:0]   words_next;
  logic [2:0]   entry_valid;
  logic [2:0][128:0] entry;

  assign arrived = captured & entry_valid[write_pointer];
  assign target  = arrived ? next_entry(write_pointer) : write_pointer;
  assign words   = count + {1'b0, arrived};
  assign pop     = sink_valid & sink_ready;

  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic         entry_clk;
    logic         entry_flag;
    logic [128:0] entry_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (open & (target == 2'(index))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_flag <= chain_valid;
      entry_word <= {chain_last, chain_data};
    end

    assign entry_valid[index] = entry_flag;
    assign entry[index]       = entry_word;
  end

  // Room for one more word after the words held, the open capture and the
  // capture already promised, with no pop counted ahead
  logic [2:0] claimed;

  assign words_next = words - {1'b0, pop};
  assign claimed    = {1'b0, words_next} + {2'b0, open} + {2'b0, chain_ready[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      open          <= 1'b0;
      captured      <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 2'd0;
    end else begin
      open          <= chain_ready[0];
      captured      <= open;
      write_pointer <= target;
      read_pointer  <= pop ? next_entry(read_pointer) : read_pointer;
      count         <= words_next;
    end
  end

  // One register for each copy of ready, each feeding the register that
  // selects a slice of port 7's output register, kept apart in synthesis.
  // Low while the core is in reset.
  for (genvar copy = 0; copy < READY_COPIES; copy++) begin : g_ready
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        chain_ready[copy] <= 1'b0;
      end else begin
        chain_ready[copy] <= claimed <= 3'd2;
      end
    end
  end

  assign sink_valid = words != 2'd0;
  assign {sink_last, sink_data} = entry[read_pointer];

endmodule
