// 512 x 32 SRAM macro with capture flops on both read ports.
// The macro gives read data after the falling edge of the cycle after the
// access, and we capture it at the next rising edge, so the data is visible
// two cycles after the access and held until the next read. With FORWARD set,
// a port 1 read of the word that port 0 writes in the same cycle returns the
// write data, since the macro's own result is undefined then.
module sram_512x32 #(
  parameter bit FORWARD = 1'b0
) (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        p0_read_q;
  logic        p1_read_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (!p0_en),
    .web0  (!p0_we),
    .wmask0(4'hf),
    .addr0 (p0_addr),
    .din0  (p0_wdata),
    .dout0 (macro_dout0),
    .clk1  (clk),
    .csb1  (!p1_en),
    .addr1 (p1_addr),
    .dout1 (macro_dout1)
  );

  // Reads in flight
  always_ff @(posedge clk) begin
    p0_read_q <= p0_en && !p0_we;
    p1_read_q <= p1_en;
  end

  // Port 0 capture
  always_ff @(posedge clk) begin
    if (p0_read_q) begin
      p0_rdata <= macro_dout0;
    end
  end

  // Port 1 capture
  if (FORWARD) begin : g_forward
    logic        forward_q;
    logic [31:0] forward_data_q;

    always_ff @(posedge clk) begin
      forward_q <= p0_en && p0_we && p1_en && (p0_addr == p1_addr);
      forward_data_q <= p0_wdata;
    end

    always_ff @(posedge clk) begin
      if (p1_read_q) begin
        p1_rdata <= forward_q ? forward_data_q : macro_dout1;
      end
    end
  end else begin : g_direct
    always_ff @(posedge clk) begin
      if (p1_read_q) begin
        p1_rdata <= macro_dout1;
      end
    end
  end

endmodule
