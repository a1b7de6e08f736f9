`timescale 1ns / 1ps

// Outputs of semeru_jtg after both resets, in four states from X
module reset_x_tb;

  localparam real LINE_PERIOD = 12.86;
  localparam real CTRL_PERIOD = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORTS_PER_GROUP = 4;

  logic         line_clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         line_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic [127:0] serdes_data;
  logic [5:0]   serdes_interp;
  logic [15:0]  marker;
  logic [15:0]  scan_out;

  semeru_jtg dut (
    .line_clk     (line_clk),
    .ctrl_clk     (ctrl_clk),
    .line_rst_n   (line_rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .serdes_data  (serdes_data),
    .serdes_interp(serdes_interp),
    .marker       (marker),
    .cfg_in_data  (32'd0),
    .cfg_in_valid (1'b0),
    .cfg_in_ready (cfg_in_ready),
    .cfg_out_data (cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  always #(LINE_PERIOD / 2) line_clk = !line_clk;
  always #(CTRL_PERIOD / 2) ctrl_clk = !ctrl_clk;

  // Resets
  // Both are held for the minimum length in each domain and released
  // together, away from either clock's edges.
  bit line_reset_held = 1'b0;
  bit ctrl_reset_held = 1'b0;
  bit released = 1'b0;
  initial begin
    repeat (RESET_CYCLES) @(posedge line_clk);
    line_reset_held = 1'b1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge ctrl_clk);
    ctrl_reset_held = 1'b1;
  end
  initial begin
    wait (line_reset_held && ctrl_reset_held);
    @(negedge ctrl_clk);
    line_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    released = 1'b1;
    $display("Check: both resets released at %0.2f ns", $realtime);
  end

  // Unknown bits by group
  typedef enum int {CONTROL, SERDES, READ_DATA} group_t;
  localparam int GROUPS = 3;
  localparam string GROUP_NAME [GROUPS] = '{"control outputs", "serdes_data and serdes_interp", "cfg_out_data"};
  int unknown_samples [GROUPS] = '{0, 0, 0};
  int samples [GROUPS] = '{0, 0, 0};
  bit line_done = 1'b0;
  bit ctrl_done = 1'b0;
  bit started_from_x = 1'b0;

  task automatic look(group_t group, string name, bit unknown, string value);
    samples[group]++;
    if (unknown) begin
      if (unknown_samples[group] < REPORTS_PER_GROUP) begin
        $display("Check: %s%s is %s at %0.2f ns", group == READ_DATA ? "" : "FAIL ", name, value, $realtime);
      end
      unknown_samples[group]++;
    end
  endtask

  // A run that does not start from X proves nothing.
  initial begin
    int unknown_bits;
    #1;
    unknown_bits = 0;
    foreach (marker[bit_index]) unknown_bits += $isunknown(marker[bit_index]);
    foreach (serdes_data[bit_index]) unknown_bits += $isunknown(serdes_data[bit_index]);
    foreach (serdes_interp[bit_index]) unknown_bits += $isunknown(serdes_interp[bit_index]);
    unknown_bits += $isunknown(cfg_in_ready) + $isunknown(cfg_out_valid);
    started_from_x = unknown_bits > 0;
    $display("Check: %s%0d of %0d output bits unknown at %0.2f ns, ahead of the first clock edge",
             started_from_x ? "" : "FAIL ", unknown_bits,
             $bits(marker) + $bits(serdes_data) + $bits(serdes_interp) + 2, $realtime);
  end

  // Samples at mid cycle, from a few cycles after the release
  initial begin
    wait (released);
    repeat (SETTLE_CYCLES) @(posedge line_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge line_clk);
      look(CONTROL, "marker", $isunknown(marker), $sformatf("%b", marker));
      look(SERDES, "serdes_data", $isunknown(serdes_data), $sformatf("%b", serdes_data));
      look(SERDES, "serdes_interp", $isunknown(serdes_interp), $sformatf("%b", serdes_interp));
    end
    line_done = 1'b1;
  end
  initial begin
    wait (released);
    repeat (SETTLE_CYCLES) @(posedge ctrl_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge ctrl_clk);
      look(CONTROL, "cfg_in_ready", $isunknown(cfg_in_ready), $sformatf("%b", cfg_in_ready));
      look(CONTROL, "cfg_out_valid", $isunknown(cfg_out_valid), $sformatf("%b", cfg_out_valid));
      look(READ_DATA, "cfg_out_data", $isunknown(cfg_out_data), $sformatf("%b", cfg_out_data));
    end
    ctrl_done = 1'b1;
  end

  // A run that stalls fails.
  initial begin
    #50us;
    $error("Check: FAIL the run did not finish by %0.2f ns", $realtime);
    $finish;
  end

  // Verdict
  // cfg_out_data is only read while cfg_out_valid is high, so unknown bits
  // there are reported and not counted against the design.
  initial begin
    wait (line_done && ctrl_done);
    for (int group = 0; group < GROUPS; group++) begin
      $display("Check: %s%s: %0d of %0d samples with unknown bits, %0d cycles of each clock from %0d after the release",
               unknown_samples[group] && group != READ_DATA ? "FAIL " : "", GROUP_NAME[group],
               unknown_samples[group], samples[group], CHECK_CYCLES, SETTLE_CYCLES);
    end
    if (!started_from_x || unknown_samples[CONTROL] || unknown_samples[SERDES]) begin
      $error("Check: FAIL outputs unknown after reset, or a run that did not start from X");
    end else begin
      $display("Check: every control and SerDes output is known after reset");
    end
    $finish;
  end

endmodule
