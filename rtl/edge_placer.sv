// Output side of the generator. Line words go into a 1,024-word buffer split
// over EPA (even words) and EPB (odd words), written one word late so that the
// oldest word survives its last read. For output word n we fetch the pair
// (w - 1, w) with w = n - 512 - k, one word from each macro, or from the write
// data flops for the two newest words, then shift the 64-bit window by whole
// bits, oversample it four times and shift it by quarter UI.
module edge_placer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          gen_run,
  input  logic          line_valid,
  input  logic [31:0]   line_word,
  input  logic [22:0]   phase,
  output logic          epa_p0_en,
  output logic          epa_p0_we,
  output logic [8:0]    epa_p0_addr,
  output logic [31:0]   epa_p0_wdata,
  output logic          epa_p1_en,
  output logic [8:0]    epa_p1_addr,
  input  logic [31:0]   epa_p1_rdata,
  output logic          epb_p0_en,
  output logic          epb_p0_we,
  output logic [8:0]    epb_p0_addr,
  output logic [31:0]   epb_p0_wdata,
  output logic          epb_p1_en,
  output logic [8:0]    epb_p1_addr,
  input  logic [31:0]   epb_p1_rdata,
  output logic          out_valid,
  output logic [127:0]  serdes_data,
  output logic [5:0]    serdes_interp
);

  // Shifter slices, each with its own copy of the shift amount
  localparam int BIT_SLICES = 3;
  localparam int BIT_SLICE_WIDTH = 11;
  localparam int QUARTER_SLICES = 8;
  localparam int QUARTER_SLICE_WIDTH = 16;

  logic [10:0] word_q;

  // Write side
  logic        line_valid_q;
  logic [31:0] line_q;
  logic [9:0]  line_index_q;
  logic [31:0] newest_even_q;
  logic [31:0] newest_odd_q;

  // Read addresses
  logic [9:0]  offset;
  logic [9:0]  read_word;
  logic        newest_pair;
  logic        newest_one;
  logic        even_from_flops;
  logic        odd_from_flops;

  // Pipeline, stages 7 to 11
  logic [11:7] valid_q;
  logic [9:7]  odd_q;
  logic [9:7]  even_flops_q;
  logic [9:7]  odd_flops_q;
  logic [4:0]  shift7_q;
  logic [4:0]  shift8_q;
  logic [BIT_SLICES-1:0][4:0] shift9_q;
  logic [1:0]  quarter7_q;
  logic [1:0]  quarter8_q;
  logic [1:0]  quarter9_q;
  logic [QUARTER_SLICES-1:0][1:0] quarter10_q;
  logic [11:7][5:0] code_q;

  logic [31:0] even_word;
  logic [31:0] odd_word;
  logic [63:0] pair;
  logic [32:0] window;
  logic [32:0] window_q;
  logic [127:0] samples;
  logic [127:0] samples_q;

  // Word index at stage 6, and the end of the idle words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= 11'h7FA;
      out_valid <= 1'b0;
    end else if (!gen_run) begin
      word_q <= 11'h7FA;
      out_valid <= 1'b0;
    end else begin
      word_q <= word_q + 11'd1;
      if (word_q == 11'd1023) begin
        out_valid <= 1'b1;
      end
    end
  end

  // Line words, written one word late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
      line_q <= '0;
      line_index_q <= '0;
    end else begin
      line_valid_q <= gen_run && line_valid;
      line_q <= line_word;
      line_index_q <= word_q[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epa_p0_en <= 1'b0;
      epa_p0_addr <= '0;
      epa_p0_wdata <= '0;
      epb_p0_en <= 1'b0;
      epb_p0_addr <= '0;
      epb_p0_wdata <= '0;
    end else begin
      epa_p0_en <= gen_run && line_valid_q && !line_index_q[0];
      epb_p0_en <= gen_run && line_valid_q && line_index_q[0];
      if (line_valid_q && !line_index_q[0]) begin
        epa_p0_addr <= line_index_q[9:1];
        epa_p0_wdata <= line_q;
      end
      if (line_valid_q && line_index_q[0]) begin
        epb_p0_addr <= line_index_q[9:1];
        epb_p0_wdata <= line_q;
      end
    end
  end

  assign epa_p0_we = 1'b1;
  assign epb_p0_we = 1'b1;

  // In cycle R + n + 8 the write data flops of EPA and EPB hold words n - 1
  // and n, one each, which the macros can't return yet, so we copy them for
  // the stage 9 window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_even_q <= '0;
      newest_odd_q <= '0;
    end else begin
      newest_even_q <= epa_p0_wdata;
      newest_odd_q <= epb_p0_wdata;
    end
  end

  // Stage 7: read addresses, shift and code split
  assign offset = phase[22:13];
  assign read_word = (word_q[9:0] - offset) ^ 10'h200;
  assign newest_pair = offset == 10'h200;
  assign newest_one = offset == 10'h201;
  assign even_from_flops = newest_pair || (newest_one && !read_word[0]);
  assign odd_from_flops = newest_pair || (newest_one && read_word[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epa_p1_en <= 1'b0;
      epa_p1_addr <= '0;
      epb_p1_en <= 1'b0;
      epb_p1_addr <= '0;
    end else begin
      epa_p1_en <= gen_run && out_valid && !even_from_flops;
      epb_p1_en <= gen_run && out_valid && !odd_from_flops;
      epa_p1_addr <= read_word[9:1];
      epb_p1_addr <= read_word[0] ? read_word[9:1] : read_word[9:1] - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (!gen_run) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[10:7], out_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q <= '0;
      even_flops_q <= '0;
      odd_flops_q <= '0;
      shift7_q <= '0;
      shift8_q <= '0;
      shift9_q <= '0;
      quarter7_q <= '0;
      quarter8_q <= '0;
      quarter9_q <= '0;
      quarter10_q <= '0;
      code_q <= '0;
    end else begin
      odd_q <= {odd_q[8:7], read_word[0]};
      even_flops_q <= {even_flops_q[8:7], even_from_flops};
      odd_flops_q <= {odd_flops_q[8:7], odd_from_flops};
      shift7_q <= phase[12:8];
      shift8_q <= shift7_q;
      shift9_q <= {BIT_SLICES{shift8_q}};
      quarter7_q <= phase[7:6];
      quarter8_q <= quarter7_q;
      quarter9_q <= quarter8_q;
      quarter10_q <= {QUARTER_SLICES{quarter9_q}};
      code_q <= {code_q[10:7], phase[5:0]};
    end
  end

  // Stage 10: window of words w - 1 (high half) and w, shifted by whole bits
  assign even_word = even_flops_q[9] ? newest_even_q : epa_p1_rdata;
  assign odd_word = odd_flops_q[9] ? newest_odd_q : epb_p1_rdata;
  assign pair = odd_q[9] ? {even_word, odd_word} : {odd_word, even_word};

  always_comb begin
    for (int index = 0; index < 33; index++) begin
      window[index] = pair[6'(index) + 6'(shift9_q[index / BIT_SLICE_WIDTH])];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
    end else begin
      window_q <= window;
    end
  end

  // Stage 11: four samples per bit, delayed by the quarter UI
  always_comb begin
    for (int sample = 0; sample < 128; sample++) begin
      if (quarter10_q[sample / QUARTER_SLICE_WIDTH] > 2'(sample % 4)) begin
        samples[sample] = window_q[32 - sample / 4];
      end else begin
        samples[sample] = window_q[31 - sample / 4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_q <= '0;
    end else begin
      samples_q <= samples;
    end
  end

  // Stage 12: output registers, zero for idle words and while stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serdes_data <= '0;
      serdes_interp <= '0;
    end else if (gen_run && valid_q[11]) begin
      serdes_data <= samples_q;
      serdes_interp <= code_q[11];
    end else begin
      serdes_data <= '0;
      serdes_interp <= '0;
    end
  end

  // Depth check: word n is at stage 6 in cycle R + n + 6, the first valid
  // word is 1024, and its phase reaches the output registers six cycles later
  a_start_index: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(gen_run) |-> word_q == 11'h7FA);
  a_first_valid: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(out_valid) |-> word_q == 11'd1024);
  a_phase_depth: assert property (@(posedge clk) disable iff (!rst_n)
    gen_run && valid_q[11] |=> $past(out_valid, 6) && serdes_interp == $past(phase[5:0], 6));

endmodule
