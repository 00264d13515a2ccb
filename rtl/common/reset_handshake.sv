// ============================================================================
// reset_handshake.sv : in-reset flag and acknowledge for one crossing side
// ============================================================================
module reset_handshake (
  input  logic clk,
  input  logic reset,
  input  logic partner_in_reset_async,
  input  logic partner_ack_async,
  output logic in_reset,
  output logic ack,
  output logic partner_in_reset,
  output logic clear_own,
  output logic blocked
);

  logic partner_ack;

  sync_2ff #(.WIDTH(2)) u_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     ({partner_in_reset_async, partner_ack_async}),
    .q     ({partner_in_reset, partner_ack})
  );

  // The flag and the acknowledge are not cleared by this domain's reset:
  // they carry the handshake while the reset is held.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_reset <= 1'b1;
    end else if (partner_ack) begin
      in_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    ack <= partner_in_reset;
  end

  // Own crossing state is cleared once the partner has stopped, and for as
  // long as the partner is in reset
  assign clear_own = (in_reset & partner_ack) | partner_in_reset;

  assign blocked = in_reset | partner_in_reset | ack;

endmodule
