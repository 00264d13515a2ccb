// ============================================================================
// link_input.sv : pin registers of the four links
// ============================================================================
module link_input (
  input  logic         clk,
  input  logic [32:0]  link_0,
  input  logic [32:0]  link_1,
  input  logic [32:0]  link_2,
  input  logic [32:0]  link_3,
  output logic [131:0] words
);

  // Link n occupies bits [33n+32:33n], marker in the top bit of each field
  always_ff @(posedge clk) begin
    words <= {link_3, link_2, link_1, link_0};
  end

endmodule
