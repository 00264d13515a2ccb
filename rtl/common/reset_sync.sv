// ============================================================================
// reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic reset
);

  // Assertion and release are both synchronous: no scan flop has an
  // asynchronous reset, so every clock must run while its reset is low.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan: the pin drives the reset directly
  assign reset = test_mode ? ~rst_n_in : ~stage2;

endmodule
