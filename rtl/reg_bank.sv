// Register bank and host access engine of the line domain.
// We execute the command FIFO's entries in order. Register writes land in the
// shadow set, and a commit copies it into the active set at the next frame
// start while the generator runs, or at once while it is stopped. Memory
// accesses use a bank's port 0 in a cycle that the frame sequencer leaves free.
module reg_bank
  import semeru_pkg::*;
#(
  parameter int TONES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        cmd_valid,
  input  logic [32:0]                 cmd_data,
  output logic                        cmd_ready,
  input  logic                        cmd_linked,
  output logic                        rsp_valid,
  output logic [32:0]                 rsp_data,
  input  logic                        rsp_ready,
  input  logic                        rsp_linked,
  output logic                        gen_run,
  output logic                        gen_clock_enable,
  output logic                        cfg_apply,
  output restart_t                    restart,
  output pointer_cfg_t                pointer_cfg,
  output error_cfg_t                  error_cfg,
  output tone_cfg_t [TONES-1:0]       tone_cfg,
  output profile_cfg_t                profile_cfg,
  input  overlay_counts_t             counts,
  input  logic [31:0]                 clamp_count,
  input  logic                        clamp_event,
  input  logic [31:0]                 frame_count,
  input  logic [9:0]                  pointer_value,
  input  logic [8:0]                  profile_position,
  input  logic                        profile_done,
  input  logic                        profile_playing,
  input  logic                        tb_frame_req,
  input  logic [1:0]                  tb_frame_bank,
  input  logic [8:0]                  tb_frame_addr,
  output logic [31:0]                 tb_frame_rdata,
  output logic [3:0]                  tb_en,
  output logic [3:0]                  tb_we,
  output logic [3:0][8:0]             tb_addr,
  output logic [31:0]                 tb_wdata,
  input  logic [3:0][31:0]            tb_rdata,
  output logic                        prf_en,
  output logic                        prf_we,
  output logic [8:0]                  prf_addr,
  output logic [31:0]                 prf_wdata,
  input  logic [31:0]                 prf_rdata
);

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_INFO = 16'h0001;
  localparam logic [15:0] ADDR_RESET_FLAGS = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_EVENTS = 16'h0004;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_POINTER = 16'h0006;
  localparam logic [15:0] ADDR_GEN_CTRL = 16'h0008;
  localparam logic [15:0] ADDR_COMMIT = 16'h0009;
  localparam logic [15:0] ADDR_PTR_VALUE = 16'h0010;
  localparam logic [15:0] ADDR_PTR_CTRL = 16'h0011;
  localparam logic [15:0] ADDR_PTR_PERIOD = 16'h0012;
  localparam logic [15:0] ADDR_PTR_BURST = 16'h0013;
  localparam logic [15:0] ADDR_PTR_EXTRA = 16'h0014;
  localparam logic [15:0] ADDR_PTR_NDF = 16'h0015;
  localparam logic [15:0] ADDR_B1_ERR = 16'h0020;
  localparam logic [15:0] ADDR_B1_LIMIT = 16'h0021;
  localparam logic [15:0] ADDR_B2_ERR = 16'h0022;
  localparam logic [15:0] ADDR_B2_LIMIT = 16'h0023;
  localparam logic [15:0] ADDR_B3_ERR = 16'h0024;
  localparam logic [15:0] ADDR_B3_LIMIT = 16'h0025;
  localparam logic [15:0] ADDR_BIT_ERR = 16'h0026;
  localparam logic [15:0] ADDR_BIT_LIMIT = 16'h0027;
  localparam logic [15:0] ADDR_B1_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_B2_COUNT = 16'h0031;
  localparam logic [15:0] ADDR_B3_COUNT = 16'h0032;
  localparam logic [15:0] ADDR_BIT_COUNT = 16'h0033;
  localparam logic [15:0] ADDR_INC_COUNT = 16'h0034;
  localparam logic [15:0] ADDR_DEC_COUNT = 16'h0035;
  localparam logic [15:0] ADDR_NDF_COUNT = 16'h0036;
  localparam logic [15:0] ADDR_CLAMP_COUNT = 16'h0037;
  localparam logic [15:0] ADDR_TONE = 16'h0040;
  localparam logic [15:0] ADDR_PRF_CTRL = 16'h0060;
  localparam logic [15:0] ADDR_PRF_FIRST = 16'h0061;
  localparam logic [15:0] ADDR_PRF_LAST = 16'h0062;
  localparam logic [15:0] ADDR_PRF_HOLD_UNIT = 16'h0063;
  localparam logic [15:0] ADDR_PRF_POSITION = 16'h0064;

  localparam logic [31:0] ID_VALUE = 32'h534A_5447;
  localparam logic [9:0] POINTER_MAX = 10'd782;
  localparam logic [13:0] LAST_FRAME_WORD = 14'(FRAME_WORDS - 1);
  localparam logic [4:0] STOP_CYCLES = 5'd16;

  typedef enum logic [1:0] {
    E_IDLE,
    E_WRITE,
    E_READ,
    E_TOKEN
  } engine_t;

  // Shadow and active sets
  pointer_cfg_t          pointer_shadow_q;
  error_cfg_t            error_shadow_q;
  tone_cfg_t [TONES-1:0] tone_shadow_q;
  profile_cfg_t          profile_shadow_q;
  pointer_cfg_t          pointer_active_q;
  error_cfg_t            error_active_q;
  tone_cfg_t [TONES-1:0] tone_active_q;
  profile_cfg_t          profile_active_q;
  restart_t              written_q;
  restart_t              written_now;
  restart_t              restart_q;

  // Generator control
  logic        run_q;
  logic        clock_enable_q;
  logic        warm_q;
  logic        gen_run_q;
  logic [4:0]  stop_count_q;
  logic [13:0] frame_word_q;
  logic        pending_q;
  logic        cfg_apply_q;
  logic [1:0]  reset_flags_q;
  logic        clamp_flag_q;
  logic        link_ok_q;

  // Access engine
  engine_t     state_q;
  logic        memory_q;
  logic [4:0]  bank_q;
  logic [15:0] address_q;
  logic [7:0]  remaining_q;
  logic [4:0]  mem_req_q;
  logic        mem_we_q;
  logic [8:0]  mem_addr_q;
  logic [31:0] mem_wdata_q;
  logic [1:0]  read_pipe_q;
  logic        rsp_valid_q;
  logic [32:0] rsp_data_q;
  logic [1:0]  frame_bank_q;
  logic [1:0]  frame_bank_late_q;

  logic        link_ok;
  logic        link_lost;
  logic        cmd_fire;
  logic        header_entry;
  logic [3:0]  header_opcode;
  logic        reg_write;
  logic [31:0] write_data;
  logic        rsp_free;
  logic        reg_read_step;
  logic        mem_read_issue;
  logic        mem_write_issue;
  logic        token_push;
  logic        step;
  logic [3:0]  frame_hit;
  logic [4:0]  host_grant;
  logic        granted;
  logic [31:0] host_rdata;
  logic [31:0] read_word;
  logic        commit_write;
  logic        apply_now;
  logic        apply_frame;
  logic        apply;
  logic        flags_write;
  logic        events_write;
  logic        shadow_clk;
  logic        active_clk;

  assign link_ok = cmd_linked && rsp_linked;
  assign link_lost = link_ok_q && !link_ok;

  // Template bank and profile ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      frame_hit[b] = tb_frame_req && (tb_frame_bank == 2'(b));
      tb_en[b] = frame_hit[b] || mem_req_q[b];
      tb_we[b] = mem_req_q[b] && mem_we_q && !frame_hit[b];
      tb_addr[b] = frame_hit[b] ? tb_frame_addr : mem_addr_q;
    end
  end

  assign tb_wdata = mem_wdata_q;
  assign prf_en = mem_req_q[4];
  assign prf_we = mem_we_q;
  assign prf_addr = mem_addr_q;
  assign prf_wdata = mem_wdata_q;
  assign host_grant = mem_req_q & ~{1'b0, frame_hit};
  assign granted = |host_grant;
  assign tb_frame_rdata = tb_rdata[frame_bank_late_q];

  always_comb begin
    host_rdata = bank_q[4] ? prf_rdata : '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_q[b]) begin
        host_rdata = tb_rdata[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bank_q <= '0;
      frame_bank_late_q <= '0;
    end else begin
      frame_bank_q <= tb_frame_bank;
      frame_bank_late_q <= frame_bank_q;
    end
  end

  // Entry handshakes
  assign header_entry = cmd_data[32];
  assign header_opcode = cmd_data[31:28];
  assign write_data = cmd_data[31:0];
  assign cmd_ready = link_ok && !pending_q && ((state_q == E_IDLE) || ((state_q == E_WRITE) && (mem_req_q == '0)));
  assign cmd_fire = cmd_valid && cmd_ready;
  assign reg_write = cmd_fire && (state_q == E_WRITE) && !header_entry && !memory_q;
  assign mem_write_issue = cmd_fire && (state_q == E_WRITE) && !header_entry && memory_q;
  assign rsp_free = !rsp_valid_q || rsp_ready;
  assign reg_read_step = link_ok && (state_q == E_READ) && !memory_q && rsp_free;
  assign mem_read_issue = link_ok && (state_q == E_READ) && memory_q && (mem_req_q == '0) && (read_pipe_q == '0) && !rsp_valid_q;
  assign token_push = link_ok && (state_q == E_TOKEN) && rsp_free && !pending_q && (mem_req_q == '0);
  assign step = (cmd_fire && (state_q == E_WRITE) && !header_entry) || reg_read_step || mem_read_issue;
  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_data_q;

  // Engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= E_IDLE;
      memory_q <= 1'b0;
      bank_q <= '0;
      address_q <= '0;
      remaining_q <= '0;
    end else if (!link_ok) begin
      state_q <= E_IDLE;
    end else begin
      case (state_q)
        E_IDLE: begin
          if (cmd_fire && header_entry) begin
            memory_q <= (header_opcode == 4'd3) || (header_opcode == 4'd4);
            bank_q <= ((header_opcode == 4'd3) || (header_opcode == 4'd4)) ? (5'd1 << cmd_data[26:24]) : 5'd0;
            address_q <= cmd_data[15:0];
            remaining_q <= cmd_data[23:16];
            if ((header_opcode == 4'd1) || (header_opcode == 4'd3)) begin
              state_q <= E_WRITE;
            end else if ((header_opcode == 4'd2) || (header_opcode == 4'd4)) begin
              state_q <= E_READ;
            end
          end
        end

        // A header here closes a write packet that timed out
        E_WRITE: begin
          if (cmd_fire && header_entry) begin
            state_q <= E_TOKEN;
          end else if (step && (remaining_q == 8'd0)) begin
            state_q <= E_TOKEN;
          end
        end

        E_READ: begin
          if (step && (remaining_q == 8'd0)) begin
            state_q <= E_IDLE;
          end
        end

        E_TOKEN: begin
          if (token_push) begin
            state_q <= E_IDLE;
          end
        end

        default: begin
          state_q <= E_IDLE;
        end
      endcase

      if (step) begin
        address_q <= address_q + 1'b1;
        remaining_q <= remaining_q - 1'b1;
      end
    end
  end

  // Host memory access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_q <= '0;
      mem_we_q <= 1'b0;
      mem_addr_q <= '0;
      mem_wdata_q <= '0;
    end else if (!link_ok || granted) begin
      mem_req_q <= '0;
      mem_we_q <= 1'b0;
    end else if (mem_write_issue) begin
      mem_req_q <= bank_q;
      mem_we_q <= 1'b1;
      mem_addr_q <= address_q[8:0];
      mem_wdata_q <= write_data;
    end else if (mem_read_issue) begin
      mem_req_q <= bank_q;
      mem_addr_q <= address_q[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
    end else if (!link_ok) begin
      read_pipe_q <= '0;
    end else begin
      read_pipe_q[0] <= granted && !mem_we_q;
      read_pipe_q[1] <= read_pipe_q[0];
    end
  end

  // Response entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_data_q <= '0;
    end else if (!link_ok) begin
      rsp_valid_q <= 1'b0;
    end else if (read_pipe_q[1]) begin
      rsp_valid_q <= 1'b1;
      rsp_data_q <= {1'b0, host_rdata};
    end else if (reg_read_step) begin
      rsp_valid_q <= 1'b1;
      rsp_data_q <= {1'b0, read_word};
    end else if (token_push) begin
      rsp_valid_q <= 1'b1;
      rsp_data_q <= {1'b1, 32'h0};
    end else if (rsp_ready) begin
      rsp_valid_q <= 1'b0;
    end
  end

  // Register read
  always_comb begin
    case (address_q)
      ADDR_ID:            read_word = ID_VALUE;
      ADDR_INFO:          read_word = {28'h0, 4'(TONES)};
      ADDR_RESET_FLAGS:   read_word = {30'h0, reset_flags_q};
      ADDR_STATUS:        read_word = {28'h0, profile_done, profile_playing, pending_q, gen_run_q};
      ADDR_EVENTS:        read_word = {31'h0, clamp_flag_q};
      ADDR_FRAME_COUNT:   read_word = frame_count;
      ADDR_POINTER:       read_word = {22'h0, pointer_value};
      ADDR_GEN_CTRL:      read_word = {31'h0, run_q};
      ADDR_PTR_VALUE:     read_word = {22'h0, pointer_shadow_q.value};
      ADDR_PTR_CTRL:      read_word = {27'h0, pointer_shadow_q.alternate, pointer_shadow_q.decrement, pointer_shadow_q.mode};
      ADDR_PTR_PERIOD:    read_word = {16'h0, pointer_shadow_q.period};
      ADDR_PTR_BURST:     read_word = {pointer_shadow_q.burst_off, pointer_shadow_q.burst_on};
      ADDR_PTR_EXTRA:     read_word = {16'h0, pointer_shadow_q.extra};
      ADDR_PTR_NDF:       read_word = {15'h0, pointer_shadow_q.ndf_request, 6'h0, pointer_shadow_q.ndf_value};
      ADDR_B1_ERR:        read_word = {error_shadow_q.b1.interval, 8'h0, error_shadow_q.b1.mask};
      ADDR_B1_LIMIT:      read_word = {16'h0, error_shadow_q.b1.limit};
      ADDR_B2_ERR:        read_word = {error_shadow_q.b2.interval, 8'h0, error_shadow_q.b2.mask};
      ADDR_B2_LIMIT:      read_word = {16'h0, error_shadow_q.b2.limit};
      ADDR_B3_ERR:        read_word = {error_shadow_q.b3.interval, 8'h0, error_shadow_q.b3.mask};
      ADDR_B3_LIMIT:      read_word = {16'h0, error_shadow_q.b3.limit};
      ADDR_BIT_ERR:       read_word = error_shadow_q.bit_interval;
      ADDR_BIT_LIMIT:     read_word = {16'h0, error_shadow_q.bit_limit};
      ADDR_B1_COUNT:      read_word = counts.b1_errors;
      ADDR_B2_COUNT:      read_word = counts.b2_errors;
      ADDR_B3_COUNT:      read_word = counts.b3_errors;
      ADDR_BIT_COUNT:     read_word = counts.bit_errors;
      ADDR_INC_COUNT:     read_word = counts.increments;
      ADDR_DEC_COUNT:     read_word = counts.decrements;
      ADDR_NDF_COUNT:     read_word = counts.ndf_events;
      ADDR_CLAMP_COUNT:   read_word = clamp_count;
      ADDR_PRF_CTRL:      read_word = {29'h0, profile_shadow_q.pointer_steps, profile_shadow_q.loop, profile_shadow_q.play};
      ADDR_PRF_FIRST:     read_word = {23'h0, profile_shadow_q.first};
      ADDR_PRF_LAST:      read_word = {23'h0, profile_shadow_q.last};
      ADDR_PRF_HOLD_UNIT: read_word = {16'h0, profile_shadow_q.hold_unit};
      ADDR_PRF_POSITION:  read_word = {15'h0, profile_done, 7'h0, profile_position};
      default:            read_word = '0;
    endcase

    for (int t = 0; t < TONES; t++) begin
      if (address_q == ADDR_TONE + 16'(4 * t)) begin
        read_word = tone_shadow_q[t].frequency[31:0];
      end
      if (address_q == ADDR_TONE + 16'(4 * t + 1)) begin
        read_word = {16'h0, tone_shadow_q[t].frequency[47:32]};
      end
      if (address_q == ADDR_TONE + 16'(4 * t + 2)) begin
        read_word = {8'h0, tone_shadow_q[t].amplitude};
      end
      if (address_q == ADDR_TONE + 16'(4 * t + 3)) begin
        read_word = {31'h0, tone_shadow_q[t].enable};
      end
    end
  end

  // Shadow registers
  // Register writes are rare against the line clock, so the shadow set and
  // the active set each sit behind a clock gate, opened by a write and by a
  // commit.
  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(reg_write),
    .test_enable(scan_en),
    .gclk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_shadow_q <= '0;
      error_shadow_q <= '0;
      tone_shadow_q <= '0;
      profile_shadow_q <= '0;
      profile_shadow_q.hold_unit <= 16'd1;
    end else if (reg_write) begin
      case (address_q)
        ADDR_PTR_VALUE: begin
          if (write_data[9:0] <= POINTER_MAX) begin
            pointer_shadow_q.value <= write_data[9:0];
          end
        end
        ADDR_PTR_CTRL: begin
          pointer_shadow_q.mode <= write_data[2:0];
          pointer_shadow_q.decrement <= write_data[3];
          pointer_shadow_q.alternate <= write_data[4];
        end
        ADDR_PTR_PERIOD: pointer_shadow_q.period <= write_data[15:0];
        ADDR_PTR_BURST: begin
          pointer_shadow_q.burst_on <= write_data[15:0];
          pointer_shadow_q.burst_off <= write_data[31:16];
        end
        ADDR_PTR_EXTRA: pointer_shadow_q.extra <= write_data[15:0];
        ADDR_PTR_NDF: begin
          pointer_shadow_q.ndf_value <= write_data[9:0];
          pointer_shadow_q.ndf_request <= write_data[16];
        end
        ADDR_B1_ERR: begin
          error_shadow_q.b1.mask <= write_data[7:0];
          error_shadow_q.b1.interval <= write_data[31:16];
        end
        ADDR_B1_LIMIT: error_shadow_q.b1.limit <= write_data[15:0];
        ADDR_B2_ERR: begin
          error_shadow_q.b2.mask <= write_data[7:0];
          error_shadow_q.b2.interval <= write_data[31:16];
        end
        ADDR_B2_LIMIT: error_shadow_q.b2.limit <= write_data[15:0];
        ADDR_B3_ERR: begin
          error_shadow_q.b3.mask <= write_data[7:0];
          error_shadow_q.b3.interval <= write_data[31:16];
        end
        ADDR_B3_LIMIT: error_shadow_q.b3.limit <= write_data[15:0];
        ADDR_BIT_ERR: error_shadow_q.bit_interval <= write_data;
        ADDR_BIT_LIMIT: error_shadow_q.bit_limit <= write_data[15:0];
        ADDR_PRF_CTRL: begin
          profile_shadow_q.play <= write_data[0];
          profile_shadow_q.loop <= write_data[1];
          profile_shadow_q.pointer_steps <= write_data[2];
        end
        ADDR_PRF_FIRST: profile_shadow_q.first <= write_data[8:0];
        ADDR_PRF_LAST: profile_shadow_q.last <= write_data[8:0];
        ADDR_PRF_HOLD_UNIT: profile_shadow_q.hold_unit <= write_data[15:0];
        default: begin
        end
      endcase

      for (int t = 0; t < TONES; t++) begin
        if (address_q == ADDR_TONE + 16'(4 * t)) begin
          tone_shadow_q[t].frequency[31:0] <= write_data;
        end
        if (address_q == ADDR_TONE + 16'(4 * t + 1)) begin
          tone_shadow_q[t].frequency[47:32] <= write_data[15:0];
        end
        if (address_q == ADDR_TONE + 16'(4 * t + 2)) begin
          tone_shadow_q[t].amplitude <= write_data[23:0];
        end
        if (address_q == ADDR_TONE + 16'(4 * t + 3)) begin
          tone_shadow_q[t].enable <= write_data[0];
        end
      end
    end
  end

  // Groups written since the last commit
  always_comb begin
    written_now.pointer = reg_write && (address_q >= ADDR_PTR_VALUE) && (address_q <= ADDR_PTR_NDF)
                          && !((address_q == ADDR_PTR_VALUE) && (write_data[9:0] > POINTER_MAX));
    written_now.b1 = reg_write && ((address_q == ADDR_B1_ERR) || (address_q == ADDR_B1_LIMIT));
    written_now.b2 = reg_write && ((address_q == ADDR_B2_ERR) || (address_q == ADDR_B2_LIMIT));
    written_now.b3 = reg_write && ((address_q == ADDR_B3_ERR) || (address_q == ADDR_B3_LIMIT));
    written_now.bit_errors = reg_write && ((address_q == ADDR_BIT_ERR) || (address_q == ADDR_BIT_LIMIT));
    written_now.profile = reg_write && (address_q >= ADDR_PRF_CTRL) && (address_q <= ADDR_PRF_HOLD_UNIT);
  end

  // Commit
  // The engine takes no entry while a commit is pending, so no shadow write
  // can meet the copy and the run bit cannot change under it.
  assign commit_write = reg_write && (address_q == ADDR_COMMIT);
  assign apply_now = commit_write && !run_q;
  assign apply_frame = pending_q && gen_run_q && (frame_word_q == LAST_FRAME_WORD);
  assign apply = apply_now || apply_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      written_q <= '0;
      cfg_apply_q <= 1'b0;
      restart_q <= '0;
    end else begin
      pending_q <= (pending_q || (commit_write && run_q)) && !apply_frame;
      written_q <= apply ? '0 : (written_q | written_now);
      cfg_apply_q <= apply_frame;
      restart_q <= apply_frame ? written_q : '0;
    end
  end

  clock_gate u_active_gate (
    .clk(clk),
    .enable(apply),
    .test_enable(scan_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_active_q <= '0;
      error_active_q <= '0;
      tone_active_q <= '0;
      profile_active_q <= '0;
      profile_active_q.hold_unit <= 16'd1;
    end else if (apply) begin
      pointer_active_q <= pointer_shadow_q;
      pointer_active_q.ndf_request <= pointer_shadow_q.ndf_request && (pointer_shadow_q.ndf_value <= POINTER_MAX);
      error_active_q <= error_shadow_q;
      tone_active_q <= tone_shadow_q;
      profile_active_q <= profile_shadow_q;
    end
  end

  assign cfg_apply = cfg_apply_q;
  assign restart = restart_q;
  assign pointer_cfg = pointer_active_q;
  assign error_cfg = error_active_q;
  assign tone_cfg = tone_active_q;
  assign profile_cfg = profile_active_q;

  // Run control
  // The gated clock opens two cycles ahead of gen_run, so every generator
  // unit clears itself before word 0, and stays open 16 cycles after a stop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      clock_enable_q <= 1'b0;
      warm_q <= 1'b0;
      gen_run_q <= 1'b0;
      stop_count_q <= '0;
    end else begin
      if (reg_write && (address_q == ADDR_GEN_CTRL)) begin
        run_q <= write_data[0];
      end
      clock_enable_q <= run_q || gen_run_q || (stop_count_q > 5'd1);
      warm_q <= run_q && clock_enable_q;
      gen_run_q <= run_q && warm_q;
      if (gen_run_q && !run_q) begin
        stop_count_q <= STOP_CYCLES;
      end else if (stop_count_q != '0) begin
        stop_count_q <= stop_count_q - 1'b1;
      end
    end
  end

  assign gen_run = gen_run_q;
  assign gen_clock_enable = clock_enable_q;

  // Frame word from generator start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_word_q <= '0;
    end else if (!gen_run_q || (frame_word_q == LAST_FRAME_WORD)) begin
      frame_word_q <= '0;
    end else begin
      frame_word_q <= frame_word_q + 1'b1;
    end
  end

  // Flag registers, an event wins over a clear
  assign flags_write = reg_write && (address_q == ADDR_RESET_FLAGS);
  assign events_write = reg_write && (address_q == ADDR_EVENTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_flags_q <= 2'b01;
      clamp_flag_q <= 1'b0;
      link_ok_q <= 1'b0;
    end else begin
      link_ok_q <= link_ok;
      reset_flags_q[0] <= reset_flags_q[0] && !(flags_write && write_data[0]);
      reset_flags_q[1] <= link_lost || (reset_flags_q[1] && !(flags_write && write_data[1]));
      clamp_flag_q <= clamp_event || (clamp_flag_q && !(events_write && write_data[0]));
    end
  end

endmodule
