// Vector sequencer
//
// Fetches one vector a cycle, from the stream head or from the loop buffer,
// and carries it through the DOUT register stage into the issue register.
// Every streamed vector is numbered and written into the loop buffer through
// a one-entry queue per macro, which also serves replays of vectors not yet
// written. Loop records are pushed when their first vector is decoded, the
// top six stack levels are kept in registers with the rest in the stack
// SRAM, and the next fetch index is chosen from precomputed candidates by
// the match decision of the same cycle.
module fcm_seq (
  input  logic         clk,
  input  logic         rst_n,

  // stream head
  input  logic         head_valid,
  input  logic [63:0]  head_data,
  input  logic [23:0]  head_addr,
  output logic         head_pop,
  input  logic         stream_empty,

  // loop buffer, even indices
  output logic         lbuf0_rd_en,
  output logic [8:0]   lbuf0_rd_addr,
  output logic         lbuf0_wr_en,
  output logic [8:0]   lbuf0_wr_addr,
  output logic [63:0]  lbuf0_wdata,
  input  logic [63:0]  lbuf0_rdata,

  // loop buffer, odd indices
  output logic         lbuf1_rd_en,
  output logic [8:0]   lbuf1_rd_addr,
  output logic         lbuf1_wr_en,
  output logic [8:0]   lbuf1_wr_addr,
  output logic [63:0]  lbuf1_wdata,
  input  logic [63:0]  lbuf1_rdata,

  // loop stack below the register levels
  output logic         lstate_rd_en,
  output logic [5:0]   lstate_rd_addr,
  output logic         lstate_wr_en,
  output logic [5:0]   lstate_wr_addr,
  output logic [63:0]  lstate_wdata,
  input  logic [63:0]  lstate_rdata,

  // configuration
  input  logic [127:0] loop_count,

  // match decision
  input  logic         match_now,
  input  logic         fail_now,
  output logic         cur_epoch,
  output logic         watch_open,

  // issue register
  output logic         iss_valid,
  output logic [15:0]  iss_exp_lo,
  output logic [15:0]  iss_exp_hi,
  output logic [15:0]  iss_mask,
  output logic [23:0]  iss_addr,
  output logic [9:0]   iss_index,
  output logic         iss_watch,
  output logic         iss_epoch,
  output logic         pch_valid,

  // status
  output logic         seq_idle,
  output logic         addr_step_set,
  output logic         match_timeout_set,
  output logic         stack_overflow_set,
  output logic         issue_gap_set
);

  localparam int LEVELS = 6;
  localparam int MAX_DEPTH = 66;

  localparam logic [2:0] OP_REPEAT = 3'd1;
  localparam logic [2:0] OP_LOOP = 3'd2;
  localparam logic [2:0] OP_MATCH = 3'd3;
  localparam logic [2:0] OP_BRANCH = 3'd4;

  localparam logic [1:0] KIND_LOOP = 2'd0;
  localparam logic [1:0] KIND_MATCH = 2'd1;
  localparam logic [1:0] KIND_BRANCH = 2'd2;

  localparam logic [1:0] SOURCE_LBUF0 = 2'd0;
  localparam logic [1:0] SOURCE_LBUF1 = 2'd1;
  localparam logic [1:0] SOURCE_REG = 2'd2;

  typedef struct packed {
    logic        shares_end;
    logic [1:0]  kind;
    logic [9:0]  start_index;
    logic [9:0]  end_index;
    logic [15:0] passes_left;
    logic [23:0] start_addr;
  } loop_record_t;

  typedef struct packed {
    logic [9:0]  index;
    logic        stream;
    logic        queued;
    logic [23:0] addr;
    logic [23:0] expected;
  } candidate_t;

  // fetch state
  logic [9:0]   fetch_index;
  logic [23:0]  fetch_addr;
  logic [9:0]   stream_index;
  logic [9:0]   stream_last;

  // stage 0, fetched
  logic         s0_valid;
  logic [1:0]   s0_source;
  logic [63:0]  s0_data;
  logic [9:0]   s0_index;
  logic [23:0]  s0_addr;
  logic         s0_watch;
  logic         s0_epoch;
  logic         s0_check;
  logic         s0_streamed;
  logic [23:0]  s0_expected;
  logic         s0_restart;

  // stage 1, DOUT registers
  logic [63:0]  dout0_q;
  logic [63:0]  dout1_q;
  logic         s1_valid;
  logic [1:0]   s1_source;
  logic [63:0]  s1_reg;
  logic [63:0]  s1_data;
  logic [9:0]   s1_index;
  logic [23:0]  s1_addr;
  logic         s1_watch;
  logic         s1_epoch;
  logic         s1_restart;

  // issue hold
  logic [15:0]  iss_left;
  logic         iss_match_hold;
  logic         iss_hold;
  logic         advance;

  // write queue, one entry per macro
  logic [1:0]   queue_valid;
  logic [9:0]   queue_index [2];
  logic [63:0]  queue_data [2];
  logic [1:0]   read_macro;
  logic [1:0]   write_macro;

  // loop stack
  loop_record_t level [LEVELS];
  logic [2:0]   held;
  logic [6:0]   stored;
  logic [6:0]   depth;
  logic [62:0]  lstate_q;
  logic [1:0]   refill_wait;
  logic [1:0]   refill_good;
  logic [6:0]   in_flight;
  logic         refill_issue;
  logic         evict;
  logic         push_leaves;
  logic         land;
  logic         landed;
  logic         land_refused;
  logic [2:0]   level_base;
  logic [1:0]   removed;
  logic [2:0]   kept_levels;
  logic [6:0]   stored_after_spill;

  // match loop state
  logic         match_kept;
  logic         first_done;
  logic         fail_seen;
  logic         watch_opening;

  // stage 1 decode
  logic [15:0]  s1_seq;
  logic [2:0]   s1_op;
  logic [15:0]  s1_count;
  logic         s1_loop_op;
  logic         s1_single;
  logic         s1_wants_push;
  logic         s1_overflow;
  logic         s1_pushes;
  logic         s1_pushes_watch;
  logic         s1_match_single;
  logic [15:0]  s1_issue_count;
  loop_record_t new_record;

  // decision
  logic         top_held;
  logic [2:0]   held_with_push;
  logic [6:0]   depth_with_push;
  logic         stack_wait;
  logic         fetch_epoch;
  logic         top_loop;
  logic         top_match;
  logic         top_branch;
  logic         at_end;
  logic         new_at_end;
  logic         new_exit;
  logic         new_shared;
  logic         body_watch;
  logic         timeout_now;
  logic         top_again;
  logic         second_again;
  logic         shared_end;
  logic         exit_always;
  logic         exit_on_match;
  logic         exit_on_pass;
  logic         top_exit;
  logic         may_exit;
  logic [9:0]   next_index;
  logic [9:0]   exit_index;
  logic [23:0]  next_addr;
  logic [23:0]  match_exit_addr;
  logic [23:0]  match_start_addr;
  logic [10:0]  match_length;
  candidate_t   candidate_next;
  candidate_t   candidate_jump_new;
  candidate_t   candidate_jump_top;
  candidate_t   candidate_jump_second;
  candidate_t   candidate_exit;
  candidate_t   candidate_stay;
  candidate_t   candidate_leave;
  candidate_t   chosen;
  logic         fetch;
  logic         jump_top;
  logic         jump_second;
  logic [1:0]   pops;
  logic [1:0]   leaving;
  logic         open_after;
  logic         push_now;

  // stage 1 data select
  always_comb begin
    case (s1_source)
      SOURCE_LBUF0: s1_data = dout0_q;
      SOURCE_LBUF1: s1_data = dout1_q;
      default: s1_data = s1_reg;
    endcase
  end

  // stage 1 decode
  assign s1_seq = s1_data[63:48];
  assign s1_op = s1_seq[15:13];
  assign s1_count = loop_count[s1_seq[12:10] * 16 +: 16];
  assign s1_loop_op = s1_op == OP_LOOP || s1_op == OP_MATCH || s1_op == OP_BRANCH;
  assign s1_single = s1_seq[9:0] == 10'd0;
  assign s1_wants_push = s1_valid && s1_loop_op && !s1_single && !s1_restart;
  assign s1_overflow = s1_wants_push && depth == 7'(MAX_DEPTH);
  assign s1_pushes = s1_wants_push && !s1_overflow;
  assign s1_pushes_watch = s1_pushes && s1_op != OP_LOOP;
  assign s1_match_single = s1_valid && s1_op == OP_MATCH && s1_single;

  always_comb begin
    s1_issue_count = 16'd0;
    if (s1_valid && s1_op == OP_REPEAT) begin
      s1_issue_count = {3'd0, s1_seq[12:0]};
    end else if (s1_valid && s1_single && (s1_op == OP_LOOP || s1_op == OP_MATCH)) begin
      s1_issue_count = s1_count;
    end
  end

  // A record notes whether it ends on the vector of the record below it, so
  // that a pop burst only waits for the stack memory where two loops end
  // together. With the record below still in memory it is taken to share.
  always_comb begin
    if (held == 3'd0) begin
      new_record.shares_end = depth != 7'd0;
    end else begin
      new_record.shares_end = level[0].end_index - s1_index == s1_seq[9:0];
    end
    new_record.kind = KIND_LOOP;
    if (s1_op == OP_MATCH) begin
      new_record.kind = KIND_MATCH;
    end else if (s1_op == OP_BRANCH) begin
      new_record.kind = KIND_BRANCH;
    end
    new_record.start_index = s1_index;
    new_record.end_index = s1_index + s1_seq[9:0];
    new_record.passes_left = s1_count;
    new_record.start_addr = s1_addr;
  end

  // issue hold, repeats and one-vector loops
  assign iss_hold = iss_left != 16'd0 && !(iss_match_hold && match_now);
  assign advance = !iss_hold;

  // Decision with the stack as held. The late match inputs only pick
  // between prepared outcomes on their way to the SRAM address pins.
  assign top_held = held != 3'd0;
  assign top_loop = top_held && level[0].kind == KIND_LOOP;
  assign top_match = top_held && level[0].kind == KIND_MATCH;
  assign top_branch = top_held && level[0].kind == KIND_BRANCH;
  assign at_end = top_held && fetch_index == level[0].end_index;
  assign top_again = level[0].passes_left != 16'd0;
  assign second_again = level[1].passes_left != 16'd0;
  assign shared_end = held >= 3'd2 && level[1].end_index == level[0].end_index;

  assign exit_always = (top_loop && at_end && !top_again)
                     || (top_match && at_end && (!top_again || match_kept))
                     || (top_match && first_done && match_kept)
                     || (top_branch && at_end && !top_again);
  assign exit_on_match = top_match && (at_end || first_done);
  assign exit_on_pass = top_branch && at_end && top_again && !fail_seen;
  assign top_exit = exit_always || (exit_on_match && match_now) || (exit_on_pass && !fail_now);

  // Decision with the record decoded in this cycle on top. Its first end
  // comes before any compare of its own, so no late input takes part, and
  // index distances keep the adder off the decode path.
  assign new_at_end = fetch_index - s1_index == s1_seq[9:0];
  assign new_exit = new_at_end && (s1_op == OP_BRANCH || s1_count == 16'd0);
  assign new_shared = top_held && level[0].end_index == fetch_index;

  assign held_with_push = held + {2'd0, s1_pushes};
  assign depth_with_push = depth + {6'd0, s1_pushes};
  assign may_exit = s1_pushes ? new_exit : (exit_always || exit_on_match || exit_on_pass);
  assign stack_wait = depth_with_push > {4'd0, held_with_push}
                   && (held_with_push == 3'd0 || (held_with_push == 3'd1 && may_exit && (s1_pushes || level[0].shares_end)));
  assign fetch_epoch = s1_pushes_watch ? !cur_epoch : cur_epoch;

  // candidates
  assign next_index = fetch_index + 10'd1;
  assign exit_index = level[0].end_index + 10'd1;
  assign next_addr = fetch_addr + 24'd1;

  always_comb begin
    candidate_next.index = next_index;
    candidate_next.stream = fetch_index == stream_last;
    candidate_next.queued = !candidate_next.stream && queue_valid[next_index[0]] && queue_index[next_index[0]] == next_index;
    candidate_next.addr = candidate_next.stream ? head_addr : next_addr;
    candidate_next.expected = next_addr;

    candidate_jump_new.index = s1_index;
    candidate_jump_new.stream = 1'b0;
    candidate_jump_new.queued = queue_valid[s1_index[0]] && queue_index[s1_index[0]] == s1_index;
    candidate_jump_new.addr = s1_addr;
    candidate_jump_new.expected = s1_addr;

    candidate_jump_top.index = level[0].start_index;
    candidate_jump_top.stream = 1'b0;
    candidate_jump_top.queued = queue_valid[level[0].start_index[0]] && queue_index[level[0].start_index[0]] == level[0].start_index;
    candidate_jump_top.addr = level[0].start_addr;
    candidate_jump_top.expected = level[0].start_addr;

    candidate_jump_second.index = level[1].start_index;
    candidate_jump_second.stream = 1'b0;
    candidate_jump_second.queued = queue_valid[level[1].start_index[0]] && queue_index[level[1].start_index[0]] == level[1].start_index;
    candidate_jump_second.addr = level[1].start_addr;
    candidate_jump_second.expected = level[1].start_addr;

    // Only a match loop leaves before its end vector. Its exit address is
    // summed in the cycle after it opens, and no match is taken before then.
    if (at_end) begin
      candidate_exit = candidate_next;
    end else begin
      candidate_exit.index = exit_index;
      candidate_exit.stream = level[0].end_index == stream_last;
      candidate_exit.queued = !candidate_exit.stream && queue_valid[exit_index[0]] && queue_index[exit_index[0]] == exit_index;
      candidate_exit.addr = candidate_exit.stream ? head_addr : match_exit_addr;
      candidate_exit.expected = match_exit_addr;
    end
  end

  // outcomes
  always_comb begin
    if (s1_pushes) begin
      if (!new_exit) begin
        candidate_stay = new_at_end ? candidate_jump_new : candidate_next;
      end else begin
        candidate_stay = (new_shared && top_again) ? candidate_jump_top : candidate_next;
      end
      candidate_leave = candidate_stay;
      jump_top = !new_exit && new_at_end;
      jump_second = new_exit && new_shared && top_again;
      pops = !new_exit ? 2'd0 : (new_shared && !top_again) ? 2'd2 : 2'd1;
      leaving = pops;
      body_watch = s1_pushes_watch && !new_exit;
      timeout_now = new_exit && s1_op == OP_MATCH;
    end else begin
      candidate_stay = at_end ? candidate_jump_top : candidate_next;
      candidate_leave = (shared_end && second_again) ? candidate_jump_second : candidate_exit;
      jump_top = !top_exit && at_end;
      jump_second = top_exit && shared_end && second_again;
      pops = !top_exit ? 2'd0 : (shared_end && !second_again) ? 2'd2 : 2'd1;
      leaving = !may_exit ? 2'd0 : (shared_end && !second_again) ? 2'd2 : 2'd1;
      body_watch = (top_match || top_branch) && !top_exit;
      timeout_now = top_match && at_end && !top_again && !match_kept && !match_now;
    end
  end

  assign chosen = top_exit ? candidate_leave : candidate_stay;
  assign fetch = advance && !stack_wait && (!chosen.stream || head_valid);
  assign open_after = depth_with_push > {5'd0, pops};

  // loop buffer reads and queued writes
  assign read_macro[0] = fetch && !chosen.stream && !chosen.queued && !chosen.index[0];
  assign read_macro[1] = fetch && !chosen.stream && !chosen.queued && chosen.index[0];
  assign write_macro = queue_valid & ~read_macro;

  assign lbuf0_rd_en = read_macro[0];
  assign lbuf0_rd_addr = chosen.index[9:1];
  assign lbuf0_wr_en = write_macro[0];
  assign lbuf0_wr_addr = queue_index[0][9:1];
  assign lbuf0_wdata = queue_data[0];

  assign lbuf1_rd_en = read_macro[1];
  assign lbuf1_rd_addr = chosen.index[9:1];
  assign lbuf1_wr_en = write_macro[1];
  assign lbuf1_wr_addr = queue_index[1][9:1];
  assign lbuf1_wdata = queue_data[1];

  assign head_pop = fetch && chosen.stream;

  // fetch state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // one before index 0, where the first streamed vector goes
      fetch_index <= 10'h3ff;
      fetch_addr <= 24'd0;
      stream_index <= 10'd0;
      stream_last <= 10'h3ff;
    end else begin
      if (fetch) begin
        fetch_index <= chosen.index;
        fetch_addr <= chosen.addr;
      end
      if (head_pop) begin
        stream_last <= stream_index;
        stream_index <= stream_index + 10'd1;
      end
    end
  end

  // write queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (head_pop && stream_index[0] == m[0]) begin
          queue_valid[m] <= 1'b1;
        end else if (write_macro[m]) begin
          queue_valid[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (head_pop && stream_index[0] == m[0]) begin
        queue_index[m] <= stream_index;
        queue_data[m] <= head_data;
      end
    end
  end

  // stage 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (advance) begin
      s0_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (chosen.stream) begin
        s0_source <= SOURCE_REG;
        s0_data <= head_data;
      end else if (chosen.queued) begin
        s0_source <= SOURCE_REG;
        s0_data <= queue_data[chosen.index[0]];
      end else begin
        s0_source <= {1'b0, chosen.index[0]};
      end
      s0_index <= chosen.index;
      s0_addr <= chosen.addr;
      s0_watch <= body_watch;
      s0_epoch <= fetch_epoch;
      s0_check <= chosen.stream && open_after;
      s0_streamed <= chosen.stream;
      s0_expected <= chosen.expected;
      s0_restart <= jump_top || jump_second;
    end
  end

  // stage 1, DOUT taken without logic
  always_ff @(posedge clk) begin
    dout0_q <= lbuf0_rdata;
    dout1_q <= lbuf1_rdata;
  end

  assign push_now = s1_pushes && advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
    end
  end

  // A held stage 1 vector is copied out of the DOUT register, because the
  // vector fetched behind it may come from the same macro.
  always_ff @(posedge clk) begin
    if (advance) begin
      s1_source <= s0_source;
      s1_reg <= s0_data;
      s1_index <= s0_index;
      s1_addr <= s0_addr;
      s1_watch <= s0_watch || (push_now && s1_op != OP_LOOP);
      s1_epoch <= (push_now && s1_op != OP_LOOP) ? !cur_epoch : s0_epoch;
      s1_restart <= s0_restart;
    end else begin
      s1_source <= SOURCE_REG;
      s1_reg <= s1_data;
    end
  end

  // issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_left <= 16'd0;
      iss_match_hold <= 1'b0;
      pch_valid <= 1'b0;
    end else begin
      pch_valid <= iss_valid;
      if (advance) begin
        iss_valid <= s1_valid;
        iss_left <= s1_issue_count;
        iss_match_hold <= s1_match_single;
      end else begin
        iss_left <= iss_left - 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      iss_exp_lo <= s1_data[15:0];
      iss_exp_hi <= s1_data[31:16];
      iss_mask <= s1_data[47:32];
      iss_addr <= s1_addr;
      iss_index <= s1_index;
      iss_watch <= s1_watch || s1_pushes_watch || s1_match_single;
      iss_epoch <= (s1_pushes_watch || s1_match_single) ? !cur_epoch : s1_epoch;
    end
  end

  // match loop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_epoch <= 1'b0;
      match_start_addr <= 24'd0;
      match_length <= 11'd0;
      match_exit_addr <= 24'd0;
      match_kept <= 1'b0;
      first_done <= 1'b0;
      fail_seen <= 1'b0;
    end else begin
      if ((push_now && s1_op != OP_LOOP) || (advance && s1_match_single)) begin
        cur_epoch <= !cur_epoch;
      end
      match_exit_addr <= match_start_addr + {13'd0, match_length};
      if (advance && s1_pushes_watch) begin
        match_start_addr <= s1_addr;
        match_length <= {1'b0, s1_seq[9:0]} + 11'd1;
        match_kept <= 1'b0;
        first_done <= fetch && jump_top;
        fail_seen <= 1'b0;
      end else if (advance) begin
        match_kept <= match_kept || (top_match && match_now);
        first_done <= first_done || (fetch && jump_top);
        fail_seen <= (fetch && jump_top) ? 1'b0 : (fail_seen || fail_now);
      end else begin
        match_kept <= match_kept || (top_match && match_now);
        fail_seen <= fail_seen || fail_now;
      end
    end
  end

  // In the cycle a match loop opens, the tag line still holds decisions
  // of the older epoch, whose watch bits are dropped one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watch_opening <= 1'b0;
    end else begin
      watch_opening <= (push_now && s1_op != OP_LOOP) || (advance && s1_match_single);
    end
  end

  assign watch_open = !watch_opening && ((held != 3'd0 && level[0].kind != KIND_LOOP) || (iss_valid && iss_match_hold));

  // loop stack spill and refill

  // A loop that already ends at the fetch where it is pushed spills nothing,
  // because the level pushed down would be the one the next loop end needs.
  // That fetch is sure to go ahead when no repeat holds the issue register.
  assign push_leaves = s1_pushes && new_exit && iss_left == 16'd0 && (!candidate_stay.stream || head_valid);
  assign evict = held == 3'(LEVELS) && s1_wants_push && !push_leaves;

  // A refill is read as soon as the loop ends that this fetch may take would
  // leave room for it, without the late match inputs, so the read is already
  // on its way when two loops end together. If the loops go on after all, it
  // finds no room and is dropped.
  assign in_flight = {6'd0, refill_good[0]} + {6'd0, refill_good[1]};
  assign refill_issue = !evict
                     && stored > in_flight
                     && {4'd0, held} + in_flight + {6'd0, s1_pushes} < 7'(LEVELS) + {5'd0, leaving};
  assign land = refill_wait[1] && refill_good[1] && !evict;

  assign lstate_wr_en = evict;
  assign lstate_wr_addr = stored[5:0];
  assign lstate_wdata = {1'b0, level[LEVELS - 1]};
  assign lstate_rd_en = refill_issue;
  assign lstate_rd_addr = 6'(stored - in_flight - 7'd1);

  always_ff @(posedge clk) begin
    lstate_q <= lstate_rdata[62:0];
  end

  // A refill that finds no room, or is overtaken by a spill, no longer lies
  // right below the register levels, so it and the reads behind it are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_wait <= 2'b00;
      refill_good <= 2'b00;
    end else begin
      refill_wait <= {refill_wait[0], refill_issue};
      refill_good[0] <= refill_issue && !land_refused;
      refill_good[1] <= refill_good[0] && !evict && !land_refused;
    end
  end

  // stack update
  assign level_base = held + {2'd0, push_now} - {2'd0, evict};
  assign removed = fetch ? pops : 2'd0;
  assign kept_levels = level_base - {1'b0, removed};
  assign landed = land && kept_levels < 3'(LEVELS);
  assign land_refused = land && !landed;
  assign stored_after_spill = stored + {6'd0, evict};

  always_ff @(posedge clk or negedge rst_n) begin
    loop_record_t list [LEVELS + 2];
    if (!rst_n) begin
      held <= 3'd0;
      stored <= 7'd0;
      depth <= 7'd0;
      for (int j = 0; j < LEVELS; j++) begin
        level[j] <= '0;
      end
    end else begin
      list[0] = push_now ? new_record : level[0];
      for (int j = 1; j < LEVELS + 2; j++) begin
        list[j] = (push_now && j <= LEVELS) ? level[j - 1] : level[j < LEVELS ? j : LEVELS - 1];
      end
      if (fetch && jump_top) begin
        list[0].passes_left = list[0].passes_left - 16'd1;
      end
      if (fetch && jump_second) begin
        list[1].passes_left = list[1].passes_left - 16'd1;
      end
      for (int j = 0; j < LEVELS; j++) begin
        if (landed && kept_levels == 3'(j)) begin
          level[j] <= lstate_q;
        end else begin
          level[j] <= list[j + int'(removed)];
        end
      end
      held <= kept_levels + {2'd0, landed};
      depth <= depth + {6'd0, push_now} - {5'd0, removed};
      stored <= landed ? stored_after_spill - 7'd1 : stored_after_spill;
    end
  end

  // status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_step_set <= 1'b0;
      match_timeout_set <= 1'b0;
      stack_overflow_set <= 1'b0;
      issue_gap_set <= 1'b0;
    end else begin
      addr_step_set <= advance && s0_valid && s0_streamed && s0_addr != s0_expected && (s0_check || push_now);
      match_timeout_set <= (fetch && timeout_now)
                        || (iss_valid && iss_match_hold && iss_left == 16'd0 && !match_now);
      stack_overflow_set <= advance && s1_overflow;
      // fetch held for the stack memory alone
      issue_gap_set <= advance && stack_wait && (!chosen.stream || head_valid);
    end
  end

  assign seq_idle = stream_empty && !s0_valid && !s1_valid && !iss_valid && !pch_valid
                 && depth == 7'd0 && iss_left == 16'd0;

endmodule
