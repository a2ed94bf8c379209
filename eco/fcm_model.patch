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
@@ -117,6 +118,21 @@
     int        repeat_left;
     int        next_id;
 
+    // closes without a fetch, and the loop levels one decision may remove
+    int        pops_left;
+    longint    closes;
+    longint    last_close;
+    int        close_ending;
+    bit        close_deep;
+    longint    early_closes;
+    int        early_close_pass;
+    int        exit_pass;
+    int        end_position;
+
+    // patterns that break the pattern rules
+    bit        loose;
+    int        loose_from;
+
     // sticky status
     bit        addr_step;
     bit        match_timeout;
@@ -193,6 +209,8 @@
       last_gap_cycle = -1;
       now = 0.0;
       next_id = 0;
+      closes = 0;
+      early_closes = 0;
       for (int b = 0; b < BUCKETS; b++) begin
         bitmap[b] = '0;
         bitmap_touched[b] = 1'b0;
@@ -211,7 +229,14 @@
     function void vector_reset();
       stream.delete();
       head = 0;
+      arrival.delete();
       stack.delete();
+      pops_left = -1;
+      last_close = -1;
+      close_ending = 0;
+      close_deep = 1'b0;
+      early_close_pass = 0;
+      loose = 1'b0;
       last_position = -1;
       last_addr = '0;
       repeat_left = 0;
@@ -466,13 +491,21 @@
         fold(n);
         if (stack[top].flag && stack[top].first_pass_done && q != stack[top].last) begin
           q = stack[top].last;
+          if (pops_left > 0) begin
+            pops_left--;
+            exit_pass = stack[top].pass;
+          end
           void'(stack.pop_back());
         end
       end
+      end_position = q;
 
       // loop ends, innermost first
       while (stack.size() > 0 && stack[stack.size() - 1].last == q) begin
         top = stack.size() - 1;
+        // one decision removes at most two levels, and the next is decided a cycle later
+        if (pops_left == 0 && stack[top].first != stack[top].last)
+          return -1;
         stack[top].first_pass_done = 1'b1;
         if (stack[top].kind == OP_LOOP) begin
           if (stack[top].pass < stack[top].passes) begin
@@ -500,11 +533,107 @@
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
+      int ending;
+      bit deep;
+      bit jumped;
+      if (last_position < 0 || repeat_left > 0 || stack.size() == 0)
+        return 1'b0;
+      ending = 0;
+      foreach (stack[i])
+        if (stack[i].last == last_position && stack[i].first != stack[i].last)
+          ending++;
+      deep = open_levels() > REGISTER_LEVELS;
+      save_state();
+      depth = stack.size();
+      pops_left = 2;
+      exit_pass = 0;
+      target = next_position(n, jumped);
+      pops_left = -1;
+      if (jumped || stack.size() == depth || ready_for(head, n) || (target >= 0 && target != head)) begin
+        restore_state();
+        return 1'b0;
+      end
+      // the first close after the last vector counts the loops that end on it
+      if (last_close < last_issue) begin
+        close_ending = ending;
+        close_deep = deep;
+      end
+      // an early exit closes at the body's last vector
+      if (exit_pass > 0) begin
+        early_close_pass = exit_pass;
+        early_closes++;
+        last_position = end_position;
+      end
+      closes++;
+      last_close = n;
+      return 1'b1;
+    endfunction
+
+    // First cycle with IDLE 1 after the last vector of a pattern: the latest
+    // of n + ALIGN_DEPTH + 4, n + 5 + D and m + 11 + D, for the last issue n,
+    // the largest delay D and the issue m of the last failing vector.
+    function longint idle_cycle();
+      longint idle;
+      idle = last_issue + ALIGN_DEPTH + 4;
+      if (last_issue + 5 + max_delay() > idle)
+        idle = last_issue + 5 + max_delay();
+      if (failing_results > 0 && last_failing + 11 + max_delay() > idle)
+        idle = last_failing + 11 + max_delay();
+      return idle;
+    endfunction
+
+    // The vectors from stream position 'first' on break the pattern rules,
+    // so what the block issues for them is not predicted. Each vector issued
+    // is taken to be the one with the same pin fields, which must therefore
+    // differ, and is logged with that vector's address.
+    function void start_loose(int first);
+      for (int i = first; i < stream.size(); i++)
+        for (int j = i + 1; j < stream.size(); j++)
+          if (stream[i].data[47:0] == stream[j].data[47:0])
+            error($sformatf("bench: positions %0d and %0d have the same pin fields", i, j));
+      loose = 1'b1;
+      loose_from = first;
+      issue_gap_known = 1'b0;
+    endfunction
+
+    // Back to predicting, with the loose vectors taken as done.
+    function void end_loose();
+      loose = 1'b0;
+      stack.delete();
+      repeat_left = 0;
+      head = stream.size();
+      last_position = stream.size() - 1;
+      last_addr = stream[last_position].addr;
+    endfunction
+
+    function int loose_position(bit [15:0] exp_lo, bit [15:0] exp_hi, bit [15:0] mask);
+      for (int i = loose_from; i < stream.size(); i++)
+        if (stream[i].data[47:0] == {mask, exp_hi, exp_lo})
+          return i;
+      return -1;
+    endfunction
+
     // Move to the vector issued in cycle n. Returns 0 when the stream
     // given so far holds nothing more to issue.
     function bit advance(longint n, output int position, output bit [23:0] addr, output bit from_stream);
