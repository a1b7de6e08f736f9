// Marker bits of each output word, aligned with its SerDes word at the pins
module marker_out (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    gen_run,
  input  logic                    commit_applied,
  input  semeru_pkg::word_flags_t line_flags,
  input  logic                    line_valid,
  input  logic [5:0]              phase_flags,
  input  logic                    out_valid,
  output logic [15:0]             marker
);

  logic [6:1]  commit_q;
  logic [7:0]  word_flags;
  logic [15:0] collected;
  logic [11:7][15:0] delay_q;

  // Stage 6: flags of word n from every source
  assign word_flags = line_valid ? line_flags : '0;
  assign collected = {out_valid, phase_flags, word_flags[7:1], commit_q[6], word_flags[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q <= '0;
      delay_q <= '0;
      marker <= '0;
    end else if (!gen_run) begin
      commit_q <= '0;
      delay_q <= '0;
      marker <= '0;
    end else begin
      commit_q <= {commit_q[5:1], commit_applied};
      delay_q <= {delay_q[10:7], collected};
      marker <= delay_q[11];
    end
  end

endmodule
