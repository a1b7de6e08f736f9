// Phase word of each output word: the tones, the profile value and the
// pointer-step value, summed and clamped to 23 bits. A pointer event waits
// with its word tag and enters on the first word whose read point has reached
// the event's word, judged on a 12-bit distance to the previous word's offset.
// That distance is only unambiguous within 2,048 words, so we arm the check
// 1,024 words before the event's word, from where the step is at most 2,047
// words away.
module phase_sum #(
  parameter int TONES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gen_run,
  input  logic                   cfg_apply,
  input  semeru_pkg::restart_t   restart,
  input  logic                   pointer_steps,
  input  logic [TONES-1:0][24:0] tone_contribution,
  input  logic [TONES-1:0]       tone_active,
  input  logic signed [23:0]     profile_value,
  input  logic                   profile_playing,
  input  logic                   ptr_event_valid,
  input  logic                   ptr_event_decrement,
  input  logic [11:0]            ptr_event_word,
  output logic [22:0]            phase,
  output logic [5:0]             phase_flags,
  output logic [31:0]            clamp_count,
  output logic                   clamp_event
);

  localparam int SUM_BITS = 25 + $clog2(TONES + 2);

  // Distance n - 512 - m_ev when n - m_ev = -1024
  localparam logic [11:0] ARM_DISTANCE = 12'hA00;

  logic        running_q;
  logic [5:1]  restart_q;
  logic [5:1]  steps_q;
  logic [11:0] word_q;

  logic        pending_q;
  logic        armed_q;
  logic        decrement_q;
  logic [11:0] distance_q;
  logic [11:0] reach;
  logic        reached;
  logic        step_enter;
  logic [23:0] step_q;
  logic [23:0] step_target;
  logic [23:0] step_now;

  logic signed [SUM_BITS-1:0] total;
  logic        clamped;
  logic [22:0] phase_next;
  logic [2:0]  tones_on;

  // Commit flags and the word index, aligned to stage 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      restart_q <= '0;
      steps_q <= '0;
      word_q <= 12'hFFB;
    end else if (!gen_run) begin
      running_q <= 1'b0;
      restart_q <= '0;
      steps_q <= '0;
      word_q <= 12'hFFB;
    end else begin
      running_q <= 1'b1;
      restart_q <= {restart_q[4:1], cfg_apply && restart.profile};
      steps_q <= {steps_q[4:1], pointer_steps};
      word_q <= word_q + 12'd1;
    end
  end

  // Pending pointer event
  assign reach = distance_q - {{2{phase[22]}}, phase[22:13]};
  assign reached = pending_q && armed_q && !reach[11];
  assign step_enter = reached && steps_q[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      armed_q <= 1'b0;
      decrement_q <= 1'b0;
      distance_q <= '0;
    end else if (!gen_run) begin
      pending_q <= 1'b0;
      armed_q <= 1'b0;
      decrement_q <= 1'b0;
    end else if (ptr_event_valid) begin
      pending_q <= 1'b1;
      armed_q <= 1'b0;
      decrement_q <= ptr_event_decrement;
      distance_q <= word_q - 12'd511 - ptr_event_word;
    end else begin
      distance_q <= distance_q + 12'd1;
      if (reached) begin
        pending_q <= 1'b0;
        armed_q <= 1'b0;
      end else if (pending_q && distance_q == ARM_DISTANCE) begin
        armed_q <= 1'b1;
      end
    end
  end

  // Step value, cleared from the word of a profile restart
  assign step_target = step_q + (decrement_q ? 24'hFF_F800 : 24'h00_0800);

  always_comb begin
    if (restart_q[5]) begin
      step_now = '0;
    end else if (step_enter) begin
      step_now = step_target;
    end else begin
      step_now = step_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else if (!gen_run) begin
      step_q <= '0;
    end else begin
      step_q <= step_now;
    end
  end

  // Sum and clamp
  always_comb begin
    total = SUM_BITS'(profile_value) + SUM_BITS'($signed(step_now));
    for (int tone = 0; tone < TONES; tone++) begin
      total = total + SUM_BITS'($signed(tone_contribution[tone]));
    end
  end

  assign clamped = !(&total[SUM_BITS-1:22]) && (|total[SUM_BITS-1:22]);

  always_comb begin
    if (!clamped) begin
      phase_next = total[22:0];
    end else if (total[SUM_BITS-1]) begin
      phase_next = 23'h40_0000;
    end else begin
      phase_next = 23'h3F_FFFF;
    end
  end

  always_comb begin
    tones_on = '0;
    for (int tone = 0; tone < TONES && tone < 3; tone++) begin
      tones_on[tone] = tone_active[tone];
    end
  end

  // Stage 6 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      phase_flags <= '0;
      clamp_event <= 1'b0;
    end else if (!gen_run) begin
      phase <= '0;
      phase_flags <= '0;
      clamp_event <= 1'b0;
    end else begin
      phase <= phase_next;
      phase_flags <= {step_enter, profile_playing, tones_on, clamped};
      clamp_event <= clamped;
    end
  end

  // Clamp counter, kept while stopped so that the host can read it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_count <= '0;
    end else if (gen_run && !running_q) begin
      clamp_count <= '0;
    end else if (gen_run && clamped) begin
      clamp_count <= clamp_count + 32'd1;
    end
  end

endmodule