@@ -627,6 +756,24 @@
       end
 
       exhausted = 1'b0;
+      if (loose) begin
+        position = loose_position(exp_lo, exp_hi, mask);
+        if (position < 0) begin
+          error($sformatf("cycle %0d: pch_ shows exp_lo %h exp_hi %h mask %h, which no vector of the pattern has, so its logging cannot be predicted",
+                          n, exp_lo, exp_hi, mask));
+          history[n % HISTORY] = entry;
+          return;
+        end
+        if (position >= head)
+          head = position + 1;
+        entry.addr = stream[position].addr;
+        entry.position = position;
+        entry.replay = 1'b1;
+        last_issue = n;
+        issues++;
+        history[n % HISTORY] = entry;
+        return;
+      end
       save_state();
       if (!advance(n, position, addr, from_stream)) begin
         restore_state();
@@ -704,6 +851,7 @@
     // A cycle without an issue while the sequencer replays, or while it
     // takes a strict burst from the stream, was not caused by the stream.
     // Only a wait for the stack memory may leave it, and it sets ISSUE_GAP.
+    // A cycle in which loops close without a fetch is no such gap.
     // In a stream with pauses, a gap before a vector that may have arrived
     // cannot be told from such a wait when one is possible, so ISSUE_GAP is
     // then unknown until it is cleared.
@@ -712,6 +860,12 @@
       bit [23:0] addr;
       bit from_stream;
       bit more;
+      bit closing;
+      if (loose) begin
+        exhausted = head >= stream.size();
+        return;
+      end
+      closing = close_ends(n);
       save_state();
       more = advance(n, position, addr, from_stream);
       restore_state();
@@ -720,6 +874,20 @@
         return;
       end
       exhausted = 1'b0;
+      if (closing)
+        return;
+
+      // An outer loop that runs again after more than two loops ended on
+      // the last vector: exactly one cycle without a vector for three loops
+      // that all sit in registers, one or more otherwise, none of them
+      // setting ISSUE_GAP.
+      if (!from_stream && last_close > last_issue) begin
+        if (close_ending == 3 && !close_deep)
+          error($sformatf("cycle %0d: no vector issued while position %0d is replayed, %0d cycles after the last vector at which three loops end",
+                          n, position, n - last_issue));
+        return;
+      end
+
       if (!from_stream || (strict && position > strict_from && !stream_held)) begin
         if (!stack_wait_possible(n))
           error($sformatf("cycle %0d: no vector issued while position %0d is %s, with no loop in the stack memory",
