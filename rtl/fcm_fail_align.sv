// Brings the 16 pin results of one vector together, for logging and for the
// match decision. Each pin writes its registered fail bit into a slot picked
// by the cycle in which its vector was seen at pch_, and a tag ring holds
// that vector's valid, DUT address and decision state. All slots of a vector
// are read with its tag after the largest pin delay in use, so results leave
// in issue order, one a cycle, while each vector is decided as soon as its
// slowest compared pin has written.
module fcm_fail_align #(
  parameter int ALIGN_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [95:0] pin_delay,

  input  logic        iss_valid,
  input  logic [15:0] iss_exp_lo,
  input  logic [15:0] iss_exp_hi,
  input  logic [15:0] iss_mask,
  input  logic [23:0] iss_addr,
  input  logic        iss_watch,
  input  logic        iss_epoch,

  input  logic [15:0] cmp_valid,
  input  logic [15:0] cmp_fail,

  output logic        res_valid,
  output logic [15:0] res_fail,
  output logic [23:0] res_addr,

  // watched ring entries decided in this cycle, by epoch
  output logic [1:0][ALIGN_DEPTH+1:0] decide_now,
  output logic [ALIGN_DEPTH+1:0]      decide_fail,

  output logic [5:0]  compare_latency,
  output logic        idle
);

  // A vector seen at pch_ in cycle n has its tag written at edge n + 1 and
  // read in cycle n + D + 2 (D the largest delay). The next tag for that
  // slot lands at edge n + SLOTS + 1, so SLOTS = ALIGN_DEPTH + 2 is the
  // least that holds at D = ALIGN_DEPTH. Pin slots need only ALIGN_DEPTH,
  // but share the index to keep one pointer.
  localparam int SLOTS = ALIGN_DEPTH + 2;
  localparam int PTR_W = 6;

  function automatic logic [PTR_W-1:0] slot_minus(input logic [PTR_W-1:0] slot, input logic [PTR_W:0] offset);
    logic [PTR_W+1:0] diff;
    diff = {2'b00, slot} - {1'b0, offset};
    if (diff[PTR_W+1]) begin
      diff = diff + SLOTS[PTR_W+1:0];
    end
    return diff[PTR_W-1:0];
  endfunction

  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

  // Decision delay of the issued vector
  // The largest delay among its compared pins, taken by groups of four in
  // the issue cycle and finished in the tag cycle. Every delay in use is at
  // least 1, so 0 marks a vector without a compared pin.
  logic [15:0] compared;
  logic [5:0]  compared_delay [16];
  logic [5:0]  group_decide [4];

  assign compared = {16{iss_valid}} & ~iss_mask & (iss_exp_lo | iss_exp_hi);

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      compared_delay[p] = compared[p] ? pin_delay[p*6 +: 6] : 6'd0;
    end
  end

  // Tag register in step with pch_
  logic        tag_valid;
  logic [23:0] tag_addr;
  logic        tag_watch;
  logic        tag_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_addr <= '0;
      tag_watch <= 1'b0;
      tag_epoch <= 1'b0;
      for (int g = 0; g < 4; g++) begin
        group_decide[g] <= '0;
      end
    end else begin
      tag_valid <= iss_valid;
      tag_addr <= iss_addr;
      tag_watch <= iss_valid & iss_watch;
      tag_epoch <= iss_epoch;
      for (int g = 0; g < 4; g++) begin
        group_decide[g] <= larger(larger(compared_delay[g*4], compared_delay[g*4+1]), larger(compared_delay[g*4+2], compared_delay[g*4+3]));
      end
    end
  end

  // Largest delay in use, by groups of four pins. Delays change only while
  // idle, so the extra register costs nothing.
  logic [5:0] group_max [4];
  logic [5:0] max_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        group_max[g] <= 6'd1;
      end
      max_delay <= 6'd1;
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_max[g] <= larger(larger(pin_delay[g*24 +: 6], pin_delay[g*24+6 +: 6]), larger(pin_delay[g*24+12 +: 6], pin_delay[g*24+18 +: 6]));
      end
      max_delay <= larger(larger(group_max[0], group_max[1]), larger(group_max[2], group_max[3]));
    end
  end

  assign compare_latency = max_delay + 6'd3;

  // Slot pointers
  logic [PTR_W-1:0] cycle_slot;
  logic [PTR_W-1:0] read_slot;
  logic [PTR_W-1:0] pin_slot [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_slot <= '0;
      read_slot <= '0;
      for (int p = 0; p < 16; p++) begin
        pin_slot[p] <= '0;
      end
    end else begin
      cycle_slot <= (cycle_slot == PTR_W'(SLOTS - 1)) ? '0 : cycle_slot + 1'b1;
      read_slot <= slot_minus(cycle_slot, {1'b0, max_delay} + 7'd1);
      for (int p = 0; p < 16; p++) begin
        pin_slot[p] <= slot_minus(cycle_slot, {1'b0, pin_delay[p*6 +: 6]});
      end
    end
  end

  // Decision time
  // A vector seen at pch_ in cycle n is decided in cycle n + L + 2, L its
  // decision delay. Its entry keeps ring_clock(n) + L, and the one-hot for
  // cycle c is taken in cycle c - 1 where ring_clock - 1 equals that. The
  // counter wraps at 64 with no modulo on the tag path, which is enough for
  // an entry that lives SLOTS cycles.
  logic [5:0]       decide_delay;
  logic [PTR_W-1:0] ring_clock;
  logic [PTR_W-1:0] decide_at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_clock <= '0;
    end else begin
      ring_clock <= ring_clock + 1'b1;
    end
  end

  assign decide_delay = larger(larger(group_decide[0], group_decide[1]), larger(group_decide[2], group_decide[3]));
  assign decide_at = ring_clock + decide_delay;

  // Tag ring, one clock gate per entry
  logic [SLOTS-1:0] ring_valid;
  logic [23:0]      ring_addr [SLOTS];
  logic [SLOTS-1:0] ring_epoch;
  logic [PTR_W-1:0] ring_decide [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : gen_tag
    logic             entry_clk;
    logic             entry_valid;
    logic [23:0]      entry_addr;
    logic             entry_epoch;
    logic [PTR_W-1:0] entry_decide;

    fcm_clock_gate u_gate (
      .clk(clk),
      .enable(cycle_slot == PTR_W'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
        entry_addr <= '0;
        entry_epoch <= 1'b0;
        entry_decide <= '0;
      end else begin
        entry_valid <= tag_valid;
        entry_addr <= tag_addr;
        entry_epoch <= tag_epoch;
        entry_decide <= decide_at;
      end
    end

    assign ring_valid[i] = entry_valid;
    assign ring_addr[i] = entry_addr;
    assign ring_epoch[i] = entry_epoch;
    assign ring_decide[i] = entry_decide;
  end

  // Pin fail slots
  logic [SLOTS-1:0] fail_slot [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 16; p++) begin
        fail_slot[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 16; p++) begin
        for (int i = 0; i < SLOTS; i++) begin
          if (cmp_valid[p] && pin_slot[p] == PTR_W'(i)) begin
            fail_slot[p][i] <= cmp_fail[p];
          end
        end
      end
    end
  end

  // Epochs
  // A new match loop drops the watch bits of the one before it. Two loops
  // back then share one epoch value, so their decisions cannot mix.
  logic last_epoch;
  logic new_epoch;

  assign new_epoch = iss_valid & iss_watch & (iss_epoch != last_epoch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_epoch <= 1'b0;
    end else if (iss_valid && iss_watch) begin
      last_epoch <= iss_epoch;
    end
  end

  // Vector decisions
  // Each entry ORs the fail bits that its vector's pins write, from the tag
  // write on. No pin writes an entry's slot before then, and pins that do
  // not compare write 0, so in the decision cycle the OR is the vector's
  // fail. The entry is watched only with a compared pin.
  logic [PTR_W-1:0]      decide_clock;
  logic [SLOTS-1:0]      fail_hit;
  logic [SLOTS-1:0]      watched;
  logic [SLOTS-1:0]      watched_next;
  logic [SLOTS-1:0]      fail_next;
  logic [1:0][SLOTS-1:0] decide_next;

  assign decide_clock = ring_clock - 1'b1;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      fail_hit[i] = 1'b0;
      for (int p = 0; p < 16; p++) begin
        if (cmp_valid[p] && cmp_fail[p] && pin_slot[p] == PTR_W'(i)) begin
          fail_hit[i] = 1'b1;
        end
      end
    end
  end

  // An entry is never decided in the cycle after its tag write, so that
  // cycle's one-hot is left at 0. The entry still holds the vector before
  // it when the one-hot is taken.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (cycle_slot == PTR_W'(i)) begin
        watched_next[i] = tag_watch && decide_delay != 6'd0 && !(new_epoch && tag_epoch != iss_epoch);
        fail_next[i] = 1'b0;
        decide_next[0][i] = 1'b0;
        decide_next[1][i] = 1'b0;
      end else begin
        watched_next[i] = watched[i] && !(new_epoch && ring_epoch[i] != iss_epoch);
        fail_next[i] = decide_fail[i] | fail_hit[i];
        decide_next[0][i] = watched_next[i] && ring_decide[i] == decide_clock && !ring_epoch[i];
        decide_next[1][i] = watched_next[i] && ring_decide[i] == decide_clock && ring_epoch[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watched <= '0;
      decide_fail <= '0;
      decide_now <= '0;
    end else begin
      watched <= watched_next;
      decide_fail <= fail_next;
      decide_now <= decide_next;
    end
  end

  // Aligned result
  logic [15:0] read_fail;
  logic        read_valid;
  logic [23:0] read_addr;

  always_comb begin
    read_fail = '0;
    read_valid = 1'b0;
    read_addr = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_slot == PTR_W'(i)) begin
        for (int p = 0; p < 16; p++) begin
          read_fail[p] = fail_slot[p][i];
        end
        read_valid = ring_valid[i];
        read_addr = ring_addr[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_fail <= '0;
      res_addr <= '0;
    end else begin
      res_valid <= read_valid;
      res_fail <= read_fail;
      res_addr <= read_addr;
    end
  end

  // The ring must hold no valid tag before new delays take effect, since a
  // larger delay moves the read pointer back onto entries already read.
  assign idle = !tag_valid && ring_valid == '0 && !res_valid;

endmodule
