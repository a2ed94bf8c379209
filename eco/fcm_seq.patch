--- a/rtl/fcm_seq.sv
+++ b/rtl/fcm_seq.sv
@@ -227,6 +227,9 @@
   candidate_t   candidate_leave;
   candidate_t   chosen;
   logic         fetch;
+  logic         close_now;
+  logic         close_early;
+  logic         closed;
   logic         jump_top;
   logic         jump_second;
   logic [1:0]   pops;
@@ -332,7 +335,7 @@
     candidate_next.stream = fetch_index == stream_last;
     candidate_next.queued = !candidate_next.stream && queue_valid[next_index[0]] && queue_index[next_index[0]] == next_index;
     candidate_next.addr = candidate_next.stream ? head_addr : next_addr;
-    candidate_next.expected = next_addr;
+    candidate_next.expected = closed ? fetch_addr : next_addr;
 
     candidate_jump_new.index = s1_index;
     candidate_jump_new.stream = 1'b0;
@@ -394,6 +397,14 @@
 
   assign chosen = top_exit ? candidate_leave : candidate_stay;
   assign fetch = advance && !stack_wait && (!chosen.stream || head_valid);
+
+  // Loops that end on the last vector streamed so far close without a
+  // fetch, so a pattern that ends on a loop end still reaches idle. A match
+  // loop that leaves early moves the fetch state to its last vector, with
+  // the exit address kept for the next streamed vector's address check.
+  // Both take registered values, keeping the address adder off the close.
+  assign close_now = advance && !stack_wait && pops != 2'd0 && chosen.stream && !head_valid;
+  assign close_early = close_now && !s1_pushes && !at_end;
   assign open_after = depth_with_push > {5'd0, pops};
 
   // loop buffer reads and queued writes
@@ -421,12 +432,18 @@
       // one before index 0, where the first streamed vector goes
       fetch_index <= 10'h3ff;
       fetch_addr <= 24'd0;
+      closed <= 1'b0;
       stream_index <= 10'd0;
       stream_last <= 10'h3ff;
     end else begin
       if (fetch) begin
         fetch_index <= chosen.index;
         fetch_addr <= chosen.addr;
+        closed <= 1'b0;
+      end else if (close_early) begin
+        fetch_index <= stream_last;
+        fetch_addr <= match_exit_addr;
+        closed <= 1'b1;
       end
       if (head_pop) begin
         stream_last <= stream_index;
@@ -641,7 +658,7 @@
 
   // stack update
   assign level_base = held + {2'd0, push_now} - {2'd0, evict};
-  assign removed = fetch ? pops : 2'd0;
+  assign removed = (fetch || close_now) ? pops : 2'd0;
   assign kept_levels = level_base - {1'b0, removed};
   assign landed = land && kept_levels < 3'(LEVELS);
   assign land_refused = land && !landed;
@@ -689,7 +706,7 @@
       issue_gap_set <= 1'b0;
     end else begin
       addr_step_set <= advance && s0_valid && s0_streamed && s0_addr != s0_expected && (s0_check || push_now);
-      match_timeout_set <= (fetch && timeout_now)
+      match_timeout_set <= ((fetch || close_now) && timeout_now)
                         || (iss_valid && iss_match_hold && iss_left == 16'd0 && !match_now);
       stack_overflow_set <= advance && s1_overflow;
       // fetch held for the stack memory alone
