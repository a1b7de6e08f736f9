// Reset synchronizer, assertion and release on the clock
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n
);

  // The stages have no reset of their own, so assertion also waits for two
  // edges and every flop in the domain sees its reset change just after one.
  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= rst_n_raw;
    stage_q[1] <= stage_q[0];
  end

  // Tester drives the reset directly
  assign rst_n = test_mode ? rst_n_raw : stage_q[1];

endmodule
