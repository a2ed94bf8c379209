// Brings the 16 pin results of one vector together for logging. Each pin
// writes its registered fail bit into a slot picked by the cycle in which
// its vector was seen at pch_, and a tag ring holds that vector's valid
// and DUT address. All slots of a vector are read with its tag after the
// largest pin delay in use, so results leave in issue order, one a cycle.
module fcm_fail_align #(
  parameter int ALIGN_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [95:0] pin_delay,

  input  logic        iss_valid,
  input  logic [23:0] iss_addr,

  input  logic [15:0] cmp_valid,
  input  logic [15:0] cmp_fail,

  output logic        res_valid,
  output logic [15:0] res_fail,
  output logic [23:0] res_addr,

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

  // Tag register in step with pch_
  logic        tag_valid;
  logic [23:0] tag_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_addr <= '0;
    end else begin
      tag_valid <= iss_valid;
      tag_addr <= iss_addr;
    end
  end

  // Largest delay in use, by groups of four pins. Delays change only while
  // idle, so the extra register costs nothing.
  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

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

  // Tag ring, one clock gate per entry
  logic [SLOTS-1:0] ring_valid;
  logic [23:0]      ring_addr [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : gen_tag
    logic        entry_clk;
    logic        entry_valid;
    logic [23:0] entry_addr;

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
      end else begin
        entry_valid <= tag_valid;
        entry_addr <= tag_addr;
      end
    end

    assign ring_valid[i] = entry_valid;
    assign ring_addr[i] = entry_addr;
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
        if (cmp_valid[p]) begin
          fail_slot[p][pin_slot[p]] <= cmp_fail[p];
        end
      end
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
