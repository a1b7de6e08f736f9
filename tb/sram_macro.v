// Simulation model of the kit's 512 x 32 dual-port SRAM, with collisions garbled
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [8:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [8:0]  addr1;
  output [31:0] dout1;

  reg [31:0] memory [0:511];

  reg        read0_q;
  reg        write0_q;
  reg [3:0]  mask0_q;
  reg [8:0]  address0_q;
  reg [31:0] data0_q;
  reg [31:0] dout0_q;
  reg        read1_q;
  reg [8:0]  address1_q;
  reg [31:0] dout1_q;

  wire [31:0] bit_mask0 = {{8{mask0_q[3]}}, {8{mask0_q[2]}}, {8{mask0_q[1]}}, {8{mask0_q[0]}}};

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

  // A word unlike both the old and the new data
  function [31:0] garbled(input [31:0] old_word, input [31:0] new_word);
    begin
      garbled = ~old_word;
      if (garbled == new_word) garbled = {old_word[31:1], ~old_word[0]};
    end
  endfunction

  // Port 0
  // Read data holds only until the next rising edge, as in the kit's model.
  // The write is nonblocking so that a port 1 read at the same falling edge
  // sees the old word whichever block the simulator runs first.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      read0_q <= !csb0 && web0;
      write0_q <= !csb0 && !web0;
      mask0_q <= wmask0;
      address0_q <= addr0;
      data0_q <= din0;
      dout0_q <= 32'bx;
    end else begin
      if (write0_q) memory[address0_q] <= (memory[address0_q] & ~bit_mask0) | (data0_q & bit_mask0);
      if (read0_q) dout0_q <= memory[address0_q];
    end
  end

  // Port 1
  // The real macro's result is undefined when port 0 writes the same word in
  // the same cycle. Verilator has no X, so we return a word that is neither
  // the old nor the new data to make any use of it visible.
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      read1_q <= !csb1;
      address1_q <= addr1;
      dout1_q <= 32'bx;
    end else if (read1_q) begin
      if (write0_q && mask0_q != 4'h0 && address0_q == address1_q)
        dout1_q <= garbled(memory[address1_q], (memory[address1_q] & ~bit_mask0) | (data0_q & bit_mask0));
      else
        dout1_q <= memory[address1_q];
    end
  end

endmodule
