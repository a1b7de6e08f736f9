// Packet parser of the configuration stream, one packet at a time.
// We check each header, forward good packets to the line domain through the
// command FIFO and build the response from what comes back, or from zeros
// where the line domain is not involved or was reset during the packet.
// A write packet that times out is closed with an opcode 0 header, so the
// register bank ends it and returns its write-done token.
module cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic        cmd_valid,
  output logic [32:0] cmd_data,
  input  logic        cmd_ready,
  input  logic        cmd_linked,
  input  logic        rsp_valid,
  input  logic [32:0] rsp_data,
  output logic        rsp_ready,
  input  logic        rsp_linked
);

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_BAD_TARGET = 4'd2;
  localparam logic [3:0] STATUS_BAD_RANGE = 4'd3;
  localparam logic [3:0] STATUS_TIMEOUT = 4'd4;
  localparam logic [3:0] STATUS_ABORTED = 4'd5;

  typedef enum logic [2:0] {
    S_HEADER,
    S_CHECK,
    S_DATA,
    S_WAIT,
    S_READ,
    S_STATUS
  } state_t;

  state_t      state_q;
  logic [31:0] header_q;
  logic [7:0]  remaining_q;
  logic [3:0]  status_q;
  logic        forward_q;
  logic        aborted_q;
  logic [12:0] timer_q;
  logic        hold_valid_q;
  logic [32:0] hold_data_q;
  logic        out_valid_q;
  logic [31:0] out_data_q;

  logic        link_ok;
  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [7:0]  count;
  logic [15:0] address;
  logic        memory;
  logic        write_packet;
  logic        bad_opcode;
  logic        bad_target;
  logic        bad_range;
  logic [9:0]  last_word;
  logic [3:0]  check_status;
  logic        pass;
  logic        expired;
  logic        hold_free;
  logic        in_fire;
  logic        out_fire;
  logic        out_free;
  logic        rsp_fire;
  logic        last;

  assign link_ok = cmd_linked && rsp_linked;

  // Header check
  assign opcode = header_q[31:28];
  assign target = header_q[27:24];
  assign count = header_q[23:16];
  assign address = header_q[15:0];
  assign memory = (opcode == 4'd3) || (opcode == 4'd4);
  assign write_packet = (opcode == 4'd1) || (opcode == 4'd3);
  assign bad_opcode = (opcode == 4'd0) || (opcode > 4'd4);
  assign bad_target = memory ? (target > 4'd4) : (target != 4'd0);
  assign last_word = {1'b0, address[8:0]} + {2'b00, count};
  assign bad_range = memory && ((address[15:9] != 7'd0) || (last_word > 10'd511));

  always_comb begin
    if (bad_opcode) begin
      check_status = STATUS_BAD_OPCODE;
    end else if (bad_target) begin
      check_status = STATUS_BAD_TARGET;
    end else if (bad_range) begin
      check_status = STATUS_BAD_RANGE;
    end else begin
      check_status = STATUS_OK;
    end
  end

  // Handshakes
  assign pass = forward_q && !aborted_q;
  assign expired = timer_q[12];
  assign hold_free = !hold_valid_q || cmd_ready;
  assign last = (remaining_q == 8'd0);

  always_comb begin
    case (state_q)
      S_HEADER: cfg_in_ready = link_ok && !out_valid_q;
      S_DATA:   cfg_in_ready = link_ok && !expired && (!pass || hold_free);
      default:  cfg_in_ready = 1'b0;
    endcase
  end

  assign in_fire = cfg_in_valid && cfg_in_ready;
  assign cmd_valid = hold_valid_q;
  assign cmd_data = hold_data_q;
  assign cfg_out_valid = out_valid_q && link_ok;
  assign cfg_out_data = out_data_q;
  assign out_fire = cfg_out_valid && cfg_out_ready;
  assign out_free = !out_valid_q || out_fire;
  assign rsp_ready = ((state_q == S_WAIT) && !aborted_q) || ((state_q == S_READ) && pass && out_free);
  assign rsp_fire = rsp_valid && rsp_ready;

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_HEADER;
      header_q <= '0;
      remaining_q <= '0;
      status_q <= STATUS_OK;
      forward_q <= 1'b0;
    end else begin
      case (state_q)
        S_HEADER: begin
          if (in_fire) begin
            header_q <= cfg_in_data;
            state_q <= S_CHECK;
          end
        end

        S_CHECK: begin
          remaining_q <= count;
          status_q <= check_status;
          forward_q <= (check_status == STATUS_OK);
          if (bad_opcode) begin
            state_q <= S_STATUS;
          end else if (write_packet) begin
            state_q <= S_DATA;
          end else begin
            state_q <= S_READ;
          end
        end

        S_DATA: begin
          if (in_fire) begin
            remaining_q <= remaining_q - 1'b1;
            if (last) begin
              state_q <= pass ? S_WAIT : S_STATUS;
            end
          end else if (expired) begin
            status_q <= STATUS_TIMEOUT;
            if (!pass) begin
              state_q <= S_STATUS;
            end else if (hold_free) begin
              state_q <= S_WAIT;
            end
          end
        end

        S_WAIT: begin
          if (aborted_q || (rsp_fire && rsp_data[32])) begin
            state_q <= S_STATUS;
          end
        end

        S_READ: begin
          if (out_free && (rsp_fire || (!pass && link_ok))) begin
            remaining_q <= remaining_q - 1'b1;
            if (last) begin
              state_q <= S_STATUS;
            end
          end
        end

        S_STATUS: begin
          if (out_free) begin
            state_q <= S_HEADER;
          end
        end

        default: begin
          state_q <= S_HEADER;
        end
      endcase
    end
  end

  // Line reset seen during a forwarded packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted_q <= 1'b0;
    end else if (state_q == S_HEADER) begin
      aborted_q <= 1'b0;
    end else if (!link_ok && forward_q && (state_q != S_STATUS)) begin
      aborted_q <= 1'b1;
    end
  end

  // Time-out between data words
  // The timer stops while a word is offered, so back-pressure from the line
  // domain never times a packet out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else if (in_fire) begin
      timer_q <= '0;
    end else if (((state_q == S_CHECK) || (state_q == S_DATA)) && !cfg_in_valid && !expired) begin
      timer_q <= timer_q + 1'b1;
    end
  end

  // Command word to the FIFO
  // A flush empties the FIFO, so a held word must not reach the fresh one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      hold_data_q <= '0;
    end else if (!link_ok) begin
      hold_valid_q <= 1'b0;
    end else if ((state_q == S_CHECK) && (check_status == STATUS_OK)) begin
      hold_valid_q <= 1'b1;
      hold_data_q <= {1'b1, header_q};
    end else if ((state_q == S_DATA) && pass && in_fire) begin
      hold_valid_q <= 1'b1;
      hold_data_q <= {1'b0, cfg_in_data};
    end else if ((state_q == S_DATA) && pass && expired && hold_free) begin
      hold_valid_q <= 1'b1;
      hold_data_q <= {1'b1, 32'h0};
    end else if (cmd_ready) begin
      hold_valid_q <= 1'b0;
    end
  end

  // Response word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else if ((state_q == S_READ) && out_free && rsp_fire) begin
      out_valid_q <= 1'b1;
      out_data_q <= rsp_data[31:0];
    end else if ((state_q == S_READ) && out_free && !pass && link_ok) begin
      out_valid_q <= 1'b1;
      out_data_q <= '0;
    end else if ((state_q == S_STATUS) && out_free) begin
      out_valid_q <= 1'b1;
      out_data_q <= {opcode, aborted_q ? STATUS_ABORTED : status_q, header_q[23:0]};
    end else if (out_fire) begin
      out_valid_q <= 1'b0;
    end
  end

endmodule
