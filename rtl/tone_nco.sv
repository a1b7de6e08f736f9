// One sinusoidal tone of the phase word. A 48-bit accumulator gives the angle,
// and we fold it into the first quadrant, interpolate the quarter-wave table
// and scale by the amplitude over five pipeline stages. Valid bits run beside
// the data, so a tone that is off adds exactly zero, and its own clock gate
// closes once the last valid word has left the pipeline.
module tone_nco (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gen_run,
  input  logic                  scan_en,
  input  semeru_pkg::tone_cfg_t cfg,
  output logic signed [24:0]    contribution,
  output logic                  active
);

  import tone_table_pkg::*;

  logic        tone_clk;
  logic        word_on;
  logic [4:1]  valid_q;

  logic [47:0] accumulator_q;
  logic [17:0] angle;
  logic [15:0] position;
  table_entry_t entry;

  logic [14:0] sample_q;
  logic [7:0]  slope_q;
  logic [7:0]  fraction_q;
  logic [7:0]  interpolation_q;
  logic [14:0] base_q;
  logic [14:0] magnitude_q;
  logic [31:0] partial_low_q;
  logic [30:0] partial_high_q;
  logic [4:1]  negative_q;
  logic [3:1][23:0] amplitude_q;

  logic [39:0] scaled;

  assign word_on = gen_run && cfg.enable;

  // Tone clock runs while a word is on or still in flight
  clock_gate u_tone_gate (
    .clk        (clk),
    .enable     (word_on || (|valid_q) || active),
    .test_enable(scan_en),
    .gclk       (tone_clk)
  );

  // Valid bits
  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (!gen_run) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[3:1], word_on};
    end
  end

  // Stage 0: phase accumulator, zero on the first word the tone is on
  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= '0;
    end else if (word_on) begin
      accumulator_q <= accumulator_q + cfg.frequency;
    end else begin
      accumulator_q <= '0;
    end
  end

  // Stage 1: quadrant fold and table lookup
  assign angle = accumulator_q[47:30];
  assign position = angle[16] ? ~angle[15:0] : angle[15:0];
  assign entry = quarter_wave(position[15:8]);

  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      slope_q <= '0;
      fraction_q <= '0;
    end else begin
      sample_q <= entry.sample;
      slope_q <= entry.slope;
      fraction_q <= position[7:0];
    end
  end

  // Stage 2: interpolation product, floor(D y / 256)
  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolation_q <= '0;
      base_q <= '0;
    end else begin
      interpolation_q <= 8'((16'(slope_q) * 16'(fraction_q)) >> 8);
      base_q <= sample_q;
    end
  end

  // Stage 3: magnitude
  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q <= '0;
    end else begin
      magnitude_q <= base_q + 15'(interpolation_q);
    end
  end

  // Stage 4: amplitude partial products, split on the magnitude
  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low_q <= '0;
      partial_high_q <= '0;
    end else begin
      partial_low_q <= 32'(magnitude_q[7:0]) * 32'(amplitude_q[3]);
      partial_high_q <= 31'(magnitude_q[14:8]) * 31'(amplitude_q[3]);
    end
  end

  // Amplitude and quadrant sign along the pipeline
  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_q <= '0;
      negative_q <= '0;
    end else begin
      amplitude_q <= {amplitude_q[2:1], cfg.amplitude};
      negative_q <= {negative_q[3:1], angle[17]};
    end
  end

  // Stage 5: final sum with the sign folded in. The result is the negated
  // floor of P / 2^15, and we get it as floor((~P + 2^15) / 2^15), with ~P
  // formed as ~low + ~high + 1, so the negation costs no second carry chain.
  assign scaled = (40'(partial_low_q) ^ {40{negative_q[4]}})
                + ({1'b0, partial_high_q, 8'b0} ^ {40{negative_q[4]}})
                + (negative_q[4] ? 40'h0_0000_8001 : 40'h0);

  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      contribution <= '0;
      active <= 1'b0;
    end else if (gen_run && valid_q[4]) begin
      contribution <= scaled[39:15];
      active <= 1'b1;
    end else begin
      contribution <= '0;
      active <= 1'b0;
    end
  end

endmodule
