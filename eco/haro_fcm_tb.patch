--- a/tb/haro_fcm_tb.sv
+++ b/tb/haro_fcm_tb.sv
@@ -418,12 +418,14 @@
   int        stall_percent = 0;
   int        pause_cycles[int];
   bit        vec_ready_seen = 1'b0;
+  bit        ready_since_reset = 1'b0;
   int        frec_mode = FREC_OPEN;
   bit        frec_valid_seen = 1'b0;
   bit        frec_ready_driven = 1'b0;
   bit [63:0] frec_data_seen = '0;
   bit        reset_applied = 1'b0;
   realtime   last_gap_time = 0;
+  longint    pattern_first_issue = -1;
 
   int        plan_mode = PLAN_QUIET;
   int        plan_percent = 30;
@@ -439,6 +441,7 @@
   int        fail_issue_limit[bit [23:0]];
   int        addr_issues[bit [23:0]];
   longint    addr_cycle[bit [23:0]];
+  longint    addr_run_start[bit [23:0]];
   int        sticky_percent = 0;
 
   // CLEAR sweep
@@ -483,12 +486,14 @@
     offer_position = 0;
     vec_valid = 1'b0;
     vec_ready_seen = 1'b0;
+    ready_since_reset = 1'b0;
     frec_valid_seen = 1'b0;
     clear_pending = 1'b0;
     sweep_cycles = 0;
     offer_cycle.delete();
     addr_issues.delete();
     addr_cycle.delete();
+    addr_run_start.delete();
   endfunction
 
   // Fail plan for the vector issued in the given history entry
@@ -640,6 +645,7 @@
 
       // vector stream
       if (vec_valid && vec_ready_seen) begin
+        model.arrival[offer_position] = vcycle;
         offer_position++;
         vec_valid = 1'b0;
       end
@@ -663,9 +669,11 @@
       vec_ready_seen = ready_now;
 
       // A CLEAR leaves the stream open until the block is idle, then the
-      // sweep holds vec_ready low with nothing issued.
+      // sweep holds vec_ready low with nothing issued. The cycles before
+      // vec_ready first rises after a vector reset are not a sweep.
       model.stream_held = 1'b0;
-      if (clear_pending) begin
+      ready_since_reset |= ready_now;
+      if (clear_pending && ready_since_reset) begin
         if (!ready_now && !valid_now) begin
           sweep_cycles++;
           if (sweep_cycles == 3)
@@ -683,11 +691,15 @@
       // issue check and comparator plan
       model.observe(vcycle, valid_now, exp_lo_now, exp_hi_now, mask_now);
       if (valid_now) begin
+        if (pattern_first_issue < 0)
+          pattern_first_issue = vcycle;
         entry = model.history[vcycle % HISTORY];
         if (addr_issues.exists(entry.addr))
           addr_issues[entry.addr]++;
         else
           addr_issues[entry.addr] = 1;
+        if (!addr_cycle.exists(entry.addr) || addr_cycle[entry.addr] != vcycle - 1)
+          addr_run_start[entry.addr] = vcycle;
         addr_cycle[entry.addr] = vcycle;
         want = plan(entry);
         model.apply_compare(vcycle, want, 16'(random32()), 16'(random32()));
@@ -1063,6 +1075,7 @@
     model.strict = strict_rate;
     model.strict_from = pattern_start;
     model.exhausted = 1'b0;
+    pattern_first_issue = -1;
     offering = 1'b1;
   endtask
 
@@ -3413,9 +3426,766 @@
     check_bitmap(1, 2);
   endtask
 
