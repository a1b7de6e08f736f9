// Profile playback from port 1 of the PRF memory. A reader walks FIRST to
// LAST at up to one read per cycle and keeps at most four entries fetched or
// in flight ahead of use, and a player four cycles behind stage 0 holds the
// head entry for (h + 1) U words and forms the step or ramp value. On a
// restart the reader fetches the new FIRST entry at once, while the player
// finishes the old playback's last four words from the queue.
module profile_player (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     gen_run,
  input  logic                     cfg_apply,
  input  semeru_pkg::restart_t     restart,
  input  semeru_pkg::profile_cfg_t cfg,
  output logic                     prf_en,
  output logic [8:0]               prf_addr,
  input  logic [31:0]              prf_rdata,
  output logic signed [23:0]       value,
  output logic                     playing,
  output logic [8:0]               position,
  output logic                     done
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic        ramp;
    logic [6:0]  hold;
    logic [23:0] amount;
    logic [8:0]  address;
    logic        last;
  } entry_t;

  logic        running_q;
  logic        restart_now;
  logic [3:1]  restart_q;
  logic        draining;

  // Reader
  logic        reading_q;
  logic [8:0]  next_address_q;
  logic [2:0]  pending_q;
  logic        fetch;
  logic [8:0]  fetch_address;
  logic        fetch_last;
  logic        prf_last_q;
  logic [2:1]  flight_q;
  logic [2:1][8:0] flight_address_q;
  logic [2:1]  flight_last_q;

  // Entry queue, head in slot 0
  entry_t [DEPTH-1:0] queue_q;
  logic [2:0]  count_q;
  logic [2:0]  write_slot;
  entry_t      incoming;
  entry_t      head;
  logic        push;
  logic        pop;
  logic        counted_pop;

  // Player
  logic        play_q;
  logic        loop_q;
  logic [15:0] unit_last_q;
  logic        fresh_q;
  logic        finished_q;
  logic [15:0] unit_count_q;
  logic [6:0]  hold_count_q;
  logic        advancing;
  logic        unit_end;
  logic        entry_end;
  logic [23:0] previous;

  // Restart at generator start and at a commit of the profile group
  assign restart_now = (gen_run && !running_q) || (cfg_apply && restart.profile);

  // The old playback still owns the player for three more cycles
  assign draining = |restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      restart_q <= '0;
    end else if (!gen_run) begin
      running_q <= 1'b0;
      restart_q <= '0;
    end else begin
      running_q <= 1'b1;
      restart_q <= {restart_q[2:1], restart_now};
    end
  end

  // Fetch decision
  assign counted_pop = pop && !draining;
  assign fetch_address = restart_now ? cfg.first : next_address_q;
  assign fetch_last = fetch_address == cfg.last;
  assign fetch = restart_now ? cfg.play : reading_q && (pending_q != 3'(DEPTH) || counted_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      next_address_q <= '0;
      pending_q <= '0;
      prf_en <= 1'b0;
      prf_addr <= '0;
      prf_last_q <= 1'b0;
    end else if (!gen_run) begin
      reading_q <= 1'b0;
      pending_q <= '0;
      prf_en <= 1'b0;
    end else begin
      prf_en <= fetch;
      if (restart_now) begin
        pending_q <= {2'b0, fetch};
      end else begin
        pending_q <= pending_q - {2'b0, counted_pop} + {2'b0, fetch};
      end
      if (fetch) begin
        prf_addr <= fetch_address;
        prf_last_q <= fetch_last;
        next_address_q <= fetch_last ? cfg.first : fetch_address + 9'd1;
        reading_q <= !fetch_last || cfg.loop;
      end else if (restart_now) begin
        reading_q <= 1'b0;
      end
    end
  end

  // Reads in flight, data arrives two cycles after the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_q <= '0;
      flight_address_q <= '0;
      flight_last_q <= '0;
    end else if (!gen_run) begin
      flight_q <= '0;
    end else begin
      flight_q <= {flight_q[1], prf_en};
      flight_address_q <= {flight_address_q[1], prf_addr};
      flight_last_q <= {flight_last_q[1], prf_last_q};
    end
  end

  // Entry queue
  assign push = flight_q[2];
  assign incoming = '{
    ramp:    prf_rdata[31],
    hold:    prf_rdata[30:24],
    amount:  prf_rdata[23:0],
    address: flight_address_q[2],
    last:    flight_last_q[2]
  };
  assign head = queue_q[0];
  assign write_slot = count_q - {2'b0, pop};

  // The first new entry lands in the cycle that the old playback ends, so the
  // queue is cleared to hold that entry alone. The entries change only on a
  // push, a pop or a restart, so they sit behind a clock gate.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(gen_run && (restart_q[3] || push || pop)),
    .test_enable(scan_en),
    .gclk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q <= '0;
    end else if (gen_run && restart_q[3]) begin
      queue_q[0] <= incoming;
    end else if (gen_run) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push && write_slot == 3'(slot)) begin
          queue_q[slot] <= incoming;
        end else if (pop && slot < DEPTH - 1) begin
          queue_q[slot] <= queue_q[slot + 1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (!gen_run) begin
      count_q <= '0;
    end else if (restart_q[3]) begin
      count_q <= {2'b0, push};
    end else begin
      count_q <= count_q + {2'b0, push} - {2'b0, pop};
    end
  end

  // Player, word n in cycle R + n + 4
  assign advancing = play_q && !finished_q;
  assign unit_end = unit_count_q == unit_last_q;
  assign entry_end = unit_end && (hold_count_q == head.hold);
  assign pop = advancing && entry_end;
  assign previous = fresh_q ? 24'd0 : value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_q <= 1'b0;
      loop_q <= 1'b0;
      unit_last_q <= '0;
      fresh_q <= 1'b0;
      finished_q <= 1'b0;
      unit_count_q <= '0;
      hold_count_q <= '0;
    end else if (!gen_run) begin
      play_q <= 1'b0;
      fresh_q <= 1'b0;
      finished_q <= 1'b0;
      unit_count_q <= '0;
      hold_count_q <= '0;
    end else if (restart_q[3]) begin
      play_q <= cfg.play;
      loop_q <= cfg.loop;
      unit_last_q <= (cfg.hold_unit == 16'd0) ? 16'd0 : cfg.hold_unit - 16'd1;
      fresh_q <= 1'b1;
      finished_q <= 1'b0;
      unit_count_q <= '0;
      hold_count_q <= '0;
    end else begin
      fresh_q <= 1'b0;
      if (pop && head.last && !loop_q) begin
        finished_q <= 1'b1;
      end
      if (advancing) begin
        if (!unit_end) begin
          unit_count_q <= unit_count_q + 16'd1;
        end else if (!entry_end) begin
          unit_count_q <= '0;
          hold_count_q <= hold_count_q + 7'd1;
        end else begin
          unit_count_q <= '0;
          hold_count_q <= '0;
        end
      end
    end
  end

  // Value and status for word n in cycle R + n + 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
      playing <= 1'b0;
      done <= 1'b0;
      position <= '0;
    end else if (!gen_run) begin
      value <= '0;
      playing <= 1'b0;
      done <= 1'b0;
      position <= '0;
    end else begin
      playing <= advancing;
      done <= play_q && finished_q;
      if (!play_q) begin
        value <= '0;
      end else if (advancing) begin
        value <= head.ramp ? previous + head.amount : head.amount;
      end
      if (advancing) begin
        position <= head.address;
      end else if (fresh_q) begin
        position <= cfg.first;
      end
    end
  end

  // Queue bounds
  a_head_ready: assert property (@(posedge clk) disable iff (!rst_n)
    gen_run && advancing |-> count_q != 3'd0);
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    gen_run && push && !pop && !restart_q[3] |-> count_q != 3'(DEPTH));

endmodule
