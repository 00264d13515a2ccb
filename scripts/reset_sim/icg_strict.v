// ============================================================================
// icg_strict.v : clock gate model closed on an unknown enable
// ============================================================================
// The local model passes an x edge when its enable is unknown, and Icarus
// takes 0 to x as a rising edge. A register behind such a gate then takes
// its reset value by chance. This model gives no edge at all until the
// enable is known, so only a gate that reset opens lets its registers reset.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
