// Frame sequencer of the line data. We count the words of each frame as row,
// column and slot group, follow the pointer and the SPE position s of every
// SPE column, and classify each word as generated overhead, template, parity
// or PRBS payload. The words then pass through the template read, the
// composition, the scrambler with B1, B2 and B3, and the bit errors, so line
// word m leaves the output register in cycle R + m + 6.
module frame_seq (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic gen_run,
  input semeru_pkg::pointer_cfg_t pointer_cfg,
  output logic frame_start,
  input semeru_pkg::action_t frame_action,
  input logic [9:0] ndf_value,
  input logic b1_error,
  input logic b2_error,
  input logic b3_error,
  input logic [7:0] b1_mask,
  input logic [7:0] b2_mask,
  input logic [7:0] b3_mask,
  input logic bit_error,
  input logic [4:0] bit_error_position,
  output logic b3_column_error,
  output logic tb_req,
  output logic [1:0] tb_bank,
  output logic [8:0] tb_addr,
  input logic [31:0] tb_rdata,
  output logic line_valid,
  output logic [31:0] line_word,
  output semeru_pkg::word_flags_t line_flags,
  output logic ptr_event_valid,
  output logic ptr_event_decrement,
  output logic [11:0] ptr_event_word,
  output logic [31:0] frame_count,
  output logic [9:0] pointer_value
);

  import semeru_pkg::*;

  typedef enum logic [2:0] {
    KIND_FILL = 3'd0,
    KIND_TEMPLATE = 3'd1,
    KIND_PAYLOAD = 3'd2,
    KIND_B2 = 3'd3,
    KIND_B3 = 3'd4
  } word_kind_t;

  typedef struct packed {
    logic frame_start;
    logic increment;
    logic decrement;
    logic ndf;
    logic b1_error;
    logic b2_error;
    logic b3_error;
  } events_t;

  typedef struct packed {
    logic b2_cover;
    logic b2_start;
    logic b3_cover;
    logic b3_start;
  } parity_flags_t;

  // Word attributes up to the template capture
  typedef struct packed {
    word_kind_t kind;
    logic [7:0] fill;
    logic [7:0] mask;
    logic [3:0] group;
    logic scramble_start;
    logic scramble;
    logic b1_word;
    parity_flags_t parity;
    events_t events;
  } front_t;

  // Word attributes at composition
  typedef struct packed {
    logic b2_word;
    logic b3_word;
    logic [7:0] mask;
    logic [3:0] group;
    logic scramble_start;
    logic scramble;
    logic b1_word;
    parity_flags_t parity;
    events_t events;
  } compose_t;

  // Word attributes at the scrambler
  typedef struct packed {
    logic [3:0] group;
    logic scramble;
    parity_flags_t parity;
    events_t events;
  } finish_t;

  localparam logic [9:0] LAST_OFFSET = 10'(SPE_BYTES - 1);
  localparam logic [11:0] FRAME_STEP = 12'(FRAME_WORDS % 4096);

  // Stage 0 word position
  logic running;
  logic [3:0] row;
  logic [6:0] column;
  logic [3:0] group;
  logic first_word;
  logic [8:0] toh_address;
  logic [1:0] bank;
  logic [11:0] frame_base;
  logic [9:0] pointer;

  // Stage 0 SPE position of the column
  logic counted;
  logic stuff;
  logic [3:0] position_div;
  logic [6:0] position_mod;
  logic [9:0] offset;
  logic spe_started;
  logic ndf_armed;
  logic [9:0] ndf_target;
  logic ndf_match;

  logic starting;
  logic toh_column;
  logic last_group;
  logic last_column;
  logic last_row;
  logic frame_end;
  logic [6:0] next_column;
  logic [3:0] next_row;
  logic next_spe;
  logic next_counted;
  logic next_stuff;
  logic ndf_hit;
  logic [3:0] plus_div;
  logic [6:0] plus_mod;
  logic [9:0] offset_plus;
  logic increment_frame;
  logic decrement_frame;
  logic ndf_frame;
  logic [9:0] next_pointer;
  logic [9:0] preload_position;
  logic [3:0] preload_div;
  logic [9:0] preload_base;
  logic [6:0] preload_mod;

  assign starting = gen_run & ~running;
  assign frame_start = gen_run & first_word;
  assign increment_frame = frame_action == ACTION_INC;
  assign decrement_frame = frame_action == ACTION_DEC;
  assign ndf_frame = frame_action == ACTION_NDF;

  // Next column
  assign toh_column = column < 7'd3;
  assign last_group = group == 4'(GROUPS - 1);
  assign last_column = column == 7'd89;
  assign last_row = row == 4'd8;
  assign frame_end = last_group & last_column & last_row;
  assign next_column = last_column ? 7'd0 : column + 7'd1;
  assign next_row = last_column ? (last_row ? 4'd0 : row + 4'd1) : row;
  assign next_spe = next_column >= 7'd3;

  // The increment stuff column has no s, a decrement H3 column has one
  always_comb begin
    next_stuff = increment_frame & (next_row == 4'd3) & (next_column == 7'd3);
    next_counted = (next_spe & ~next_stuff) | (decrement_frame & (next_row == 4'd3) & (next_column == 7'd2));
  end

  assign ndf_hit = next_spe & ndf_match;
  assign offset_plus = (offset == LAST_OFFSET) ? 10'd0 : offset + 10'd1;

  // s + 1 as quotient and remainder by 87
  always_comb begin
    if (position_mod == 7'(SPE_COLUMNS - 1)) begin
      plus_mod = 7'd0;
      plus_div = (position_div == 4'd8) ? 4'd0 : position_div + 4'd1;
    end else begin
      plus_mod = position_mod + 7'd1;
      plus_div = position_div;
    end
  end

  // s of the column before frame 0's first SPE column, over two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_position <= '0;
    end else if (pointer <= 10'd521) begin
      preload_position <= 10'd521 - pointer;
    end else begin
      preload_position <= 10'(11'd1304 - {1'b0, pointer});
    end
  end

  always_comb begin
    preload_div = 4'd0;
    for (int k = 1; k < 9; k++) begin
      if (preload_position >= 10'(SPE_COLUMNS * k)) begin
        preload_div = 4'(k);
      end
    end
    preload_base = 10'd0;
    for (int k = 1; k < 9; k++) begin
      if (preload_div == 4'(k)) begin
        preload_base = 10'(SPE_COLUMNS * k);
      end
    end
    preload_mod = 7'(preload_position - preload_base);
  end

  // Pointer of the next frame
  always_comb begin
    case (frame_action)
      ACTION_INC: next_pointer = (pointer == LAST_OFFSET) ? 10'd0 : pointer + 10'd1;
      ACTION_DEC: next_pointer = (pointer == 10'd0) ? LAST_OFFSET : pointer - 10'd1;
      ACTION_NDF: next_pointer = ndf_value;
      default: next_pointer = pointer;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= gen_run;
    end
  end

  // Word counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      column <= '0;
      group <= '0;
      first_word <= 1'b1;
      toh_address <= '0;
      bank <= '0;
      frame_base <= '0;
      counted <= 1'b0;
      stuff <= 1'b0;
      offset <= 10'd521;
      spe_started <= 1'b0;
    end else if (!gen_run) begin
      row <= '0;
      column <= '0;
      group <= '0;
      first_word <= 1'b1;
      toh_address <= '0;
      bank <= '0;
      frame_base <= '0;
      counted <= 1'b0;
      stuff <= 1'b0;
      offset <= 10'd521;
      spe_started <= 1'b0;
    end else begin
      group <= last_group ? 4'd0 : group + 4'd1;
      first_word <= frame_end;
      if (frame_end) begin
        toh_address <= '0;
        bank <= bank + 2'd1;
        frame_base <= frame_base + FRAME_STEP;
      end else if (toh_column) begin
        toh_address <= toh_address + 9'd1;
      end
      if (last_group) begin
        column <= next_column;
        row <= next_row;
        counted <= next_counted;
        stuff <= next_stuff;
        if (next_spe) begin
          offset <= offset_plus;
          spe_started <= 1'b1;
        end
      end
    end
  end

  // SPE position and NDF target
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_div <= '0;
      position_mod <= '0;
      ndf_armed <= 1'b0;
      ndf_target <= '0;
      ndf_match <= 1'b0;
    end else if (!gen_run) begin
      position_div <= '0;
      position_mod <= '0;
      ndf_armed <= 1'b0;
      ndf_target <= '0;
      ndf_match <= 1'b0;
    end else begin
      if (last_group && next_counted) begin
        position_div <= ndf_hit ? 4'd0 : plus_div;
        position_mod <= ndf_hit ? 7'd0 : plus_mod;
      end else if (!spe_started) begin
        position_div <= preload_div;
        position_mod <= preload_mod;
      end
      // The window of an NDF frame starts at row 3
      if (last_group && last_column && row == 4'd2) begin
        ndf_armed <= ndf_frame;
        ndf_target <= ndf_value;
      end else if (last_group && ndf_hit) begin
        ndf_armed <= 1'b0;
      end
      ndf_match <= ndf_armed & (offset_plus == ndf_target);
    end
  end

  // Pointer in use and frame count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      frame_count <= '0;
    end else begin
      if (starting) begin
        pointer <= pointer_cfg.value;
      end else if (gen_run && frame_end) begin
        pointer <= next_pointer;
      end
      if (starting) begin
        frame_count <= 32'd1;
      end else if (frame_start) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  assign pointer_value = pointer;

  // Stage 0 word classification
  logic poh_column;
  logic fixed_stuff;
  logic b3_column;
  logic b1_word;
  logic [9:0] pointer_word;
  logic [7:0] h1_byte;
  logic [7:0] h2_byte;
  logic [8:0] poh_address;
  front_t front;

  assign poh_column = counted & (position_mod == 7'd0);
  assign fixed_stuff = counted & ((position_mod == 7'd29) | (position_mod == 7'd58));
  assign b3_column = poh_column & (position_div == 4'd1);
  assign b1_word = (row == 4'd1) & (column == 7'd0) & (group == 4'd0);

  // H1 and H2
  always_comb begin
    case (frame_action)
      ACTION_INC: pointer_word = pointer ^ 10'b1010101010;
      ACTION_DEC: pointer_word = pointer ^ 10'b0101010101;
      ACTION_NDF: pointer_word = ndf_value;
      default: pointer_word = pointer;
    endcase
    h1_byte = {(ndf_frame ? 4'b1001 : 4'b0110), 2'b00, pointer_word[9:8]};
    h2_byte = pointer_word[7:0];
  end

  // POH row s div 87 of the slot group
  always_comb begin
    poh_address = 9'd324;
    for (int p = 1; p < 9; p++) begin
      if (position_div == 4'(p)) begin
        poh_address = 9'(324 + 12 * p);
      end
    end
    poh_address = poh_address + 9'(group);
  end

  always_comb begin
    front = '0;
    front.kind = KIND_FILL;
    if (counted) begin
      if (b3_column) begin
        front.kind = KIND_B3;
      end else if (poh_column) begin
        front.kind = KIND_TEMPLATE;
      end else if (!fixed_stuff) begin
        front.kind = KIND_PAYLOAD;
      end
    end else if (!stuff) begin
      case ({row, column[1:0]})
        {4'd0, 2'd0}: front.fill = 8'hF6;
        {4'd0, 2'd1}: front.fill = 8'h28;
        {4'd3, 2'd0}: front.fill = h1_byte;
        {4'd3, 2'd1}: front.fill = h2_byte;
        {4'd4, 2'd0}: front.kind = KIND_B2;
        default: front.kind = KIND_TEMPLATE;
      endcase
    end

    if (b1_word && b1_error) begin
      front.mask = b1_mask;
    end else if (front.kind == KIND_B2 && b2_error) begin
      front.mask = b2_mask;
    end else if (front.kind == KIND_B3 && b3_error) begin
      front.mask = b3_mask;
    end

    front.group = group;
    front.scramble_start = (row == 4'd0) & (column == 7'd3) & (group == 4'd0);
    front.scramble = ~((row == 4'd0) & toh_column);
    front.b1_word = b1_word;
    front.parity.b2_cover = ~((row < 4'd3) & toh_column);
    front.parity.b2_start = (row == 4'd0) & (column == 7'd3);
    front.parity.b3_cover = counted;
    front.parity.b3_start = counted & (position_div == 4'd0) & (position_mod == 7'd0);

    front.events.frame_start = first_word;
    front.events.increment = stuff & (group == 4'd0);
    front.events.decrement = counted & toh_column & (group == 4'd0);
    front.events.ndf = ndf_frame & (row == 4'd3) & (column == 7'd0) & (group == 4'd0);
    front.events.b1_error = b1_word & b1_error;
    front.events.b2_error = (front.kind == KIND_B2) & (group == 4'd0) & b2_error;
    front.events.b3_error = b3_column & (group == 4'd0) & b3_error;
  end

  // Stage 1: template request and pointer event
  front_t front_s1;
  logic valid_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_s1 <= '0;
      valid_s1 <= 1'b0;
      tb_req <= 1'b0;
      tb_bank <= '0;
      tb_addr <= '0;
      ptr_event_valid <= 1'b0;
      ptr_event_decrement <= 1'b0;
      ptr_event_word <= '0;
    end else if (!gen_run) begin
      front_s1 <= '0;
      valid_s1 <= 1'b0;
      tb_req <= 1'b0;
      tb_bank <= '0;
      tb_addr <= '0;
      ptr_event_valid <= 1'b0;
      ptr_event_decrement <= 1'b0;
      ptr_event_word <= '0;
    end else begin
      front_s1 <= front;
      valid_s1 <= 1'b1;
      tb_req <= front.kind == KIND_TEMPLATE;
      tb_bank <= bank;
      tb_addr <= counted ? poh_address : toh_address;
      // Frame word 0 is in stage 1, so this frame's action is valid
      ptr_event_valid <= front_s1.events.frame_start & (increment_frame | decrement_frame);
      ptr_event_decrement <= decrement_frame;
      ptr_event_word <= frame_base + (decrement_frame ? 12'(DEC_WORD) : 12'(INC_WORD));
    end
  end

  // Stages 2 and 3: template read in flight
  front_t front_s2;
  front_t front_s3;
  logic valid_s2;
  logic valid_s3;
  logic bit_error_s2;
  logic bit_error_s3;
  logic [4:0] bit_position_s2;
  logic [4:0] bit_position_s3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_s2 <= '0;
      front_s3 <= '0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      bit_error_s2 <= 1'b0;
      bit_error_s3 <= 1'b0;
      bit_position_s2 <= '0;
      bit_position_s3 <= '0;
    end else if (!gen_run) begin
      front_s2 <= '0;
      front_s3 <= '0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      bit_error_s2 <= 1'b0;
      bit_error_s3 <= 1'b0;
      bit_position_s2 <= '0;
      bit_position_s3 <= '0;
    end else begin
      front_s2 <= front_s1;
      front_s3 <= front_s2;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      bit_error_s2 <= bit_error;
      bit_error_s3 <= bit_error_s2;
      bit_position_s2 <= bit_error_position;
      bit_position_s3 <= bit_position_s2;
    end
  end

  // Stage 3: template capture, fill bytes and payload
  logic [30:0] prbs_state;
  logic [31:0] prbs_word;
  logic [30:0] prbs_next;
  logic [31:0] data_s4;
  compose_t compose_s4;
  logic valid_s4;
  logic bit_error_s4;
  logic [4:0] bit_position_s4;

  prbs31_word u_prbs (
    .state(prbs_state),
    .word(prbs_word),
    .next_state(prbs_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs_state <= '1;
      data_s4 <= '0;
      compose_s4 <= '0;
      valid_s4 <= 1'b0;
      bit_error_s4 <= 1'b0;
      bit_position_s4 <= '0;
    end else if (!gen_run) begin
      prbs_state <= '1;
      data_s4 <= '0;
      compose_s4 <= '0;
      valid_s4 <= 1'b0;
      bit_error_s4 <= 1'b0;
      bit_position_s4 <= '0;
    end else begin
      case (front_s3.kind)
        KIND_PAYLOAD: data_s4 <= prbs_word;
        KIND_FILL: data_s4 <= {4{front_s3.fill}};
        default: data_s4 <= tb_rdata;
      endcase
      if (front_s3.kind == KIND_PAYLOAD) begin
        prbs_state <= prbs_next;
      end
      compose_s4.b2_word <= front_s3.kind == KIND_B2;
      compose_s4.b3_word <= front_s3.kind == KIND_B3;
      compose_s4.mask <= front_s3.mask;
      compose_s4.group <= front_s3.group;
      compose_s4.scramble_start <= front_s3.scramble_start;
      compose_s4.scramble <= front_s3.scramble;
      compose_s4.b1_word <= front_s3.b1_word;
      compose_s4.parity <= front_s3.parity;
      compose_s4.events <= front_s3.events;
      valid_s4 <= valid_s3;
      bit_error_s4 <= bit_error_s3;
      bit_position_s4 <= bit_position_s3;
    end
  end

  // Stage 4: composition with the parity bytes
  logic [7:0] b1_value;
  logic [31:0] b2_value;
  logic [31:0] b3_value;
  logic [31:0] parity_word;
  logic [31:0] composed_s5;
  finish_t finish_s5;
  logic valid_s5;
  logic bit_error_s5;
  logic [4:0] bit_position_s5;
  logic [6:0] scrambler_state;
  logic [31:0] scrambler_bits;
  logic [6:0] scrambler_next;

  assign parity_word = (compose_s4.b2_word ? b2_value : b3_value) ^ {4{compose_s4.mask}};

  scrambler_word u_scrambler (
    .state(scrambler_state),
    .word(scrambler_bits),
    .next_state(scrambler_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      composed_s5 <= '0;
      finish_s5 <= '0;
      valid_s5 <= 1'b0;
      bit_error_s5 <= 1'b0;
      bit_position_s5 <= '0;
      scrambler_state <= '1;
    end else if (!gen_run) begin
      composed_s5 <= '0;
      finish_s5 <= '0;
      valid_s5 <= 1'b0;
      bit_error_s5 <= 1'b0;
      bit_position_s5 <= '0;
      scrambler_state <= '1;
    end else begin
      if (compose_s4.b2_word || compose_s4.b3_word) begin
        composed_s5 <= parity_word;
      end else if (compose_s4.b1_word) begin
        composed_s5 <= {b1_value ^ compose_s4.mask, data_s4[23:0]};
      end else begin
        composed_s5 <= data_s4;
      end
      finish_s5.group <= compose_s4.group;
      finish_s5.scramble <= compose_s4.scramble;
      finish_s5.parity <= compose_s4.parity;
      finish_s5.events <= compose_s4.events;
      valid_s5 <= valid_s4;
      bit_error_s5 <= bit_error_s4;
      bit_position_s5 <= bit_position_s4;
      scrambler_state <= compose_s4.scramble_start ? 7'h7F : scrambler_next;
    end
  end

  // Stage 5: B2 and B3 over the composed word
  bip_bank u_b2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(~gen_run),
    .update(finish_s5.parity.b2_cover),
    .start(finish_s5.parity.b2_start),
    .group(finish_s5.group),
    .data(composed_s5),
    .read_group(compose_s4.group),
    .read_data(b2_value)
  );

  bip_bank u_b3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(~gen_run),
    .update(finish_s5.parity.b3_cover),
    .start(finish_s5.parity.b3_start),
    .group(finish_s5.group),
    .data(composed_s5),
    .read_group(compose_s4.group),
    .read_data(b3_value)
  );

  // Stage 5: scrambler, B1 and bit error
  logic [31:0] scrambled;
  logic [7:0] scrambled_parity;
  logic [7:0] b1_sum;
  logic [31:0] error_bits;

  assign scrambled = composed_s5 ^ (finish_s5.scramble ? scrambler_bits : 32'd0);
  assign scrambled_parity = scrambled[31:24] ^ scrambled[23:16] ^ scrambled[15:8] ^ scrambled[7:0];
  assign error_bits = bit_error_s5 ? (32'h8000_0000 >> bit_position_s5) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_sum <= '0;
      b1_value <= '0;
      line_valid <= 1'b0;
      line_word <= '0;
      line_flags <= '0;
    end else if (!gen_run) begin
      b1_sum <= '0;
      b1_value <= '0;
      line_valid <= 1'b0;
      line_word <= '0;
      line_flags <= '0;
    end else begin
      if (finish_s5.events.frame_start) begin
        b1_value <= b1_sum;
        b1_sum <= scrambled_parity;
      end else begin
        b1_sum <= b1_sum ^ scrambled_parity;
      end
      line_valid <= valid_s5;
      line_word <= scrambled ^ error_bits;
      line_flags.frame_start <= finish_s5.events.frame_start;
      line_flags.increment <= finish_s5.events.increment;
      line_flags.decrement <= finish_s5.events.decrement;
      line_flags.ndf <= finish_s5.events.ndf;
      line_flags.b1_error <= finish_s5.events.b1_error;
      line_flags.b2_error <= finish_s5.events.b2_error;
      line_flags.b3_error <= finish_s5.events.b3_error;
      line_flags.bit_error <= bit_error_s5;
    end
  end

  assign b3_column_error = line_flags.b3_error;

endmodule
