// ============================================================================
// ready_select.sv : ready pin's select at a register's inputs
// ============================================================================
// Kept as a module of its own, so that synthesis leaves the pin on the last
// gate before the register instead of folding it into an enable. ready_n is
// the complement of ready, brought in apart so that each bit is one AND-OR
// gate.
module ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             ready,
  input  logic             ready_n,
  input  logic [WIDTH-1:0] taken,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] selected
);

  assign selected = ({WIDTH{ready}} & taken) | ({WIDTH{ready_n}} & held);

endmodule
