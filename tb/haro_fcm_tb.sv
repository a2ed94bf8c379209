// Self-checking top-level testbench of Haro-FCM
`timescale 1ns/1ps

import fcm_model_pkg::*;

// Stimulus source: random numbers and the vector stream that the tests build
class fcm_stimulus;
  fcm_model  model;
  bit [31:0] state;
  bit [23:0] next_addr;
  bit        full_pins;
  bit        allow_match;
  int        addr_jump_percent;
  int        loop_percent;
  int        decision_percent;
  int        depth_limit;
  int        body_limit;
  int        idle_pin_percent;
  int        sparse_percent;

  function new(fcm_model target);
    model = target;
    state = 32'h2545_F491;
    defaults();
  endfunction

  function void defaults();
    next_addr = 24'h00_1000;
    full_pins = 1'b1;
    allow_match = 1'b1;
    addr_jump_percent = 0;
    loop_percent = 14;
    decision_percent = 8;
    depth_limit = 3;
    body_limit = 5;
    idle_pin_percent = 0;
    sparse_percent = 0;
  endfunction

  function bit [31:0] random32();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // every pin expects a level and none is masked
  function bit [47:0] pins_full();
    bit [15:0] lo;
    bit [15:0] hi;
    lo = 16'(random32());
    hi = 16'(random32()) | ~lo;
    return {16'h0000, hi, lo};
  endfunction

  function bit [47:0] pins_mixed();
    bit [15:0] lo;
    bit [15:0] hi;
    bit [15:0] mask;
    lo = 16'(random32());
    hi = 16'(random32()) & 16'(random32());
    mask = 16'(random32()) & 16'(random32()) & 16'(random32());
    return {mask, hi, lo};
  endfunction

  // a vector that cannot fail: every pin masked, or drive only
  function bit [47:0] pins_idle();
    if (random_below(2) == 0)
      return {16'hFFFF, 16'(random32()), 16'(random32())};
    return {16'(random32()), 16'h0000, 16'h0000};
  endfunction

  // one or two compared pins, so that vectors differ in decision delay
  function bit [47:0] pins_sparse();
    bit [15:0] compared;
    bit [15:0] lo;
    compared = (16'h1 << random_below(PINS)) | ((random_below(2) == 0) ? (16'h1 << random_below(PINS)) : 16'h0);
    lo = 16'(random32());
    return {~compared, ~lo | 16'(random32()), lo};
  endfunction

  function bit [47:0] pins();
    if (idle_pin_percent > 0 && random_below(100) < idle_pin_percent)
      return pins_idle();
    if (sparse_percent > 0 && random_below(100) < sparse_percent)
      return pins_sparse();
    return full_pins ? pins_full() : pins_mixed();
  endfunction

  function bit [15:0] seq_repeat(int count);
    return {3'd1, 13'(count)};
  endfunction

  function bit [15:0] seq_loop(int op, int k, int length);
    return {3'(op), 3'(k), 10'(length - 1)};
  endfunction

  function int put_at(bit [15:0] seq, bit [23:0] addr, bit [47:0] fields);
    stream_entry_t entry;
    entry.data = {seq, fields};
    entry.addr = addr;
    model.stream.push_back(entry);
    return model.stream.size() - 1;
  endfunction

  function int put(bit [15:0] seq);
    int index;
    index = put_at(seq, next_addr, pins());
    next_addr++;
    return index;
  endfunction

  function void put_next(int count);
    for (int i = 0; i < count; i++)
      void'(put(16'h0000));
  endfunction

  function void set_length(int index, int length);
    stream_entry_t entry;
    entry = model.stream[index];
    entry.data[57:48] = 10'(length - 1);
    model.stream[index] = entry;
  endfunction

  function void set_fields(int index, bit [47:0] fields);
    stream_entry_t entry;
    entry = model.stream[index];
    entry.data[47:0] = fields;
    model.stream[index] = entry;
  endfunction

  // A loop of the given kind whose body is 'length' vectors of NEXT.
  function int put_flat_loop(int op, int k, int length);
    int index;
    index = put(seq_loop(op, k, length));
    put_next(length - 1);
    return index;
  endfunction

  // Random stream with nested loops, kept within the pattern rules

  function void gen_vector();
    if (addr_jump_percent > 0 && random_below(1000) < addr_jump_percent)
      next_addr = 24'(random32());
    if (random_below(100) < 12)
      void'(put(seq_repeat(random_range(1, 4))));
    else
      void'(put(16'h0000));
  endfunction

  function void gen_items(int count, int depth, int ends_here);
    for (int i = 0; i < count; i++) begin
      int choice;
      bit last;
      last = (i == count - 1);
      choice = random_below(100);
      if (last && ends_here >= 2) begin
        gen_vector();
      end else if (choice < loop_percent && depth < depth_limit) begin
        gen_loop(depth, last ? ends_here : 0);
      end else if (choice < loop_percent + decision_percent && allow_match) begin
        gen_decision_loop(last ? ends_here : 0);
      end else begin
        gen_vector();
      end
    end
  endfunction

  function void gen_loop(int depth, int outer_ends);
    int index;
    int k;
    k = random_below(3);
    index = put(seq_loop(OP_LOOP, k, 1));
    gen_items(random_below(body_limit + 1), depth + 1, outer_ends + 1);
    set_length(index, model.stream.size() - index);
  endfunction

  function void gen_decision_loop(int outer_ends);
    if (random_below(2) == 0)
      void'(put_flat_loop(OP_MATCH, 6, random_range(1, 7)));
    else
      void'(put_flat_loop(OP_BRANCH, 7, random_range(2, 12)));
  endfunction

endclass

module haro_fcm_tb;

  // Reset edges and request times keep 313 ps away from every clock edge,
  // since both clocks only have edges on multiples of 50 ps.
  localparam real APART = 0.313;
  localparam real CFG_PERIOD = 20.0;

  localparam int PLAN_QUIET = 0;
  localparam int PLAN_ROTATE = 1;
  localparam int PLAN_RANDOM = 2;
  localparam int PLAN_SECOND_PASS = 3;
  localparam int PLAN_REPLAY = 4;

  localparam int FREC_OPEN = 0;
  localparam int FREC_RANDOM = 1;
  localparam int FREC_HELD = 2;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h001;
  localparam bit [11:0] REG_STATUS = 12'h002;
  localparam bit [11:0] REG_BMAP_SHIFT = 12'h003;
  localparam bit [11:0] REG_RECORD_COUNT = 12'h004;
  localparam bit [11:0] REG_RECORD_DROPS = 12'h005;
  localparam bit [11:0] REG_RECORD_LEVEL = 12'h006;
  localparam bit [11:0] REG_COMPARE_LATENCY = 12'h007;
  localparam bit [11:0] REG_LOOP_COUNT = 12'h008;
  localparam bit [11:0] REG_PIN_DELAY = 12'h010;
  localparam bit [11:0] REG_FAIL_COUNT = 12'h020;
  localparam bit [11:0] REG_BITMAP = 12'h400;

  // Ports

  logic        clk_vec = 1'b0;
  logic        rst_vec_n = 1'b1;
  logic        clk_cfg = 1'b0;
  logic        rst_cfg_n = 1'b1;
  logic        vec_valid = 1'b0;
  logic        vec_ready;
  logic [63:0] vec_data = '0;
  logic [23:0] vec_addr = '0;
  logic        pch_valid;
  logic [15:0] pch_exp_lo;
  logic [15:0] pch_exp_hi;
  logic [15:0] pch_mask;
  logic [15:0] pch_cmp_lo = '0;
  logic [15:0] pch_cmp_hi = '0;
  logic        frec_valid;
  logic        frec_ready = 1'b0;
  logic [63:0] frec_data;
  logic        cfg_req = 1'b0;
  logic        cfg_ack;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  haro_fcm dut (
    .clk_vec    (clk_vec),
    .rst_vec_n  (rst_vec_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .vec_data   (vec_data),
    .vec_addr   (vec_addr),
    .pch_valid  (pch_valid),
    .pch_exp_lo (pch_exp_lo),
    .pch_exp_hi (pch_exp_hi),
    .pch_mask   (pch_mask),
    .pch_cmp_lo (pch_cmp_lo),
    .pch_cmp_hi (pch_cmp_hi),
    .frec_valid (frec_valid),
    .frec_ready (frec_ready),
    .frec_data  (frec_data),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  fcm_model    model = new();
  fcm_stimulus stimulus = new(model);

  // Stream building, delegated so that call sites stay small

  function automatic bit [31:0] random32();
    return stimulus.random32();
  endfunction

  function automatic int random_below(int limit);
    return stimulus.random_below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.random_range(low, high);
  endfunction

  function automatic bit [47:0] pins_full();
    return stimulus.pins_full();
  endfunction

  function automatic bit [15:0] seq_repeat(int count);
    return stimulus.seq_repeat(count);
  endfunction

  function automatic bit [15:0] seq_loop(int op, int k, int length);
    return stimulus.seq_loop(op, k, length);
  endfunction

  function automatic int put_at(bit [15:0] seq, bit [23:0] addr, bit [47:0] fields);
    return stimulus.put_at(seq, addr, fields);
  endfunction

  function automatic int put(bit [15:0] seq);
    return stimulus.put(seq);
  endfunction

  function automatic void put_next(int count);
    stimulus.put_next(count);
  endfunction

  function automatic void set_length(int index, int length);
    stimulus.set_length(index, length);
  endfunction

  function automatic int put_flat_loop(int op, int k, int length);
    return stimulus.put_flat_loop(op, k, length);
  endfunction

  function automatic void gen_items(int count, int depth, int ends_here);
    stimulus.gen_items(count, depth, ends_here);
  endfunction

  string  test_name = "workload";
  int     seed = 1;
  real    vec_period = 8.7;

  // Clocks

  initial begin
    if ($value$plusargs("period_ns=%f", vec_period))
      $display("clk_vec period %0.3f ns", vec_period);
    forever #(vec_period / 2.0) clk_vec = ~clk_vec;
  end

  initial begin
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  function automatic bit [31:0] mix(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    return value ^ (value >> 16);
  endfunction

  // Error handling

  bit  finishing = 1'b0;

  function automatic void error(string text);
    model.now = $realtime;
    model.error(text);
  endfunction

  bit verbose = 1'b0;
  bit trace = 1'b0;

  function automatic void note(string text);
    if (verbose)
      $display("%0.1f ns: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return model.errors;
  endfunction

  string failed_tests = "";
  int    errors_before_test = 0;
  int    status_unchecked = 0;

  // Name a test that had errors, once it ends or the run stops in it.
  function automatic void close_test();
    if (status_unchecked > 0 && current_test != "")
      $display("%s: ISSUE_GAP left unchecked in %0d STATUS reads", current_test, status_unchecked);
    status_unchecked = 0;
    if (total_errors() > errors_before_test && current_test != "")
      failed_tests = (failed_tests == "") ? current_test : {failed_tests, ",", current_test};
    errors_before_test = total_errors();
  endfunction

  task automatic finish_test();
    finishing = 1'b1;
    close_test();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total_errors(), failed_tests);
    end
    $finish;
  endtask

  // Stop early once errors pile up, so that a failing run stays short.
  always @(negedge clk_vec)
    if (!finishing && total_errors() >= 10)
      finish_test();

  // Vector side state

  longint    vcycle = 0;
  bit        offering = 1'b0;
  int        offer_position = 0;
  int        stall_percent = 0;
  int        pause_cycles[int];
  bit        vec_ready_seen = 1'b0;
  int        frec_mode = FREC_OPEN;
  bit        frec_valid_seen = 1'b0;
  bit        frec_ready_driven = 1'b0;
  bit [63:0] frec_data_seen = '0;
  bit        reset_applied = 1'b0;
  realtime   last_gap_time = 0;

  int        plan_mode = PLAN_QUIET;
  int        plan_percent = 30;
  int        match_fail_issues = 0;
  bit [15:0] match_fail_pins = '0;
  int        branch_fail_passes = 0;
  bit [15:0] branch_fail_pins = '0;
  bit [15:0] fail_at_addr[bit [23:0]];

  bit        clear_pending = 1'b0;

  // failing pins fixed by address, for the first issues only where a limit is set
  int        fail_issue_limit[bit [23:0]];
  int        addr_issues[bit [23:0]];
  longint    addr_cycle[bit [23:0]];
  int        sticky_percent = 0;

  // CLEAR sweep
  int        sweep_cycles = 0;
  longint    sweep_start = -1;
  int        sweeps_done = 0;
  int        sweep_waits = 0;
  longint    offer_cycle[int];

  // records taken from frec_
  bit        capture_records = 1'b0;
  bit [63:0] captured[$];
  longint    captured_cycle[$];

  // figures
  bit        measuring = 1'b0;
  longint    vector_first = -1;
  longint    vector_last = -1;
  longint    vector_count = 0;
  longint    compare_first = -1;
  longint    compare_last = -1;
  longint    compare_count = 0;
  longint    record_first = -1;
  longint    record_last = -1;
  longint    record_count = 0;

  // match latency probe
  longint    capture_edge = -1;
  longint    exit_cycle = -1;
  bit [23:0] exit_marker_addr = '0;
  bit        exit_marker_armed = 1'b0;

  int        probe_issue = 0;
  bit [23:0] probe_addr = '0;
  int        probe_count = 0;

  // The source side and the model go into reset with the block.
  function automatic void vec_reset_assert();
    rst_vec_n = 1'b0;
    model.vector_reset();
    offering = 1'b0;
    offer_position = 0;
    vec_valid = 1'b0;
    vec_ready_seen = 1'b0;
    frec_valid_seen = 1'b0;
    clear_pending = 1'b0;
    sweep_cycles = 0;
    offer_cycle.delete();
    addr_issues.delete();
    addr_cycle.delete();
  endfunction

  // Fail plan for the vector issued in the given history entry
  function automatic bit [15:0] rotate_pins(issue_t entry, bit [15:0] able);
    int count;
    int pick;
    int second;
    int seen;
    bit [15:0] want;
    count = $countones(able);
    if (count == 0)
      return '0;
    pick = int'((entry.cycle * 7) % count);
    second = int'((entry.cycle * 3 + 5) % count);
    want = '0;
    seen = 0;
    for (int p = 0; p < PINS; p++) begin
      if (able[p]) begin
        if (seen == pick || (seen == second && entry.cycle % 3 == 0))
          want[p] = 1'b1;
        seen++;
      end
    end
    return want;
  endfunction

  function automatic bit [15:0] plan(issue_t entry);
    bit [15:0] able;
    int limit;
    able = ~entry.mask & (entry.exp_lo | entry.exp_hi);

    if (fail_at_addr.exists(entry.addr)) begin
      if (fail_issue_limit.exists(entry.addr) && addr_issues[entry.addr] > fail_issue_limit[entry.addr])
        return '0;
      return fail_at_addr[entry.addr];
    end

    if (entry.watch != 0 && entry.loop_kind == OP_MATCH) begin
      limit = (match_fail_issues >= 0) ? match_fail_issues : int'(mix(entry.loop_id) % 10);
      if (entry.loop_issue > limit)
        return '0;
      return (match_fail_pins != 0) ? match_fail_pins : rotate_pins(entry, able);
    end

    if (entry.watch != 0 && entry.loop_kind == OP_BRANCH) begin
      limit = (branch_fail_passes >= 0) ? branch_fail_passes : int'(mix(entry.loop_id) % 3);
      if (entry.loop_pass > limit)
        return '0;
      if (plan_mode == PLAN_RANDOM && random_below(100) >= 40)
        return '0;
      return (branch_fail_pins != 0) ? branch_fail_pins : rotate_pins(entry, able);
    end

    case (plan_mode)
      PLAN_ROTATE:
        return rotate_pins(entry, able);
      PLAN_RANDOM: begin
        // Some addresses fail the same way at every issue, so that replays fold.
        if (int'(mix(32'(entry.addr) ^ 32'h5bd1_e995) % 100) < sticky_percent)
          return (mix(32'(entry.addr)) % 3 == 0) ? '0 : 16'(mix(32'(entry.addr) + 32'h1234)) & able;
        if (random_below(100) < plan_percent)
          return 16'(random32()) & 16'(random32() | random32());
      end
      PLAN_REPLAY:
        if (entry.replay)
          return rotate_pins(entry, able);
      PLAN_SECOND_PASS:
        if (entry.loop_kind == OP_LOOP && entry.loop_pass == 2)
          return rotate_pins(entry, able);
      default:
        ;
    endcase
    return '0;
  endfunction

  // First cycles of a sweep: the block must be idle, with no loop open and
  // no vector left waiting but one taken while vec_ready fell.
  function automatic void sweep_begins();
    int position;
    sweep_start = vcycle - 2;
    if (model.stack.size() != 0)
      error($sformatf("cycle %0d: the clear sweep starts with %0d loops open", sweep_start, model.stack.size()));
    position = model.head;
    if (position < offer_position + int'(vec_valid)) begin
      if (!offer_cycle.exists(position) || offer_cycle[position] < sweep_start - 3)
        error($sformatf("cycle %0d: the CLEAR held the stream while position %0d, offered in cycle %0d, was still to be issued",
                        sweep_start, position, offer_cycle.exists(position) ? offer_cycle[position] : -1));
      else if (position < offer_position)
        sweep_waits++;
    end
  endfunction

  function automatic void sweep_ends();
    note($sformatf("clear sweep from cycle %0d, vec_ready low for %0d cycles", sweep_start, sweep_cycles));
    if (sweep_cycles < 508 || sweep_cycles > 530)
      error($sformatf("cycle %0d: the clear sweep held vec_ready low for %0d cycles, expected about 512", vcycle, sweep_cycles));
    model.clear_logs();
    clear_pending = 1'b0;
    sweep_cycles = 0;
    sweeps_done++;
  endfunction

  // Vector side, once a cycle. Outputs are read and inputs driven at the
  // falling edge of clk_vec.
  always @(negedge clk_vec) begin
    bit        ready_now;
    bit        valid_now;
    bit [15:0] exp_lo_now;
    bit [15:0] exp_hi_now;
    bit [15:0] mask_now;
    bit        frec_valid_now;
    bit [63:0] frec_data_now;
    bit [15:0] want;
    bit        lo;
    bit        hi;
    bit [15:0] drive_lo;
    bit [15:0] drive_hi;
    issue_t    entry;
    longint    source;

    vcycle++;
    model.now = $realtime;
    ready_now = vec_ready;
    valid_now = pch_valid;
    exp_lo_now = pch_exp_lo;
    exp_hi_now = pch_exp_hi;
    mask_now = pch_mask;
    frec_valid_now = frec_valid;
    frec_data_now = frec_data;

    if (!rst_vec_n) begin
      // reset values
      if (vec_ready !== 1'b0 || pch_valid !== 1'b0 || frec_valid !== 1'b0)
        error($sformatf("vector reset: vec_ready %b pch_valid %b frec_valid %b", vec_ready, pch_valid, frec_valid));
      if (pch_exp_lo !== 16'h0 || pch_exp_hi !== 16'h0 || pch_mask !== 16'hFFFF)
        error($sformatf("vector reset: pin outputs %h %h %h are not idle", pch_exp_lo, pch_exp_hi, pch_mask));
      vec_valid = 1'b0;
      vec_data = {random32(), random32()};
      vec_ready_seen = 1'b0;
      frec_valid_seen = 1'b0;
      frec_ready = random32() & 1;
      frec_ready_driven = 1'b0;
      pch_cmp_lo = 16'(random32());
      pch_cmp_hi = 16'(random32());
      last_gap_time = $realtime;
    end else if (reset_applied) begin
      if ($isunknown({vec_ready, pch_valid, pch_exp_lo, pch_exp_hi, pch_mask, frec_valid}))
        error("vector side outputs unknown after reset");

      // vector stream
      if (vec_valid && vec_ready_seen) begin
        offer_position++;
        vec_valid = 1'b0;
      end
      if (!vec_valid) begin
        if (offering && pause_cycles.exists(offer_position) && pause_cycles[offer_position] > 0) begin
          pause_cycles[offer_position]--;
          vec_data = {random32(), random32()};
          vec_addr = 24'(random32());
        end else if (offering && offer_position < model.stream.size() && random_below(100) >= stall_percent) begin
          vec_valid = 1'b1;
          vec_data = model.stream[offer_position].data;
          vec_addr = model.stream[offer_position].addr;
          offer_cycle[offer_position] = vcycle;
          // taken at the next edge at the soonest, and fetched then at pch_ three cycles later
          model.earliest_issue[offer_position] = vcycle + 4;
        end else begin
          vec_data = {random32(), random32()};
          vec_addr = 24'(random32());
        end
      end
      vec_ready_seen = ready_now;

      // A CLEAR leaves the stream open until the block is idle, then the
      // sweep holds vec_ready low with nothing issued.
      model.stream_held = 1'b0;
      if (clear_pending) begin
        if (!ready_now && !valid_now) begin
          sweep_cycles++;
          if (sweep_cycles == 3)
            sweep_begins();
        end else if (sweep_cycles >= 3 && valid_now) begin
          error($sformatf("cycle %0d: vector issued during the clear sweep", vcycle));
        end else if (sweep_cycles >= 3) begin
          sweep_ends();
        end else begin
          sweep_cycles = 0;
        end
        model.stream_held = !ready_now;
      end

      // issue check and comparator plan
      model.observe(vcycle, valid_now, exp_lo_now, exp_hi_now, mask_now);
      if (valid_now) begin
        entry = model.history[vcycle % HISTORY];
        if (addr_issues.exists(entry.addr))
          addr_issues[entry.addr]++;
        else
          addr_issues[entry.addr] = 1;
        addr_cycle[entry.addr] = vcycle;
        want = plan(entry);
        model.apply_compare(vcycle, want, 16'(random32()), 16'(random32()));
        if (trace)
          $display("cycle %0d: position %0d address %h fails %h, loop %0d kind %0d pass %0d issue %0d",
                   vcycle, entry.position, entry.addr, model.history[vcycle % HISTORY].fail,
                   entry.loop_id, entry.loop_kind, entry.loop_pass, entry.loop_issue);
        if (exit_marker_armed && entry.addr == exit_marker_addr && exit_cycle < 0)
          exit_cycle = vcycle;
        if (probe_issue > 0 && entry.watch != 0 && entry.loop_issue == probe_issue && capture_edge < 0)
          capture_edge = vcycle + model.decision_delay(entry);
        if (probe_count > 0 && entry.addr == probe_addr && addr_issues[probe_addr] == probe_count && capture_edge < 0)
          capture_edge = vcycle + model.decision_delay(entry);
        if (measuring) begin
          if (vector_first < 0)
            vector_first = vcycle;
          vector_last = vcycle;
          vector_count++;
        end
      end else begin
        last_gap_time = $realtime;
      end

      // comparator bits, each pin PIN_DELAY - 1 cycles after its vector
      drive_lo = 16'(random32());
      drive_hi = 16'(random32());
      for (int p = 0; p < PINS; p++) begin
        if (model.compare_bits(vcycle, p, lo, hi)) begin
          drive_lo[p] = lo;
          drive_hi[p] = hi;
        end
      end
      pch_cmp_lo = drive_lo;
      pch_cmp_hi = drive_hi;

      // compares returned for the vector whose slowest pin is now driven
      if (measuring) begin
        source = vcycle - model.max_delay() + 1;
        if (source > 0) begin
          entry = model.history[source % HISTORY];
          if (entry.cycle == source && entry.valid) begin
            if (compare_first < 0)
              compare_first = vcycle;
            compare_last = vcycle;
            compare_count++;
          end
        end
      end

      // record stream
      if (frec_valid_seen && frec_ready_driven) begin
        model.drain(vcycle, frec_data_seen);
        if (capture_records) begin
          captured.push_back(frec_data_seen);
          captured_cycle.push_back(vcycle);
        end
        if (measuring) begin
          if (record_first < 0)
            record_first = vcycle;
          record_last = vcycle;
          record_count++;
        end
      end else if (frec_valid_seen) begin
        if (!frec_valid_now || frec_data_now != frec_data_seen)
          error($sformatf("cycle %0d: record %h withdrawn before its transfer", vcycle, frec_data_seen));
      end
      frec_valid_seen = frec_valid_now;
      frec_data_seen = frec_data_now;
      case (frec_mode)
        FREC_OPEN:
          frec_ready = 1'b1;
        FREC_RANDOM:
          frec_ready = random_below(100) < 55;
        default:
          frec_ready = 1'b0;
      endcase
      frec_ready_driven = frec_ready;
    end
  end

  // Register port master

  int        master_state = 0;
  bit        master_start = 1'b0;
  bit        master_we = 1'b0;
  bit [11:0] master_addr = '0;
  bit [31:0] master_wdata = '0;
  bit [31:0] master_rdata = '0;
  bit        master_done = 1'b0;
  bit        master_aborted = 1'b0;
  realtime   master_request_time = 0;
  realtime   master_ack_time = 0;
  longint    master_request_cycle = 0;
  longint    master_ack_cycle = 0;
  bit        ack_seen = 1'b0;
  bit        vec_reset_at_cfg_edge = 1'b0;
  longint    cfg_accesses = 0;

  always @(posedge clk_cfg)
    vec_reset_at_cfg_edge = !rst_vec_n;

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n) begin
      if (cfg_ack !== 1'b0)
        error("cfg_ack is not 0 while rst_cfg_n is low");
      cfg_req = 1'b0;
      cfg_we = random32() & 1;
      cfg_addr = 12'(random32());
      cfg_wdata = random32();
      if (master_state == 1) begin
        master_aborted = 1'b1;
        master_done = 1'b1;
      end else if (master_state == 2) begin
        master_done = 1'b1;
      end
      master_state = 0;
      ack_seen = 1'b0;
    end else if (reset_applied) begin
      if ($isunknown(cfg_ack))
        error("cfg_ack unknown after reset");
      if (cfg_ack && !ack_seen) begin
        if (master_state != 1)
          error($sformatf("cfg_ack rose with no request waiting (address %h)", master_addr));
        if (vec_reset_at_cfg_edge)
          error("cfg_ack rose while rst_vec_n was low");
      end
      case (master_state)
        0: begin
          if (master_start && cfg_ack === 1'b0) begin
            master_start = 1'b0;
            cfg_req = 1'b1;
            cfg_we = master_we;
            cfg_addr = master_addr;
            cfg_wdata = master_wdata;
            master_request_time = $realtime;
            master_request_cycle = vcycle;
            master_state = 1;
            cfg_accesses++;
          end
        end
        1: begin
          if (cfg_ack === 1'b1) begin
            master_rdata = cfg_rdata;
            master_ack_time = $realtime - CFG_PERIOD / 2.0;
            master_ack_cycle = vcycle;
            cfg_req = 1'b0;
            cfg_we = random32() & 1;
            cfg_addr = 12'(random32());
            cfg_wdata = random32();
            master_state = 2;
          end
        end
        default: begin
          if (cfg_ack === 1'b1 && !master_we && cfg_rdata !== master_rdata)
            error($sformatf("cfg_rdata changed from %h to %h while cfg_ack is 1", master_rdata, cfg_rdata));
          if (cfg_ack === 1'b0) begin
            master_done = 1'b1;
            master_state = 0;
          end
        end
      endcase
      ack_seen = cfg_ack;
    end
  end

  // Register access tasks

  task automatic master_access(input bit we, input bit [11:0] addr, input bit [31:0] wdata,
                               output bit [31:0] rdata, output bit aborted);
    master_we = we;
    master_addr = addr;
    master_wdata = wdata;
    master_done = 1'b0;
    master_aborted = 1'b0;
    master_start = 1'b1;
    for (int waited = 0; !master_done && waited < 4000; waited++)
      @(negedge clk_cfg);
    if (!master_done) begin
      error($sformatf("no acknowledge for the %s of %h", we ? "write" : "read", addr));
      finish_test();
    end
    rdata = master_rdata;
    aborted = master_aborted;
  endtask

  // STATUS as the model predicts it, with ISSUE_GAP taken from the read
  // where the model could not decide it. Such reads are counted.
  function automatic bit [31:0] status_known(bit [31:0] rdata, bit [31:0] want);
    if (model.issue_gap_known)
      return want;
    status_unchecked++;
    want[6] = rdata[6];
    return want;
  endfunction

  // Requests from the tests are served by one process, which keeps each
  // call site down to a few statements.
  localparam int SERVE_RAW = 0;
  localparam int SERVE_READ = 1;
  localparam int SERVE_WRITE = 2;
  localparam int SERVE_CHECK = 3;
  localparam int SERVE_MODEL = 4;

  bit        request_pending = 1'b0;
  int        request_kind = SERVE_RAW;
  bit        request_we = 1'b0;
  bit [11:0] request_addr = '0;
  bit [31:0] request_data = '0;
  string     request_what = "";
  bit [31:0] request_rdata = '0;
  bit        request_aborted = 1'b0;

  initial begin
    bit [31:0] rdata;
    bit [31:0] want;
    bit aborted;
    bit busy;
    forever begin
      wait (request_pending);
      case (request_kind)
        SERVE_RAW: begin
          master_access(request_we, request_addr, request_data, rdata, aborted);
        end
        SERVE_WRITE: begin
          busy = request_addr >= REG_LOOP_COUNT && request_addr < REG_LOOP_COUNT + 8;
          if (busy)
            model.loop_count_busy[request_addr - REG_LOOP_COUNT] = 1'b1;
          if (request_addr == REG_CTRL && request_data[0] && !clear_pending) begin
            clear_pending = 1'b1;
            sweep_cycles = 0;
          end
          master_access(1'b1, request_addr, request_data, rdata, aborted);
          if (aborted)
            error($sformatf("write to %h aborted", request_addr));
          model.write_register(request_addr, request_data);
          if (busy) begin
            repeat (5) @(negedge clk_vec);
            model.loop_count_busy[request_addr - REG_LOOP_COUNT] = 1'b0;
          end
        end
        default: begin
          master_access(1'b0, request_addr, '0, rdata, aborted);
          if (aborted)
            error($sformatf("read of %h aborted", request_addr));
          want = request_data;
          if (request_kind == SERVE_MODEL && !model.read_value(request_addr, want))
            want = rdata;
          if (request_kind == SERVE_MODEL && request_addr == REG_STATUS)
            want = status_known(rdata, want);
          if (request_kind != SERVE_READ && rdata != want)
            error($sformatf("%s: register %h reads %h, expected %h", request_what, request_addr, rdata, want));
        end
      endcase
      request_rdata = rdata;
      request_aborted = aborted;
      served_asked = master_request_cycle;
      served_answered = master_ack_cycle;
      served_took = master_ack_time - master_request_time;
      request_pending = 1'b0;
    end
  end

  // The tests and the reader of traffic reads share the port, one at a time.
  bit        serve_busy = 1'b0;
  longint    served_asked = 0;
  longint    served_answered = 0;
  real       served_took = 0.0;

  task automatic serve(input int kind, input bit we, input bit [11:0] addr, input bit [31:0] data,
                       input string what, output bit [31:0] rdata, output bit aborted);
    while (serve_busy)
      @(negedge clk_cfg);
    serve_busy = 1'b1;
    request_kind = kind;
    request_we = we;
    request_addr = addr;
    request_data = data;
    request_what = what;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = request_rdata;
    aborted = request_aborted;
    serve_busy = 1'b0;
  endtask

  task automatic cfg_access(input bit we, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit aborted);
    serve(SERVE_RAW, we, addr, wdata, "", rdata, aborted);
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit aborted;
    serve(SERVE_WRITE, 1'b1, addr, data, "", rdata, aborted);
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit aborted;
    serve(SERVE_READ, 1'b0, addr, '0, "", data, aborted);
  endtask

  task automatic reg_check(input bit [11:0] addr, input bit [31:0] want, input string what);
    bit [31:0] rdata;
    bit aborted;
    serve(SERVE_CHECK, 1'b0, addr, want, what, rdata, aborted);
  endtask

  // Read a register that the model predicts while the block is idle.
  task automatic reg_check_model(input bit [11:0] addr);
    bit [31:0] rdata;
    bit aborted;
    serve(SERVE_MODEL, 1'b0, addr, '0, "model", rdata, aborted);
  endtask

  task automatic wait_vec(input int cycles);
    repeat (cycles) @(negedge clk_vec);
  endtask

  // Poll STATUS until IDLE, then take the shadow delays as the block does.
  task automatic wait_idle_step();
    bit [31:0] status;
    bit [31:0] want;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!(status[0] && !status[1]) && polls < 400);
    if (!(status[0] && !status[1])) begin
      error($sformatf("STATUS %h never showed IDLE", status));
      return;
    end
    model.take_shadow();
    void'(model.read_value(REG_STATUS, want));
    if (status != status_known(status, want))
      error($sformatf("STATUS reads %h at idle, expected %h", status, want));
  endtask

  // CLEAR the bitmap and the fail counters.
  task automatic clear_logs_step(input bit expect_clearing);
    bit [31:0] status;
    int waited;
    reg_write(REG_CTRL, 32'h1);
    if (expect_clearing) begin
      reg_read(REG_STATUS, status);
      if (clear_pending && !status[1])
        error($sformatf("STATUS %h during the sweep does not show CLEARING", status));
    end
    waited = 0;
    while (clear_pending && waited < 20000) begin
      @(negedge clk_vec);
      waited++;
    end
    if (clear_pending) begin
      error("no clear sweep within 20,000 cycles of the CLEAR write");
      clear_pending = 1'b0;
      model.clear_logs();
    end
    reg_read(REG_STATUS, status);
    if (status[1])
      error($sformatf("STATUS %h still shows CLEARING after the sweep", status));
  endtask

  // Patterns

  int        pattern_start = 0;

  function automatic void begin_pattern();
    pattern_start = model.stream.size();
  endfunction

  task automatic start_pattern(input bit strict_rate);
    model.strict = strict_rate;
    model.strict_from = pattern_start;
    model.exhausted = 1'b0;
    offering = 1'b1;
  endtask

  // Wait for the model to see the last vector issued, then for IDLE and the drain.
  task automatic finish_pattern_step();
    longint progress;
    int waited;
    progress = model.issues;
    waited = 0;
    @(negedge clk_vec);
    while (!model.exhausted && waited < 3000) begin
      @(negedge clk_vec);
      waited++;
      if (model.issues != progress) begin
        progress = model.issues;
        waited = 0;
      end
    end
    if (!model.exhausted) begin
      error($sformatf("pattern stopped: %0d of %0d stream vectors issued", model.head, model.stream.size()));
      finish_test();
    end
    wait_idle_step();
    wait_drained_step();
  endtask

  task automatic wait_drained_step();
    int waited;
    if (frec_mode == FREC_HELD)
      return;
    waited = 0;
    while (model.expected.size() > 0 && waited < 4000) begin
      @(negedge clk_vec);
      waited++;
    end
    if (model.expected.size() > 0)
      error($sformatf("%0d expected records never left on frec_", model.expected.size()));
    wait_vec(40);
  endtask

  task automatic run_pattern(input bit strict_rate);
    start_pattern(strict_rate);
    finish_pattern();
  endtask

  // Reset pulses

  task automatic vec_reset_release();
    @(posedge clk_vec);
    #(vec_period / 2.0 - APART);
    rst_vec_n = 1'b1;
  endtask

  task automatic cfg_reset_release();
    @(posedge clk_cfg);
    #(CFG_PERIOD / 2.0 - APART);
    rst_cfg_n = 1'b1;
  endtask

  task automatic power_on_reset();
    #1;
    vec_reset_assert();
    rst_cfg_n = 1'b0;
    reset_applied = 1'b1;
    wait_vec(6);
    cfg_reset_release();
    vec_reset_release();
    wait_vec(4);
  endtask

  task automatic setup_delays_step(input int delays[PINS]);
    /*verilator unroll_disable*/
    for (int p = 0; p < PINS; p++)
      reg_write(REG_PIN_DELAY + p, delays[p]);
    wait_idle_step();
  endtask

  task automatic setup_counts_step(input int counts[8]);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      reg_write(REG_LOOP_COUNT + k, counts[k]);
  endtask

  // Unload

  task automatic check_bucket(input int bucket);
    reg_check_model(REG_BITMAP + bucket);
  endtask

  task automatic check_bitmap_step(input int stride, input int extra);
    for (int b = 0; b < BUCKETS; b++)
      if (model.bitmap_touched[b] && (b % stride) == 0)
        check_bucket(b);
    /*verilator unroll_disable*/
    for (int i = 0; i < extra; i++)
      check_bucket(random_below(BUCKETS));
  endtask

  task automatic check_counters_step();
    /*verilator unroll_disable*/
    for (int p = 0; p < PINS; p++)
      reg_check_model(REG_FAIL_COUNT + p);
    reg_check_model(REG_RECORD_COUNT);
    reg_check_model(REG_RECORD_DROPS);
    reg_check_model(REG_RECORD_LEVEL);
  endtask

  // Reads during traffic

  localparam int READ_ANY = 0;
  localparam int READ_BUSY = 1;
  localparam int READ_SERVED = 2;

  real       access_limit = 0.0;
  int        traffic_reads = 0;
  int        traffic_busy = 0;

  // The longest idle access, plus the eight cycles that a bitmap read may
  // wait for its memory and one cycle of each clock for synchronizer phase.
  task automatic measure_access();
    bit [31:0] rdata;
    bit aborted;
    real longest;
    longest = 0.0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      serve(SERVE_READ, 1'b0, REG_ID, '0, "", rdata, aborted);
      if (served_took > longest)
        longest = served_took;
      wait_vec(1 + i);
    end
    access_limit = longest + 9.0 * vec_period + CFG_PERIOD;
    note($sformatf("register access %0.1f ns at most when idle, %0.1f ns allowed during traffic", longest, access_limit));
  endtask

  // A read that may meet logging. BITMAP and FAIL_COUNT must hold every
  // update logged more than COMPARE_LATENCY + 8 cycles before the request
  // reached clk_vec, and no update of a vector issued after the acknowledge.
  // Results are logged COMPARE_LATENCY cycles after issue, so the bench
  // requires only the vectors issued 2 COMPARE_LATENCY + 8 cycles before the
  // request rose.
  task automatic traffic_read(input bit [11:0] addr, input int expect_busy);
    bit [31:0] rdata;
    bit aborted;
    longint asked;
    longint answered;
    longint floor;
    real took;
    bit [15:0] lower;
    bit [15:0] upper;
    int bucket;
    int low_count;
    int high_count;

    serve(SERVE_READ, 1'b0, addr, '0, "", rdata, aborted);
    asked = served_asked;
    answered = served_answered;
    took = served_took;
    traffic_reads++;
    if (access_limit > 0.0 && took > access_limit)
      error($sformatf("read of %h in cycles %0d to %0d took %0.1f ns, more than %0.1f ns", addr, asked, answered, took, access_limit));
    floor = asked - 2 * (model.max_delay() + 3) - 8;

    if (addr >= REG_BITMAP && addr < REG_BITMAP + BUCKETS) begin
      bucket = int'(addr - REG_BITMAP);
      if (rdata == 32'h8000_0000) begin
        traffic_busy++;
        if (expect_busy == READ_SERVED)
          error($sformatf("BITMAP[%0d] read in cycles %0d to %0d returned BUSY while its memory had free cycles", bucket, asked, answered));
        return;
      end
      if (expect_busy == READ_BUSY)
        error($sformatf("BITMAP[%0d] read in cycles %0d to %0d returned %h, expected BUSY", bucket, asked, answered, rdata));
      if (!model.bitmap_known || !model.order_log)
        return;
      lower = model.bitmap_before(bucket, floor);
      upper = model.bitmap_before(bucket, answered + 1);
      if (rdata[31:16] != 0 || (rdata[15:0] & lower) != lower || (rdata[15:0] & ~upper) != 0)
        error($sformatf("BITMAP[%0d] read in cycles %0d to %0d returned %h, expected all of %h and nothing beyond %h",
                        bucket, asked, answered, rdata, lower, upper));
    end else if (addr >= REG_FAIL_COUNT && addr < REG_FAIL_COUNT + PINS) begin
      if (!model.order_log)
        return;
      low_count = model.fail_count_before(int'(addr - REG_FAIL_COUNT), floor);
      high_count = model.fail_count_before(int'(addr - REG_FAIL_COUNT), answered + 1);
      if (rdata < low_count || rdata > high_count)
        error($sformatf("FAIL_COUNT[%0d] read in cycles %0d to %0d returned %0d, expected %0d to %0d",
                        addr - REG_FAIL_COUNT, asked, answered, rdata, low_count, high_count));
    end else if (addr == REG_ID) begin
      if (rdata != ID_VALUE)
        error($sformatf("ID read during traffic returned %h", rdata));
    end
  endtask

  // Random reads while a pattern runs
  bit reader_on = 1'b0;
  bit reader_active = 1'b0;

  initial begin
    bit [11:0] addr;
    int choice;
    forever begin
      wait (reader_on);
      reader_active = 1'b1;
      choice = random_below(10);
      if (choice < 4)
        addr = REG_BITMAP + 12'((model.last_addr >> model.bmap_shift) & 24'h3FF);
      else if (choice < 8)
        addr = REG_BITMAP + 12'(random_below(BUCKETS));
      else
        addr = REG_FAIL_COUNT + 12'(random_below(PINS));
      traffic_read(addr, READ_ANY);
      reader_active = 1'b0;
      wait_vec(random_range(0, 12));
    end
  end

  task automatic stop_reader();
    reader_on = 1'b0;
    wait (!reader_active);
  endtask

  // Longer steps run in a process of their own, for the same reason as
  // the register requests.
  localparam int STEP_IDLE = 0;
  localparam int STEP_CLEAR = 1;
  localparam int STEP_FINISH = 2;
  localparam int STEP_DRAINED = 3;
  localparam int STEP_DELAYS = 4;
  localparam int STEP_COUNTS = 5;
  localparam int STEP_BITMAP = 6;
  localparam int STEP_COUNTERS = 7;

  bit step_pending = 1'b0;
  int step_kind = STEP_IDLE;
  int step_first = 0;
  int step_second = 0;
  int step_delays[PINS];
  int step_counts[8];

  initial begin
    forever begin
      wait (step_pending);
      case (step_kind)
        STEP_IDLE: wait_idle_step();
        STEP_CLEAR: clear_logs_step(step_first[0]);
        STEP_FINISH: finish_pattern_step();
        STEP_DRAINED: wait_drained_step();
        STEP_DELAYS: setup_delays_step(step_delays);
        STEP_COUNTS: setup_counts_step(step_counts);
        STEP_BITMAP: check_bitmap_step(step_first, step_second);
        default: check_counters_step();
      endcase
      step_pending = 1'b0;
    end
  end

  task automatic step(input int kind, input int first, input int second);
    step_kind = kind;
    step_first = first;
    step_second = second;
    step_pending = 1'b1;
    wait (!step_pending);
  endtask

  task automatic wait_idle();
    step(STEP_IDLE, 0, 0);
  endtask

  task automatic clear_logs(input bit expect_clearing);
    step(STEP_CLEAR, expect_clearing, 0);
  endtask

  task automatic finish_pattern();
    step(STEP_FINISH, 0, 0);
  endtask

  task automatic wait_drained();
    step(STEP_DRAINED, 0, 0);
  endtask

  task automatic setup_delays(input int delays[PINS]);
    step_delays = delays;
    step(STEP_DELAYS, 0, 0);
  endtask

  task automatic setup_counts(input int counts[8]);
    step_counts = counts;
    step(STEP_COUNTS, 0, 0);
  endtask

  task automatic check_bitmap(input int stride, input int extra);
    step(STEP_BITMAP, stride, extra);
  endtask

  task automatic check_counters();
    step(STEP_COUNTERS, 0, 0);
  endtask

  task automatic check_compare_latency(output int latency);
    bit [31:0] data;
    reg_read(REG_COMPARE_LATENCY, data);
    latency = int'(data);
    if (latency < model.max_delay() || latency > 255)
      error($sformatf("COMPARE_LATENCY %0d with largest PIN_DELAY %0d in use", latency, model.max_delay()));
  endtask

  task automatic bring_up();
    power_on_reset();
    reg_check(REG_ID, ID_VALUE, "ID after reset");
    reg_check(REG_STATUS, 32'h1, "STATUS after reset");
    clear_logs(1'b1);
  endtask

  // Tests

  function automatic void print_figure(string name, longint count, longint first, longint last);
    longint span;
    span = (first < 0) ? 0 : last - first + 1;
    if (span <= 0) begin
      error($sformatf("%s: no events counted", name));
      $display("FIGURE %s 0.000", name);
      return;
    end
    $display("FIGURE %s %0.3f", name, real'(count) / real'(span));
    if (count != span)
      error($sformatf("%s: %0d events over %0d cycles", name, count, span));
  endfunction

  // Sustained run at full rate, every vector failing

  task automatic test_workload();
    int delays[PINS];
    int counts[8] = '{1, 2, 3, 2, 1, 2, 4, 9};
    int index;

    bring_up();
    for (int p = 0; p < PINS; p++)
      delays[p] = 4 + (p * 28) / 15;
    setup_delays(delays);
    setup_counts(counts);
    plan_mode = PLAN_ROTATE;
    match_fail_issues = 1 << 30;
    branch_fail_passes = 1 << 30;
    stimulus.full_pins = 1'b1;
    frec_mode = FREC_OPEN;

    begin_pattern();
    put_next(40);
    for (int block = 0; block < 40; block++) begin
      put_next(random_range(2, 12));
      void'(put(seq_repeat(random_range(1, 4))));
      void'(put_flat_loop(OP_LOOP, random_below(3), random_range(2, 8)));
      index = put(seq_loop(OP_LOOP, 0, 1));
      put_next(2);
      void'(put_flat_loop(OP_LOOP, 1, 3));
      void'(put(seq_repeat(2)));
      set_length(index, model.stream.size() - index);
      if (block % 6 == 0)
        void'(put_flat_loop(OP_MATCH, 3, 4));
      if (block % 6 == 3)
        void'(put_flat_loop(OP_BRANCH, 4, 12));
      if (block % 10 == 5)
        void'(put(seq_loop(OP_LOOP, 5, 1)));
    end
    void'(put_flat_loop(OP_LOOP, 0, 1024));
    put_next(20);

    measuring = 1'b1;
    model.failing_results = 0;
    run_pattern(1'b1);
    measuring = 1'b0;

    print_figure("vectors_per_cycle", vector_count, vector_first, vector_last);
    print_figure("compares_per_cycle", compare_count, compare_first, compare_last);
    print_figure("records_per_cycle", record_count, record_first, record_last);
    print_figure("bitmap_updates_per_cycle", model.failing_results, model.first_failing, model.last_failing);
    $display("FIGURE cycles %0d", vector_last - vector_first + 1);
    $display("workload: %0d vectors, %0d records", vector_count, record_count);

    check_counters();
    check_bitmap(8, 4);
    expect_issue_gap(1'b0, "end of the workload");
  endtask

  // rst_vec_n in mid-traffic

  bit reset_thread_done = 1'b0;

  // Wait for the request after the first 'count', then until the given time after it.
  task automatic after_next_request(input longint count, input real offset);
    wait (cfg_accesses > count);
    #(master_request_time + offset + APART - $realtime);
  endtask

  bit access_open = 1'b0;
  realtime reset_time = 0;

  task automatic short_pattern_after_reset();
    begin_pattern();
    put_next(6);
    void'(put_flat_loop(OP_LOOP, 0, 3));
    void'(put(seq_repeat(2)));
    put_next(6);
    start_pattern(1'b1);
  endtask

  task automatic vec_reset_around_access(input bit write, input real offset, input int round);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] rdata;
    bit aborted;
    bit completed_before;
    longint requests_before;
    realtime ack_time;

    note($sformatf("%s against rst_vec_n %0.1f ns after the request", write ? "write" : "read", offset));
    old_value = 32'h0100 + round;
    new_value = 32'h2200 + round;
    reg_write(REG_LOOP_COUNT + 3, old_value);
    reset_thread_done = 1'b0;
    requests_before = cfg_accesses;
    fork
      begin
        after_next_request(requests_before, offset);
        vec_reset_assert();
        reset_time = $realtime;
        short_pattern_after_reset();
        wait_vec(4);
        vec_reset_release();
        // a new request right after release, once the cut one has completed
        if (!access_open)
          reg_check(REG_PIN_DELAY, 32'h1, "first access after rst_vec_n");
        reset_thread_done = 1'b1;
      end
    join_none

    access_open = 1'b1;
    cfg_access(write, REG_LOOP_COUNT + 3, new_value, rdata, aborted);
    // keep this access's acknowledge time, since the reset thread's own read moves it
    ack_time = master_ack_time;
    access_open = 1'b0;
    wait (reset_thread_done);
    if (aborted)
      error("access aborted by rst_vec_n");
    completed_before = ack_time < reset_time;
    if (!write) begin
      if (rdata != (completed_before ? old_value : 32'h0))
        error($sformatf("read with rst_vec_n %0.1f ns after the request, acknowledged %0.1f ns after it: %h, expected %h",
                        offset, ack_time - reset_time, rdata, completed_before ? old_value : 32'h0));
    end else if (!completed_before) begin
      model.write_register(REG_LOOP_COUNT + 3, new_value);
    end
    reg_check(REG_LOOP_COUNT + 3, (write && !completed_before) ? new_value : 32'h0,
              $sformatf("write with rst_vec_n %0.1f ns after the request, acknowledged %0.1f ns after it",
                        offset, ack_time - reset_time));
    finish_pattern();
  endtask

  task automatic test_vec_reset();
    int counts[8] = '{2, 1, 3, 0, 0, 0, 5, 2};
    real nominal;
    bit [31:0] rdata;
    bit aborted;
    int round;
    longint issued_before;

    bring_up();
    plan_mode = PLAN_RANDOM;
    plan_percent = 40;
    match_fail_issues = -1;
    branch_fail_passes = -1;
    stimulus.full_pins = 1'b0;
    frec_mode = FREC_RANDOM;

    // during streaming and during a loop replay
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 2; attempt++) begin
      setup_counts(counts);
      begin_pattern();
      gen_items(60, 0, 0);
      put_next(4);
      start_pattern(1'b1);
      issued_before = model.issues;
      if (attempt == 0) begin
        while (model.issues < issued_before + 137)
          @(negedge clk_vec);
      end else begin
        while (!(model.issues >= issued_before + 40 && model.stack.size() > 0
                 && model.stack[model.stack.size() - 1].pass >= 2))
          @(negedge clk_vec);
      end
      #(APART);
      vec_reset_assert();
      short_pattern_after_reset();
      wait_vec(3);
      vec_reset_release();
      finish_pattern();
      reg_check_model(REG_LOOP_COUNT + 1);
      reg_check_model(REG_PIN_DELAY + 4);
      check_counters();
    end

    // against register accesses
    round = 0;
    /*verilator unroll_disable*/
    for (int write = 0; write < 2; write++) begin
      cfg_access(write[0], REG_LOOP_COUNT + 3, 32'h77, rdata, aborted);
      model.write_register(REG_LOOP_COUNT + 3, 32'h77);
      nominal = master_ack_time - master_request_time;
      /*verilator unroll_disable*/
      for (int k = 0; k <= 6; k++) begin
        vec_reset_around_access(write[0], k * vec_period, round);
        round++;
      end
      /*verilator unroll_disable*/
      for (int k = 0; k <= 6; k++) begin
        vec_reset_around_access(write[0], nominal + (k - 3) * vec_period, round);
        round++;
      end
    end
    reg_check(REG_STATUS, 32'h1, "STATUS after the resets");
  endtask

  // rst_cfg_n during register accesses, vector side running on

  task automatic cfg_reset_around_access(input bit write, input real offset);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] rdata;
    bit aborted;
    bit unsampled;
    longint requests_before;

    note($sformatf("%s against rst_cfg_n %0.1f ns after the request", write ? "write" : "read", offset));
    old_value = model.loop_count[3];
    new_value = old_value ^ 32'h3C3C;
    reset_thread_done = 1'b0;
    requests_before = cfg_accesses;
    fork
      begin
        after_next_request(requests_before, offset);
        rst_cfg_n = 1'b0;
        reset_time = $realtime;
        repeat (3) @(posedge clk_cfg);
        cfg_reset_release();
        reset_thread_done = 1'b1;
      end
    join_none

    cfg_access(write, REG_LOOP_COUNT + 3, new_value, rdata, aborted);
    unsampled = reset_time - master_request_time < CFG_PERIOD / 2.0;
    if (!aborted) begin
      if (!write && rdata != old_value)
        error($sformatf("read before rst_cfg_n returned %h, expected %h", rdata, old_value));
      if (write)
        model.write_register(REG_LOOP_COUNT + 3, new_value);
    end else begin
      // queued during the reset, so raised in the first cycle after it
      reg_check(REG_LOOP_COUNT + 4, model.loop_count[4], "first access after rst_cfg_n");
    end
    wait (reset_thread_done);

    reg_read(REG_LOOP_COUNT + 3, rdata);
    if (aborted && write) begin
      if (rdata != old_value && (rdata != new_value || unsampled))
        error($sformatf("write cut by rst_cfg_n (offset %0.1f ns) left %h, expected %h%s", offset, rdata, old_value,
                        unsampled ? "" : $sformatf(" or %h", new_value)));
      model.loop_count[3] = int'(rdata[15:0]);
    end else if (rdata != model.loop_count[3]) begin
      error($sformatf("LOOP_COUNT[3] reads %h after rst_cfg_n, expected %h", rdata, model.loop_count[3]));
    end
    reg_check(REG_LOOP_COUNT + 5, model.loop_count[5], "LOOP_COUNT[5] after rst_cfg_n");
  endtask

  task automatic test_cfg_reset();
    int counts[8] = '{1, 2, 1, 16'h0123, 16'h4A4A, 16'h5B5B, 8, 2};
    int delays[PINS];
    real nominal;
    bit [31:0] rdata;
    bit aborted;

    bring_up();
    for (int p = 0; p < PINS; p++)
      delays[p] = random_range(1, 12);
    setup_delays(delays);
    setup_counts(counts);
    plan_mode = PLAN_RANDOM;
    plan_percent = 30;
    match_fail_issues = -1;
    branch_fail_passes = -1;
    stimulus.full_pins = 1'b0;
    frec_mode = FREC_RANDOM;

    begin_pattern();
    while (model.stream.size() < 2600)
      gen_items(20, 0, 0);
    put_next(6);
    start_pattern(1'b1);
    wait_vec(20);

    /*verilator unroll_disable*/
    for (int write = 0; write < 2; write++) begin
      cfg_access(write[0], REG_LOOP_COUNT + 3, model.loop_count[3], rdata, aborted);
      nominal = master_ack_time - master_request_time;
      /*verilator unroll_disable*/
      for (int k = 0; k <= 6; k++)
        cfg_reset_around_access(write[0], k * vec_period);
      /*verilator unroll_disable*/
      for (int k = 0; k <= 6; k++)
        cfg_reset_around_access(write[0], nominal + (k - 3) * vec_period);
    end
    if (model.exhausted)
      error("the pattern ended before the register port resets were done");

    finish_pattern();
    check_counters();
    check_bitmap(1, 4);
  endtask

  // Match exit latency with unequal delays and a fail on pin 0 alone. The
  // latency runs from the sampling edge of the slowest compared pin of the
  // first passing vector.

  task automatic match_case(input int length, input int fail_issues, input bit mask_others, input int expect_latency);
    bit [47:0] fields;

    begin_pattern();
    put_next(40);
    for (int i = 0; i < length; i++) begin
      fields = pins_full();
      if (mask_others)
        fields[47:32] = 16'hFFFE;
      void'(put_at((i == 0) ? seq_loop(OP_MATCH, 0, length) : 16'h0000, stimulus.next_addr, fields));
      stimulus.next_addr++;
    end
    exit_marker_addr = stimulus.next_addr;
    put_next(40);

    match_fail_issues = fail_issues;
    probe_issue = fail_issues + 1;
    capture_edge = -1;
    exit_cycle = -1;
    exit_marker_armed = 1'b1;
    run_pattern(1'b1);
    exit_marker_armed = 1'b0;
    probe_issue = 0;

    if (expect_latency > 0) begin
      $display("match body of %0d, %0d failing issues: exit at pch_ %0d cycles after capture",
               length, fail_issues, exit_cycle - capture_edge);
      if (capture_edge < 0 || exit_cycle - capture_edge != expect_latency)
        error($sformatf("match exit %0d cycles after capture, expected %0d", exit_cycle - capture_edge, expect_latency));
    end
  endtask

  // Compares of a closed match loop arrive late on the slow pins and must
  // not count for the loop that follows.
  task automatic match_after_match();
    bit [23:0] addr;
    begin_pattern();
    put_next(40);
    for (int i = 0; i < 2; i++) begin
      addr = stimulus.next_addr;
      void'(put_at((i == 0) ? seq_loop(OP_MATCH, 1, 2) : 16'h0000, addr, pins_full()));
      fail_at_addr[addr] = 16'hFFFF;
      stimulus.next_addr++;
    end
    void'(put_flat_loop(OP_MATCH, 0, 2));
    put_next(10);
    void'(put(seq_loop(OP_LOOP, 2, 3)));
    put_next(1);
    void'(put_flat_loop(OP_MATCH, 0, 1));
    put_next(40);
    match_fail_issues = 0;
    run_pattern(1'b1);
    fail_at_addr.delete();

    match_fail_pins = '0;
    match_fail_issues = 3;
    begin_pattern();
    void'(put(seq_loop(OP_LOOP, 2, 4)));
    put_next(1);
    void'(put_flat_loop(OP_MATCH, 0, 2));
    put_next(40);
    run_pattern(1'b1);
  endtask

  task automatic test_match_latency();
    int delays[PINS];
    int counts[8] = '{60, 3, 4, 0, 0, 0, 0, 0};

    bring_up();
    delays[0] = 2;
    for (int p = 1; p < PINS; p++)
      delays[p] = 2 + 2 * p;
    setup_delays(delays);
    setup_counts(counts);
    plan_mode = PLAN_QUIET;
    stimulus.full_pins = 1'b1;
    match_fail_pins = 16'h0001;

    match_case(4, 6, 1'b0, 6);
    match_case(4, 0, 1'b0, 6);
    match_case(3, 13, 1'b1, 6);
    match_case(1, 5, 1'b0, 4);
    match_case(1, 0, 1'b1, 4);
    match_case(12, 2, 1'b0, 0);
    match_case(2, 1000, 1'b0, 0);
    wait_idle();
    reg_write(REG_STATUS, 32'h10);
    reg_check_model(REG_STATUS);
    match_after_match();
    reg_write(REG_STATUS, 32'h10);

    // branch loops taken on pin 0 alone
    branch_fail_pins = 16'h0001;
    /*verilator unroll_disable*/
    for (int passes = 0; passes < 3; passes++) begin
      branch_fail_passes = passes;
      begin_pattern();
      put_next(10);
      void'(put_flat_loop(OP_BRANCH, 1, 10));
      put_next(10);
      void'(put_flat_loop(OP_BRANCH, 1, 40));
      put_next(10);
      run_pattern(1'b1);
    end

    // With equal delays and pin 2 alone failing, every vector fails, so the
    // loop runs to its timeout. Its compares pass through every slot of the
    // alignment line, and a watch bit lost in any of them ends the loop early.
    for (int p = 0; p < PINS; p++)
      delays[p] = 6;
    setup_delays(delays);
    match_fail_pins = 16'h0004;
    match_case(4, 1000, 1'b0, 0);
    check_counters();
    check_bitmap(1, 2);
  endtask

  // Repeats and loops entered from the stream at full rate

  task automatic test_loop_entry();
    int counts[8] = '{0, 1, 2, 3, 0, 0, 4, 3};

    bring_up();
    setup_counts(counts);
    plan_mode = PLAN_RANDOM;
    plan_percent = 50;
    match_fail_issues = 1;
    match_fail_pins = '0;
    branch_fail_passes = 1;
    branch_fail_pins = '0;
    stimulus.full_pins = 1'b1;
    frec_mode = FREC_OPEN;

    /*verilator unroll_disable*/
    for (int delay_set = 0; delay_set < 2; delay_set++) begin
      if (delay_set == 1) begin
        int delays[PINS];
        for (int p = 0; p < PINS; p++)
          delays[p] = 3;
        setup_delays(delays);
      end
      begin_pattern();
      put_next(5);
      for (int n = 1; n <= 4; n++) begin
        void'(put(seq_repeat(n)));
        put_next(1);
      end
      for (int n = 1; n <= 4; n++)
        void'(put(seq_repeat(n)));
      for (int parity = 0; parity < 2; parity++) begin
        put_next(parity + 1);
        for (int length = 1; length <= 5; length++)
          for (int k = 1; k <= 3; k++)
            void'(put_flat_loop(OP_LOOP, k, length));
      end
      while (model.stream.size() % 4 != 0)
        put_next(1);
      void'(put_flat_loop(OP_LOOP, 2, 4));
      void'(put(seq_loop(OP_LOOP, 2, 3)));
      put_next(1);
      void'(put(seq_repeat(3)));
      void'(put_flat_loop(OP_BRANCH, 3, 8));
      void'(put_flat_loop(OP_BRANCH, 3, 9));
      put_next(2);
      void'(put_flat_loop(OP_MATCH, 6, 1));
      void'(put_flat_loop(OP_MATCH, 6, 2));
      void'(put_flat_loop(OP_BRANCH, 7, 2));
      put_next(12);
      run_pattern(1'b1);
    end
    check_counters();
    check_bitmap(2, 2);
  endtask

  // Bitmap read-modify-write against hits on one bucket

  task automatic bucket_hits(input int bucket, input int distance, input int pin_base, input int shift);
    bit [23:0] addr;
    for (int hit = 0; hit < 3; hit++) begin
      addr = 24'(((bucket + 1024 * (hit + 1)) << shift) + (hit % (1 << shift)));
      void'(put_at(16'h0000, addr, pins_full()));
      fail_at_addr[addr] = 16'h1 << ((pin_base + 5 * hit) % PINS);
      for (int i = 0; i < distance - 1; i++) begin
        void'(put_at(16'h0000, stimulus.next_addr, pins_full()));
        stimulus.next_addr++;
      end
    end
  endtask

  task automatic test_bitmap();
    int delays[PINS];
    int counts[8] = '{4, 1, 0, 0, 0, 0, 0, 0};
    int buckets[3];
    bit [23:0] addr;
    int index;

    bring_up();
    for (int p = 0; p < PINS; p++)
      delays[p] = 1 + (p % 5);
    setup_delays(delays);
    setup_counts(counts);
    stimulus.full_pins = 1'b1;

    /*verilator unroll_disable*/
    for (int shift = 0; shift <= 2; shift += 2) begin
      reg_write(REG_BMAP_SHIFT, shift);

      // one bucket at distances 1 to 4, between failing neighbours
      plan_mode = PLAN_ROTATE;
      stimulus.next_addr = 24'h20_0258;
      begin_pattern();
      put_next(8);
      /*verilator unroll_disable*/
      for (int distance = 1; distance <= 4; distance++) begin
        bucket_hits(100 + 16 * distance + shift * 256, distance, distance, shift);
        put_next(6);
      end
      run_pattern(1'b1);

      // three-vector loop failing on every vector
      begin_pattern();
      stimulus.next_addr = 24'h30_0100;
      put_next(3);
      void'(put_flat_loop(OP_LOOP, 0, 3));
      stimulus.next_addr = 24'h30_0200;
      void'(put_flat_loop(OP_LOOP, 1, 3));
      put_next(4);
      run_pattern(1'b1);

      // full rate over three buckets
      plan_mode = PLAN_RANDOM;
      plan_percent = 70;
      for (int i = 0; i < 3; i++)
        buckets[i] = random_below(BUCKETS);
      begin_pattern();
      for (int i = 0; i < 300; i++) begin
        addr = 24'(((buckets[random_below(3)] + 1024 * random_below(16)) << shift) + random_below(1 << shift));
        void'(put_at(16'h0000, addr, pins_full()));
      end
      run_pattern(1'b1);

      check_bitmap(1, 4);
      check_counters();
      fail_at_addr.delete();
    end
  endtask

  // PIN_DELAY clamping, the deepest delay, and writes during a pattern

  task automatic delay_pattern(input int vectors);
    begin_pattern();
    put_next(20);
    while (model.stream.size() - pattern_start < vectors) begin
      put_next(random_range(10, 30));
      void'(put_flat_loop(OP_LOOP, random_below(3), random_range(1, 6)));
      void'(put(seq_repeat(random_range(1, 3))));
    end
    put_next(10);
  endtask

  task automatic test_pin_delay();
    int delays[PINS];
    int counts[8] = '{1, 2, 3, 0, 0, 0, 0, 0};
    int latency_before;
    int latency_after;
    int latency;
    bit [31:0] written[6] = '{32'h0, 32'h21, 32'h3F, 32'h41, 32'h11, 32'h20};
    bit [23:0] addr;

    bring_up();
    setup_counts(counts);

    // clamping to 1 to ALIGN_DEPTH
    /*verilator unroll_disable*/
    foreach (written[i]) begin
      reg_write(REG_PIN_DELAY + 2, written[i]);
      reg_check_model(REG_PIN_DELAY + 2);
    end

    // one pin at the full depth, then all of them
    stimulus.full_pins = 1'b1;
    plan_mode = PLAN_QUIET;
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PINS; p++)
        delays[p] = (round == 1 || p == 5) ? ALIGN_DEPTH : 1;
      setup_delays(delays);
      check_compare_latency(latency);
      begin_pattern();
      put_next(10);
      addr = 24'h0A_BCDE + round * 24'h100;
      void'(put_at(16'h0000, addr, pins_full()));
      fail_at_addr[addr] = 16'h0020;
      put_next(5);
      void'(put_at(16'h0000, addr + 2, pins_full()));
      fail_at_addr[addr + 2] = 16'h0021;
      void'(put_at(16'h0000, addr + 3, pins_full()));
      fail_at_addr[addr + 3] = 16'h8020;
      put_next(40);
      run_pattern(1'b1);
      check_bucket(int'(addr & 24'h3FF));
      check_bucket(int'((addr + 2) & 24'h3FF));
      check_bucket(int'((addr + 3) & 24'h3FF));
      check_counters();
    end
    fail_at_addr.delete();

    // writes up, then down, while patterns run
    plan_mode = PLAN_ROTATE;
    for (int p = 0; p < PINS; p++)
      delays[p] = (p == 3) ? 10 : 4;
    setup_delays(delays);
    check_compare_latency(latency_before);
    /*verilator unroll_disable*/
    for (int step = 0; step < 2; step++) begin
      delay_pattern(900);
      start_pattern(1'b1);
      while (model.head <= pattern_start + 30)
        @(negedge clk_vec);
      if (step == 0) begin
        reg_write(REG_PIN_DELAY + 7, 30);
        reg_write(REG_PIN_DELAY + 3, 14);
        reg_write(REG_PIN_DELAY + 12, 21);
      end else begin
        /*verilator unroll_disable*/
        for (int p = 0; p < 6; p++)
          reg_write(REG_PIN_DELAY + p, 2);
        reg_write(REG_PIN_DELAY + 7, 1);
        reg_write(REG_PIN_DELAY + 12, 3);
      end
      reg_check_model(REG_PIN_DELAY + 7);
      check_compare_latency(latency);
      if (latency != latency_before)
        error($sformatf("COMPARE_LATENCY moved from %0d to %0d during a pattern", latency_before, latency));
      if (model.exhausted)
        error("the pattern ended before the PIN_DELAY writes were done");
      finish_pattern();
      check_compare_latency(latency_after);
      if (step == 0 && latency_after <= latency_before)
        error($sformatf("COMPARE_LATENCY %0d after raising the largest PIN_DELAY, was %0d", latency_after, latency_before));
      if (step == 1 && latency_after >= latency_before)
        error($sformatf("COMPARE_LATENCY %0d after lowering the largest PIN_DELAY, was %0d", latency_after, latency_before));
      latency_before = latency_after;
    end
    delay_pattern(300);
    run_pattern(1'b1);
    check_counters();
    check_bitmap(4, 4);
  endtask

  // Nested loops, replayed addresses and the loop stack

  task automatic test_nested();
    int delays[PINS];
    int counts[8] = '{0, 2, 1, 3, 6, 1, 0, 0};
    int outer;
    int inner;
    int headers[67];

    bring_up();
    for (int p = 0; p < PINS; p++)
      delays[p] = random_range(1, 6);
    setup_delays(delays);
    setup_counts(counts);
    stimulus.full_pins = 1'b1;
    plan_mode = PLAN_RANDOM;
    plan_percent = 30;
    match_fail_issues = 2;
    match_fail_pins = '0;

    // consecutive and shared loop ends
    begin_pattern();
    put_next(4);
    void'(put(seq_loop(OP_LOOP, 1, 6)));
    put_next(1);
    void'(put_flat_loop(OP_LOOP, 2, 3));
    put_next(1);
    void'(put(seq_loop(OP_LOOP, 1, 4)));
    put_next(1);
    void'(put_flat_loop(OP_LOOP, 2, 2));
    void'(put(seq_loop(OP_LOOP, 3, 3)));
    void'(put_flat_loop(OP_MATCH, 4, 1));
    put_next(1);
    void'(put(seq_loop(OP_LOOP, 1, 3)));
    void'(put_flat_loop(OP_MATCH, 4, 2));
    void'(put(seq_loop(OP_LOOP, 3, 1)));
    void'(put(seq_loop(OP_LOOP, 1, 3)));
    put_next(1);
    void'(put(seq_loop(OP_LOOP, 2, 1)));
    outer = put(seq_loop(OP_LOOP, 5, 1));
    put_next(1);
    inner = put(seq_loop(OP_LOOP, 2, 1));
    put_next(1);
    void'(put_flat_loop(OP_LOOP, 1, 2));
    set_length(inner, model.stream.size() - inner);
    put_next(1);
    set_length(outer, model.stream.size() - outer);
    put_next(6);
    run_pattern(1'b1);

    // fails in the second pass only, on replayed addresses
    plan_mode = PLAN_SECOND_PASS;
    begin_pattern();
    put_next(4);
    stimulus.next_addr = 24'h00_0A10;
    void'(put_flat_loop(OP_LOOP, 2, 2));
    stimulus.next_addr = 24'h00_0A10;
    void'(put_flat_loop(OP_LOOP, 2, 3));
    put_next(3);
    void'(put_flat_loop(OP_LOOP, 3, 3));
    void'(put(seq_loop(OP_LOOP, 2, 5)));
    put_next(1);
    void'(put_flat_loop(OP_LOOP, 2, 2));
    put_next(1);
    put_next(4);
    void'(put_at(seq_loop(OP_LOOP, 2, 3), 24'h00_0500, pins_full()));
    void'(put_at(16'h0000, 24'h00_0505, pins_full()));
    void'(put_at(16'h0000, 24'h00_0502, pins_full()));
    stimulus.next_addr = 24'h00_0600;
    put_next(6);
    run_pattern(1'b1);
    reg_write(REG_STATUS, 32'h08);
    reg_check_model(REG_STATUS);

    // loops ending together above levels held in the stack memory
    plan_mode = PLAN_RANDOM;
    begin_pattern();
    put_next(2);
    for (int level = 0; level < 6; level++)
      headers[level] = put(seq_loop(OP_LOOP, 0, 1));
    void'(put(seq_loop(OP_LOOP, 2, 12)));
    void'(put(seq_loop(OP_LOOP, 3, 11)));
    void'(put(seq_loop(OP_LOOP, 2, 8)));
    put_next(1);
    void'(put(seq_loop(OP_LOOP, 0, 5)));
    void'(put(seq_repeat(1)));
    put_next(1);
    void'(put_flat_loop(OP_LOOP, 1, 2));
    put_next(3);
    for (int level = 5; level >= 0; level--) begin
      void'(put(16'h0000));
      set_length(headers[level], model.stream.size() - headers[level]);
    end
    put_next(6);
    run_pattern(1'b1);

    // three double loop ends in a row, twelve loops open
    begin_pattern();
    put_next(2);
    for (int level = 0; level < 12; level++)
      headers[level] = put(seq_loop(OP_LOOP, (level == 0) ? 5 : 0, 1));
    put_next(1);
    for (int level = 11; level >= 6; level -= 2) begin
      void'(put(16'h0000));
      set_length(headers[level], model.stream.size() - headers[level]);
      set_length(headers[level - 1], model.stream.size() - headers[level - 1]);
    end
    put_next(2);
    for (int level = 5; level >= 0; level--) begin
      void'(put(16'h0000));
      set_length(headers[level], model.stream.size() - headers[level]);
    end
    put_next(6);
    run_pattern(1'b1);

    // Full nest, loops ending in pairs on every other vector. One-vector
    // loops inside all 66 levels take no level, so they still loop.
    begin_pattern();
    put_next(2);
    for (int level = 0; level < 66; level++)
      headers[level] = put(seq_loop(OP_LOOP, (level == 0) ? 5 : 0, 1));
    void'(put(seq_loop(OP_LOOP, 2, 1)));
    void'(put(seq_loop(OP_MATCH, 4, 1)));
    for (int level = 65; level >= 1; level -= 2) begin
      void'(put(16'h0000));
      set_length(headers[level], model.stream.size() - headers[level]);
      set_length(headers[level - 1], model.stream.size() - headers[level - 1]);
      if (level > 1)
        void'(put(16'h0000));
    end
    put_next(6);
    run_pattern(1'b1);
    reg_check_model(REG_STATUS);

    // The stream pauses right after a two-vector loop that runs once inside
    // six others, so the loop opens onto a full set of register levels while
    // the fetch after its end waits for the stream.
    begin_pattern();
    put_next(2);
    for (int level = 0; level < 6; level++)
      headers[level] = put(seq_loop(OP_LOOP, (level == 0) ? 5 : 0, 1));
    put_next(1);
    void'(put_flat_loop(OP_LOOP, 0, 2));
    pause_cycles[model.stream.size()] = 30;
    put_next(2);
    for (int level = 5; level >= 0; level--) begin
      void'(put(16'h0000));
      set_length(headers[level], model.stream.size() - headers[level]);
    end
    put_next(6);
    run_pattern(1'b0);
    pause_cycles.delete();

    // dense random nests
    stimulus.loop_percent = 30;
    stimulus.decision_percent = 15;
    stimulus.depth_limit = 5;
    stimulus.body_limit = 3;
    match_fail_issues = -1;
    branch_fail_passes = -1;
    begin_pattern();
    while (model.stream.size() - pattern_start < 400)
      gen_items(20, 0, 0);
    put_next(8);
    run_pattern(1'b1);

    // one loop more than the stack holds
    begin_pattern();
    put_next(3);
    for (int level = 0; level < 67; level++)
      headers[level] = put(seq_loop(OP_LOOP, (level == 0 || level == 65) ? 5 : 0, 1));
    for (int level = 66; level >= 0; level--) begin
      void'(put(16'h0000));
      set_length(headers[level], model.stream.size() - headers[level]);
    end
    put_next(6);
    run_pattern(1'b1);
    reg_write(REG_STATUS, 32'h3C);
    reg_check_model(REG_STATUS);

    check_counters();
    check_bitmap(1, 2);
  endtask

  // Record drain under backpressure and overflow

  task automatic test_records();
    int delays[PINS];
    int counts[8] = '{1, 2, 1, 0, 0, 2, 0, 0};
    bit [23:0] addr;
    int target;
    int passes;

    bring_up();
    for (int p = 0; p < PINS; p++)
      delays[p] = random_range(1, 3);
    setup_delays(delays);
    setup_counts(counts);
    stimulus.full_pins = 1'b1;

    // random backpressure
    plan_mode = PLAN_RANDOM;
    plan_percent = 45;
    frec_mode = FREC_RANDOM;
    delay_pattern(900);
    run_pattern(1'b1);
    check_counters();

    // held off until the buffer overflows
    frec_mode = FREC_HELD;
    model.hold_drain = 1'b1;
    plan_mode = PLAN_ROTATE;
    begin_pattern();
    put_next(600);
    run_pattern(1'b1);
    check_counters();
    frec_mode = FREC_OPEN;
    model.hold_drain = 1'b0;
    wait_drained();
    reg_check_model(REG_RECORD_LEVEL);
    reg_write(REG_STATUS, 32'h04);
    reg_check_model(REG_STATUS);

    // Folding up to the count limit, with a one-vector loop of 65,536 run
    // three times by an outer loop. Every pin fails here and in the next
    // pattern, so that each fail counter passes 262,144 and sets bit 6 of
    // its upper half.
    plan_mode = PLAN_QUIET;
    reg_write(REG_LOOP_COUNT + 7, 32'hFFFF);
    begin_pattern();
    put_next(2);
    addr = stimulus.next_addr;
    void'(put(seq_repeat(8191)));
    fail_at_addr[addr] = 16'hFFFF;
    put_next(2);
    addr = stimulus.next_addr;
    void'(put(seq_loop(OP_LOOP, 5, 2)));
    fail_at_addr[addr] = 16'h0410;
    addr = stimulus.next_addr;
    void'(put(seq_loop(OP_LOOP, 7, 1)));
    fail_at_addr[addr] = 16'hFFFF;
    put_next(2);
    run_pattern(1'b1);
    fail_at_addr.delete();
    check_counters();

    // RECORD_COUNT past 65,535 after idle cycles
    // The count is brought to exactly 65,535 and the next record comes in a
    // later pattern, because the carry into the upper half must outlast
    // cycles without a record.
    target = 65535 - int'(model.records_written);
    passes = target / 1024;
    reg_write(REG_LOOP_COUNT + 6, passes - 1);
    begin_pattern();
    stimulus.next_addr = 24'h40_0000;
    put_next(2);
    for (int i = 0; i < target % 1024 + 1024; i++)
      fail_at_addr[stimulus.next_addr + i] = 16'hFFFF;
    put_next(target % 1024);
    void'(put_flat_loop(OP_LOOP, 6, 1024));
    put_next(2);
    run_pattern(1'b1);
    reg_check_model(REG_RECORD_COUNT);

    begin_pattern();
    put_next(4);
    for (int i = 0; i < 3; i++) begin
      fail_at_addr[stimulus.next_addr] = 16'h4801;
      void'(put(16'h0000));
    end
    for (int p = 0; p < PINS; p++)
      if (model.fail_count[p] < 262144)
        error($sformatf("bench: FAIL_COUNT[%0d] reached only %0d", p, model.fail_count[p]));
    put_next(2);
    run_pattern(1'b1);
    fail_at_addr.delete();
    check_counters();
  endtask

  // Fail counters across the carry into the upper half and up to the top

  function automatic void expect_fail_counts(int even, int odd, string what);
    for (int p = 0; p < PINS; p++)
      if (model.fail_count[p] != ((p % 2 == 0) ? even : odd))
        error($sformatf("bench: FAIL_COUNT[%0d] is %h in the model %s, the pattern meant %h",
                        p, model.fail_count[p], what, (p % 2 == 0) ? even : odd));
  endfunction

  // One vector failing the given pins in each of its issues, as a
  // one-vector loop when it is issued more than once
  task automatic fail_pattern(input int issues, input bit [15:0] pins);
    if (issues > 1)
      reg_write(REG_LOOP_COUNT, issues - 1);
    begin_pattern();
    put_next(2);
    fail_at_addr[stimulus.next_addr] = pins;
    void'(put((issues > 1) ? seq_loop(OP_LOOP, 0, 1) : 16'h0000));
    put_next(2);
    run_pattern(1'b1);
    fail_at_addr.delete();
    check_counters();
  endtask

  // Every count comes from real fails. The top takes 16,777,215 of them,
  // about 146 ms of clk_vec, so this test is too long for the runs of the
  // sign-off bench and is run on its own.
  task automatic test_counter_top();
    bring_up();
    stimulus.full_pins = 1'b1;
    plan_mode = PLAN_QUIET;

    // low half full, then its carry on even pins first
    fail_pattern(4095, 16'hFFFF);
    expect_fail_counts(24'h000FFF, 24'h000FFF, "with the low half full");
    fail_pattern(1, 16'h5555);
    expect_fail_counts(24'h001000, 24'h000FFF, "at the first carry");
    fail_pattern(1, 16'hFFFF);
    expect_fail_counts(24'h001001, 24'h001000, "after the first carry");

    // 255 passes of a passing vector and a 65,536-fail loop, then 57,342 more
    reg_write(REG_LOOP_COUNT + 1, 254);
    reg_write(REG_LOOP_COUNT + 2, 16'hFFFF);
    reg_write(REG_LOOP_COUNT + 3, 57341);
    begin_pattern();
    put_next(2);
    void'(put(seq_loop(OP_LOOP, 1, 2)));
    fail_at_addr[stimulus.next_addr] = 16'hFFFF;
    void'(put(seq_loop(OP_LOOP, 2, 1)));
    put_next(2);
    fail_at_addr[stimulus.next_addr] = 16'hFFFF;
    void'(put(seq_loop(OP_LOOP, 3, 1)));
    put_next(2);
    run_pattern(1'b1);
    fail_at_addr.delete();
    check_counters();
    expect_fail_counts(24'hFFEFFF, 24'hFFEFFE, "below the last carry");

    // last carry, the top upper half, and the top
    fail_pattern(1, 16'hFFFF);
    expect_fail_counts(24'hFFF000, 24'hFFEFFF, "at the last carry");
    fail_pattern(1, 16'hFFFF);
    expect_fail_counts(24'hFFF001, 24'hFFF000, "after the last carry");
    fail_pattern(4093, 16'hFFFF);
    expect_fail_counts(24'hFFFFFE, 24'hFFFFFD, "below the top");
    fail_pattern(1, 16'hFFFF);
    expect_fail_counts(24'hFFFFFF, 24'hFFFFFE, "at the top");
    fail_pattern(5, 16'hFFFF);
    expect_fail_counts(24'hFFFFFF, 24'hFFFFFF, "holding at the top");

    // CLEAR from the top, then counting again
    clear_logs(1'b1);
    check_counters();
    fail_pattern(1, 16'hFFFF);
    expect_fail_counts(1, 1, "after CLEAR");
  endtask

  // Registers, CLEAR and BMAP_SHIFT

  task automatic test_registers();
    bit [31:0] status;
    bit [11:0] unlisted[5] = '{12'h030, 12'h1FF, 12'h3FF, 12'h800, 12'hFFF};
    int counts[8] = '{0, 1, 0, 0, 0, 0, 1, 0};
    realtime asked;

    power_on_reset();
    reg_check(REG_ID, ID_VALUE, "ID");
    /*verilator unroll_disable*/
    for (int addr = 0; addr < 12'h030; addr++)
      if (addr != REG_CTRL && addr != REG_COMPARE_LATENCY)
        reg_check_model(addr);
    /*verilator unroll_disable*/
    foreach (unlisted[i])
      reg_check(unlisted[i], 32'h0, "unlisted address");

    // fields and read-only registers
    reg_write(REG_LOOP_COUNT + 2, 32'hFFFF_FFFF);
    reg_check_model(REG_LOOP_COUNT + 2);
    reg_write(REG_BMAP_SHIFT, 32'hFFFF_FFF7);
    reg_check_model(REG_BMAP_SHIFT);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_RECORD_COUNT, 32'h5);
    reg_write(REG_RECORD_LEVEL, 32'h5);
    reg_write(REG_FAIL_COUNT + 3, 32'h7);
    reg_write(REG_STATUS, 32'hFFFF_FFC3);
    /*verilator unroll_disable*/
    foreach (unlisted[i])
      reg_write(unlisted[i], 32'hFFFF_FFFF);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_check_model(REG_RECORD_COUNT);
    reg_check_model(REG_RECORD_LEVEL);
    reg_check_model(REG_FAIL_COUNT + 3);
    reg_check_model(REG_STATUS);
    /*verilator unroll_disable*/
    foreach (unlisted[i])
      reg_check(unlisted[i], 32'h0, "unlisted address after a write");
    clear_logs(1'b1);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++)
      check_bucket(random_below(BUCKETS));

    // bucket mapping
    setup_counts(counts);
    stimulus.full_pins = 1'b1;
    plan_mode = PLAN_ROTATE;
    /*verilator unroll_disable*/
    for (int shift = 4; shift <= 15; shift += 11) begin
      reg_write(REG_BMAP_SHIFT, shift);
      begin_pattern();
      for (int i = 0; i < 120; i++)
        void'(put_at(16'h0000, 24'(random32()), pins_full()));
      run_pattern(1'b1);
      check_bitmap(1, 2);
    end
    reg_write(REG_BMAP_SHIFT, 0);

    // IDLE low and LOOP_COUNT taken by later loops while a pattern runs
    begin_pattern();
    stimulus.next_addr = 24'h04_0000;
    put_next(40);
    void'(put_flat_loop(OP_LOOP, 6, 3));
    put_next(500);
    void'(put_flat_loop(OP_LOOP, 6, 3));
    put_next(20);
    start_pattern(1'b1);
    while (model.head <= pattern_start + 60)
      @(negedge clk_vec);
    asked = $realtime;
    reg_read(REG_STATUS, status);
    if (last_gap_time < asked && status[0])
      error($sformatf("STATUS %h shows IDLE while vectors issue every cycle", status));
    reg_write(REG_LOOP_COUNT + 6, 3);
    finish_pattern();

    // CLEAR while a pattern runs: the stream stays open to the end of the
    // pattern, and the sweep then clears all of its logging
    begin_pattern();
    stimulus.next_addr = 24'h05_0000;
    put_next(500);
    start_pattern(1'b1);
    while (model.head <= pattern_start + 150)
      @(negedge clk_vec);
    clear_logs(1'b0);
    finish_pattern();
    check_bitmap(1, 8);
    /*verilator unroll_disable*/
    for (int bucket = 0; bucket < 512; bucket += 8)
      check_bucket(bucket);
    check_counters();

    // sticky bits cleared one at a time
    begin_pattern();
    void'(put_flat_loop(OP_MATCH, 1, 3));
    put_next(2);
    void'(put_at(seq_loop(OP_LOOP, 0, 2), 24'h00_7000, pins_full()));
    void'(put_at(16'h0000, 24'h00_7005, pins_full()));
    put_next(4);
    match_fail_issues = 1 << 30;
    run_pattern(1'b1);
    reg_write(REG_STATUS, 32'h10);
    reg_check_model(REG_STATUS);
    reg_write(REG_STATUS, 32'h08);
    reg_check_model(REG_STATUS);
  endtask

  // Random programs, with BITMAP and FAIL_COUNT reads during traffic

  task automatic test_random();
    int delays[PINS];
    int counts[8];
    bit stalls;

    bring_up();
    measure_access();
    stalls = (seed % 2) == 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PINS; p++)
        delays[p] = (random_below(4) == 0) ? random_range(1, 32) : random_range(1, 8);
      for (int k = 0; k < 6; k++)
        counts[k] = random_range(0, 3);
      counts[6] = random_range(4, 15);
      counts[7] = random_range(1, 3);
      setup_delays(delays);
      setup_counts(counts);
      reg_write(REG_BMAP_SHIFT, random_range(0, 3));
      plan_mode = PLAN_RANDOM;
      plan_percent = 35;
      sticky_percent = 50;
      match_fail_issues = -1;
      match_fail_pins = '0;
      branch_fail_passes = -1;
      branch_fail_pins = '0;
      stimulus.full_pins = random_below(2);
      stimulus.idle_pin_percent = 8;
      stimulus.sparse_percent = 25;
      frec_mode = stalls ? FREC_RANDOM : FREC_OPEN;
      stall_percent = stalls ? 20 : 0;
      stimulus.addr_jump_percent = 5;

      begin_pattern();
      while (model.stream.size() - pattern_start < 700)
        gen_items(20, 0, 0);
      put_next(8);
      model.start_order_log();
      start_pattern(!stalls);
      reader_on = 1'b1;
      finish_pattern();
      stop_reader();
      check_counters();
      check_bitmap(2, 4);
    end
    $display("random: %0d reads during traffic, %0d of them BUSY", traffic_reads, traffic_busy);
    $display("random: %0d results folded, %0d cycles with two loop vectors due for decision, %0d loop vectors with no compared pin",
             model.folds, model.shared_decisions, model.undecided);
    expect_issue_gap(1'b0, "end of the random programs");
  endtask

  // Helpers of the directed tests

  function automatic bit [47:0] fields_of(bit [15:0] lo, bit [15:0] hi, bit [15:0] mask);
    return {mask, hi, lo};
  endfunction

  function automatic int issues_of(bit [23:0] addr);
    return addr_issues.exists(addr) ? addr_issues[addr] : 0;
  endfunction

  function automatic void expect_issues(bit [23:0] addr, int want, string what);
    if (issues_of(addr) != want)
      error($sformatf("%s: address %h issued %0d times, expected %0d", what, addr, issues_of(addr), want));
  endfunction

  // STATUS as the model sees it, then MATCH_TIMEOUT against the test's own expectation
  task automatic expect_timeout(input bit want, input string what);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[4] != want)
      error($sformatf("%s: STATUS %h, MATCH_TIMEOUT expected %0d", what, status, want));
    reg_check_model(REG_STATUS);
    reg_write(REG_STATUS, 32'h10);
  endtask

  function automatic bit [63:0] record_of(bit [23:0] addr, bit [15:0] fail, int count);
    return {8'h00, 16'(count), fail, addr};
  endfunction

  function automatic void expect_records(bit [63:0] want[$], string what);
    if (captured.size() != want.size())
      error($sformatf("%s: %0d records on frec_, expected %0d", what, captured.size(), want.size()));
    foreach (want[i])
      if (i < captured.size() && captured[i] != want[i])
        error($sformatf("%s: record %0d is %h, expected %h", what, i, captured[i], want[i]));
  endfunction

  // Whole-vector match decisions

  task automatic test_match_vector();
    int delays[PINS];
    int counts[8] = '{20, 2, 3, 0, 0, 0, 0, 0};
    bit [23:0] v0;
    bit [23:0] first;
    bit [23:0] after;
    bit [47:0] second;
    int fail_position;
    int slow_position;

    bring_up();
    for (int p = 0; p < PINS; p++)
      delays[p] = 1;
    delays[0] = 4;
    delays[1] = 5;
    delays[2] = 8;
    delays[3] = 5;
    setup_delays(delays);
    setup_counts(counts);
    plan_mode = PLAN_QUIET;
    stimulus.full_pins = 1'b1;

    // V0 expects high on pins 0 and 1 and V1 masks both, while pin 1 stays
    // low: V0 fails every pass and V1 is never decided, so the loop times
    // out. V1 masks every pin, then drives the other pins only.
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 2; variant++) begin
      addr_issues.delete();
      begin_pattern();
      put_next(20);
      v0 = stimulus.next_addr;
      second = (variant == 0) ? fields_of(16'h0000, 16'h0000, 16'hFFFF) : fields_of(16'h0000, 16'h0000, 16'h0003);
      void'(put_at(seq_loop(OP_MATCH, 0, 2), v0, fields_of(16'h0000, 16'h0003, 16'hFFFC)));
      void'(put_at(16'h0000, v0 + 1, second));
      fail_at_addr[v0] = 16'h0002;
      stimulus.next_addr = v0 + 2;
      put_next(20);
      run_pattern(1'b1);
      expect_issues(v0, 21, "V0 with pin 1 low");
      expect_timeout(1'b1, "V0 with pin 1 low");
    end

    // Both pins high from the fourth pass on: the vector after the body is
    // at pch_ six cycles after the sampling edge of pin 1.
    addr_issues.delete();
    begin_pattern();
    put_next(20);
    v0 = stimulus.next_addr;
    void'(put_at(seq_loop(OP_MATCH, 0, 2), v0, fields_of(16'h0000, 16'h0003, 16'hFFFC)));
    void'(put_at(16'h0000, v0 + 1, fields_of(16'h0000, 16'h0000, 16'hFFFF)));
    fail_at_addr[v0] = 16'h0002;
    fail_issue_limit[v0] = 3;
    stimulus.next_addr = v0 + 2;
    exit_marker_addr = stimulus.next_addr;
    put_next(20);
    probe_addr = v0;
    probe_count = 4;
    capture_edge = -1;
    exit_cycle = -1;
    exit_marker_armed = 1'b1;
    run_pattern(1'b1);
    exit_marker_armed = 1'b0;
    probe_count = 0;
    $display("match_vector: exit at pch_ %0d cycles after the sampling edge of pin 1", exit_cycle - capture_edge);
    if (capture_edge < 0 || exit_cycle - capture_edge != 6)
      error($sformatf("match exit %0d cycles after the sampling edge of pin 1, expected 6", exit_cycle - capture_edge));
    expect_timeout(1'b0, "V0 passing in pass 4");

    // Masked and drive-only vectors never decide: with V0 failing, and
    // also in a body that holds only such vectors.
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 2; variant++) begin
      addr_issues.delete();
      begin_pattern();
      put_next(20);
      first = stimulus.next_addr;
      if (variant == 0) begin
        void'(put_at(seq_loop(OP_MATCH, 0, 3), first, fields_of(16'h0000, 16'h0003, 16'hFFFC)));
        fail_at_addr[first] = 16'h0002;
      end else begin
        void'(put_at(seq_loop(OP_MATCH, 0, 3), first, fields_of(16'h0000, 16'h0000, 16'h0000)));
      end
      void'(put_at(16'h0000, first + 1, fields_of(16'hFFFF, 16'hFFFF, 16'hFFFF)));
      void'(put_at(16'h0000, first + 2, fields_of(16'h0000, 16'h0000, 16'h5A5A)));
      stimulus.next_addr = first + 3;
      put_next(20);
      run_pattern(1'b1);
      expect_issues(first, 21, "body of masked and drive-only vectors");
      expect_timeout(1'b1, "body of masked and drive-only vectors");
    end

    // Two vectors decided in one cycle: W0 to W2 compare pin 2 (PIN_DELAY 8)
    // and always fail, W3 compares pin 3 (PIN_DELAY 5) three vectors later
    // and passes from its sixth issue on. W3 and W0 of one pass are decided
    // together, and W3's pass ends the loop.
    addr_issues.delete();
    begin_pattern();
    put_next(20);
    first = stimulus.next_addr;
    void'(put_at(seq_loop(OP_MATCH, 0, 4), first, fields_of(16'h0000, 16'h0004, 16'hFFFB)));
    void'(put_at(16'h0000, first + 1, fields_of(16'h0004, 16'h0000, 16'hFFFB)));
    void'(put_at(16'h0000, first + 2, fields_of(16'h0000, 16'h0004, 16'hFFFB)));
    void'(put_at(16'h0000, first + 3, fields_of(16'h0000, 16'h0008, 16'hFFF7)));
    for (int i = 0; i < 3; i++)
      fail_at_addr[first + i] = 16'h0004;
    fail_at_addr[first + 3] = 16'h0008;
    fail_issue_limit[first + 3] = 5;
    stimulus.next_addr = first + 4;
    exit_marker_addr = stimulus.next_addr;
    put_next(20);
    probe_addr = first + 3;
    probe_count = 6;
    capture_edge = -1;
    exit_cycle = -1;
    exit_marker_armed = 1'b1;
    run_pattern(1'b1);
    exit_marker_armed = 1'b0;
    probe_count = 0;
    if (capture_edge < 0 || exit_cycle - capture_edge != 6)
      error($sformatf("match exit %0d cycles after the sampling edge of W3's pin 3, expected 6", exit_cycle - capture_edge));
    expect_timeout(1'b0, "W3 passing with W0 failing in one cycle");

    // BRANCH, twelve vectors on pin 4 (PIN_DELAY 1), failing in the first
    // pass at one position. The end-of-pass fetch takes the decisions up to
    // cycle n + 8, so a fail at position 5 jumps back and one at 6 is too late.
    /*verilator unroll_disable*/
    for (fail_position = 5; fail_position <= 6; fail_position++) begin
      addr_issues.delete();
      begin_pattern();
      put_next(20);
      first = stimulus.next_addr;
      void'(put_at(seq_loop(OP_BRANCH, 1, 12), first, fields_of(16'h0000, 16'h0010, 16'hFFEF)));
      for (int i = 1; i < 12; i++)
        void'(put_at(16'h0000, first + i, fields_of(16'h0010, 16'h0000, 16'hFFEF)));
      fail_at_addr[first + fail_position] = 16'h0010;
      fail_issue_limit[first + fail_position] = 1;
      stimulus.next_addr = first + 12;
      put_next(20);
      run_pattern(1'b1);
      expect_issues(first, (fail_position == 5) ? 2 : 1, $sformatf("BRANCH failing at position %0d", fail_position));
    end

    // BRANCH with unequal delays. A failing slow vector (pin 2, L = 8) at the
    // start jumps back from a body of 16 and is too late for a body of 13. A
    // slow vector at position 3 of 16 is too late, and a fast one at 9 is in
    // time. Two vectors decided together, one passing, still jump back.
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 5; variant++) begin
      int length;
      int want;
      length = (variant == 1) ? 13 : 16;
      addr_issues.delete();
      begin_pattern();
      put_next(20);
      first = stimulus.next_addr;
      for (int i = 0; i < length; i++)
        void'(put_at((i == 0) ? seq_loop(OP_BRANCH, 1, length) : 16'h0000, first + i, fields_of(16'h0000, 16'h0000, 16'hFFFF)));
      case (variant)
        0, 1: slow_position = 0;
        2: slow_position = 3;
        default: slow_position = 0;
      endcase
      stimulus.set_fields(model.stream.size() - length + slow_position, fields_of(16'h0000, 16'h0004, 16'hFFFB));
      if (variant == 3) begin
        stimulus.set_fields(model.stream.size() - length + 9, fields_of(16'h0010, 16'h0000, 16'hFFEF));
        fail_at_addr[first + 9] = 16'h0010;
        fail_issue_limit[first + 9] = 1;
      end else if (variant == 4) begin
        stimulus.set_fields(model.stream.size() - length + 3, fields_of(16'h0000, 16'h0008, 16'hFFF7));
        fail_at_addr[first + 3] = 16'h0008;
        fail_issue_limit[first + 3] = 1;
      end else begin
        fail_at_addr[first + slow_position] = 16'h0004;
        fail_issue_limit[first + slow_position] = 1;
      end
      stimulus.next_addr = first + length;
      put_next(20);
      run_pattern(1'b1);
      want = (variant == 0 || variant == 3 || variant == 4) ? 2 : 1;
      expect_issues(first, want, $sformatf("BRANCH with unequal delays, case %0d", variant));
    end

    check_counters();
    check_bitmap(1, 2);
  endtask

  // Record buffer full while vectors go on

  task automatic test_record_full();
    int delays[PINS];
    int counts[8] = '{2, 1, 3, 0, 0, 0, 0, 0};
    bit [31:0] level;
    bit [31:0] drops;
    bit [31:0] last_level;
    longint gaps;
    longint released;

    bring_up();
    for (int p = 0; p < PINS; p++)
      delays[p] = random_range(1, 4);
    setup_delays(delays);
    setup_counts(counts);
    stimulus.full_pins = 1'b1;
    plan_mode = PLAN_ROTATE;

    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      frec_mode = FREC_HELD;
      model.hold_drain = 1'b1;
      begin_pattern();
      put_next(40);
      while (model.stream.size() - pattern_start < 640) begin
        put_next(random_range(5, 20));
        void'(put_flat_loop(OP_LOOP, random_below(3), random_range(2, 6)));
        void'(put(seq_repeat(random_range(1, 3))));
      end
      put_next(10);
      start_pattern(1'b1);

      // RECORD_LEVEL climbs to 512 and stays there, while pch_valid never drops
      last_level = 0;
      gaps = 0;
      while (!model.exhausted) begin
        reg_read(REG_RECORD_LEVEL, level);
        if (level < last_level || level > RECORD_SLOTS)
          error($sformatf("RECORD_LEVEL reads %0d after %0d with the drain held", level, last_level));
        last_level = level;
        reg_read(REG_RECORD_DROPS, drops);
        if (drops > model.records_dropped)
          error($sformatf("RECORD_DROPS reads %0d, more than the %0d dropped so far", drops, model.records_dropped));
      end
      finish_pattern();
      if (model.records_written - model.records_drained != RECORD_SLOTS || model.records_dropped == 0)
        error($sformatf("bench: the pattern left %0d records in the buffer and dropped %0d",
                        model.records_written - model.records_drained, model.records_dropped));
      reg_check(REG_RECORD_LEVEL, RECORD_SLOTS, "RECORD_LEVEL with the buffer full");
      reg_check_model(REG_RECORD_DROPS);
      reg_check_model(REG_RECORD_COUNT);
      reg_read(REG_STATUS, level);
      if (!level[2])
        error($sformatf("STATUS %h without RECORD_OVERFLOW after drops", level));
      reg_check_model(REG_STATUS);
      $display("record_full: %0d records kept, %0d dropped in all", RECORD_SLOTS, model.records_dropped);

      // the 512 kept records leave in order, one a cycle
      frec_mode = FREC_OPEN;
      model.hold_drain = 1'b0;
      released = vcycle;
      while (model.expected.size() > 0 && vcycle < released + 2000)
        @(negedge clk_vec);
      if (model.expected.size() > 0 || vcycle - released > RECORD_SLOTS + 6)
        error($sformatf("the full buffer took %0d cycles to drain, %0d records left", vcycle - released, model.expected.size()));
      wait_drained();
      reg_check_model(REG_RECORD_LEVEL);
      reg_write(REG_STATUS, 32'h04);
      reg_check_model(REG_STATUS);
    end
    check_counters();
  endtask

  // Bitmap reads against logging, and CLEAR during a pattern

  task automatic test_bitmap_busy();
    int delays[PINS];
    int counts[8] = '{1, 2, 29, 0, 0, 0, 0, 0};
    bit [23:0] base;
    int index;
    int bucket;
    int busy_before;
    longint issued;
    longint ends;
    int idle_after;
    int touched[$];
    bit clear_done;

    bring_up();
    for (int p = 0; p < PINS; p++)
      delays[p] = 3;
    setup_delays(delays);
    setup_counts(counts);
    measure_access();
    stimulus.full_pins = 1'b1;
    plan_mode = PLAN_ROTATE;
    match_fail_issues = 1 << 30;
    reg_write(REG_BMAP_SHIFT, 0);

    // A MATCH loop of 1,024 vectors that never matches. The first pass is
    // streamed on even addresses, so every cycle fails into memory 0 alone
    // (even buckets). Replays rebuild consecutive addresses, so in the second
    // pass each memory has a free cycle in two.
    begin_pattern();
    put_next(8);
    base = 24'h12_0000;
    index = put_at(seq_loop(OP_MATCH, 0, 1024), base, pins_full());
    for (int i = 1; i < 1024; i++)
      void'(put_at(16'h0000, base + 24'(2 * i), pins_full()));
    stimulus.next_addr = 24'h13_0000;
    put_next(8);
    model.start_order_log();
    start_pattern(1'b1);

    while (model.head < index + 80)
      @(negedge clk_vec);
    busy_before = traffic_busy;
    while (model.head < index + 1024 - 80 && !model.exhausted) begin
      traffic_read(REG_BITMAP + 12'(2 * random_below(512)), READ_BUSY);
      traffic_read(REG_BITMAP + 12'(2 * random_below(512) + 1), READ_SERVED);
      traffic_read(REG_ID, READ_ANY);
      traffic_read(REG_FAIL_COUNT + 12'(random_below(PINS)), READ_ANY);
    end
    $display("bitmap_busy: %0d BUSY reads in the first pass", traffic_busy - busy_before);
    while (!(model.stack.size() > 0 && model.stack[model.stack.size() - 1].pass == 2) && !model.exhausted)
      @(negedge clk_vec);
    issued = model.issues;
    while (model.issues < issued + 80 && !model.exhausted)
      @(negedge clk_vec);
    while (model.issues < issued + 1024 - 80 && !model.exhausted) begin
      traffic_read(REG_BITMAP + 12'(random_below(BUCKETS)), READ_SERVED);
      traffic_read(REG_BITMAP + 12'(((base + (model.issues - issued)) & 24'h3FF) ^ 24'h1), READ_SERVED);
    end
    finish_pattern();
    expect_timeout(1'b1, "MATCH loop failing into one memory");
    reg_write(REG_STATUS, 32'h08);
    check_bitmap(1, 4);
    check_counters();

    // no fails logged: every read is served at once
    plan_mode = PLAN_QUIET;
    begin_pattern();
    stimulus.next_addr = 24'h14_0000;
    put_next(4);
    void'(put_flat_loop(OP_LOOP, 2, 20));
    put_next(4);
    start_pattern(1'b1);
    wait_vec(20);
    while (!model.exhausted && model.stack.size() > 0)
      traffic_read(REG_BITMAP + 12'(random_below(BUCKETS)), READ_SERVED);
    finish_pattern();

    // CLEAR while a loop body still arrives on the stream: the stream stays
    // open, the loop completes, and the sweep follows at idle and clears all
    // that the pattern logged
    plan_mode = PLAN_ROTATE;
    stall_percent = 60;
    begin_pattern();
    stimulus.next_addr = 24'h15_0100;
    put_next(6);
    index = put_flat_loop(OP_LOOP, 1, 120);
    put_next(6);
    for (int i = 0; i < 132; i++)
      touched.push_back(int'((24'h15_0100 + i) & 24'h3FF));
    start_pattern(1'b0);
    while (model.head < index + 30 && !model.exhausted)
      @(negedge clk_vec);
    issued = model.issues;
    clear_logs(1'b1);
    if (model.issues < issued + 100)
      error($sformatf("only %0d vectors issued between the CLEAR write and the sweep", model.issues - issued));
    finish_pattern();
    stall_percent = 0;
    check_counters();
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++)
      check_bucket(touched[random_below(touched.size())]);

    // A second pattern is offered around the cycle in which the first one
    // leaves the block idle, which a first round without it measures. It is
    // taken before the sweep, as vec_ready falls, or after the sweep.
    idle_after = 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < 12; round++) begin
      begin_pattern();
      stimulus.next_addr = 24'h16_0000 + 24'(round * 64);
      put_next(60);
      start_pattern(1'b1);
      clear_done = 1'b0;
      fork
        begin
          clear_logs(1'b0);
          clear_done = 1'b1;
        end
      join_none
      while (!model.exhausted)
        @(negedge clk_vec);
      ends = model.last_issue;
      if (round > 0) begin
        while (vcycle < ends + idle_after - 7 + round)
          @(negedge clk_vec);
        begin_pattern();
        put_next(3);
        start_pattern(1'b0);
      end
      wait (clear_done);
      if (round == 0)
        idle_after = int'(sweep_start - ends);
      finish_pattern();
      if (round > 0) begin
        note($sformatf("last vector of the first pattern in cycle %0d, next offered in cycle %0d and issued in cycle %0d, sweep from cycle %0d",
                       ends, offer_cycle[pattern_start], addr_cycle[stimulus.next_addr - 3], sweep_start));
        for (int i = 0; i < 3; i++)
          check_bucket(int'((stimulus.next_addr - 1 - i) & 24'h3FF));
      end
    end
    $display("bitmap_busy: idle %0d cycles after the last vector, %0d sweeps, %0d of them with a vector taken as vec_ready fell",
             idle_after, sweeps_done, sweep_waits);
    check_counters();
  endtask

  // Compactor: four open records

  task automatic test_fold();
    int delays[PINS];
    int counts[8] = '{11, 3, 4, 0, 0, 0, 0, 0};
    bit [23:0] base;
    bit [23:0] last;
    bit [63:0] want[$];
    int failing[6] = '{0, 1, 2, 4, 5, 7};

    bring_up();
    for (int p = 0; p < PINS; p++)
      delays[p] = 1 + (p % 6);
    setup_delays(delays);
    setup_counts(counts);
    stimulus.full_pins = 1'b1;
    plan_mode = PLAN_QUIET;
    capture_records = 1'b1;

    // A 100-vector loop run 12 times whose vectors 10 and 60 fail the same
    // way on every pass gives two records with count 12.
    captured.delete();
    begin_pattern();
    put_next(6);
    base = stimulus.next_addr;
    void'(put_flat_loop(OP_LOOP, 0, 100));
    put_next(6);
    fail_at_addr[base + 10] = 16'h0401;
    fail_at_addr[base + 60] = 16'h8010;
    run_pattern(1'b1);
    want = '{record_of(base + 10, 16'h0401, 12), record_of(base + 60, 16'h8010, 12)};
    expect_records(want, "100-vector loop failing on vectors 10 and 60");

    // six failing vectors in a loop of eight, four passes: one record a fail
    captured.delete();
    want.delete();
    begin_pattern();
    put_next(3);
    base = stimulus.next_addr;
    void'(put_flat_loop(OP_LOOP, 1, 8));
    put_next(3);
    foreach (failing[i])
      fail_at_addr[base + failing[i]] = 16'h0100 << i;
    run_pattern(1'b1);
    for (int pass = 0; pass < 4; pass++)
      foreach (failing[i])
        want.push_back(record_of(base + failing[i], 16'h0100 << i, 1));
    expect_records(want, "loop with six failing vectors");

    // Records leave in opening order: three folded records of a loop, then
    // E opens the fourth and F pushes out the first. The rest are written
    // in the cycles without a result at the end of the pattern.
    captured.delete();
    want.delete();
    begin_pattern();
    put_next(3);
    base = stimulus.next_addr;
    void'(put_flat_loop(OP_LOOP, 2, 5));
    fail_at_addr[base] = 16'h0003;
    fail_at_addr[base + 2] = 16'h0030;
    fail_at_addr[base + 4] = 16'h0300;
    last = stimulus.next_addr;
    put_next(2);
    fail_at_addr[last] = 16'h3000;
    fail_at_addr[last + 1] = 16'h0005;
    run_pattern(1'b1);
    want = '{record_of(base, 16'h0003, 5), record_of(base + 2, 16'h0030, 5), record_of(base + 4, 16'h0300, 5),
             record_of(last, 16'h3000, 1), record_of(last + 1, 16'h0005, 1)};
    expect_records(want, "records in opening order");
    if (captured_cycle.size() > 0 && captured_cycle[captured_cycle.size() - 1] > model.last_issue + model.max_delay() + 3 + 10)
      error($sformatf("the last record left in cycle %0d, the last vector was issued in cycle %0d",
                      captured_cycle[captured_cycle.size() - 1], model.last_issue));

    // One address failing the same way at two stream vectors folds while its
    // record is open, and opens a new one once a cycle without a result has
    // written the record.
    /*verilator unroll_disable*/
    for (int pause = 0; pause < 3; pause++) begin
      longint gap;
      captured.delete();
      want.delete();
      begin_pattern();
      put_next(3);
      base = 24'h2A_0000 + 24'(pause * 16);
      void'(put_at(16'h0000, base, pins_full()));
      void'(put_at(16'h0000, base + 1, pins_full()));
      pause_cycles[model.stream.size()] = pause;
      void'(put_at(16'h0000, base, pins_full()));
      fail_at_addr[base] = 16'h0081;
      fail_at_addr[base + 1] = 16'h0042;
      stimulus.next_addr = base + 2;
      put_next(3);
      run_pattern(pause == 0);
      pause_cycles.delete();
      gap = addr_cycle[base] - addr_cycle[base + 1] - 1;
      if (pause > 0 && gap == 0)
        error("bench: the stream pause left no cycle without a vector");
      if (gap == 0)
        want = '{record_of(base, 16'h0081, 2), record_of(base + 1, 16'h0042, 1)};
      else
        want = '{record_of(base, 16'h0081, 1), record_of(base + 1, 16'h0042, 1), record_of(base, 16'h0081, 1)};
      expect_records(want, $sformatf("one address twice, %0d cycles between", gap));
    end

    capture_records = 1'b0;
    check_counters();
    check_bitmap(1, 2);
  endtask

  // Replayed DUT addresses

  task automatic test_replay_addr();
    int delays[PINS];
    int counts[8] = '{1, 2, 1, 2, 0, 0, 0, 0};
    int outer;

    bring_up();
    for (int p = 0; p < PINS; p++)
      delays[p] = random_range(1, 8);
    setup_delays(delays);
    setup_counts(counts);
    reg_write(REG_BMAP_SHIFT, 2);
    stimulus.full_pins = 1'b1;
    plan_mode = PLAN_REPLAY;
    branch_fail_passes = 2;
    match_fail_issues = 9;

    // Loops that start far from the vectors before them, failing on their
    // replays. The BRANCH body runs past the top of the address space.
    begin_pattern();
    stimulus.next_addr = 24'h00_1000;
    put_next(6);
    stimulus.next_addr = 24'hFF_FFF6;
    void'(put_flat_loop(OP_BRANCH, 3, 36));
    stimulus.next_addr = 24'h3C_0000;
    outer = put(seq_loop(OP_LOOP, 1, 1));
    put_next(2);
    void'(put_flat_loop(OP_LOOP, 0, 3));
    put_next(1);
    void'(put_flat_loop(OP_LOOP, 2, 2));
    set_length(outer, model.stream.size() - outer);
    stimulus.next_addr = 24'h00_2000;
    put_next(4);
    stimulus.next_addr = 24'h55_5555;
    void'(put_flat_loop(OP_MATCH, 1, 6));
    stimulus.next_addr = 24'h80_0000;
    outer = put(seq_loop(OP_LOOP, 3, 1));
    void'(put_flat_loop(OP_LOOP, 1, 4));
    set_length(outer, model.stream.size() - outer);
    stimulus.next_addr = 24'h00_3000;
    put_next(6);
    run_pattern(1'b1);
    reg_check_model(REG_STATUS);
    reg_write(REG_STATUS, 32'h10);
    check_bitmap(1, 4);

    // A body whose streamed addresses do not step by one sets ADDR_STEP, and
    // its replays carry rebuilt addresses. In the nest, the inner loop's
    // first vector is far off, so its start is rebuilt in the outer replays.
    begin_pattern();
    put_next(3);
    void'(put_at(seq_loop(OP_LOOP, 1, 4), 24'h60_0000, pins_full()));
    void'(put_at(16'h0000, 24'h60_0007, pins_full()));
    void'(put_at(16'h0000, 24'h60_0002, pins_full()));
    void'(put_at(16'h0000, 24'h60_0003, pins_full()));
    stimulus.next_addr = 24'h61_0000;
    outer = put(seq_loop(OP_LOOP, 1, 1));
    put_next(1);
    stimulus.next_addr = 24'h62_0000;
    void'(put_flat_loop(OP_LOOP, 0, 3));
    put_next(1);
    set_length(outer, model.stream.size() - outer);
    put_next(4);
    run_pattern(1'b1);
    reg_check_model(REG_STATUS);
    reg_write(REG_STATUS, 32'h08);
    reg_check_model(REG_STATUS);
    check_bitmap(1, 4);
    check_counters();
  endtask

  // Loop ends replayed from the loop buffer

  task automatic test_replay_ends();
    int counts[8];

    bring_up();
    stimulus.full_pins = 1'b1;
    plan_mode = PLAN_ROTATE;

    // vectors 0 to 5 in an outer loop, 2 and 3 in an inner one
    /*verilator unroll_disable*/
    for (int combination = 0; combination < 9; combination++) begin
      counts = '{combination % 3 + 1, combination / 3, 0, 0, 0, 0, 0, 0};
      setup_counts(counts);
      begin_pattern();
      put_next(3);
      void'(put(seq_loop(OP_LOOP, 0, 6)));
      put_next(1);
      void'(put_flat_loop(OP_LOOP, 1, 2));
      put_next(2);
      put_next(4);
      run_pattern(1'b1);
    end

    // A two-vector loop at the end of a three-vector outer loop, a one-vector
    // loop at the end of a two-vector one, a two-vector loop in the middle of
    // a four-vector one, and two loops that end on a REPEAT.
    counts = '{2, 1, 2, 0, 0, 0, 0, 0};
    setup_counts(counts);
    begin_pattern();
    put_next(3);
    void'(put(seq_loop(OP_LOOP, 0, 3)));
    void'(put_flat_loop(OP_LOOP, 1, 2));
    void'(put(seq_loop(OP_LOOP, 2, 2)));
    void'(put(seq_loop(OP_LOOP, 1, 1)));
    void'(put(seq_loop(OP_LOOP, 0, 4)));
    void'(put_flat_loop(OP_LOOP, 1, 2));
    put_next(1);
    void'(put(seq_loop(OP_LOOP, 2, 3)));
    void'(put(seq_loop(OP_LOOP, 0, 2)));
    void'(put(seq_repeat(2)));
    put_next(4);
    run_pattern(1'b1);
    check_counters();
    check_bitmap(2, 2);
  endtask

  // Loop ends in pairs beneath loops in the stack memory

  // ISSUE_GAP against the test's own expectation
  task automatic expect_issue_gap(input bit want, input string what);
    bit [31:0] status;
    if (!model.issue_gap_known)
      error($sformatf("bench: %s: a stream pause beside a deep nest leaves ISSUE_GAP undecided", what));
    else if (model.issue_gap != want)
      error($sformatf("bench: %s: the cycles seen at pch_ give ISSUE_GAP %0d, the test expects %0d", what, model.issue_gap, want));
    reg_read(REG_STATUS, status);
    if (status[6] != want)
      error($sformatf("%s: STATUS %h, ISSUE_GAP expected %0d", what, status, want));
  endtask

  // 'open' nested loops of two or more vectors, closed by one or two runs
  // of vectors that each end two of them, one plain vector between the
  // runs, and then one a vector. Level 0 counts with LOOP_COUNT[5], the
  // others with LOOP_COUNT[0]. Returns the position of the first vector
  // that ends two.
  function automatic int put_pair_ends(int open, int first_run, int second_run);
    int headers[66];
    int level;
    int first_end;
    put_next(2);
    for (level = 0; level < open; level++)
      headers[level] = put(seq_loop(OP_LOOP, (level == 0) ? 5 : 0, 1));
    put_next(1);
    first_end = model.stream.size();
    level = open - 1;
    for (int i = 0; i < first_run + second_run; i++) begin
      if (i == first_run)
        put_next(1);
      void'(put(16'h0000));
      set_length(headers[level], model.stream.size() - headers[level]);
      set_length(headers[level - 1], model.stream.size() - headers[level - 1]);
      level -= 2;
    end
    put_next(2);
    while (level >= 0) begin
      void'(put(16'h0000));
      set_length(headers[level], model.stream.size() - headers[level]);
      level--;
    end
    put_next(6);
    return first_end;
  endfunction

  // One pattern at full rate. The vectors are checked one by one against
  // the model, and their number against the length of the stream and the
  // second pass of level 0. A gap must lie between the first vector that
  // ends two loops and the second plain vector after the last run.
  task automatic gap_case(input int open, input int first_run, input int second_run, input int passes,
                          input int least, input int most, input string what);
    int first_end;
    int run_vectors;
    int body;
    longint issues_before;
    longint gaps_before;
    longint gaps;
    bit [23:0] first_addr;
    bit [23:0] after_addr;

    begin_pattern();
    first_end = put_pair_ends(open, first_run, second_run);
    run_vectors = first_run + second_run + ((second_run > 0) ? 1 : 0);
    body = model.stream.size() - pattern_start - 8;
    first_addr = model.stream[first_end].addr;
    after_addr = model.stream[first_end + run_vectors + 1].addr;
    issues_before = model.issues;
    gaps_before = model.gap_cycles;
    run_pattern(1'b1);

    gaps = model.gap_cycles - gaps_before;
    $display("issue_gap: %s, %0d cycles without a vector", what, gaps);
    if (model.issues - issues_before != model.stream.size() - pattern_start + (passes - 1) * body)
      error($sformatf("%s: %0d vectors issued, expected %0d", what, model.issues - issues_before,
                      model.stream.size() - pattern_start + (passes - 1) * body));
    if (gaps < least || gaps > most)
      error($sformatf("%s: %0d cycles without a vector, expected %0d to %0d", what, gaps, least, most));
    if (!model.issue_gap_known)
      error($sformatf("bench: %s: ISSUE_GAP undecided in a full-rate stream", what));
    if (passes == 1 && gaps > 0 && !(model.last_gap_cycle > addr_cycle[first_addr] && model.last_gap_cycle < addr_cycle[after_addr]))
      error($sformatf("%s: cycle %0d without a vector, outside cycles %0d to %0d of the loop ends",
                      what, model.last_gap_cycle, addr_cycle[first_addr], addr_cycle[after_addr]));
  endtask

  task automatic test_issue_gap();
    int counts[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int outer;
    int first_end;
    int trailing;
    longint gaps_before;

    bring_up();
    setup_counts(counts);
    stimulus.full_pins = 1'b1;
    plan_mode = PLAN_ROTATE;

    // three in a row leave no gap
    gap_case(12, 3, 0, 1, 0, 0, "twelve loops, three pair ends");
    gap_case(40, 3, 0, 1, 0, 0, "forty loops, three pair ends");
    expect_issue_gap(1'b0, "three pair ends");

    // four in a row leave one, which sets ISSUE_GAP until it is cleared
    gap_case(12, 4, 0, 1, 1, 1, "twelve loops, four pair ends");
    expect_issue_gap(1'b1, "four pair ends");
    reg_write(REG_STATUS, 32'h3C);
    expect_issue_gap(1'b1, "four pair ends, bits 2 to 5 cleared");
    reg_write(REG_STATUS, 32'h40);
    expect_issue_gap(1'b0, "four pair ends, bit 6 cleared");
    reg_check_model(REG_STATUS);

    // once in each pass of level 0, the second pass replayed
    counts[5] = 1;
    setup_counts(counts);
    gap_case(12, 4, 0, 2, 2, 2, "twelve loops run twice, four pair ends");
    expect_issue_gap(1'b1, "four pair ends in two passes");
    reg_write(REG_STATUS, 32'h40);
    counts[5] = 0;
    setup_counts(counts);

    // a pause of the stream inside a streamed loop body is not counted
    begin_pattern();
    put_next(2);
    outer = put(seq_loop(OP_LOOP, 0, 1));
    void'(put_flat_loop(OP_LOOP, 0, 3));
    pause_cycles[model.stream.size()] = 12;
    put_next(3);
    set_length(outer, model.stream.size() - outer);
    put_next(4);
    run_pattern(1'b0);
    pause_cycles.delete();
    if (addr_cycle[model.stream[outer + 4].addr] - addr_cycle[model.stream[outer + 3].addr] < 2)
      error("bench: the stream pause left no cycle without a vector");
    expect_issue_gap(1'b0, "stream pause inside a loop");

    // The stream pauses after four pair ends, so it has no vector for the
    // fetch that waits on the stack memory, and ISSUE_GAP stays 0.
    begin_pattern();
    first_end = put_pair_ends(12, 4, 0);
    pause_cycles[first_end + 4] = 30;
    run_pattern(1'b0);
    pause_cycles.delete();
    if (addr_cycle[model.stream[first_end + 4].addr] - addr_cycle[model.stream[first_end + 3].addr] < 20)
      error("bench: the stream pause after the pair ends left fewer than 20 cycles without a vector");
    expect_issue_gap(1'b0, "four pair ends before a stream pause");

    // The same with level 0 run twice. Only the replayed second pass waits
    // on the stack memory alone, and the stream is paused again meanwhile,
    // because a replay does not need it.
    counts[5] = 1;
    setup_counts(counts);
    begin_pattern();
    first_end = put_pair_ends(12, 4, 0);
    pause_cycles[first_end + 4] = 30;
    trailing = model.stream.size() - 6;
    pause_cycles[trailing] = 80;
    gaps_before = model.gap_cycles;
    run_pattern(1'b0);
    pause_cycles.delete();
    if (offer_cycle[trailing] < model.last_gap_cycle)
      error("bench: the stream was offering again before the replay reached its gap");
    if (model.gap_cycles - gaps_before != 1)
      error($sformatf("four pair ends replayed after a stream pause: %0d cycles without a vector in the replay, expected 1",
                      model.gap_cycles - gaps_before));
    expect_issue_gap(1'b1, "four pair ends replayed after a stream pause");
    reg_write(REG_STATUS, 32'h40);
    counts[5] = 0;
    setup_counts(counts);

    // Longer runs and runs one vector apart, held only to what the cycles
    // at pch_ show
    gap_case(24, 5, 0, 1, 1, 1000, "24 loops, five pair ends");
    reg_check_model(REG_STATUS);
    reg_write(REG_STATUS, 32'h40);
    gap_case(20, 3, 3, 1, 0, 1000, "twenty loops, two runs of three pair ends");
    reg_check_model(REG_STATUS);
    reg_write(REG_STATUS, 32'h40);
    expect_issue_gap(1'b0, "after clearing");

    check_counters();
    check_bitmap(1, 2);
  endtask

  // One process a test, so that each stays small when compiled. A run
  // takes a comma-separated list of tests, each from a fresh reset.
  string test_names[19] = '{"workload", "vec_reset", "cfg_reset", "match_latency", "loop_entry", "bitmap", "pin_delay", "nested", "records", "registers", "random", "match_vector", "record_full", "bitmap_busy", "fold", "replay_addr", "replay_ends", "issue_gap", "counter_top"};
  int    active_test = -1;
  string current_test = "";
  int    test_count = 0;

  initial forever begin
    wait (active_test == 0);
    test_workload();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 1);
    test_vec_reset();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 2);
    test_cfg_reset();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 3);
    test_match_latency();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 4);
    test_loop_entry();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 5);
    test_bitmap();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 6);
    test_pin_delay();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 7);
    test_nested();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 8);
    test_records();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 9);
    test_registers();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 10);
    test_random();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 11);
    test_match_vector();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 12);
    test_record_full();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 13);
    test_bitmap_busy();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 14);
    test_fold();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 15);
    test_replay_addr();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 16);
    test_replay_ends();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 17);
    test_issue_gap();
    active_test = -1;
  end

  initial forever begin
    wait (active_test == 18);
    test_counter_top();
    active_test = -1;
  end

  function automatic void bench_defaults();
    stimulus.defaults();
    plan_mode = PLAN_QUIET;
    plan_percent = 30;
    sticky_percent = 0;
    match_fail_issues = 0;
    match_fail_pins = '0;
    branch_fail_passes = 0;
    branch_fail_pins = '0;
    fail_at_addr.delete();
    fail_issue_limit.delete();
    frec_mode = FREC_OPEN;
    stall_percent = 0;
    pause_cycles.delete();
    probe_issue = 0;
    exit_marker_armed = 1'b0;
    measuring = 1'b0;
    capture_records = 1'b0;
    captured.delete();
    captured_cycle.delete();
    access_limit = 0.0;
    model.hold_drain = 1'b0;
  endfunction

  // Watchdog, for each test of the run

  longint watchdog_cycles = 0;

  initial begin
    wait (test_count > 0);
    #(3_000_000.0 * test_count);
    #(real'(watchdog_cycles) * vec_period);
    $display("ERROR watchdog: test %s still running at %0.1f ns", current_test, $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string list;
    string name;
    int    index;
    int    chosen[$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    stimulus.state = mix(32'(seed) ^ 32'h9E37_79B9) | 32'h1;
    $display("test %s seed %0d", test_name, seed);

    list = {test_name, ","};
    name = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] != ",") begin
        name = {name, string'(list[i])};
        continue;
      end
      index = -1;
      foreach (test_names[t])
        if (test_names[t] == name)
          index = t;
      if (index < 0) begin
        current_test = name;
        error($sformatf("no test named %s", name));
        finish_test();
      end
      chosen.push_back(index);
      if (name == "counter_top")
        watchdog_cycles += 17_000_000;
      name = "";
    end
    test_count = chosen.size();

    foreach (chosen[i]) begin
      bench_defaults();
      current_test = test_names[chosen[i]];
      active_test = chosen[i];
      wait (active_test < 0);
      close_test();
    end
    current_test = "";
    finish_test();
  end

endmodule
