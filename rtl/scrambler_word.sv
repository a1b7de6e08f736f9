// Frame-synchronous scrambler 1 + x^6 + x^7 advanced by one 32-bit word
module scrambler_word (
  input logic [6:0] state,
  output logic [31:0] word,
  output logic [6:0] next_state
);

  // The state holds the next seven output bits, bit 0 first, so the all-ones
  // state at frame word 36 sends 1111111 0000001 0000011 and so on.
  logic [38:0] bits;

  always_comb begin
    bits = {32'd0, state};
    for (int k = 7; k < 39; k++) begin
      bits[k] = bits[k - 6] ^ bits[k - 7];
    end
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      word[31 - k] = bits[k];
    end
  end

  assign next_state = bits[38:32];

endmodule
