`timescale 1ns / 1ps

// Scan shift of the semeru_jtg netlist: a flush and a position code through every chain
module scan_flush_tb;

  localparam real PERIOD = 50.0;
  localparam int REPORTS_PER_CHAIN = 4;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Both clocks run in phase, as the tester drives them in shift.
  semeru_jtg dut (
    .line_clk     (clock),
    .ctrl_clk     (clock),
    .line_rst_n   (1'b1),
    .ctrl_rst_n   (1'b1),
    .serdes_data  (),
    .serdes_interp(),
    .marker       (),
    .cfg_in_data  (32'd0),
    .cfg_in_valid (1'b0),
    .cfg_in_ready (),
    .cfg_out_data (),
    .cfg_out_valid(),
    .cfg_out_ready(1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "chains.svh"

  // Stream of each chain
  // The flush is a lone 1 between zeros, which fixes the chain's delay to the
  // cycle, and then 0011 repeated. Then come as many loads as a position has
  // bits: once load b is in, the flop at position k holds bit b of k, so
  // every flop is seen in its place.
  localparam int CODE_BITS = $clog2(LONGEST_CHAIN);
  localparam int LONE_ONE = 8;
  localparam int FLUSH_LENGTH = 2 * LONE_ONE + 1 + 32;
  localparam int CYCLES = FLUSH_LENGTH + (CODE_BITS + 1) * LONGEST_CHAIN;

  function automatic logic stream_bit(int chain, int index);
    int load;
    int position;
    if (index < 0) begin
      return 1'bx;
    end
    if (index < FLUSH_LENGTH) begin
      if (index <= 2 * LONE_ONE) begin
        return index == LONE_ONE;
      end
      return ((index - 2 * LONE_ONE - 1) % 4) >= 2;
    end
    load = (index - FLUSH_LENGTH) / LONGEST_CHAIN;
    position = LONGEST_CHAIN - 1 - (index - FLUSH_LENGTH) % LONGEST_CHAIN;
    if (load >= CODE_BITS || position >= CHAIN_LENGTH[chain]) begin
      return 1'b0;
    end
    return position[load];
  endfunction

  int output_faults [CHAIN_COUNT];
  int position_faults [CHAIN_COUNT];
  int first_one [CHAIN_COUNT];

  initial begin
    int edges;
    logic expected;
    int faulty_chains;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      output_faults[chain] = 0;
      position_faults[chain] = 0;
      first_one[chain] = -1;
    end

    for (edges = 1; edges <= CYCLES; edges++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream_bit(chain, edges - 1);
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;

      // Scan outputs after this edge
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (first_one[chain] < 0 && scan_out[chain] === 1'b1 && edges > LONE_ONE) begin
          first_one[chain] = edges - LONE_ONE;
        end
        if (edges < CHAIN_LENGTH[chain]) begin
          continue;
        end
        expected = stream_bit(chain, edges - CHAIN_LENGTH[chain]);
        if (scan_out[chain] !== expected) begin
          if (output_faults[chain] < REPORTS_PER_CHAIN) begin
            $display("Check: FAIL chain %0d: scan_out[%0d] is %b after %0d cycles, not %b", chain, chain,
                     scan_out[chain], edges, expected);
          end
          output_faults[chain]++;
        end
      end

      // Flops after each full load
      if (edges > FLUSH_LENGTH && (edges - FLUSH_LENGTH) % LONGEST_CHAIN == 0
          && (edges - FLUSH_LENGTH) / LONGEST_CHAIN <= CODE_BITS) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
            expected = stream_bit(chain, edges - 1 - position);
            if (chain_state[chain][position] !== expected) begin
              if (position_faults[chain] < REPORTS_PER_CHAIN) begin
                $display("Check: FAIL chain %0d: the flop at position %0d holds %b after load %0d, not %b",
                         chain, position, chain_state[chain][position],
                         (edges - FLUSH_LENGTH) / LONGEST_CHAIN - 1, expected);
              end
              position_faults[chain]++;
            end
          end
        end
      end
    end

    faulty_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (output_faults[chain] || position_faults[chain]) begin
        faulty_chains++;
        $display("Check: FAIL chain %0d on %s: %0d flops listed, the lone 1 came out %s, %0d output and %0d position mismatches",
                 chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain],
                 first_one[chain] < 0 ? "never" : $sformatf("after %0d cycles", first_one[chain]),
                 output_faults[chain], position_faults[chain]);
      end else begin
        $display("Check: chain %0d on %s: %0d flops, flushed in %0d cycles, every flop in its listed place",
                 chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], first_one[chain]);
      end
    end
    if (faulty_chains) begin
      $error("Check: FAIL %0d of %0d scan chains", faulty_chains, CHAIN_COUNT);
    end else begin
      $display("Check: %0d scan chains shift in exactly their lengths over %0d cycles", CHAIN_COUNT, CYCLES);
    end
    $finish;
  end

endmodule