+  // Patterns that end on loop ends
+
+  // STATUS read back to back while a pattern ends
+  bit        poll_on = 1'b0;
+  bit        poll_active = 1'b0;
+  longint    poll_asked[$];
+  longint    poll_answered[$];
+  bit [31:0] poll_value[$];
+
+  initial begin
+    bit [31:0] rdata;
+    forever begin
+      wait (poll_on);
+      poll_active = 1'b1;
+      reg_read(REG_STATUS, rdata);
+      poll_asked.push_back(served_asked);
+      poll_answered.push_back(served_answered);
+      poll_value.push_back(rdata);
+      poll_active = 1'b0;
+    end
+  end
+
+  task automatic start_poll();
+    poll_asked.delete();
+    poll_answered.delete();
+    poll_value.delete();
+    poll_on = 1'b1;
+  endtask
+
+  task automatic stop_poll();
+    poll_on = 1'b0;
+    wait (!poll_active);
+  endtask
+
+  // A read acknowledged before cycle 'idle' - 1 was taken before IDLE rose,
+  // and one raised in cycle 'idle' or later after it. CLEARING stays 1 in
+  // every read, since the polls end before the sweep does.
+  function automatic void check_polls(longint idle, string what);
+    int early;
+    int late;
+    bit reported;
+    early = 0;
+    late = 0;
+    reported = 1'b0;
+    foreach (poll_value[i]) begin
+      if (!poll_value[i][1] && !reported) begin
+        error($sformatf("%s: STATUS %h read in cycles %0d to %0d without CLEARING", what, poll_value[i], poll_asked[i], poll_answered[i]));
+        reported = 1'b1;
+      end
+      if (poll_answered[i] <= idle - 2) begin
+        early++;
+        if (poll_value[i][0])
+          error($sformatf("%s: STATUS %h read in cycles %0d to %0d shows IDLE before cycle %0d", what, poll_value[i],
+                          poll_asked[i], poll_answered[i], idle));
+      end else if (poll_asked[i] >= idle) begin
+        late++;
+        if (!poll_value[i][0] && late == 1)
+          error($sformatf("%s: STATUS %h read in cycles %0d to %0d does not show IDLE from cycle %0d", what, poll_value[i],
+                          poll_asked[i], poll_answered[i], idle));
+      end
+    end
+    if (early == 0 || late == 0)
+      error($sformatf("bench: %s: %0d STATUS reads before IDLE and %0d after it", what, early, late));
+  endfunction
+
+  // MATCH_TIMEOUT of a loop that closes at edge 'last' - 2 is 0 in reads
+  // acknowledged before that edge and 1 in reads raised from cycle 'last' on.
+  function automatic void check_timeout_polls(longint last, string what);
+    int early;
+    int late;
+    early = 0;
+    late = 0;
+    foreach (poll_value[i]) begin
+      if (poll_answered[i] <= last - 4) begin
+        early++;
+        if (poll_value[i][4])
+          error($sformatf("%s: STATUS %h read in cycles %0d to %0d shows MATCH_TIMEOUT before the close", what,
+                          poll_value[i], poll_asked[i], poll_answered[i]));
+      end else if (poll_asked[i] >= last) begin
+        late++;
+        if (!poll_value[i][4] && late == 1)
+          error($sformatf("%s: STATUS %h read in cycles %0d to %0d does not show MATCH_TIMEOUT after the close in cycle %0d",
+                          what, poll_value[i], poll_asked[i], poll_answered[i], last - 2));
+      end
+    end
+    if (early == 0 || late == 0)
+      error($sformatf("bench: %s: %0d STATUS reads before the close and %0d after it", what, early, late));
+  endfunction
+
+  // After a failed end the block may keep a loop open, so a vector reset
+  // brings it back, with the loop counts and delays that the test set.
+  task automatic recover();
+    int counts[8];
+    int delays[PINS];
+    int issued[bit [23:0]];
+    counts = model.loop_count;
+    delays = model.pin_delay_shadow;
+    issued = addr_issues;
+    #(APART);
+    vec_reset_assert();
+    addr_issues = issued;
+    wait_vec(4);
+    vec_reset_release();
+    wait_vec(4);
+    setup_counts(counts);
+    setup_delays(delays);
+    clear_logs(1'b1);
+  endtask
+
+  // Wait for the sweep of the CLEAR that waits for IDLE, and check that
+  // vec_ready falls in the cycle that the last vector at pch_ gives.
+  // A pattern that breaks the pattern rules has no idle cycle given, so
+  // only the sweep is waited for, up to 'end_margin' cycles. A loop that
+  // never runs again or closes ends the wait 2,000 cycles after the last
+  // vector.
+  int        end_margin = 40;
+
+  task automatic end_wait(input string what);
+    while (sweep_start < 0 && !(model.exhausted && vcycle > model.idle_cycle() + end_margin)
+           && vcycle < model.last_issue + 2000)
+      @(negedge clk_vec);
+    wait_vec(30);
+    if (sweep_start < 0)
+      error($sformatf("%s: last vector at pch_ in cycle %0d and no sweep by cycle %0d, so IDLE never rose", what,
+                      model.last_issue, vcycle));
+    else if (sweep_start != model.idle_cycle() && !model.loose)
+      error($sformatf("%s: last vector at pch_ in cycle %0d, vec_ready low for the CLEAR from cycle %0d, expected %0d",
+                      what, model.last_issue, sweep_start, model.idle_cycle()));
+  endtask
+
+  // The sweep runs to its end, and the pattern that follows it streams and
+  // compares.
+  task automatic end_after(input string what, input bit [31:0] want_status, input bit next_pattern);
+    bit [31:0] status;
+    int waited;
+    if (sweep_start < 0) begin
+      recover();
+      return;
+    end
+    waited = 0;
+    while (clear_pending && waited < 700) begin
+      @(negedge clk_vec);
+      waited++;
+    end
+    if (clear_pending) begin
+      error($sformatf("%s: the sweep from cycle %0d did not end", what, sweep_start));
+      recover();
+      return;
+    end
+    reg_read(REG_STATUS, status);
+    if (status != status_known(status, want_status))
+      error($sformatf("%s: STATUS reads %h after the sweep, expected %h", what, status, want_status));
+    reg_check_model(REG_STATUS);
+    reg_write(REG_STATUS, 32'h7C);
+    if (!next_pattern)
+      return;
+    begin_pattern();
+    put_next(12);
+    run_pattern(1'b1);
+    check_counters();
+    check_bitmap(1, 0);
+  endtask
+
+  // One pattern that ends on loop ends, built by the caller. A CLEAR is
+  // written as soon as the pattern issues, and STATUS is read back to back
+  // from then on. The pattern leaves 'gaps_min' to 'gaps_max' cycles
+  // without a vector between its first and last vector at pch_ (-1 for no
+  // bound). A loose pattern breaks the pattern rules, so only its logging
+  // and the agreement of IDLE with the sweep are checked.
+  longint    end_last = -1;
+
+  task automatic end_case(input string what, input bit strict_rate, input int gaps_min, input int gaps_max,
+                          input bit [31:0] want_status, input bit loose = 1'b0);
+    longint issues_before;
+    longint closes_before;
+    longint written;
+    longint span;
+    longint gaps;
+
+    note(what);
+    issues_before = model.issues;
+    closes_before = model.closes;
+    sweep_start = -1;
+    if (loose) begin
+      model.start_loose(pattern_start);
+      end_margin = 300;
+    end
+    start_pattern(strict_rate);
+    while (pattern_first_issue < 0)
+      @(negedge clk_vec);
+    reg_write(REG_CTRL, 32'h1);
+    written = served_answered;
+    start_poll();
+    end_wait(what);
+    stop_poll();
+    end_margin = 40;
+    end_last = model.last_issue;
+    if (written >= model.idle_cycle() - 2)
+      error($sformatf("bench: %s: CLEAR acknowledged in cycle %0d, too late to wait for IDLE", what, written));
+    if (loose) begin
+      if (sweep_start >= 0)
+        check_polls(sweep_start, what);
+      model.end_loose();
+    end else begin
+      if (model.closes == closes_before)
+        error($sformatf("bench: %s: no loop closed without a fetch", what));
+      check_polls(model.idle_cycle(), what);
+    end
+    span = model.last_issue - pattern_first_issue + 1;
+    gaps = span - (model.issues - issues_before);
+    note($sformatf("%0d cycles without a vector, last one in cycle %0d, sweep from cycle %0d", gaps, model.last_issue, sweep_start));
+    if ((gaps_min >= 0 && gaps < gaps_min) || (gaps_max >= 0 && gaps > gaps_max))
+      error($sformatf("%s: %0d cycles without a vector from cycle %0d to %0d, expected %s", what,
+                      gaps, pattern_first_issue, model.last_issue,
+                      (gaps_max < 0) ? $sformatf("at least %0d", gaps_min) :
+                      (gaps_min == gaps_max) ? $sformatf("%0d", gaps_min) : $sformatf("%0d to %0d", gaps_min, gaps_max)));
+    end_after(what, want_status, 1'b1);
+  endtask
+
+  // 'open' loops of two or more vectors nested, each the last item of the
+  // one around it, so that all of them end on the last vector. The
+  // innermost counts with LOOP_COUNT[inner_k], the outermost with
+  // LOOP_COUNT[outer_k] and the others with LOOP_COUNT[3].
+  function automatic void put_nest(int open, int outer_k, int inner_k);
+    int headers[66];
+    for (int level = 0; level < open; level++) begin
+      headers[level] = put(seq_loop(OP_LOOP, (level == 0) ? outer_k : (level == open - 1) ? inner_k : 3, 1));
+      put_next(1);
+    end
+    for (int level = 0; level < open; level++)
+      set_length(headers[level], model.stream.size() - headers[level]);
+  endfunction
+
+  // A vector W that follows the loops ending on the last vector, planned for
+  // a transfer at edge f + 'offset'. The last vector is seen at pch_ first in
+  // cycle f and last in cycle n = f + 'repeats'. The caller puts the pattern,
+  // which issues 'issues' vectors before W at full rate. W transferred at
+  // edge T <= f - 4 is seen in cycle n + 1, a later one in cycle T + 5. After
+  // a repeated last vector a later one is seen in cycle T + 5 or after one or
+  // two cycles without a vector behind cycle n, whichever is later.
+  int late_offsets[int];
+
+  task automatic late_vector_case(input string what, input int issues, input int repeats, input int offset,
+                                  input bit next_pattern);
+    int follow;
+    longint due;
+    longint first;
+    longint last;
+    longint arrived;
+    longint seen;
+    longint want;
+    longint other;
+    bit [23:0] tail_addr;
+    bit [23:0] follow_addr;
+
+    note($sformatf("%s, transfer planned at edge f %0d", what, offset));
+    tail_addr = model.stream[model.stream.size() - 1].addr;
+    follow_addr = stimulus.next_addr;
+    follow = put(16'h0000);
+    pause_cycles[follow] = 1 << 30;
+    sweep_start = -1;
+    start_pattern(1'b0);
+    while (pattern_first_issue < 0)
+      @(negedge clk_vec);
+    due = pattern_first_issue + issues - 1 - repeats;
+    reg_write(REG_CTRL, 32'h1);
+    if (vcycle > due + offset - 3)
+      error($sformatf("bench: %s: the CLEAR write ended in cycle %0d, after the vector was due", what, vcycle));
+    while (vcycle < due + offset - 2)
+      @(posedge clk_vec);
+    pause_cycles[follow] = 0;
+    end_wait(what);
+    pause_cycles.delete();
+
+    last = addr_cycle.exists(tail_addr) ? addr_cycle[tail_addr] : -1;
+    first = addr_run_start.exists(tail_addr) ? addr_run_start[tail_addr] : -1;
+    arrived = model.arrival.exists(follow) ? model.arrival[follow] : -1;
+    seen = addr_cycle.exists(follow_addr) ? addr_cycle[follow_addr] : -1;
+    if (last - first != repeats)
+      error($sformatf("bench: %s: last vector at pch_ from cycle %0d to %0d, not %0d issues", what, first, last, repeats + 1));
+    if (arrived <= first - 4) begin
+      want = last + 1;
+      other = want;
+    end else if (last == first) begin
+      want = arrived + 5;
+      other = want;
+    end else begin
+      want = (arrived + 5 > last + 2) ? arrived + 5 : last + 2;
+      other = (arrived + 5 > last + 3) ? arrived + 5 : last + 3;
+    end
+    late_offsets[int'(arrived - first)] = 1;
+    note($sformatf("transfer at edge f %0d, seen in cycle n + %0d", arrived - first, seen - last));
+    if (seen != want && seen != other)
+      error($sformatf("%s: last vector at pch_ from cycle %0d to %0d, next one transferred at edge %0d and seen in cycle %0d, expected %0d%s",
+                      what, first, last, arrived, seen, want, (other != want) ? $sformatf(" or %0d", other) : ""));
+    end_after(what, 32'h1, next_pattern);
+  endtask
+
+  function automatic void expect_late_offsets(string what);
+    if (!late_offsets.exists(-4) || !late_offsets.exists(-3))
+      error($sformatf("bench: %s: no transfer at edge f - 4 and f - 3", what));
+    late_offsets.delete();
+  endfunction
+
+  // CLEAR requests raised in the cycles up to the close, so that one of the
+  // writes reaches the vector side in the cycle of the close. The pattern
+  // issues 40 vectors at full rate and closes at edge n - 2.
+  task automatic clear_at_close_cases();
+    longint close;
+    longint earliest;
+    longint latest;
+    longint answered;
+    earliest = 1 << 30;
+    latest = -(1 << 30);
+    answered = -(1 << 30);
+    /*verilator unroll_disable*/
+    for (int lead = 12; lead >= 0; lead--) begin
+      begin_pattern();
+      put_next(20);
+      void'(put_flat_loop(OP_LOOP, 2, 5));
+      sweep_start = -1;
+      start_pattern(1'b1);
+      while (pattern_first_issue < 0)
+        @(negedge clk_vec);
+      close = pattern_first_issue + 40 - 3;
+      while (vcycle < close - lead)
+        @(posedge clk_vec);
+      reg_write(REG_CTRL, 32'h1);
+      if (served_asked - close < earliest)
+        earliest = served_asked - close;
+      if (served_asked - close > latest)
+        latest = served_asked - close;
+      if (served_answered - close > answered)
+        answered = served_answered - close;
+      end_wait($sformatf("CLEAR raised %0d cycles before the close", lead));
+      if (served_answered >= model.idle_cycle() - 2)
+        error($sformatf("bench: CLEAR acknowledged in cycle %0d, too late to wait for IDLE in cycle %0d", served_answered, model.idle_cycle()));
+      end_after("CLEAR around the close", 32'h1, lead == 0);
+    end
+    $display("pattern_end: CLEAR requests raised from %0d to %0d cycles after the close, acknowledged up to %0d after it",
+             earliest, latest, answered);
+  endtask
+
+  // A pattern of ten passes of an eight-vector loop, with a CLEAR waiting
+  // for IDLE from its start, stopped in its last pass.
+  task automatic start_long_end(input string what);
+    note(what);
+    begin_pattern();
+    put_next(4);
+    void'(put_flat_loop(OP_LOOP, 4, 8));
+    sweep_start = -1;
+    start_pattern(1'b1);
+    while (pattern_first_issue < 0)
+      @(negedge clk_vec);
+    reg_write(REG_CTRL, 32'h1);
+    while (!(model.stack.size() == 1 && model.stack[0].pass == model.stack[0].passes))
+      @(negedge clk_vec);
+    wait_vec(3);
+    #(APART);
+  endtask
+
+  // vec_ready stays 1 from its first rise after the reset, so no CLEAR
+  // sweep runs.
+  task automatic expect_no_sweep(input int cycles, input string what);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < cycles; i++) begin
+      @(negedge clk_vec);
+      if (ready_since_reset && !vec_ready) begin
+        error($sformatf("%s: vec_ready low in cycle %0d", what, vcycle));
+        return;
+      end
+    end
+  endtask
+
+  task automatic test_pattern_end_reset();
+    int counts[8] = '{0, 0, 0, 0, 9, 0, 0, 0};
+    longint released;
+    bit [31:0] rdata;
+    bit done;
+    realtime release_time;
+
+    bring_up();
+    stimulus.full_pins = 1'b1;
+    plan_mode = PLAN_ROTATE;
+
+    // rst_vec_n in the last pass, and a transfer offered from the first
+    // cycle after it: the CLEAR that waited is dropped
+    setup_counts(counts);
+    start_long_end("rst_vec_n in the last pass, then a transfer");
+    vec_reset_assert();
+    begin_pattern();
+    put_next(12);
+    start_pattern(1'b1);
+    wait_vec(4);
+    vec_reset_release();
+    released = vcycle + 1;
+    fork
+      finish_pattern();
+      expect_no_sweep(800, "CLEAR dropped by rst_vec_n");
+    join
+    if (!offer_cycle.exists(0) || offer_cycle[0] != released)
+      error($sformatf("bench: first vector after rst_vec_n offered in cycle %0d, not in cycle %0d",
+                      offer_cycle.exists(0) ? offer_cycle[0] : -1, released));
+    if (!model.arrival.exists(0) || model.arrival[0] > released + 4)
+      error($sformatf("vector offered in the first cycle after rst_vec_n, cycle %0d, transferred at edge %0d",
+                      released, model.arrival.exists(0) ? model.arrival[0] : -1));
+    reg_check(REG_STATUS, 32'h1, "STATUS after rst_vec_n in the last pass");
+    check_counters();
+
+    // the same with a register request in the first cycle after the reset
+    setup_counts(counts);
+    start_long_end("rst_vec_n in the last pass, then a register request");
+    vec_reset_assert();
+    wait_vec(4);
+    vec_reset_release();
+    reg_check(REG_STATUS, 32'h1, "first access after rst_vec_n in the last pass");
+    expect_no_sweep(600, "CLEAR dropped by rst_vec_n");
+
+    // a CLEAR pending at the register agent through the reset runs at once
+    setup_counts(counts);
+    start_long_end("rst_vec_n in the last pass with a CLEAR pending");
+    vec_reset_assert();
+    done = 1'b0;
+    fork
+      begin
+        reg_write(REG_CTRL, 32'h1);
+        done = 1'b1;
+      end
+    join_none
+    wait_vec(6);
+    vec_reset_release();
+    released = vcycle + 1;
+    wait (done);
+    while (clear_pending && vcycle < released + 800)
+      @(negedge clk_vec);
+    if (clear_pending || sweep_start < released || sweep_start > served_answered)
+      error($sformatf("CLEAR pending through rst_vec_n, released in cycle %0d and acknowledged in cycle %0d: sweep from cycle %0d",
+                      released, served_answered, sweep_start));
+    reg_check(REG_STATUS, 32'h1, "STATUS after the pending CLEAR");
+    begin_pattern();
+    put_next(12);
+    run_pattern(1'b1);
+    check_counters();
+    check_bitmap(1, 0);
+
+    // rst_cfg_n alone in the last pass: the pattern ends as usual and runs
+    // the CLEAR, and a STATUS read raised in the first cycle after the reset
+    // is served
+    setup_counts(counts);
+    start_long_end("rst_cfg_n in the last pass");
+    rst_cfg_n = 1'b0;
+    done = 1'b0;
+    fork
+      begin
+        reg_read(REG_STATUS, rdata);
+        done = 1'b1;
+      end
+    join_none
+    repeat (3) @(posedge clk_cfg);
+    cfg_reset_release();
+    release_time = $realtime;
+    end_wait("rst_cfg_n in the last pass");
+    wait (done);
+    if (master_request_time - release_time > CFG_PERIOD)
+      error($sformatf("bench: STATUS read raised %0.1f ns after rst_cfg_n ended", master_request_time - release_time));
+    if (served_answered > model.idle_cycle() - 2 || rdata != 32'h2)
+      error($sformatf("first access after rst_cfg_n: STATUS %h in cycles %0d to %0d, expected 00000002 before IDLE in cycle %0d",
+                      rdata, served_asked, served_answered, model.idle_cycle()));
+    end_after("rst_cfg_n in the last pass", 32'h1, 1'b1);
+  endtask
+
+  // Pattern ends at the limits: 30 loops ending on the last vector, and 40
+  // and 66, which break the pattern rules; IDLE after a failing vector with
+  // large delays; and a vector around the close of a loop that ends on a
+  // REPEAT or a one-vector loop.
+  task automatic test_pattern_end_limits();
+    int delays[PINS];
+    int counts[8] = '{0, 1, 3, 0, 0, 0, 0, 0};
+    int sizes[2] = '{40, 66};
+    int largest[3] = '{20, ALIGN_DEPTH, ALIGN_DEPTH};
+    int ahead[3] = '{0, 0, 4};
+
+    bring_up();
+    for (int p = 0; p < PINS; p++)
+      delays[p] = 3;
+    setup_delays(delays);
+    setup_counts(counts);
+    stimulus.full_pins = 1'b1;
+    plan_mode = PLAN_ROTATE;
+
+    // 30 loops ending on the last vector, closing in turn, and with the
+    // outermost running again after one or more cycles without a vector
+    begin_pattern();
+    put_next(12);
+    put_nest(30, 3, 0);
+    end_case("30 loops ending together", 1'b1, 0, 0, 32'h1);
+
+    begin_pattern();
+    put_next(12);
+    put_nest(30, 1, 0);
+    end_case("30 loops ending together, the outermost running twice", 1'b1, 1, -1, 32'h1);
+
+    // more than 30 loops: the logging follows the vectors issued, and IDLE
+    // agrees with the sweep
+    /*verilator unroll_disable*/
+    foreach (sizes[i]) begin
+      begin_pattern();
+      put_next(12);
+      put_nest(sizes[i], 3, 0);
+      end_case($sformatf("%0d loops ending together", sizes[i]), 1'b1, -1, -1, 32'h1, 1'b1);
+    end
+
+    // IDLE from the latest of n + 28, n + 5 + D and m + 11 + D, with the
+    // failing vector m at or before the last vector n
+    plan_mode = PLAN_QUIET;
+    /*verilator unroll_disable*/
+    foreach (largest[i]) begin
+      for (int p = 0; p < PINS; p++)
+        delays[p] = largest[i];
+      setup_delays(delays);
+      begin_pattern();
+      put_next(12);
+      void'(put_flat_loop(OP_LOOP, 0, 8));
+      fail_at_addr[stimulus.next_addr - 1 - ahead[i]] = 16'h0001;
+      end_case($sformatf("PIN_DELAY %0d with vector n - %0d failing", largest[i], ahead[i]), 1'b1, 0, 0, 32'h1);
+      fail_at_addr.delete();
+    end
+    plan_mode = PLAN_ROTATE;
+    for (int p = 0; p < PINS; p++)
+      delays[p] = 3;
+    setup_delays(delays);
+
+    // a vector transferred at edges f - 6 to n + 1 after a loop that ends on
+    // a REPEAT of four issues, and on a one-vector loop of four
+    /*verilator unroll_disable*/
+    for (int offset = -6; offset <= 4; offset++) begin
+      begin_pattern();
+      put_next(30);
+      void'(put(seq_loop(OP_LOOP, 1, 3)));
+      put_next(1);
+      void'(put(seq_repeat(3)));
+      late_vector_case("vector after a loop ending on a REPEAT", 30 + 2 * 6, 3, offset, 1'b0);
+    end
+    expect_late_offsets("loops ending on a REPEAT");
+    /*verilator unroll_disable*/
+    for (int offset = -6; offset <= 4; offset++) begin
+      begin_pattern();
+      put_next(30);
+      void'(put(seq_loop(OP_LOOP, 1, 3)));
+      put_next(1);
+      void'(put(seq_loop(OP_LOOP, 2, 1)));
+      late_vector_case("vector after a loop ending on a one-vector loop", 30 + 2 * 6, 3, offset, offset == 4);
+    end
+    expect_late_offsets("loops ending on a one-vector loop");
+  endtask
+
+  task automatic test_pattern_end();
+    int delays[PINS];
+    int counts[8] = '{2, 1, 3, 0, 9, 4, 0, 0};
+    bit [23:0] first;
+
+    bring_up();
+    for (int p = 0; p < PINS; p++)
+      delays[p] = 2 + (p % 4);
+    setup_delays(delays);
+    setup_counts(counts);
+    stimulus.full_pins = 1'b1;
+    plan_mode = PLAN_ROTATE;
+    match_fail_pins = '0;
+
+    // a REPEAT and a one-vector loop at the end of a loop body
+    begin_pattern();
+    put_next(12);
+    void'(put(seq_loop(OP_LOOP, 0, 4)));
+    put_next(2);
+    void'(put(seq_repeat(3)));
+    end_case("loop ending on a REPEAT", 1'b1, 0, 0, 32'h1);
+
+    begin_pattern();
+    put_next(12);
+    void'(put(seq_loop(OP_LOOP, 1, 3)));
+    put_next(1);
+    void'(put(seq_loop(OP_LOOP, 2, 1)));
+    end_case("loop ending on a one-vector loop", 1'b1, 0, 0, 32'h1);
+
+    // MATCH loops: a match in a later pass, a match kept from the first
+    // pass, a timeout, and a one-vector MATCH at the end of a loop body
+    match_fail_issues = 5;
+    begin_pattern();
+    put_next(12);
+    first = stimulus.next_addr;
+    void'(put_flat_loop(OP_MATCH, 4, 4));
+    end_case("MATCH loop matching in a later pass", 1'b1, 0, 0, 32'h1);
+    if (issues_of(first) < 2 || issues_of(first) > 9)
+      error($sformatf("MATCH loop matching in a later pass: first vector issued %0d times", issues_of(first)));
+
+    match_fail_issues = 0;
+    begin_pattern();
+    put_next(12);
+    first = stimulus.next_addr;
+    void'(put_flat_loop(OP_MATCH, 4, 12));
+    end_case("MATCH loop matching in its first pass", 1'b1, 0, 0, 32'h1);
+    expect_issues(first, 1, "MATCH loop matching in its first pass");
+
+    match_fail_issues = 1 << 30;
+    begin_pattern();
+    put_next(40);
+    first = stimulus.next_addr;
+    void'(put_flat_loop(OP_MATCH, 5, 3));
+    end_case("MATCH loop timing out", 1'b1, 0, 0, 32'h11);
+    expect_issues(first, 5, "MATCH loop timing out");
+    check_timeout_polls(end_last, "MATCH loop timing out");
+
+    begin_pattern();
+    put_next(12);
+    first = stimulus.next_addr;
+    void'(put(seq_loop(OP_LOOP, 0, 3)));
+    put_next(1);
+    void'(put(seq_loop(OP_MATCH, 5, 1)));
+    end_case("loop ending on a one-vector MATCH loop timing out", 1'b1, 0, 0, 32'h11);
+    expect_issues(first + 2, 15, "loop ending on a one-vector MATCH loop timing out");
+
+    // A BRANCH loop failing in its first pass only. The last fails of that
+    // pass are decided in the second, so it runs three times.
+    branch_fail_passes = 1;
+    branch_fail_pins = '0;
+    begin_pattern();
+    put_next(12);
+    first = stimulus.next_addr;
+    void'(put_flat_loop(OP_BRANCH, 4, 12));
+    end_case("BRANCH loop failing in its first pass", 1'b1, 0, 0, 32'h1);
+    expect_issues(first, 3, "BRANCH loop failing in its first pass");
+
+    // two, three and four loops ending on the last vector. An outer loop
+    // with passes left runs again after exactly one cycle without a vector
+    // for three loops, and after one or more for four.
+    begin_pattern();
+    put_next(12);
+    put_nest(2, 1, 0);
+    end_case("two loops ending together", 1'b1, 0, 0, 32'h1);
+
+    begin_pattern();
+    put_next(12);
+    put_nest(3, 0, 1);
+    end_case("three loops ending together", 1'b1, 2, 2, 32'h1);
+
+    begin_pattern();
+    put_next(12);
+    put_nest(4, 1, 0);
+    end_case("four loops ending together", 1'b1, 1, -1, 32'h1);
+
+    // more than six loops open, so that the outer ones wait in the stack memory
+    begin_pattern();
+    put_next(12);
+    put_nest(8, 3, 0);
+    end_case("eight loops ending together", 1'b1, 0, 0, 32'h1);
+
+    begin_pattern();
+    put_next(12);
+    put_nest(12, 3, 0);
+    end_case("twelve loops ending together", 1'b1, 0, 0, 32'h1);
+
+    // eight loops, the outermost running twice after one or more cycles
+    // without a vector, none of which sets ISSUE_GAP
+    begin_pattern();
+    put_next(12);
+    put_nest(8, 1, 0);
+    end_case("eight loops ending together, the outermost running twice", 1'b1, 1, -1, 32'h1);
+
+    // a loop closed during a stream pause in the first pass of the loop
+    // around it: the next vector is straight, belongs to the outer loop, and
+    // its address is checked against the one after the closed loop
+    /*verilator unroll_disable*/
+    for (int skew = 0; skew < 2; skew++) begin
+      int outer;
+      begin_pattern();
+      put_next(12);
+      outer = put(seq_loop(OP_LOOP, 1, 1));
+      put_next(1);
+      void'(put_flat_loop(OP_LOOP, 0, 2));
+      pause_cycles[model.stream.size()] = 40;
+      void'(put_at(16'h0000, stimulus.next_addr + 24'(skew * 5), pins_full()));
+      stimulus.next_addr++;
+      put_next(1);
+      set_length(outer, model.stream.size() - outer);
+      end_case(skew ? "stream pause after an inner loop, address skipped" : "stream pause after an inner loop",
+               1'b0, -1, -1, skew ? 32'h9 : 32'h1);
+      pause_cycles.delete();
+    end
+
+    // A MATCH loop in the first pass of a loop around it, leaving early
+    // while the stream pauses after its body. Its first six issues fail, so
+    // the match of the seventh ends it inside its third pass, and it closes
+    // without a fetch. The next vector is seen five cycles after its
+    // transfer, and its address is checked against the one after the body.
+    match_fail_issues = 6;
+    /*verilator unroll_disable*/
+    for (int skew = 0; skew < 2; skew++) begin
+      int outer;
+      int follow;
+      longint early_before;
+      string what;
+      what = skew ? "MATCH loop leaving early in a stream pause, address skipped" : "MATCH loop leaving early in a stream pause";
+      begin_pattern();
+      put_next(12);
+      outer = put(seq_loop(OP_LOOP, 1, 1));
+      put_next(1);
+      void'(put_flat_loop(OP_MATCH, 4, 6));
+      pause_cycles[model.stream.size()] = 60;
+      exit_marker_addr = stimulus.next_addr + 24'(skew * 5);
+      follow = put_at(16'h0000, exit_marker_addr, pins_full());
+      stimulus.next_addr++;
+      put_next(1);
+      set_length(outer, model.stream.size() - outer);
+      exit_marker_armed = 1'b1;
+      exit_cycle = -1;
+      early_before = model.early_closes;
+      end_case(what, 1'b0, -1, -1, skew ? 32'h9 : 32'h1);
+      exit_marker_armed = 1'b0;
+      pause_cycles.delete();
+      if (model.early_closes != early_before + 1 || model.early_close_pass != 3)
+        error($sformatf("bench: %s: %0d early closes, the last in pass %0d, expected one in pass 3", what,
+                        model.early_closes - early_before, model.early_close_pass));
+      if (!model.arrival.exists(follow) || exit_cycle != model.arrival[follow] + 5)
+        error($sformatf("%s: next vector transferred at edge %0d and seen in cycle %0d, expected %0d", what,
+                        model.arrival.exists(follow) ? model.arrival[follow] : -1, exit_cycle,
+                        model.arrival.exists(follow) ? model.arrival[follow] + 5 : -1));
+    end
+
+    // largest PIN_DELAY 24 with passing vectors: IDLE in cycle n + 29
+    for (int p = 0; p < PINS; p++)
+      delays[p] = (p == 6) ? ALIGN_DEPTH : 3;
+    setup_delays(delays);
+    plan_mode = PLAN_QUIET;
+    begin_pattern();
+    put_next(12);
+    void'(put_flat_loop(OP_LOOP, 0, 5));
+    end_case("loop end with PIN_DELAY 24 on one pin", 1'b1, 0, 0, 32'h1);
+    plan_mode = PLAN_ROTATE;
+    for (int p = 0; p < PINS; p++)
+      delays[p] = 2 + (p % 4);
+    setup_delays(delays);
+
+    // a vector around the close: edges n - 7 to n + 1
+    /*verilator unroll_disable*/
+    for (int offset = -7; offset <= 1; offset++) begin
+      begin_pattern();
+      put_next(30);
+      put_nest(2, 1, 0);
+      late_vector_case("vector after two loops ending together", 30 + 2 * (2 + 3 * 2), 0, offset, offset == 1);
+    end
+    expect_late_offsets("two loops ending together");
+
+    clear_at_close_cases();
+    expect_issue_gap(1'b0, "end of the loop ends");
+  endtask
+
   // One process a test, so that each stays small when compiled. A run
   // takes a comma-separated list of tests, each from a fresh reset.
-  string test_names[19] = '{"workload", "vec_reset", "cfg_reset", "match_latency", "loop_entry", "bitmap", "pin_delay", "nested", "records", "registers", "random", "match_vector", "record_full", "bitmap_busy", "fold", "replay_addr", "replay_ends", "issue_gap", "counter_top"};
+  string test_names[22] = '{"workload", "vec_reset", "cfg_reset", "match_latency", "loop_entry", "bitmap", "pin_delay", "nested", "records", "registers", "random", "match_vector", "record_full", "bitmap_busy", "fold", "replay_addr", "replay_ends", "issue_gap", "counter_top", "pattern_end", "pattern_end_reset", "pattern_end_limits"};
   int    active_test = -1;
   string current_test = "";
   int    test_count = 0;
@@ -3534,6 +4304,24 @@
     active_test = -1;
   end
 
+  initial forever begin
+    wait (active_test == 19);
+    test_pattern_end();
+    active_test = -1;
+  end
+
+  initial forever begin
+    wait (active_test == 20);
+    test_pattern_end_reset();
+    active_test = -1;
+  end
+
+  initial forever begin
+    wait (active_test == 21);
+    test_pattern_end_limits();
+    active_test = -1;
+  end
+
   function automatic void bench_defaults();
     stimulus.defaults();
     plan_mode = PLAN_QUIET;
