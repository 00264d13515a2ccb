// ============================================================================
// clock_gate_cell.v : ICG model, the template of every ICG size
// ============================================================================
// read_liberty leaves out cells described by a statetable, such as the ICG.
// run.sh copies this module under the name of each ICG that a netlist uses.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
