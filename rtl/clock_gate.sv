// Integrated clock gate, test enable forces the clock through
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .GATE(enable),
    .SCE (test_enable),
    .CLK (clk),
    .GCLK(gclk)
  );

endmodule
