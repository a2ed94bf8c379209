--- a/tb/fcm_model.sv
+++ b/tb/fcm_model.sv
@@ -106,9 +106,10 @@
     bit        loop_count_busy[8];
     int        bmap_shift;
 
-    // stream since the last vector reset
+    // stream since the last vector reset, with the edge of each transfer
     stream_entry_t stream[$];
     int        head;
+    longint    arrival[int];
 
     // sequencer
     loop_level_t stack[$];
@@ -117,6 +118,11 @@
     int        repeat_left;
     int        next_id;
 
+    // closes without a fetch, and the loop levels one decision may remove
+    int        pops_left;
+    longint    closes;
+    longint    last_close;
+
     // sticky status
     bit        addr_step;
     bit        match_timeout;
@@ -193,6 +199,7 @@
       last_gap_cycle = -1;
       now = 0.0;
       next_id = 0;
+      closes = 0;
       for (int b = 0; b < BUCKETS; b++) begin
         bitmap[b] = '0;
         bitmap_touched[b] = 1'b0;
@@ -211,7 +218,10 @@
     function void vector_reset();
       stream.delete();
       head = 0;
+      arrival.delete();
       stack.delete();
+      pops_left = -1;
+      last_close = -1;
       last_position = -1;
       last_addr = '0;
       repeat_left = 0;
@@ -467,12 +477,17 @@
         if (stack[top].flag && stack[top].first_pass_done && q != stack[top].last) begin
           q = stack[top].last;
           void'(stack.pop_back());
+          if (pops_left > 0)
+            pops_left--;
         end
       end
 
       // loop ends, innermost first
       while (stack.size() > 0 && stack[stack.size() - 1].last == q) begin
         top = stack.size() - 1;
+        // one decision removes at most two levels, and the next is decided a cycle later
+        if (pops_left == 0 && stack[top].first != stack[top].last)
+          return -1;
         stack[top].first_pass_done = 1'b1;
         if (stack[top].kind == OP_LOOP) begin
           if (stack[top].pass < stack[top].passes) begin
@@ -500,11 +515,53 @@
             return stack[top].first;
           end
         end
+        if (pops_left > 0 && stack[top].first != stack[top].last)
+          pops_left--;
         void'(stack.pop_back());
       end
       return q + 1;
     endfunction
 
+    // Whether a streamed position is in the input FIFO for the fetch of the
+    // vector issued in cycle n. A transfer at edge T is fetched at T + 2.
+    function bit ready_for(int position, longint n);
+      return position < stream.size() && arrival.exists(position) && arrival[position] <= n - 5;
+    endfunction
+
+    // Loops that end on the last vector close without a fetch when the next
+    // vector is due from the stream and the input FIFO holds none. One
+    // decision closes two loop levels (a one-vector loop in the issue
+    // register aside), and a third that ends there is decided in the cycle
+    // after. Returns 1 when loops close in the decision for cycle n.
+    function bit close_ends(longint n);
+      int target;
+      int depth;
+      bit jumped;
+      if (last_position < 0 || repeat_left > 0 || stack.size() == 0)
+        return 1'b0;
+      save_state();
+      depth = stack.size();
+      pops_left = 2;
+      target = next_position(n, jumped);
+      pops_left = -1;
+      if (jumped || stack.size() == depth || ready_for(head, n) || (target >= 0 && target != head)) begin
+        restore_state();
+        return 1'b0;
+      end
+      closes++;
+      last_close = n;
+      return 1'b1;
+    endfunction
+
+    // First cycle with IDLE 1 after the last vector of a pattern
+    function longint idle_cycle();
+      int after;
+      after = ALIGN_DEPTH + 4;
+      if (5 + max_delay() > after)
+        after = 5 + max_delay();
+      return last_issue + after;
+    endfunction
+
     // Move to the vector issued in cycle n. Returns 0 when the stream
     // given so far holds nothing more to issue.
     function bit advance(longint n, output int position, output bit [23:0] addr, output bit from_stream);
@@ -704,6 +761,7 @@
     // A cycle without an issue while the sequencer replays, or while it
     // takes a strict burst from the stream, was not caused by the stream.
     // Only a wait for the stack memory may leave it, and it sets ISSUE_GAP.
+    // A cycle in which loops close without a fetch is no such gap.
     // In a stream with pauses, a gap before a vector that may have arrived
     // cannot be told from such a wait when one is possible, so ISSUE_GAP is
     // then unknown until it is cleared.
@@ -712,6 +770,8 @@
       bit [23:0] addr;
       bit from_stream;
       bit more;
+      bit closing;
+      closing = close_ends(n);
       save_state();
       more = advance(n, position, addr, from_stream);
       restore_state();
@@ -720,10 +780,18 @@
         return;
       end
       exhausted = 1'b0;
+      if (closing)
+        return;
       if (!from_stream || (strict && position > strict_from && !stream_held)) begin
         if (!stack_wait_possible(n))
           error($sformatf("cycle %0d: no vector issued while position %0d is %s, with no loop in the stack memory",
                           n, position, from_stream ? "streamed at full rate" : "replayed"));
+        // After a close without a fetch, the closes that follow wait for
+        // the stack memory in cycles that no rule counts.
+        if (last_close >= 0 && n - last_close <= STACK_WAIT_CYCLES) begin
+          issue_gap_known = 1'b0;
+          return;
+        end
         issue_gap = 1'b1;
         gap_cycles++;
         last_gap_cycle = n;
