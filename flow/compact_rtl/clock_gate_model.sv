// Latch model of clock_gate for the sequential proofs
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latch;

  // Bitwise operators, since formalff only recognizes this gate shape
  always_latch if (~clk) enable_latch = enable | test_enable;

  assign gclk = clk & enable_latch;

endmodule
