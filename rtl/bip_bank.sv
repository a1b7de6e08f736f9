// BIP-8 accumulators and latched values for 48 slots, four slots per group
module bip_bank (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic update,
  input logic start,
  input logic [3:0] group,
  input logic [31:0] data,
  input logic [3:0] read_group,
  output logic [31:0] read_data
);

  localparam int GROUPS = semeru_pkg::GROUPS;

  logic [GROUPS-1:0][31:0] sum;
  logic [GROUPS-1:0][31:0] value;

  // Accumulate, or latch and restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      value <= '0;
    end else if (clear) begin
      sum <= '0;
      value <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (update && group == 4'(g)) begin
          if (start) begin
            value[g] <= sum[g];
            sum[g] <= data;
          end else begin
            sum[g] <= sum[g] ^ data;
          end
        end
      end
    end
  end

  // Value of one group
  always_comb begin
    read_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (read_group == 4'(g)) begin
        read_data = value[g];
      end
    end
  end

endmodule
