# The metal fix's form of the profile-read mend, tried in run D3 and not carried:
# apply on top of eco/metal/rtl.patch to a copy of rtl/ (patch -p1). The build reads it nowhere.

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
@@ -47,6 +49,9 @@
   logic [2:1]  flight_q;
   logic [2:1][8:0] flight_address_q;
   logic [2:1]  flight_last_q;
+  logic        landed_long;
+  logic        drop;
+  logic        waiting;
 
   // Entry queue, head in slot 0
   entry_t [DEPTH-1:0] queue_q;
@@ -66,6 +71,13 @@
   logic        finished_q;
   logic [15:0] unit_count_q;
   logic [6:0]  hold_count_q;
+  logic [15:0] unit_left;
+  logic [6:0]  hold_left;
+  logic        unit_high;
+  logic        unit_one;
+  logic        unit_two;
+  logic        unit_three;
+  logic        near_end;
   logic        advancing;
   logic        unit_end;
   logic        entry_end;
@@ -90,11 +102,44 @@
     end
   end
 
+  // Hold unit classes, U = max(PRF_HOLD_UNIT, 1)
+  assign unit_high = |cfg.hold_unit[15:2];
+  assign unit_one = !unit_high && !cfg.hold_unit[1];
+  assign unit_two = !unit_high && (cfg.hold_unit[1:0] == 2'd2);
+  assign unit_three = !unit_high && (cfg.hold_unit[1:0] == 2'd3);
+
+  // An entry of four words or more that lands for the current playback drops
+  // the reads behind it, and the reader waits: pending_q holds the code 7,
+  // which no count takes. It reads on after the entry once the entry is the
+  // head, alone in the queue, with at most four words left, which is still
+  // in time to play on. The head's words left come from its counters.
+  assign landed_long = unit_high || (prf_rdata[30:24] > (unit_one ? 7'd2 : 7'd0));
+  assign drop = push && landed_long && !restart_now && !restart_q[1] && !restart_q[2];
+  assign waiting = pending_q == 3'd7;
+  assign unit_left = unit_last_q - unit_count_q;
+  assign hold_left = head.hold - hold_count_q;
+
+  // Head with at most four words left, from the words after this one
+  always_comb begin
+    if (unit_high) begin
+      near_end = (hold_left == 7'd0) && (unit_left[15:2] == 14'd0);
+    end else if (unit_three) begin
+      near_end = (hold_left == 7'd0) || ((hold_left == 7'd1) && (unit_left[1:0] == 2'd0));
+    end else if (unit_two) begin
+      near_end = hold_left[6:1] == 6'd0;
+    end else begin
+      near_end = hold_left[6:2] == 5'd0;
+    end
+  end
+
   // Fetch decision
+  // A drop rewinds the reader to the entry after the one that landed.
   assign counted_pop = pop && !draining;
-  assign fetch_address = restart_now ? cfg.first : next_address_q;
+  assign fetch_address = restart_now ? cfg.first : drop ? flight_address_q[2] : next_address_q;
   assign fetch_last = fetch_address == cfg.last;
-  assign fetch = restart_now ? cfg.play : reading_q && (pending_q != 3'(DEPTH) || counted_pop);
+  assign fetch = restart_now ? cfg.play :
+                 reading_q && !drop &&
+                 (waiting ? (count_q == 3'd1) && near_end : (pending_q != 3'(DEPTH) || counted_pop));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -112,12 +157,18 @@
       prf_en <= fetch;
       if (restart_now) begin
         pending_q <= {2'b0, fetch};
+      end else if (drop) begin
+        pending_q <= 3'd7;
+      end else if (waiting) begin
+        pending_q <= fetch ? 3'd2 - {2'b0, counted_pop} : 3'd7;
       end else begin
         pending_q <= pending_q - {2'b0, counted_pop} + {2'b0, fetch};
       end
       if (fetch) begin
         prf_addr <= fetch_address;
         prf_last_q <= fetch_last;
+      end
+      if (fetch || drop) begin
         next_address_q <= fetch_last ? cfg.first : fetch_address + 9'd1;
         reading_q <= !fetch_last || cfg.loop;
       end else if (restart_now) begin
@@ -132,7 +183,7 @@
       flight_q <= '0;
       flight_address_q <= '0;
       flight_last_q <= '0;
-    end else if (!gen_run) begin
+    end else if (!gen_run || drop) begin
       flight_q <= '0;
     end else begin
       flight_q <= {flight_q[1], prf_en};
@@ -275,5 +326,21 @@
     gen_run && advancing |-> count_q != 3'd0);
   a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
     gen_run && push && !pop && !restart_q[3] |-> count_q != 3'(DEPTH));
+  a_pending_code: assert property (@(posedge clk) disable iff (!rst_n)
+    gen_run |-> pending_q <= 3'(DEPTH) || waiting);
+  a_waiting_queue: assert property (@(posedge clk) disable iff (!rst_n)
+    gen_run && waiting |-> !flight_q[1] && !prf_en);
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
