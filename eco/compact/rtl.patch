--- a/rtl/profile_player.sv
+++ b/rtl/profile_player.sv
@@ -1,9 +1,11 @@
 // Profile playback from port 1 of the PRF memory. A reader walks FIRST to
-// LAST at up to one read per cycle and keeps at most four entries fetched or
-// in flight ahead of use, and a player four cycles behind stage 0 holds the
-// head entry for (h + 1) U words and forms the step or ramp value. On a
-// restart the reader fetches the new FIRST entry at once, while the player
-// finishes the old playback's last four words from the queue.
+// LAST at up to one read per cycle, and a player four cycles behind stage 0
+// holds the head entry for (h + 1) U words and forms the step or ramp value.
+// The reader reads on past entries in flight as if they were short, drops
+// what it read behind an entry of four words or more when that one lands, and
+// goes on once it has four words left, so every entry is read at most 9
+// cycles before its first word is used. On a restart the reader fetches FIRST
+// at once, while the player finishes the old playback's last four words.
 module profile_player (
   input  logic                     clk,
   input  logic                     rst_n,
@@ -47,6 +49,12 @@
   logic [2:1]  flight_q;
   logic [2:1][8:0] flight_address_q;
   logic [2:1]  flight_last_q;
+  logic        landed_long;
+  logic        drop;
+  logic [1:0]  dropped;
+  logic        waiting_q;
+  logic [8:0]  resume_address;
+  logic        resume_last;
 
   // Entry queue, head in slot 0
   entry_t [DEPTH-1:0] queue_q;
@@ -64,8 +72,14 @@
   logic [15:0] unit_last_q;
   logic        fresh_q;
   logic        finished_q;
-  logic [15:0] unit_count_q;
-  logic [6:0]  hold_count_q;
+  logic [15:0] unit_left_q;
+  logic [6:0]  hold_left_q;
+  logic [6:0]  next_hold;
+  logic        unit_high;
+  logic        unit_one;
+  logic        unit_two;
+  logic        unit_three;
+  logic        near_end;
   logic        advancing;
   logic        unit_end;
   logic        entry_end;
@@ -90,36 +104,77 @@
     end
   end
 
+  // Hold unit classes, U = max(PRF_HOLD_UNIT, 1)
+  assign unit_high = |cfg.hold_unit[15:2];
+  assign unit_one = !unit_high && !cfg.hold_unit[1];
+  assign unit_two = !unit_high && (cfg.hold_unit[1:0] == 2'd2);
+  assign unit_three = !unit_high && (cfg.hold_unit[1:0] == 2'd3);
+
+  // An entry of four words or more that lands for the current playback drops
+  // the reads behind it. The reader resumes after it once it is the head and
+  // has at most four words left, which is still in time to play on.
+  assign landed_long = unit_high || (prf_rdata[30:24] > (unit_one ? 7'd2 : 7'd0));
+  assign drop = push && landed_long && !restart_now && !restart_q[1] && !restart_q[2];
+  assign dropped = {1'b0, flight_q[1]} + {1'b0, prf_en};
+
+  // Head with at most four words left, from the words after this one
+  always_comb begin
+    if (unit_high) begin
+      near_end = (hold_left_q == 7'd0) && (unit_left_q[15:2] == 14'd0);
+    end else if (unit_three) begin
+      near_end = (hold_left_q == 7'd0) || ((hold_left_q == 7'd1) && (unit_left_q[1:0] == 2'd0));
+    end else if (unit_two) begin
+      near_end = hold_left_q[6:1] == 6'd0;
+    end else begin
+      near_end = hold_left_q[6:2] == 5'd0;
+    end
+  end
+
   // Fetch decision
   assign counted_pop = pop && !draining;
   assign fetch_address = restart_now ? cfg.first : next_address_q;
   assign fetch_last = fetch_address == cfg.last;
-  assign fetch = restart_now ? cfg.play : reading_q && (pending_q != 3'(DEPTH) || counted_pop);
+  assign fetch = restart_now ? cfg.play :
+                 reading_q && !drop && (pending_q != 3'(DEPTH) || counted_pop) &&
+                 (!waiting_q || (pending_q == 3'd1 && near_end));
+  assign resume_address = drop ? flight_address_q[2] : fetch_address;
+  assign resume_last = drop ? flight_last_q[2] : fetch_last;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reading_q <= 1'b0;
       next_address_q <= '0;
       pending_q <= '0;
+      waiting_q <= 1'b0;
       prf_en <= 1'b0;
       prf_addr <= '0;
       prf_last_q <= 1'b0;
     end else if (!gen_run) begin
       reading_q <= 1'b0;
       pending_q <= '0;
+      waiting_q <= 1'b0;
       prf_en <= 1'b0;
     end else begin
       prf_en <= fetch;
       if (restart_now) begin
         pending_q <= {2'b0, fetch};
+      end else if (drop) begin
+        pending_q <= pending_q - {2'b0, counted_pop} - {1'b0, dropped};
       end else begin
         pending_q <= pending_q - {2'b0, counted_pop} + {2'b0, fetch};
       end
+      if (restart_now || fetch) begin
+        waiting_q <= 1'b0;
+      end else if (drop) begin
+        waiting_q <= 1'b1;
+      end
       if (fetch) begin
         prf_addr <= fetch_address;
         prf_last_q <= fetch_last;
-        next_address_q <= fetch_last ? cfg.first : fetch_address + 9'd1;
-        reading_q <= !fetch_last || cfg.loop;
+      end
+      if (fetch || drop) begin
+        next_address_q <= resume_last ? cfg.first : resume_address + 9'd1;
+        reading_q <= !resume_last || cfg.loop;
       end else if (restart_now) begin
         reading_q <= 1'b0;
       end
@@ -132,7 +187,7 @@
       flight_q <= '0;
       flight_address_q <= '0;
       flight_last_q <= '0;
-    end else if (!gen_run) begin
+    end else if (!gen_run || drop) begin
       flight_q <= '0;
     end else begin
       flight_q <= {flight_q[1], prf_en};
@@ -194,11 +249,14 @@
   end
 
   // Player, word n in cycle R + n + 4
+  // The counters count down the words left, and the next head's hold comes
+  // from the entry landing in the same cycle when the queue runs dry.
   assign advancing = play_q && !finished_q;
-  assign unit_end = unit_count_q == unit_last_q;
-  assign entry_end = unit_end && (hold_count_q == head.hold);
+  assign unit_end = unit_left_q == 16'd0;
+  assign entry_end = unit_end && (hold_left_q == 7'd0);
   assign pop = advancing && entry_end;
   assign previous = fresh_q ? 24'd0 : value;
+  assign next_hold = (count_q == 3'd1) ? incoming.hold : queue_q[1].hold;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -207,22 +265,22 @@
       unit_last_q <= '0;
       fresh_q <= 1'b0;
       finished_q <= 1'b0;
-      unit_count_q <= '0;
-      hold_count_q <= '0;
+      unit_left_q <= '0;
+      hold_left_q <= '0;
     end else if (!gen_run) begin
       play_q <= 1'b0;
       fresh_q <= 1'b0;
       finished_q <= 1'b0;
-      unit_count_q <= '0;
-      hold_count_q <= '0;
+      unit_left_q <= '0;
+      hold_left_q <= '0;
     end else if (restart_q[3]) begin
       play_q <= cfg.play;
       loop_q <= cfg.loop;
       unit_last_q <= (cfg.hold_unit == 16'd0) ? 16'd0 : cfg.hold_unit - 16'd1;
       fresh_q <= 1'b1;
       finished_q <= 1'b0;
-      unit_count_q <= '0;
-      hold_count_q <= '0;
+      unit_left_q <= (cfg.hold_unit == 16'd0) ? 16'd0 : cfg.hold_unit - 16'd1;
+      hold_left_q <= incoming.hold;
     end else begin
       fresh_q <= 1'b0;
       if (pop && head.last && !loop_q) begin
@@ -230,13 +288,13 @@
       end
       if (advancing) begin
         if (!unit_end) begin
-          unit_count_q <= unit_count_q + 16'd1;
+          unit_left_q <= unit_left_q - 16'd1;
         end else if (!entry_end) begin
-          unit_count_q <= '0;
-          hold_count_q <= hold_count_q + 7'd1;
+          unit_left_q <= unit_last_q;
+          hold_left_q <= hold_left_q - 7'd1;
         end else begin
-          unit_count_q <= '0;
-          hold_count_q <= '0;
+          unit_left_q <= unit_last_q;
+          hold_left_q <= next_hold;
         end
       end
     end
@@ -275,5 +333,19 @@
     gen_run && advancing |-> count_q != 3'd0);
   a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
     gen_run && push && !pop && !restart_q[3] |-> count_q != 3'(DEPTH));
+  a_pending_bound: assert property (@(posedge clk) disable iff (!rst_n)
+    gen_run |-> pending_q <= 3'(DEPTH));
+
+  // Read lead: an entry that starts was read 3 to 9 cycles before. A read of
+  // the same address for another entry in that window also passes.
+  a_read_lead: assert property (@(posedge clk) disable iff (!rst_n)
+    gen_run && advancing && ($past(pop) || $past(restart_q[3])) |->
+      ($past(prf_en, 3) && $past(prf_addr, 3) == head.address) ||
+      ($past(prf_en, 4) && $past(prf_addr, 4) == head.address) ||
+      ($past(prf_en, 5) && $past(prf_addr, 5) == head.address) ||
+      ($past(prf_en, 6) && $past(prf_addr, 6) == head.address) ||
+      ($past(prf_en, 7) && $past(prf_addr, 7) == head.address) ||
+      ($past(prf_en, 8) && $past(prf_addr, 8) == head.address) ||
+      ($past(prf_en, 9) && $past(prf_addr, 9) == head.address));
 
 endmodule
