// Reference model of Haro-FCM for the testbench scoreboard
//
// The model follows the vector path one clk_vec cycle at a time, in the
// timing of the cycles seen at pch_. For each cycle it predicts the vector
// that the sequencer must issue from the stream, the loop buffer and the
// decisions on earlier vectors, and it logs the result of each issued
// vector into expected records, bitmap words, fail counters and status bits.
package fcm_model_pkg;

  localparam int PINS = 16;
  localparam int BUCKETS = 1024;
  localparam int RECORD_SLOTS = 512;
  localparam int STACK_LEVELS = 66;
  localparam int HISTORY = 128;
  localparam int ALIGN_DEPTH = 24;
  localparam int COUNT_LIMIT = 65535;
  localparam int OPEN_RECORDS = 4;
  localparam int REGISTER_LEVELS = 6;
  localparam int STACK_WAIT_CYCLES = 16;

  localparam int OP_NEXT = 0;
  localparam int OP_REPEAT = 1;
  localparam int OP_LOOP = 2;
  localparam int OP_MATCH = 3;
  localparam int OP_BRANCH = 4;

  localparam bit [31:0] ID_VALUE = 32'h4643_4D01;

  typedef struct {
    bit [63:0] data;
    bit [23:0] addr;
  } stream_entry_t;

  typedef struct {
    int        kind;
    int        first;
    int        last;
    int        passes;
    int        pass;
    bit [23:0] start_addr;
    int        id;
    bit        first_pass_done;
    bit        flag;
    longint    folded_to;
    int        issues;
  } loop_level_t;

  typedef struct {
    longint    cycle;
    bit        valid;
    bit [15:0] exp_lo;
    bit [15:0] exp_hi;
    bit [15:0] mask;
    bit [23:0] addr;
    int        position;
    int        watch;
    int        loop_kind;
    int        loop_pass;
    int        loop_issue;
    int        loop_id;
    bit        replay;
    bit [15:0] cmp_lo;
    bit [15:0] cmp_hi;
    bit [15:0] fail;
  } issue_t;

  typedef struct {
    bit [23:0] addr;
    bit [15:0] fail;
    int        count;
  } record_t;

  // a failing result as the order rule of register reads sees it
  typedef struct {
    longint    cycle;
    int        bucket;
    bit [15:0] fail;
  } stamp_t;

  function automatic bit [15:0] seq_of(bit [63:0] data);
    return data[63:48];
  endfunction

  function automatic int op_of(bit [63:0] data);
    int op;
    op = int'(data[63:61]);
    return (op > OP_BRANCH) ? OP_NEXT : op;
  endfunction

  function automatic int clamp_delay(bit [31:0] value);
    int delay;
    delay = int'(value[5:0]);
    if (delay < 1)
      delay = 1;
    if (delay > ALIGN_DEPTH)
      delay = ALIGN_DEPTH;
    return delay;
  endfunction

  class fcm_model;

    // configuration in use by the vector side
    int        pin_delay[PINS];
    int        pin_delay_shadow[PINS];
    int        loop_count[8];
    bit        loop_count_busy[8];
    int        bmap_shift;

    // stream since the last vector reset
    stream_entry_t stream[$];
    int        head;

    // sequencer
    loop_level_t stack[$];
    int        last_position;
    bit [23:0] last_addr;
    int        repeat_left;
    int        next_id;

    // sticky status
    bit        addr_step;
    bit        match_timeout;
    bit        stack_overflow;
    bit        record_overflow;

    // ISSUE_GAP from the cycles without a vector that the stream did not cause
    bit        issue_gap;
    bit        issue_gap_known;
    longint    deep_cycle;
    longint    earliest_issue[int];
    longint    gap_cycles;
    longint    last_gap_cycle;

    // issue history by cycle
    issue_t    history[HISTORY];

    // logging
    bit [15:0] bitmap[BUCKETS];
    bit        bitmap_touched[BUCKETS];
    bit        bitmap_known;
    int        fail_count[PINS];
    record_t   open_records[$];
    record_t   expected[$];
    int unsigned records_written;
    int unsigned records_dropped;
    int unsigned records_drained;
    bit        hold_drain;

    // burst checking; a held stream excuses a gap
    bit        stream_held;
    bit        strict;
    int        strict_from;
    bit        exhausted;

    // failing results since start_order_log, for reads during traffic
    bit        order_log;
    stamp_t    stamps[$];
    bit [15:0] order_bitmap[BUCKETS];
    int        order_count[PINS];
    longint    last_issue;

    // counts of the rules exercised
    longint    folds;
    longint    shared_decisions;
    longint    undecided;
    int        due[longint];

    // counts for the figures
    longint    issues;
    longint    failing_results;
    longint    first_failing;
    longint    last_failing;

    int        errors;
    int        error_limit;
    real       now;

    // saved sequencer state for look-ahead
    loop_level_t saved_stack[$];
    int        saved_head;
    int        saved_last_position;
    bit [23:0] saved_last_addr;
    int        saved_repeat_left;
    int        saved_next_id;
    bit        saved_addr_step;
    bit        saved_match_timeout;
    bit        saved_stack_overflow;

    function new();
      error_limit = 10;
      errors = 0;
      gap_cycles = 0;
      last_gap_cycle = -1;
      now = 0.0;
      next_id = 0;
      for (int b = 0; b < BUCKETS; b++) begin
        bitmap[b] = '0;
        bitmap_touched[b] = 1'b0;
      end
      vector_reset();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %0.1f ns: %s", now, text);
    endfunction

    // Vector reset

    function void vector_reset();
      stream.delete();
      head = 0;
      stack.delete();
      last_position = -1;
      last_addr = '0;
      repeat_left = 0;
      addr_step = 1'b0;
      match_timeout = 1'b0;
      stack_overflow = 1'b0;
      record_overflow = 1'b0;
      issue_gap = 1'b0;
      issue_gap_known = 1'b1;
      deep_cycle = -1;
      earliest_issue.delete();
      for (int p = 0; p < PINS; p++) begin
        pin_delay[p] = 1;
        pin_delay_shadow[p] = 1;
        fail_count[p] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        loop_count[k] = 0;
        loop_count_busy[k] = 1'b0;
      end
      bmap_shift = 0;
      for (int i = 0; i < HISTORY; i++) begin
        history[i].cycle = -1;
        history[i].valid = 1'b0;
      end
      open_records.delete();
      due.delete();
      expected.delete();
      order_log = 1'b0;
      stamps.delete();
      last_issue = -1;
      records_written = 0;
      records_dropped = 0;
      records_drained = 0;
      hold_drain = 1'b0;
      bitmap_known = 1'b0;
      stream_held = 1'b0;
      strict = 1'b0;
      strict_from = 0;
      exhausted = 1'b0;
    endfunction

    // Register writes as the vector side takes them

    function void write_register(bit [11:0] addr, bit [31:0] data);
      if (addr == 12'h002) begin
        if (data[2]) record_overflow = 1'b0;
        if (data[3]) addr_step = 1'b0;
        if (data[4]) match_timeout = 1'b0;
        if (data[5]) stack_overflow = 1'b0;
        if (data[6]) begin
          issue_gap = 1'b0;
          issue_gap_known = 1'b1;
        end
      end else if (addr == 12'h003) begin
        bmap_shift = int'(data[3:0]);
      end else if (addr >= 12'h008 && addr <= 12'h00F) begin
        loop_count[addr - 12'h008] = int'(data[15:0]);
      end else if (addr >= 12'h010 && addr <= 12'h01F) begin
        pin_delay_shadow[addr - 12'h010] = clamp_delay(data);
      end
    endfunction

    // The shadow delays are taken into use while the block is idle.
    function void take_shadow();
      for (int p = 0; p < PINS; p++)
        pin_delay[p] = pin_delay_shadow[p];
    endfunction

    function int max_delay();
      int largest;
      largest = 1;
      for (int p = 0; p < PINS; p++)
        if (pin_delay[p] > largest)
          largest = pin_delay[p];
      return largest;
    endfunction

    function void clear_logs();
      for (int b = 0; b < BUCKETS; b++) begin
        bitmap[b] = '0;
        bitmap_touched[b] = 1'b0;
      end
      for (int p = 0; p < PINS; p++)
        fail_count[p] = 0;
      bitmap_known = 1'b1;
      if (order_log)
        start_order_log();
    endfunction

    // Reads during traffic

    function void start_order_log();
      order_log = 1'b1;
      stamps.delete();
      for (int b = 0; b < BUCKETS; b++)
        order_bitmap[b] = bitmap[b];
      for (int p = 0; p < PINS; p++)
        order_count[p] = fail_count[p];
    endfunction

    // Bitmap word of a bucket with the results of the vectors issued before cycle c.
    function bit [15:0] bitmap_before(int bucket, longint c);
      bit [15:0] word;
      word = order_bitmap[bucket];
      foreach (stamps[i])
        if (stamps[i].cycle < c && stamps[i].bucket == bucket)
          word |= stamps[i].fail;
      return word;
    endfunction

    function int fail_count_before(int p, longint c);
      int count;
      count = order_count[p];
      foreach (stamps[i])
        if (stamps[i].cycle < c && stamps[i].fail[p])
          count++;
      return count;
    endfunction

    // Expected register contents, where the model knows them.
    function bit read_value(bit [11:0] addr, output bit [31:0] value);
      value = '0;
      if (addr == 12'h000) begin
        value = ID_VALUE;
      end else if (addr == 12'h002) begin
        value[0] = 1'b1;
        value[2] = record_overflow;
        value[3] = addr_step;
        value[4] = match_timeout;
        value[5] = stack_overflow;
        value[6] = issue_gap;
      end else if (addr == 12'h003) begin
        value = bmap_shift;
      end else if (addr == 12'h004) begin
        value = records_written;
      end else if (addr == 12'h005) begin
        value = records_dropped;
      end else if (addr == 12'h006) begin
        value = records_written - records_drained;
      end else if (addr == 12'h001 || addr == 12'h007) begin
        return 1'b0;
      end else if (addr >= 12'h008 && addr <= 12'h00F) begin
        value = loop_count[addr - 12'h008];
      end else if (addr >= 12'h010 && addr <= 12'h01F) begin
        value = pin_delay_shadow[addr - 12'h010];
      end else if (addr >= 12'h020 && addr <= 12'h02F) begin
        value = fail_count[addr - 12'h020];
      end else if (addr >= 12'h400 && addr <= 12'h7FF) begin
        if (!bitmap_known)
          return 1'b0;
        value = bitmap[addr - 12'h400];
      end
      return 1'b1;
    endfunction

    // Sequencer

    function void save_state();
      saved_stack = stack;
      saved_head = head;
      saved_last_position = last_position;
      saved_last_addr = last_addr;
      saved_repeat_left = repeat_left;
      saved_next_id = next_id;
      saved_addr_step = addr_step;
      saved_match_timeout = match_timeout;
      saved_stack_overflow = stack_overflow;
    endfunction

    function void restore_state();
      stack = saved_stack;
      head = saved_head;
      last_position = saved_last_position;
      last_addr = saved_last_addr;
      repeat_left = saved_repeat_left;
      next_id = saved_next_id;
      addr_step = saved_addr_step;
      match_timeout = saved_match_timeout;
      stack_overflow = saved_stack_overflow;
    endfunction

    // Compared pins of a vector, and its decision delay L (0 when it has none).
    function int decision_delay(issue_t entry);
      bit [15:0] compared;
      int largest;
      compared = ~entry.mask & (entry.exp_lo | entry.exp_hi);
      largest = 0;
      for (int p = 0; p < PINS; p++)
        if (compared[p] && pin_delay[p] > largest)
          largest = pin_delay[p];
      return largest;
    endfunction

    // Watched vectors of loop 'id' decided in cycle c: any passing, any failing.
    function void decide(longint c, int id, output bit passed, output bit failed);
      issue_t entry;
      int delay;
      passed = 1'b0;
      failed = 1'b0;
      for (longint n = c - ALIGN_DEPTH - 2; n <= c - 3; n++) begin
        if (n < 0)
          continue;
        entry = history[n % HISTORY];
        if (entry.cycle != n || !entry.valid || entry.watch != id)
          continue;
        delay = decision_delay(entry);
        if (delay == 0 || n + delay + 2 != c)
          continue;
        if (entry.fail != 0)
          failed = 1'b1;
        else
          passed = 1'b1;
      end
    endfunction

    // Fold the decisions that the fetch for cycle n can use into the
    // innermost MATCH or BRANCH loop. A one-vector body held in the issue
    // register sees them two cycles sooner.
    function void fold(longint n);
      int top;
      longint limit;
      bit passed;
      bit failed;
      top = stack.size() - 1;
      if (top < 0)
        return;
      if (stack[top].kind != OP_MATCH && stack[top].kind != OP_BRANCH)
        return;
      limit = n - ((stack[top].first == stack[top].last) ? 2 : 4);
      for (longint c = stack[top].folded_to + 1; c <= limit; c++) begin
        decide(c, stack[top].id, passed, failed);
        if (stack[top].kind == OP_MATCH && passed)
          stack[top].flag = 1'b1;
        if (stack[top].kind == OP_BRANCH && failed)
          stack[top].flag = 1'b1;
      end
      if (limit > stack[top].folded_to)
        stack[top].folded_to = limit;
    endfunction

    // Position of the vector after the last one issued, closing loops.
    function int next_position(longint n, output bit jumped);
      int q;
      int top;
      jumped = 1'b0;
      q = last_position;

      // match exit inside a later pass
      top = stack.size() - 1;
      if (top >= 0 && stack[top].kind == OP_MATCH) begin
        fold(n);
        if (stack[top].flag && stack[top].first_pass_done && q != stack[top].last) begin
          q = stack[top].last;
          void'(stack.pop_back());
        end
      end

      // loop ends, innermost first
      while (stack.size() > 0 && stack[stack.size() - 1].last == q) begin
        top = stack.size() - 1;
        stack[top].first_pass_done = 1'b1;
        if (stack[top].kind == OP_LOOP) begin
          if (stack[top].pass < stack[top].passes) begin
            stack[top].pass++;
            jumped = 1'b1;
            return stack[top].first;
          end
        end else if (stack[top].kind == OP_MATCH) begin
          fold(n);
          if (!stack[top].flag) begin
            if (stack[top].pass < stack[top].passes) begin
              stack[top].pass++;
              jumped = 1'b1;
              return stack[top].first;
            end
            match_timeout = 1'b1;
          end
        end else begin
          fold(n);
          if (stack[top].flag && stack[top].pass < stack[top].passes) begin
            stack[top].pass++;
            stack[top].flag = 1'b0;
            stack[top].folded_to = n - 4;
            jumped = 1'b1;
            return stack[top].first;
          end
        end
        void'(stack.pop_back());
      end
      return q + 1;
    endfunction

    // Move to the vector issued in cycle n. Returns 0 when the stream
    // given so far holds nothing more to issue.
    function bit advance(longint n, output int position, output bit [23:0] addr, output bit from_stream);
      int target;
      bit jumped;
      bit [63:0] data;
      bit [15:0] seq;
      int op;
      int top;
      loop_level_t level;

      from_stream = 1'b0;
      position = last_position;
      addr = last_addr;
      if (repeat_left > 0) begin
        repeat_left--;
        return 1'b1;
      end

      jumped = 1'b0;
      if (last_position < 0)
        target = 0;
      else
        target = next_position(n, jumped);

      if (target >= stream.size())
        return 1'b0;

      top = stack.size() - 1;
      if (target == head) begin
        addr = stream[target].addr;
        from_stream = 1'b1;
        head++;
        if (top >= 0 && addr != 24'(stack[top].start_addr + (target - stack[top].first)))
          addr_step = 1'b1;
      end else if (target < head) begin
        if (top < 0) begin
          error($sformatf("model: replay of position %0d outside any loop", target));
          return 1'b0;
        end
        addr = 24'(stack[top].start_addr + (target - stack[top].first));
      end else begin
        error($sformatf("model: position %0d beyond the stream head %0d", target, head));
        return 1'b0;
      end

      data = stream[target].data;
      seq = seq_of(data);
      op = op_of(data);
      if (!jumped) begin
        if (op == OP_REPEAT) begin
          repeat_left = int'(seq[12:0]);
        end else if ((op == OP_LOOP || op == OP_MATCH || op == OP_BRANCH) && !(op == OP_BRANCH && seq[9:0] == 0)) begin
          // one-vector loops sit in the issue register and take no stack level
          if (seq[9:0] != 0 && stack.size() >= STACK_LEVELS) begin
            stack_overflow = 1'b1;
          end else begin
            if (loop_count_busy[seq[12:10]])
              error($sformatf("bench: loop at position %0d starts while LOOP_COUNT[%0d] is written", target, seq[12:10]));
            next_id++;
            level.kind = op;
            level.first = target;
            level.last = target + int'(seq[9:0]);
            level.passes = loop_count[seq[12:10]] + 1;
            level.pass = 1;
            level.start_addr = addr;
            level.id = next_id;
            level.first_pass_done = 1'b0;
            level.flag = 1'b0;
            level.folded_to = n - 4;
            level.issues = 0;
            stack.push_back(level);
          end
        end
      end

      position = target;
      last_position = target;
      last_addr = addr;
      return 1'b1;
    endfunction

    // Per-cycle observation of pch_

    function void observe(longint n, bit valid, bit [15:0] exp_lo, bit [15:0] exp_hi, bit [15:0] mask);
      issue_t entry;
      int position;
      bit [23:0] addr;
      bit from_stream;
      bit [63:0] data;
      int top;

      entry.cycle = n;
      entry.valid = valid;
      entry.exp_lo = exp_lo;
      entry.exp_hi = exp_hi;
      entry.mask = mask;
      entry.addr = '0;
      entry.position = -1;
      entry.watch = 0;
      entry.loop_kind = OP_NEXT;
      entry.loop_pass = 0;
      entry.loop_issue = 0;
      entry.loop_id = 0;
      entry.replay = 1'b0;
      entry.cmp_lo = '0;
      entry.cmp_hi = '0;
      entry.fail = '0;

      if (open_levels() > REGISTER_LEVELS)
        deep_cycle = n;

      if (!valid) begin
        if (exp_lo != 16'h0 || exp_hi != 16'h0 || mask != 16'hFFFF)
          error($sformatf("cycle %0d: idle pch_ shows exp_lo %h exp_hi %h mask %h", n, exp_lo, exp_hi, mask));
        check_gap(n);
        history[n % HISTORY] = entry;
        log_result(1'b0, '0, '0, n);
        return;
      end

      exhausted = 1'b0;
      save_state();
      if (!advance(n, position, addr, from_stream)) begin
        restore_state();
        error($sformatf("cycle %0d: vector issued (exp_lo %h exp_hi %h mask %h) after the pattern has ended",
                        n, exp_lo, exp_hi, mask));
        history[n % HISTORY] = entry;
        return;
      end

      data = stream[position].data;
      if (exp_lo != data[15:0] || exp_hi != data[31:16] || mask != data[47:32])
        error($sformatf("cycle %0d: pch_ shows exp_lo %h exp_hi %h mask %h, expected position %0d with %h %h %h",
                        n, exp_lo, exp_hi, mask, position, data[15:0], data[31:16], data[47:32]));

      if (from_stream && (!earliest_issue.exists(position) || n < earliest_issue[position]))
        error($sformatf("bench: position %0d issued in cycle %0d, before it can have arrived", position, n));

      entry.addr = addr;
      entry.position = position;
      entry.replay = !from_stream;
      last_issue = n;
      top = stack.size() - 1;
      if (top >= 0) begin
        entry.loop_kind = stack[top].kind;
        entry.loop_pass = stack[top].pass;
        entry.loop_id = stack[top].id;
        if (position >= stack[top].first && position <= stack[top].last) begin
          stack[top].issues++;
          entry.loop_issue = stack[top].issues;
          if (stack[top].kind == OP_MATCH || stack[top].kind == OP_BRANCH)
            entry.watch = stack[top].id;
        end
      end
      count_decision(entry);
      issues++;
      history[n % HISTORY] = entry;
    endfunction

    // Watched vectors without a compared pin, and cycles in which two
    // watched vectors are due for decision.
    function void count_decision(issue_t entry);
      longint cycle;
      longint oldest;
      while (due.first(oldest) && oldest < entry.cycle)
        due.delete(oldest);
      if (entry.watch == 0)
        return;
      if (decision_delay(entry) == 0) begin
        undecided++;
        return;
      end
      cycle = entry.cycle + decision_delay(entry) + 2;
      due[cycle] = due.exists(cycle) ? due[cycle] + 1 : 1;
      if (due[cycle] == 2)
        shared_decisions++;
    endfunction

    // Open loops of two or more vectors, which are the ones that take a level
    function int open_levels();
      int count;
      count = 0;
      foreach (stack[i])
        if (stack[i].last != stack[i].first)
          count++;
      return count;
    endfunction

    // Levels beyond the six in registers wait in the stack memory. They are
    // taken as possibly still on their way back for STACK_WAIT_CYCLES after
    // the last cycle with more than six loops open.
    function bit stack_wait_possible(longint n);
      return deep_cycle >= 0 && n - deep_cycle <= STACK_WAIT_CYCLES;
    endfunction

    // A cycle without an issue while the sequencer replays, or while it
    // takes a strict burst from the stream, was not caused by the stream.
    // Only a wait for the stack memory may leave it, and it sets ISSUE_GAP.
    // In a stream with pauses, a gap before a vector that may have arrived
    // cannot be told from such a wait when one is possible, so ISSUE_GAP is
    // then unknown until it is cleared.
    function void check_gap(longint n);
      int position;
      bit [23:0] addr;
      bit from_stream;
      bit more;
      save_state();
      more = advance(n, position, addr, from_stream);
      restore_state();
      if (!more) begin
        exhausted = 1'b1;
        return;
      end
      exhausted = 1'b0;
      if (!from_stream || (strict && position > strict_from && !stream_held)) begin
        if (!stack_wait_possible(n))
          error($sformatf("cycle %0d: no vector issued while position %0d is %s, with no loop in the stack memory",
                          n, position, from_stream ? "streamed at full rate" : "replayed"));
        issue_gap = 1'b1;
        gap_cycles++;
        last_gap_cycle = n;
      end else if (!stream_held && stack_wait_possible(n) && earliest_issue.exists(position) && n >= earliest_issue[position]) begin
        issue_gap_known = 1'b0;
      end
    endfunction

    // Comparator bits for the vector issued in cycle n, failing the
    // wanted pins where the vector lets them fail.
    function void apply_compare(longint n, bit [15:0] want, bit [15:0] noise_lo, bit [15:0] noise_hi);
      issue_t entry;
      bit [15:0] cmp_lo;
      bit [15:0] cmp_hi;
      entry = history[n % HISTORY];
      if (entry.cycle != n || !entry.valid)
        return;
      cmp_lo = noise_lo;
      cmp_hi = noise_hi;
      for (int p = 0; p < PINS; p++) begin
        if (want[p] && (entry.exp_lo[p] || entry.exp_hi[p]) && !entry.mask[p]) begin
          if (entry.exp_lo[p])
            cmp_lo[p] = 1'b0;
          else
            cmp_hi[p] = 1'b0;
        end else begin
          if (entry.exp_lo[p])
            cmp_lo[p] = 1'b1;
          if (entry.exp_hi[p])
            cmp_hi[p] = 1'b1;
        end
      end
      entry.cmp_lo = cmp_lo;
      entry.cmp_hi = cmp_hi;
      entry.fail = ~entry.mask & ((entry.exp_lo & ~cmp_lo) | (entry.exp_hi & ~cmp_hi));
      history[n % HISTORY] = entry;
      log_result(1'b1, entry.fail, entry.addr, n);
      if (entry.fail != 0) begin
        if (failing_results == 0)
          first_failing = n;
        last_failing = n;
        failing_results++;
      end
    endfunction

    // Comparator bits that the formatter of pin p drives in cycle m.
    function bit compare_bits(longint m, int p, output bit lo, output bit hi);
      issue_t entry;
      longint source;
      source = m - pin_delay[p] + 1;
      lo = 1'b0;
      hi = 1'b0;
      if (source < 0)
        return 1'b0;
      entry = history[source % HISTORY];
      if (entry.cycle != source || !entry.valid)
        return 1'b0;
      lo = entry.cmp_lo[p];
      hi = entry.cmp_hi[p];
      return 1'b1;
    endfunction

    // Logging

    function void log_result(bit valid, bit [15:0] fail, bit [23:0] addr, longint n);
      int bucket;
      int match;
      stamp_t stamp;
      record_t fresh;

      // a cycle without a result writes the oldest open record
      if (!valid) begin
        if (open_records.size() > 0)
          emit(open_records.pop_front());
        return;
      end
      if (fail == 0)
        return;

      for (int p = 0; p < PINS; p++)
        if (fail[p] && fail_count[p] < 24'hFF_FFFF)
          fail_count[p]++;
      bucket = int'((addr >> bmap_shift) & 24'h3FF);
      bitmap[bucket] |= fail;
      bitmap_touched[bucket] = 1'b1;
      if (order_log) begin
        stamp.cycle = n;
        stamp.bucket = bucket;
        stamp.fail = fail;
        stamps.push_back(stamp);
      end

      // fold into an open record, else open one and push out the oldest
      match = -1;
      foreach (open_records[i])
        if (match < 0 && open_records[i].addr == addr && open_records[i].fail == fail && open_records[i].count < COUNT_LIMIT)
          match = i;
      if (match >= 0) begin
        folds++;
        open_records[match].count++;
        return;
      end
      if (open_records.size() == OPEN_RECORDS)
        emit(open_records.pop_front());
      fresh.addr = addr;
      fresh.fail = fail;
      fresh.count = 1;
      open_records.push_back(fresh);
    endfunction

    function void emit(record_t record);
      if (records_written - records_drained >= RECORD_SLOTS) begin
        if (!hold_drain)
          error("bench: the record buffer may fill while records drain, so drops cannot be predicted");
        records_dropped++;
        record_overflow = 1'b1;
        return;
      end
      records_written++;
      expected.push_back(record);
    endfunction

    // A record taken from frec_.
    function void drain(longint n, bit [63:0] data);
      record_t head_record;
      bit [63:0] want;
      if (expected.size() == 0) begin
        error($sformatf("cycle %0d: record %h on frec_ that the model does not expect", n, data));
        return;
      end
      head_record = expected.pop_front();
      want = {8'h00, 16'(head_record.count), head_record.fail, head_record.addr};
      if (data != want)
        error($sformatf("cycle %0d: record %h on frec_, expected %h (address %h fails %h count %0d)",
                        n, data, want, head_record.addr, head_record.fail, head_record.count));
      records_drained++;
    endfunction

  endclass

endpackage
