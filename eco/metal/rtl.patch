--- a/rtl/cfg_port.sv
+++ b/rtl/cfg_port.sv
@@ -196,13 +196,13 @@
     end
   end
 
-  // Line reset seen during a forwarded packet
+  // Line reset seen during a packet, forwarded or answered here
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       aborted_q <= 1'b0;
     end else if (state_q == S_HEADER) begin
       aborted_q <= 1'b0;
-    end else if (!link_ok && forward_q && (state_q != S_STATUS)) begin
+    end else if (!link_ok && (state_q != S_STATUS)) begin
       aborted_q <= 1'b1;
     end
   end
--- a/rtl/error_schedule.sv
+++ b/rtl/error_schedule.sv
@@ -7,7 +7,8 @@
   input logic restart,
   input semeru_pkg::parity_cfg_t cfg,
   output logic error,
-  output logic [7:0] mask
+  output logic [7:0] mask,
+  output logic limit_reached
 );
 
   logic [15:0] wait_frames;
@@ -22,6 +23,8 @@
     error_next = hit & ~reached;
   end
 
+  assign limit_reached = reached;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       wait_frames <= '0;
--- a/rtl/frame_seq.sv
+++ b/rtl/frame_seq.sv
@@ -9,6 +9,7 @@
   input logic rst_n,
   input logic scan_en,
   input logic gen_run,
+  input logic run_request,
   input semeru_pkg::pointer_cfg_t pointer_cfg,
   output logic frame_start,
   input semeru_pkg::action_t frame_action,
@@ -315,14 +316,20 @@
       pointer <= '0;
       frame_count <= '0;
     end else begin
+      // Both load for the next frame in the cycle before its word 0, and
+      // only while the run bit stands, since gen_run falls after a stop on a
+      // frame's last word and that frame's successor never starts. So
+      // FRAME_COUNT reads j + 1 from word 0 of frame j. The run's frame 0
+      // counts in the warm-up cycles before gen_run rises, when the gated
+      // clock runs.
       if (starting) begin
         pointer <= pointer_cfg.value;
-      end else if (gen_run && frame_end) begin
+      end else if (gen_run && run_request && frame_end) begin
         pointer <= next_pointer;
       end
-      if (starting) begin
+      if (run_request && !gen_run) begin
         frame_count <= 32'd1;
-      end else if (frame_start) begin
+      end else if (gen_run && run_request && frame_end) begin
         frame_count <= frame_count + 32'd1;
       end
     end
--- a/rtl/overlay.sv
+++ b/rtl/overlay.sv
@@ -24,7 +24,10 @@
   output logic bit_error,
   output logic [4:0] bit_error_position,
   input logic b3_column_error,
-  output semeru_pkg::overlay_counts_t counts
+  input logic b1_word_error,
+  input logic b2_word_error,
+  output semeru_pkg::overlay_counts_t counts,
+  output logic [3:0] limit_reached
 );
 
   import semeru_pkg::*;
@@ -297,7 +300,8 @@
     .restart(b1_restart),
     .cfg(error_cfg.b1),
     .error(b1_error),
-    .mask(b1_mask)
+    .mask(b1_mask),
+    .limit_reached(limit_reached[0])
   );
 
   error_schedule u_b2 (
@@ -308,7 +312,8 @@
     .restart(b2_restart),
     .cfg(error_cfg.b2),
     .error(b2_error),
-    .mask(b2_mask)
+    .mask(b2_mask),
+    .limit_reached(limit_reached[1])
   );
 
   error_schedule u_b3 (
@@ -319,7 +324,8 @@
     .restart(b3_restart),
     .cfg(error_cfg.b3),
     .error(b3_error),
-    .mask(b3_mask)
+    .mask(b3_mask),
+    .limit_reached(limit_reached[2])
   );
 
   // Bit errors at E - 1, 2E - 1, ... from the restart word
