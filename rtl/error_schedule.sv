// Error frames of one parity byte: frames j0, j0 + I, ... up to the limit
module error_schedule (
  input logic clk,
  input logic rst_n,
  input logic gen_run,
  input logic frame_start,
  input logic restart,
  input semeru_pkg::parity_cfg_t cfg,
  output logic error,
  output logic [7:0] mask
);

  logic [15:0] wait_frames;
  logic [15:0] made;
  logic hit;
  logic reached;
  logic error_next;

  always_comb begin
    hit = (cfg.interval != 16'd0) & (restart | (wait_frames == 16'd0));
    reached = ~restart & (cfg.limit != 16'd0) & (made == cfg.limit);
    error_next = hit & ~reached;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_frames <= '0;
      made <= '0;
      error <= 1'b0;
      mask <= '0;
    end else if (!gen_run) begin
      wait_frames <= '0;
      made <= '0;
      error <= 1'b0;
      mask <= '0;
    end else if (frame_start) begin
      wait_frames <= hit ? cfg.interval - 16'd1 : wait_frames - 16'd1;
      if (restart) begin
        made <= 16'(error_next);
      end else if (error_next) begin
        made <= made + 16'd1;
      end
      error <= error_next;
      mask <= cfg.mask;
    end
  end

endmodule
