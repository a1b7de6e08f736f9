// Overlay engine: pointer actions, parity error frames and bit errors. At each
// frame start we decide the frame's action and error flags from the schedule
// state, taking a restart in that same cycle from the new active set. The
// bit-error schedule runs once per word and keeps the distance from the
// current word's first bit to the next bit to invert.
module overlay (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic gen_run,
  input logic cfg_apply,
  input semeru_pkg::restart_t restart,
  input semeru_pkg::pointer_cfg_t pointer_cfg,
  input semeru_pkg::error_cfg_t error_cfg,
  input logic frame_start,
  output semeru_pkg::action_t frame_action,
  output logic [9:0] ndf_value,
  output logic b1_error,
  output logic b2_error,
  output logic b3_error,
  output logic [7:0] b1_mask,
  output logic [7:0] b2_mask,
  output logic [7:0] b3_mask,
  output logic bit_error,
  output logic [4:0] bit_error_position,
  input logic b3_column_error,
  output semeru_pkg::overlay_counts_t counts
);

  import semeru_pkg::*;

  logic running;
  logic starting;
  logic decide;

  assign starting = gen_run & ~running;
  assign decide = gen_run & frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= gen_run;
    end
  end

  // Restarts, valid in a frame start cycle
  logic pointer_restart;
  logic b1_restart;
  logic b2_restart;
  logic b3_restart;
  logic bit_restart;

  assign pointer_restart = starting | (cfg_apply & restart.pointer);
  assign b1_restart = starting | (cfg_apply & restart.b1);
  assign b2_restart = starting | (cfg_apply & restart.b2);
  assign b3_restart = starting | (cfg_apply & restart.b3);
  assign bit_restart = frame_start & (starting | (cfg_apply & restart.bit_errors));

  // Pointer schedule settings
  logic [2:0] mode;
  logic mode_on;
  logic mode_periodic;
  logic ndf_ok;
  logic long_period;
  logic [15:0] period_last;
  logic first_nth;
  logic first_burst_wrap;
  logic [15:0] nth_last;
  logic [16:0] burst_total;

  assign mode = pointer_cfg.mode;
  assign mode_on = (mode != 3'd0) & (mode != 3'd7);
  assign mode_periodic = (mode >= 3'd2) & (mode <= 3'd5);
  assign ndf_ok = pointer_cfg.ndf_request & (pointer_cfg.ndf_value <= 10'(SPE_BYTES - 1));
  assign long_period = pointer_cfg.period >= 16'd8;
  assign period_last = (pointer_cfg.period < 16'd4) ? 16'd3 : pointer_cfg.period - 16'd1;
  assign first_nth = pointer_cfg.extra[15:1] == 15'd0;
  assign first_burst_wrap = ((pointer_cfg.burst_on == 16'd1) & (pointer_cfg.burst_off == 16'd0))
                          | ((pointer_cfg.burst_on == 16'd0) & (pointer_cfg.burst_off == 16'd1));

  // Settings change only in a restart frame, which takes first_nth and
  // first_burst_wrap instead, so these copies may lag by a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nth_last <= '0;
      burst_total <= '0;
    end else begin
      nth_last <= (pointer_cfg.extra == 16'd0) ? 16'd0 : pointer_cfg.extra - 16'd1;
      burst_total <= {1'b0, pointer_cfg.burst_on} + {1'b0, pointer_cfg.burst_off};
    end
  end

  // Pointer schedule state
  logic [2:0] gap;
  logic waiting;
  logic ndf_pending;
  logic slots_on;
  logic [15:0] slot_wait;
  logic odd_slot;
  logic [15:0] nth_count;
  logic [16:0] burst_count;
  logic extra_pending;
  logic [1:0] extra_wait;
  logic extra_decrement;

  // State of this frame after a restart
  logic waiting_now;
  logic ndf_pending_now;
  logic slots_on_now;
  logic odd_slot_now;
  logic extra_pending_now;

  // Next state
  logic [2:0] gap_next;
  logic waiting_next;
  logic ndf_pending_next;
  logic slots_on_next;
  logic [15:0] slot_wait_next;
  logic odd_slot_next;
  logic [15:0] nth_count_next;
  logic [16:0] burst_count_next;
  logic extra_pending_next;
  logic [1:0] extra_wait_next;
  logic extra_decrement_next;

  action_t action;
  logic slot_now;
  logic nth;
  logic burst_hit;
  logic burst_wrap;
  logic slot_decrement;
  logic adjust;

  always_comb begin
    waiting_now = pointer_restart | waiting;
    ndf_pending_now = pointer_restart ? ndf_ok : ndf_pending;
    slots_on_now = ~pointer_restart & slots_on;
    odd_slot_now = ~pointer_restart & odd_slot;
    extra_pending_now = ~pointer_restart & extra_pending;

    waiting_next = waiting_now;
    ndf_pending_next = ndf_pending_now;
    slots_on_next = slots_on_now;
    slot_wait_next = slot_wait;
    odd_slot_next = odd_slot_now;
    nth_count_next = pointer_restart ? 16'd0 : nth_count;
    burst_count_next = pointer_restart ? 17'd0 : burst_count;
    extra_pending_next = extra_pending_now;
    extra_wait_next = extra_wait;
    extra_decrement_next = extra_decrement;
    action = ACTION_NONE;
    slot_now = 1'b0;

    // First frame js, at least 4 frames after the last action
    if (waiting_now && gap[2]) begin
      waiting_next = 1'b0;
      ndf_pending_next = 1'b0;
      if (ndf_pending_now) begin
        action = ACTION_NDF;
        slots_on_next = mode_on;
        slot_wait_next = 16'd3;
      end else begin
        slot_now = mode_on;
      end
    end

    // Regular slots
    if (slots_on_now) begin
      if (slot_wait == 16'd0) begin
        slot_now = 1'b1;
      end else begin
        slot_wait_next = slot_wait - 16'd1;
      end
    end

    // Second adjustment 4 frames after its slot
    if (extra_pending_now) begin
      if (extra_wait == 2'd0) begin
        action = extra_decrement ? ACTION_DEC : ACTION_INC;
        extra_pending_next = 1'b0;
      end else begin
        extra_wait_next = extra_wait - 2'd1;
      end
    end

    // Slot k, counted from 0 at the restart
    if (pointer_restart) begin
      nth = first_nth;
      burst_hit = pointer_cfg.burst_on != 16'd0;
      burst_wrap = first_burst_wrap;
    end else begin
      nth = nth_count == nth_last;
      burst_hit = burst_count < {1'b0, pointer_cfg.burst_on};
      burst_wrap = burst_count + 17'd1 == burst_total;
    end
    slot_decrement = pointer_cfg.decrement ^ (pointer_cfg.alternate & odd_slot_now & mode_periodic);
    adjust = 1'b1;
    if (slot_now) begin
      slots_on_next = mode_periodic;
      slot_wait_next = period_last;
      odd_slot_next = ~odd_slot_now;
      if (nth) begin
        nth_count_next = 16'd0;
      end else begin
        nth_count_next = pointer_restart ? 16'd1 : nth_count + 16'd1;
      end
      if (burst_wrap) begin
        burst_count_next = 17'd0;
      end else begin
        burst_count_next = pointer_restart ? 17'd1 : burst_count + 17'd1;
      end
      case (mode)
        3'd3: begin
          if (nth && long_period) begin
            extra_pending_next = 1'b1;
            extra_wait_next = 2'd3;
            extra_decrement_next = slot_decrement;
          end
        end
        3'd4: adjust = ~nth;
        3'd5: adjust = burst_hit;
        3'd6: begin
          extra_pending_next = 1'b1;
          extra_wait_next = 2'd3;
          extra_decrement_next = ~pointer_cfg.decrement;
        end
        default: adjust = 1'b1;
      endcase
      if (adjust) begin
        action = slot_decrement ? ACTION_DEC : ACTION_INC;
      end
    end

    if (action != ACTION_NONE) begin
      gap_next = 3'd1;
    end else if (gap[2]) begin
      gap_next = 3'd4;
    end else begin
      gap_next = gap + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 3'd4;
      waiting <= 1'b0;
      ndf_pending <= 1'b0;
      slots_on <= 1'b0;
      slot_wait <= '0;
      odd_slot <= 1'b0;
      nth_count <= '0;
      burst_count <= '0;
      extra_pending <= 1'b0;
      extra_wait <= '0;
      extra_decrement <= 1'b0;
      frame_action <= ACTION_NONE;
      ndf_value <= '0;
    end else if (!gen_run) begin
      gap <= 3'd4;
      waiting <= 1'b0;
      ndf_pending <= 1'b0;
      slots_on <= 1'b0;
      slot_wait <= '0;
      odd_slot <= 1'b0;
      nth_count <= '0;
      burst_count <= '0;
      extra_pending <= 1'b0;
      extra_wait <= '0;
      extra_decrement <= 1'b0;
      frame_action <= ACTION_NONE;
      ndf_value <= '0;
    end else if (frame_start) begin
      gap <= gap_next;
      waiting <= waiting_next;
      ndf_pending <= ndf_pending_next;
      slots_on <= slots_on_next;
      slot_wait <= slot_wait_next;
      odd_slot <= odd_slot_next;
      nth_count <= nth_count_next;
      burst_count <= burst_count_next;
      extra_pending <= extra_pending_next;
      extra_wait <= extra_wait_next;
      extra_decrement <= extra_decrement_next;
      frame_action <= action;
      ndf_value <= pointer_cfg.ndf_value;
    end
  end

  // Parity error frames

  error_schedule u_b1 (
    .clk(clk),
    .rst_n(rst_n),
    .gen_run(gen_run),
    .frame_start(frame_start),
    .restart(b1_restart),
    .cfg(error_cfg.b1),
    .error(b1_error),
    .mask(b1_mask)
  );

  error_schedule u_b2 (
    .clk(clk),
    .rst_n(rst_n),
    .gen_run(gen_run),
    .frame_start(frame_start),
    .restart(b2_restart),
    .cfg(error_cfg.b2),
    .error(b2_error),
    .mask(b2_mask)
  );

  error_schedule u_b3 (
    .clk(clk),
    .rst_n(rst_n),
    .gen_run(gen_run),
    .frame_start(frame_start),
    .restart(b3_restart),
    .cfg(error_cfg.b3),
    .error(b3_error),
    .mask(b3_mask)
  );

  // Bit errors at E - 1, 2E - 1, ... from the restart word
  logic [31:0] bit_distance;
  logic [31:0] bit_step;
  logic [15:0] bit_made;
  logic bit_on;
  logic short_interval;
  logic in_word;
  logic bit_reached;
  logic bit_hit;
  logic [4:0] bit_position;
  logic [31:0] bit_distance_next;

  assign bit_on = error_cfg.bit_interval != 32'd0;
  assign short_interval = error_cfg.bit_interval <= 32'd32;
  assign in_word = bit_distance[31:5] == 27'd0;

  always_comb begin
    if (bit_restart) begin
      bit_hit = bit_on & short_interval;
      bit_position = 5'd31;
      bit_distance_next = short_interval ? 32'd31 : error_cfg.bit_interval - 32'd33;
    end else begin
      bit_hit = bit_on & in_word & ~bit_reached;
      bit_position = bit_distance[4:0];
      if (in_word) begin
        bit_distance_next = {27'd0, bit_distance[4:0]} + bit_step;
      end else begin
        bit_distance_next = bit_distance - 32'd32;
      end
    end
  end

  assign bit_reached = (error_cfg.bit_limit != 16'd0) & (bit_made == error_cfg.bit_limit);

  // E - 32 lags the settings by a cycle, which only the restart word would
  // see, and that word takes its own values above.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_step <= '0;
    end else begin
      bit_step <= short_interval ? 32'd0 : error_cfg.bit_interval - 32'd32;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_distance <= '0;
      bit_made <= '0;
      bit_error <= 1'b0;
      bit_error_position <= '0;
    end else if (!gen_run) begin
      bit_distance <= '0;
      bit_made <= '0;
      bit_error <= 1'b0;
      bit_error_position <= '0;
    end else begin
      bit_distance <= bit_distance_next;
      if (bit_restart) begin
        bit_made <= 16'(bit_hit);
      end else if (bit_hit) begin
        bit_made <= bit_made + 16'd1;
      end
      bit_error <= bit_hit;
      bit_error_position <= bit_position;
    end
  end

  // Counters since the generator started, kept while it is stopped
  logic decided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else begin
      decided <= decide;
    end
  end

  logic count_frame;
  logic b1_event;
  logic b2_event;
  logic b3_event;
  logic bit_event;
  logic increment_event;
  logic decrement_event;
  logic ndf_event;

  assign count_frame = gen_run & decided;
  assign b1_event = count_frame & b1_error;
  assign b2_event = count_frame & b2_error;
  assign b3_event = gen_run & b3_column_error;
  assign bit_event = gen_run & bit_error;
  assign increment_event = count_frame & (frame_action == ACTION_INC);
  assign decrement_event = count_frame & (frame_action == ACTION_DEC);
  assign ndf_event = count_frame & (frame_action == ACTION_NDF);

  // Each counter steps only on its event, so each has a clock gate of its
  // own. Events and counters keep the order of the counts' fields, with the
  // B1 errors in the top slice.
  logic [6:0]       count_events;
  logic [6:0][31:0] count_values;

  assign count_events = {b1_event, b2_event, b3_event, bit_event, increment_event, decrement_event, ndf_event};

  for (genvar c = 0; c < 7; c++) begin : g_count
    logic        count_clk;
    logic [31:0] count_q;

    clock_gate u_count_gate (
      .clk(clk),
      .enable(starting || count_events[c]),
      .test_enable(scan_en),
      .gclk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (starting) begin
        count_q <= '0;
      end else if (count_events[c]) begin
        count_q <= count_q + 32'd1;
      end
    end

    assign count_values[c] = count_q;
  end

  assign counts = count_values;

endmodule
