// ============================================================================
// scan_shift_stuck_input_tb.sv : shift check on two short chains
// ============================================================================
`timescale 1ns / 1ps

// Run with +length_0=4 +inverted_0=0 +length_1=3 +inverted_1=1. Both chains
// shift through whatever the inputs do, so the verdict rests on the input
// check alone. Built with -GSHIFT_BITS=0 -GMARGIN=0 the shift has no cycle
// and no input changes. +hold_input=N forces input bit N to 0 on the net
// between the check's drive and the design's pins.
module scan_shift_stuck_input_tb #(
  parameter int SHIFT_BITS = 256,
  parameter int MARGIN     = 64
);

  localparam int CHAINS = 2;
  localparam int INPUTS = 12;

  logic              shift_clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [INPUTS-1:0] functional;
  logic [INPUTS-1:0] design_inputs;

  scan_shift_check #(
    .CHAINS       (CHAINS),
    .INPUTS       (INPUTS),
    .PATTERN_BITS (SHIFT_BITS),
    .MARGIN       (MARGIN)
  ) u_check (
    .clock      (shift_clock),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .functional (functional),
    .observed   (design_inputs)
  );

  // Input pins of the case's design
  assign design_inputs = functional;

  // Chain 0: four flops; chain 1: three flops and an inverter
  logic [3:0] chain_0;
  logic [2:0] chain_1;

  always_ff @(posedge shift_clock) begin
    chain_0 <= {chain_0[2:0], scan_in[0]};
    chain_1 <= {chain_1[1:0], scan_in[1]};
  end

  assign scan_out = {~chain_1[2], chain_0[3]};

  // Held input
  for (genvar bit_index = 0; bit_index < INPUTS; bit_index++) begin : g_hold
    initial begin
      int held;
      if ($value$plusargs("hold_input=%d", held) && (held == bit_index)) begin
        force design_inputs[bit_index] = 1'b0;
      end
    end
  end

endmodule