@@ -355,6 +361,7 @@
   end
 
   assign bit_reached = (error_cfg.bit_limit != 16'd0) & (bit_made == error_cfg.bit_limit);
+  assign limit_reached[3] = bit_reached & ~bit_restart;
 
   // E - 32 lags the settings by a cycle, which only the restart word would
   // see, and that word takes its own values above.
@@ -410,8 +417,13 @@
   logic ndf_event;
 
   assign count_frame = gen_run & decided;
-  assign b1_event = count_frame & b1_error;
-  assign b2_event = count_frame & b2_error;
+  // The B1 and B2 counters count on the word that raises marker[5] or
+  // marker[6], at its stage-6 flag, as the B3 counter does. The frame's
+  // error flag still holds at that word (word 1,080 or 4,320), so it adds
+  // nothing, but it keeps the earlier revisions' gates with only the frame
+  // start swapped for the flag.
+  assign b1_event = gen_run & b1_word_error & b1_error;
+  assign b2_event = gen_run & b2_word_error & b2_error;
   assign b3_event = gen_run & b3_column_error;
   assign bit_event = gen_run & bit_error;
   assign increment_event = count_frame & (frame_action == ACTION_INC);
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -20,6 +20,7 @@
   input  logic                        rsp_ready,
   input  logic                        rsp_linked,
   output logic                        gen_run,
+  output logic                        run_request,
   output logic                        gen_clock_enable,
   output logic                        cfg_apply,
   output restart_t                    restart,
@@ -28,6 +29,7 @@
   output tone_cfg_t [TONES-1:0]       tone_cfg,
   output profile_cfg_t                profile_cfg,
   input  overlay_counts_t             counts,
+  input  logic [3:0]                  limit_reached,
   input  logic [31:0]                 clamp_count,
   input  logic                        clamp_event,
   input  logic [31:0]                 frame_count,
@@ -162,6 +164,7 @@
   logic        granted;
   logic [31:0] host_rdata;
   logic [31:0] read_word;
+  (* keep *) logic [3:0] read_extra;
   logic        commit_write;
   logic        apply_now;
   logic        apply_frame;
@@ -331,7 +334,7 @@
       rsp_data_q <= {1'b0, host_rdata};
     end else if (reg_read_step) begin
       rsp_valid_q <= 1'b1;
-      rsp_data_q <= {1'b0, read_word};
+      rsp_data_q <= {1'b0, read_word[31:8], read_word[7:4] | read_extra, read_word[3:0]};
     end else if (token_push) begin
       rsp_valid_q <= 1'b1;
       rsp_data_q <= {1'b1, 32'h0};
@@ -340,6 +343,20 @@
     end
   end
 
+  // Fields of the metal-fix revision
+  // They are ORed into the read word after the case, and the kept nets
+  // hold synthesis to that form, so the fix can reuse the read
+  // multiplexer and the data input of the earlier revisions.
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+
+  always_comb begin
+    case (address_q)
+      ADDR_INFO:   read_extra = METAL_REVISION;
+      ADDR_STATUS: read_extra = limit_reached;
+      default:     read_extra = 4'h0;
+    endcase
+  end
+
   // Register read
   always_comb begin
     case (address_q)
@@ -572,6 +589,7 @@
   end
 
   assign gen_run = gen_run_q;
+  assign run_request = run_q;
   assign gen_clock_enable = clock_enable_q;
 
   // Frame word from generator start
--- a/rtl/semeru_jtg.sv
+++ b/rtl/semeru_jtg.sv
@@ -49,6 +49,7 @@
 
   // Active configuration
   logic                  gen_run;
+  logic                  run_request;
   logic                  cfg_apply;
   restart_t              restart;
   pointer_cfg_t          pointer_cfg;
@@ -58,6 +59,7 @@
 
   // Status to the register bank
   overlay_counts_t counts;
+  (* keep *) logic [3:0] limit_reached;
   logic [31:0]     clamp_count;
   logic            clamp_event;
   logic [31:0]     frame_count;
@@ -222,6 +224,7 @@
     .rsp_ready(rsp_wr_ready),
     .rsp_linked(rsp_wr_linked),
     .gen_run(gen_run),
+    .run_request(run_request),
     .gen_clock_enable(gen_clock_enable),
     .cfg_apply(cfg_apply),
     .restart(restart),
@@ -230,6 +233,7 @@
     .tone_cfg(tone_cfg),
     .profile_cfg(profile_cfg),
     .counts(counts),
+    .limit_reached(limit_reached),
     .clamp_count(clamp_count),
     .clamp_event(clamp_event),
     .frame_count(frame_count),
@@ -259,6 +263,7 @@
     .rst_n(line_rst_sync_n),
     .scan_en(scan_en),
     .gen_run(gen_run),
+    .run_request(run_request),
     .pointer_cfg(pointer_cfg),
     .frame_start(frame_start),
     .frame_action(frame_action),
@@ -307,7 +312,10 @@
     .bit_error(bit_error),
     .bit_error_position(bit_error_position),
     .b3_column_error(b3_column_error),
-    .counts(counts)
+    .b1_word_error(line_flags.b1_error),
+    .b2_word_error(line_flags.b2_error),
+    .counts(counts),
+    .limit_reached(limit_reached)
   );
 
   for (genvar t = 0; t < TONES; t++) begin : g_tone
