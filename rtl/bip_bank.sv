// BIP-8 accumulators and latched values for 48 slots, four slots per group.
// Only one group loads in a cycle, so each group's sums and latched values
// sit behind clock gates of their own.
module bip_bank (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic clear,
  input logic update,
  input logic start,
  input logic [3:0] group,
  input logic [31:0] data,
  input logic [3:0] read_group,
  output logic [31:0] read_data
);

  localparam int GROUPS = semeru_pkg::GROUPS;

  logic [GROUPS-1:0][31:0] value;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        selected;
    logic        sum_clk;
    logic        value_clk;
    logic [31:0] sum_q;
    logic [31:0] value_q;

    assign selected = update && (group == 4'(g));

    // Clock gates
    clock_gate u_sum_gate (
      .clk(clk),
      .enable(clear || selected),
      .test_enable(scan_en),
      .gclk(sum_clk)
    );

    clock_gate u_value_gate (
      .clk(clk),
      .enable(clear || (selected && start)),
      .test_enable(scan_en),
      .gclk(value_clk)
    );

    // Accumulate, or restart with the word
    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q <= '0;
      end else if (clear) begin
        sum_q <= '0;
      end else if (selected) begin
        sum_q <= start ? data : (sum_q ^ data);
      end
    end

    // Latch the finished sum
    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (clear) begin
        value_q <= '0;
      end else if (selected && start) begin
        value_q <= sum_q;
      end
    end

    assign value[g] = value_q;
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
