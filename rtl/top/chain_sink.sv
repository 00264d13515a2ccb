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

  // Two entries written in turn, so that the pins drive the data registers
  // without a multiplexer
  logic         accept;
  logic         pop;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [1:0][128:0] entry;

  assign accept = chain_valid & chain_ready[0];
  assign pop    = sink_valid & sink_ready;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic         entry_clk;
    logic [128:0] entry_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (write_pointer == 1'(index))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {chain_last, chain_data};
    end

    assign entry[index] = entry_word;
  end

  always_comb begin
    count_next = count;
    if (accept & ~pop) begin
      count_next = count + 2'd1;
    end else if (~accept & pop) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
    end
  end

  // One register for each copy of ready, each selecting a slice of port 7's
  // output register, kept apart in synthesis. Low while the core is in reset.
  for (genvar copy = 0; copy < READY_COPIES; copy++) begin : g_ready
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        chain_ready[copy] <= 1'b0;
      end else begin
        chain_ready[copy] <= count_next != 2'd2;
      end
    end
  end

  assign sink_valid = count != 2'd0;
  assign {sink_last, sink_data} = entry[read_pointer];

endmodule
