// PRBS-31 generator advanced by one 32-bit word
module prbs31_word (
  input logic [30:0] state,
  output logic [31:0] word,
  output logic [30:0] next_state
);

  // Bit k of the history is b[n - 31 + k], so bit 0 is the oldest. The
  // first new bit b[n] goes into word bit 31.
  logic [62:0] bits;

  always_comb begin
    bits = {32'd0, state};
    for (int i = 0; i < 32; i++) begin
      bits[31 + i] = bits[i] ^ bits[i + 3];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      word[31 - i] = bits[31 + i];
    end
  end

  assign next_state = bits[62:32];

endmodule
