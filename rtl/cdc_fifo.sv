// Asynchronous FIFO with Gray pointers and a link handshake for resets.
// Each side raises an up flag after its own reset and watches the peer's
// flag through a short synchronizer. A side that sees the peer go down clears
// its pointer and blocks, and it relinks only after the peer has been seen up
// longer than the pointer synchronizer takes, so a stale pointer never counts.
module cdc_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 8,
  parameter int POINTER_STAGES = 4,
  parameter int LINK_STAGES = 2
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_linked,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_linked
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int SETTLE = POINTER_STAGES + 2;
  localparam int SETTLE_BITS = $clog2(SETTLE + 1);
  localparam logic [POINTER_BITS-1:0] FULL_FLIP = {2'b11, {(POINTER_BITS-2){1'b0}}};

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic                    wr_up_q;
  logic                    rd_up_q;
  logic                    rd_up_seen;
  logic                    wr_up_seen;
  logic [SETTLE_BITS-1:0]  wr_settle_q;
  logic [SETTLE_BITS-1:0]  rd_settle_q;
  logic [POINTER_BITS-1:0] wr_pointer_q;
  logic [POINTER_BITS-1:0] wr_gray_q;
  logic [POINTER_BITS-1:0] rd_pointer_q;
  logic [POINTER_BITS-1:0] rd_gray_q;
  logic [POINTER_BITS-1:0] wr_gray_seen;
  logic [POINTER_BITS-1:0] rd_gray_seen;
  logic [POINTER_BITS-1:0] wr_pointer_next;
  logic [POINTER_BITS-1:0] rd_pointer_next;
  logic [DEPTH-1:0][WIDTH-1:0] memory;
  logic                    wr_fire;
  logic                    rd_fire;

  // Write side link
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_up_q <= 1'b0;
    end else begin
      wr_up_q <= 1'b1;
    end
  end

  sync_2ff #(.WIDTH(1), .STAGES(LINK_STAGES)) u_rd_up_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_up_q),
    .q(rd_up_seen)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_settle_q <= '0;
    end else if (!wr_up_q || !rd_up_seen) begin
      wr_settle_q <= '0;
    end else if (wr_settle_q != SETTLE_BITS'(SETTLE)) begin
      wr_settle_q <= wr_settle_q + 1'b1;
    end
  end

  assign wr_linked = wr_up_q && rd_up_seen && (wr_settle_q == SETTLE_BITS'(SETTLE));

  // Write pointer and memory
  sync_2ff #(.WIDTH(POINTER_BITS), .STAGES(POINTER_STAGES)) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray_q),
    .q(rd_gray_seen)
  );

  assign wr_ready = wr_linked && (wr_gray_q != (rd_gray_seen ^ FULL_FLIP));
  assign wr_fire = wr_valid && wr_ready;
  assign wr_pointer_next = wr_pointer_q + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer_q <= '0;
      wr_gray_q <= '0;
    end else if (!wr_linked) begin
      wr_pointer_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_fire) begin
      wr_pointer_q <= wr_pointer_next;
      wr_gray_q <= to_gray(wr_pointer_next);
    end
  end

  // The words have no reset. The reader can still pop entries written before
  // a writer reset until it sees the writer go down, and those must keep the
  // data that was written, not read back as zero. Each word has a clock gate
  // that opens only for its own write.
  for (genvar w = 0; w < DEPTH; w++) begin : g_memory
    logic             selected;
    logic             word_clk;
    logic [WIDTH-1:0] word_q;

    assign selected = wr_fire && (wr_pointer_q[INDEX_BITS-1:0] == INDEX_BITS'(w));

    clock_gate u_word_gate (
      .clk(wr_clk),
      .enable(selected),
      .test_enable(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (selected) begin
        word_q <= wr_data;
      end
    end

    assign memory[w] = word_q;
  end

  // Read side link
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_up_q <= 1'b0;
    end else begin
      rd_up_q <= 1'b1;
    end
  end

  sync_2ff #(.WIDTH(1), .STAGES(LINK_STAGES)) u_wr_up_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_up_q),
    .q(wr_up_seen)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_settle_q <= '0;
    end else if (!rd_up_q || !wr_up_seen) begin
      rd_settle_q <= '0;
    end else if (rd_settle_q != SETTLE_BITS'(SETTLE)) begin
      rd_settle_q <= rd_settle_q + 1'b1;
    end
  end

  assign rd_linked = rd_up_q && wr_up_seen && (rd_settle_q == SETTLE_BITS'(SETTLE));

  // Read pointer
  sync_2ff #(.WIDTH(POINTER_BITS), .STAGES(POINTER_STAGES)) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray_q),
    .q(wr_gray_seen)
  );

  assign rd_valid = rd_linked && (rd_gray_q != wr_gray_seen);
  assign rd_fire = rd_valid && rd_ready;
  assign rd_pointer_next = rd_pointer_q + 1'b1;
  assign rd_data = memory[rd_pointer_q[INDEX_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer_q <= '0;
      rd_gray_q <= '0;
    end else if (!rd_linked) begin
      rd_pointer_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_fire) begin
      rd_pointer_q <= rd_pointer_next;
      rd_gray_q <= to_gray(rd_pointer_next);
    end
  end

endmodule
