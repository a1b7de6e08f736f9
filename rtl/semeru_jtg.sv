// Semeru-JTG, OC-48 jitter and wander tolerance generator
module semeru_jtg
  import semeru_pkg::*;
#(
  parameter int TONES = 3
) (
  input  logic         line_clk,
  input  logic         ctrl_clk,
  input  logic         line_rst_n,
  input  logic         ctrl_rst_n,
  output logic [127:0] serdes_data,
  output logic [5:0]   serdes_interp,
  output logic [15:0]  marker,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic line_rst_sync_n;
  logic ctrl_rst_sync_n;
  logic gen_clk;
  logic gen_clock_enable;

  // Command and response streams
  logic        cmd_wr_valid;
  logic [32:0] cmd_wr_data;
  logic        cmd_wr_ready;
  logic        cmd_wr_linked;
  logic        cmd_rd_valid;
  logic [32:0] cmd_rd_data;
  logic        cmd_rd_ready;
  logic        cmd_rd_linked;
  logic        rsp_wr_valid;
  logic [32:0] rsp_wr_data;
  logic        rsp_wr_ready;
  logic        rsp_wr_linked;
  logic        rsp_rd_valid;
  logic [32:0] rsp_rd_data;
  logic        rsp_rd_ready;
  logic        rsp_rd_linked;

  // Active configuration
  logic                  gen_run;
  logic                  cfg_apply;
  restart_t              restart;
  pointer_cfg_t          pointer_cfg;
  error_cfg_t            error_cfg;
  tone_cfg_t [TONES-1:0] tone_cfg;
  profile_cfg_t          profile_cfg;

  // Status to the register bank
  overlay_counts_t counts;
  logic [31:0]     clamp_count;
  logic            clamp_event;
  logic [31:0]     frame_count;
  logic [9:0]      pointer_value;
  logic [8:0]      profile_position;
  logic            profile_done;

  // Template banks
  logic             tb_frame_req;
  logic [1:0]       tb_frame_bank;
  logic [8:0]       tb_frame_addr;
  logic [31:0]      tb_frame_rdata;
  logic [3:0]       tb_en;
  logic [3:0]       tb_we;
  logic [3:0][8:0]  tb_addr;
  logic [31:0]      tb_wdata;
  logic [3:0][31:0] tb_rdata;

  // Profile memory
  logic        prf_host_en;
  logic        prf_host_we;
  logic [8:0]  prf_host_addr;
  logic [31:0] prf_host_wdata;
  logic [31:0] prf_host_rdata;
  logic        prf_play_en;
  logic [8:0]  prf_play_addr;
  logic [31:0] prf_play_rdata;

  // Frame path
  logic          frame_start;
  action_t       frame_action;
  logic [9:0]    ndf_value;
  logic          b1_error;
  logic          b2_error;
  logic          b3_error;
  logic [7:0]    b1_mask;
  logic [7:0]    b2_mask;
  logic [7:0]    b3_mask;
  logic          bit_error;
  logic [4:0]    bit_error_position;
  logic          b3_column_error;
  logic          line_valid;
  logic [31:0]   line_word;
  word_flags_t   line_flags;
  logic          ptr_event_valid;
  logic          ptr_event_decrement;
  logic [11:0]   ptr_event_word;

  // Phase path
  logic [TONES-1:0][24:0] tone_contribution;
  logic [TONES-1:0]       tone_active;
  logic signed [23:0]     profile_value;
  logic                   profile_playing;
  logic [22:0]            phase;
  logic [5:0]             phase_flags;
  logic                   out_valid;

  // Line buffer
  logic        epa_p0_en;
  logic        epa_p0_we;
  logic [8:0]  epa_p0_addr;
  logic [31:0] epa_p0_wdata;
  logic        epa_p1_en;
  logic [8:0]  epa_p1_addr;
  logic [31:0] epa_p1_rdata;
  logic        epb_p0_en;
  logic        epb_p0_we;
  logic [8:0]  epb_p0_addr;
  logic [31:0] epb_p0_wdata;
  logic        epb_p1_en;
  logic [8:0]  epb_p1_addr;
  logic [31:0] epb_p1_rdata;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  reset_sync u_line_reset (
    .clk(line_clk),
    .rst_n_raw(line_rst_n),
    .test_mode(test_mode),
    .rst_n(line_rst_sync_n)
  );

  reset_sync u_ctrl_reset (
    .clk(ctrl_clk),
    .rst_n_raw(ctrl_rst_n),
    .test_mode(test_mode),
    .rst_n(ctrl_rst_sync_n)
  );

  clock_gate u_gen_gate (
    .clk(line_clk),
    .enable(gen_clock_enable),
    .test_enable(scan_en),
    .gclk(gen_clk)
  );

  // Control domain
  cfg_port u_cfg_port (
    .clk(ctrl_clk),
    .rst_n(ctrl_rst_sync_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cmd_valid(cmd_wr_valid),
    .cmd_data(cmd_wr_data),
    .cmd_ready(cmd_wr_ready),
    .cmd_linked(cmd_wr_linked),
    .rsp_valid(rsp_rd_valid),
    .rsp_data(rsp_rd_data),
    .rsp_ready(rsp_rd_ready),
    .rsp_linked(rsp_rd_linked)
  );

  // Crossings
  cdc_fifo #(.WIDTH(33)) u_cmd_fifo (
    .scan_en(scan_en),
    .wr_clk(ctrl_clk),
    .wr_rst_n(ctrl_rst_sync_n),
    .wr_valid(cmd_wr_valid),
    .wr_data(cmd_wr_data),
    .wr_ready(cmd_wr_ready),
    .wr_linked(cmd_wr_linked),
    .rd_clk(line_clk),
    .rd_rst_n(line_rst_sync_n),
    .rd_valid(cmd_rd_valid),
    .rd_data(cmd_rd_data),
    .rd_ready(cmd_rd_ready),
    .rd_linked(cmd_rd_linked)
  );

  cdc_fifo #(.WIDTH(33)) u_rsp_fifo (
    .scan_en(scan_en),
    .wr_clk(line_clk),
    .wr_rst_n(line_rst_sync_n),
    .wr_valid(rsp_wr_valid),
    .wr_data(rsp_wr_data),
    .wr_ready(rsp_wr_ready),
    .wr_linked(rsp_wr_linked),
    .rd_clk(ctrl_clk),
    .rd_rst_n(ctrl_rst_sync_n),
    .rd_valid(rsp_rd_valid),
    .rd_data(rsp_rd_data),
    .rd_ready(rsp_rd_ready),
    .rd_linked(rsp_rd_linked)
  );

  // Line domain
  reg_bank #(.TONES(TONES)) u_reg_bank (
    .clk(line_clk),
    .rst_n(line_rst_sync_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_rd_valid),
    .cmd_data(cmd_rd_data),
    .cmd_ready(cmd_rd_ready),
    .cmd_linked(cmd_rd_linked),
    .rsp_valid(rsp_wr_valid),
    .rsp_data(rsp_wr_data),
    .rsp_ready(rsp_wr_ready),
    .rsp_linked(rsp_wr_linked),
    .gen_run(gen_run),
    .gen_clock_enable(gen_clock_enable),
    .cfg_apply(cfg_apply),
    .restart(restart),
    .pointer_cfg(pointer_cfg),
    .error_cfg(error_cfg),
    .tone_cfg(tone_cfg),
    .profile_cfg(profile_cfg),
    .counts(counts),
    .clamp_count(clamp_count),
    .clamp_event(clamp_event),
    .frame_count(frame_count),
    .pointer_value(pointer_value),
    .profile_position(profile_position),
    .profile_done(profile_done),
    .profile_playing(profile_playing),
    .tb_frame_req(tb_frame_req),
    .tb_frame_bank(tb_frame_bank),
    .tb_frame_addr(tb_frame_addr),
    .tb_frame_rdata(tb_frame_rdata),
    .tb_en(tb_en),
    .tb_we(tb_we),
    .tb_addr(tb_addr),
    .tb_wdata(tb_wdata),
    .tb_rdata(tb_rdata),
    .prf_en(prf_host_en),
    .prf_we(prf_host_we),
    .prf_addr(prf_host_addr),
    .prf_wdata(prf_host_wdata),
    .prf_rdata(prf_host_rdata)
  );

  // Generator, on the gated clock
  frame_seq u_frame_seq (
    .clk(gen_clk),
    .rst_n(line_rst_sync_n),
    .scan_en(scan_en),
    .gen_run(gen_run),
    .pointer_cfg(pointer_cfg),
    .frame_start(frame_start),
    .frame_action(frame_action),
    .ndf_value(ndf_value),
    .b1_error(b1_error),
    .b2_error(b2_error),
    .b3_error(b3_error),
    .b1_mask(b1_mask),
    .b2_mask(b2_mask),
    .b3_mask(b3_mask),
    .bit_error(bit_error),
    .bit_error_position(bit_error_position),
    .b3_column_error(b3_column_error),
    .tb_req(tb_frame_req),
    .tb_bank(tb_frame_bank),
    .tb_addr(tb_frame_addr),
    .tb_rdata(tb_frame_rdata),
    .line_valid(line_valid),
    .line_word(line_word),
    .line_flags(line_flags),
    .ptr_event_valid(ptr_event_valid),
    .ptr_event_decrement(ptr_event_decrement),
    .ptr_event_word(ptr_event_word),
    .frame_count(frame_count),
    .pointer_value(pointer_value)
  );

  overlay u_overlay (
    .clk(gen_clk),
    .rst_n(line_rst_sync_n),
    .scan_en(scan_en),
    .gen_run(gen_run),
    .cfg_apply(cfg_apply),
    .restart(restart),
    .pointer_cfg(pointer_cfg),
    .error_cfg(error_cfg),
    .frame_start(frame_start),
    .frame_action(frame_action),
    .ndf_value(ndf_value),
    .b1_error(b1_error),
    .b2_error(b2_error),
    .b3_error(b3_error),
    .b1_mask(b1_mask),
    .b2_mask(b2_mask),
    .b3_mask(b3_mask),
    .bit_error(bit_error),
    .bit_error_position(bit_error_position),
    .b3_column_error(b3_column_error),
    .counts(counts)
  );

  for (genvar t = 0; t < TONES; t++) begin : g_tone
    tone_nco u_tone_nco (
      .clk(gen_clk),
      .rst_n(line_rst_sync_n),
      .gen_run(gen_run),
      .scan_en(scan_en),
      .cfg(tone_cfg[t]),
      .contribution(tone_contribution[t]),
      .active(tone_active[t])
    );
  end

  profile_player u_profile_player (
    .clk(gen_clk),
    .rst_n(line_rst_sync_n),
    .scan_en(scan_en),
    .gen_run(gen_run),
    .cfg_apply(cfg_apply),
    .restart(restart),
    .cfg(profile_cfg),
    .prf_en(prf_play_en),
    .prf_addr(prf_play_addr),
    .prf_rdata(prf_play_rdata),
    .value(profile_value),
    .playing(profile_playing),
    .position(profile_position),
    .done(profile_done)
  );

  phase_sum #(.TONES(TONES)) u_phase_sum (
    .clk(gen_clk),
    .rst_n(line_rst_sync_n),
    .gen_run(gen_run),
    .cfg_apply(cfg_apply),
    .restart(restart),
    .pointer_steps(profile_cfg.pointer_steps),
    .tone_contribution(tone_contribution),
    .tone_active(tone_active),
    .profile_value(profile_value),
    .profile_playing(profile_playing),
    .ptr_event_valid(ptr_event_valid),
    .ptr_event_decrement(ptr_event_decrement),
    .ptr_event_word(ptr_event_word),
    .phase(phase),
    .phase_flags(phase_flags),
    .clamp_count(clamp_count),
    .clamp_event(clamp_event)
  );

  edge_placer u_edge_placer (
    .clk(gen_clk),
    .rst_n(line_rst_sync_n),
    .gen_run(gen_run),
    .line_valid(line_valid),
    .line_word(line_word),
    .phase(phase),
    .epa_p0_en(epa_p0_en),
    .epa_p0_we(epa_p0_we),
    .epa_p0_addr(epa_p0_addr),
    .epa_p0_wdata(epa_p0_wdata),
    .epa_p1_en(epa_p1_en),
    .epa_p1_addr(epa_p1_addr),
    .epa_p1_rdata(epa_p1_rdata),
    .epb_p0_en(epb_p0_en),
    .epb_p0_we(epb_p0_we),
    .epb_p0_addr(epb_p0_addr),
    .epb_p0_wdata(epb_p0_wdata),
    .epb_p1_en(epb_p1_en),
    .epb_p1_addr(epb_p1_addr),
    .epb_p1_rdata(epb_p1_rdata),
    .out_valid(out_valid),
    .serdes_data(serdes_data),
    .serdes_interp(serdes_interp)
  );

  marker_out u_marker_out (
    .clk(gen_clk),
    .rst_n(line_rst_sync_n),
    .gen_run(gen_run),
    .commit_applied(cfg_apply),
    .line_flags(line_flags),
    .line_valid(line_valid),
    .phase_flags(phase_flags),
    .out_valid(out_valid),
    .marker(marker)
  );

  // Template banks, port 1 unused
  sram_512x32 u_tb0 (
    .clk(line_clk),
    .p0_en(tb_en[0]),
    .p0_we(tb_we[0]),
    .p0_addr(tb_addr[0]),
    .p0_wdata(tb_wdata),
    .p0_rdata(tb_rdata[0]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  sram_512x32 u_tb1 (
    .clk(line_clk),
    .p0_en(tb_en[1]),
    .p0_we(tb_we[1]),
    .p0_addr(tb_addr[1]),
    .p0_wdata(tb_wdata),
    .p0_rdata(tb_rdata[1]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  sram_512x32 u_tb2 (
    .clk(line_clk),
    .p0_en(tb_en[2]),
    .p0_we(tb_we[2]),
    .p0_addr(tb_addr[2]),
    .p0_wdata(tb_wdata),
    .p0_rdata(tb_rdata[2]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  sram_512x32 u_tb3 (
    .clk(line_clk),
    .p0_en(tb_en[3]),
    .p0_we(tb_we[3]),
    .p0_addr(tb_addr[3]),
    .p0_wdata(tb_wdata),
    .p0_rdata(tb_rdata[3]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  // Line buffer, even and odd words
  sram_512x32 u_epa (
    .clk(line_clk),
    .p0_en(epa_p0_en),
    .p0_we(epa_p0_we),
    .p0_addr(epa_p0_addr),
    .p0_wdata(epa_p0_wdata),
    .p0_rdata(),
    .p1_en(epa_p1_en),
    .p1_addr(epa_p1_addr),
    .p1_rdata(epa_p1_rdata)
  );

  sram_512x32 u_epb (
    .clk(line_clk),
    .p0_en(epb_p0_en),
    .p0_we(epb_p0_we),
    .p0_addr(epb_p0_addr),
    .p0_wdata(epb_p0_wdata),
    .p0_rdata(),
    .p1_en(epb_p1_en),
    .p1_addr(epb_p1_addr),
    .p1_rdata(epb_p1_rdata)
  );

  // Profile memory, host on port 0 and playback on port 1
  sram_512x32 #(.FORWARD(1'b1)) u_prf (
    .clk(line_clk),
    .p0_en(prf_host_en),
    .p0_we(prf_host_we),
    .p0_addr(prf_host_addr),
    .p0_wdata(prf_host_wdata),
    .p0_rdata(prf_host_rdata),
    .p1_en(prf_play_en),
    .p1_addr(prf_play_addr),
    .p1_rdata(prf_play_rdata)
  );

endmodule
