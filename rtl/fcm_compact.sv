// Folds repeated failing results into count-plus-address records. Up to
// four open records are kept in age order, so each fail that repeats on
// every pass of a loop body adds to its own record. A failing result that
// matches no open record opens a new one, pushing the oldest out to the
// record register when all four are open, and the oldest also leaves in any
// cycle without a result. The record register writes the record buffer one
// cycle later, or drops the record when the buffer is full.
module fcm_compact (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        res_valid,
  input  logic [15:0] res_fail,
  input  logic [23:0] res_addr,

  input  logic        buffer_full,

  output logic        rec_wr_en,
  output logic [8:0]  rec_wr_addr,
  output logic [31:0] rec_wdata_lo,
  output logic [31:0] rec_wdata_hi,

  output logic [31:0] record_count,
  output logic [31:0] record_drops,
  output logic        overflow_set,
  output logic        idle
);

  localparam int OPEN = 4;

  typedef struct packed {
    logic        valid;
    logic        saturated;
    logic [23:0] addr;
    logic [15:0] fail;
    logic [15:0] count;
  } record_t;

  // Open records, oldest in entry 0
  record_t         open_record [OPEN];
  logic [OPEN-1:0] open_valid;
  logic [OPEN-1:0] hit;
  logic            result_fails;
  logic            insert;
  logic            evict;
  record_t         incoming;

  // An equal record that has saturated no longer matches, so at most one
  // entry hits. The saturated bit is kept as a register to keep the count's
  // carry chain out of the compare.
  always_comb begin
    for (int i = 0; i < OPEN; i++) begin
      open_valid[i] = open_record[i].valid;
      hit[i] = res_valid && open_record[i].valid && !open_record[i].saturated
            && open_record[i].addr == res_addr && open_record[i].fail == res_fail;
    end
  end

  assign result_fails = res_valid && res_fail != '0;
  assign insert = result_fails && hit == '0;
  assign evict = res_valid ? insert && open_valid[OPEN-1] : open_valid[0];
  assign incoming = '{valid: 1'b1, saturated: 1'b0, addr: res_addr, fail: res_fail, count: 16'd1};

  // Queue shift, fill and count
  for (genvar i = 0; i < OPEN; i++) begin : gen_open
    record_t above;
    logic    first_free;

    if (i == OPEN - 1) begin : gen_top
      assign above = insert ? incoming : '0;
    end else begin : gen_below
      assign above = open_record[i + 1];
    end

    if (i == 0) begin : gen_first
      assign first_free = !open_valid[0];
    end else begin : gen_next
      assign first_free = !open_valid[i] && open_valid[i - 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open_record[i] <= '0;
      end else if (evict) begin
        open_record[i] <= above;
      end else if (insert && first_free) begin
        open_record[i] <= incoming;
      end else if (hit[i]) begin
        open_record[i].count <= open_record[i].count + 1'b1;
        open_record[i].saturated <= open_record[i].count == 16'hFFFE;
      end
    end
  end

  // Record register
  logic        rec_valid;
  logic [23:0] rec_addr;
  logic [15:0] rec_fail;
  logic [15:0] rec_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_addr <= '0;
      rec_fail <= '0;
      rec_count <= '0;
    end else begin
      rec_valid <= evict;
      rec_addr <= open_record[0].addr;
      rec_fail <= open_record[0].fail;
      rec_count <= open_record[0].count;
    end
  end

  // Buffer write or drop
  logic rec_drop;

  assign rec_wr_en = rec_valid && !buffer_full;
  assign rec_drop = rec_valid && buffer_full;
  assign rec_wdata_lo = {rec_fail[7:0], rec_addr};
  assign rec_wdata_hi = {8'd0, rec_count, rec_fail[15:8]};

  // Record counters in halves with a registered carry
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        count_low_full;
  logic [15:0] drops_low;
  logic [15:0] drops_high;
  logic        drops_low_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_wr_addr <= '0;
      count_low <= '0;
      count_high <= '0;
      count_low_full <= 1'b0;
      drops_low <= '0;
      drops_high <= '0;
      drops_low_full <= 1'b0;
      overflow_set <= 1'b0;
    end else begin
      if (rec_wr_en) begin
        rec_wr_addr <= rec_wr_addr + 1'b1;
        count_low <= count_low + 1'b1;
        if (count_low_full) begin
          count_high <= count_high + 1'b1;
        end
        count_low_full <= count_low == 16'hFFFE;
      end
      if (rec_drop) begin
        drops_low <= drops_low + 1'b1;
        if (drops_low_full) begin
          drops_high <= drops_high + 1'b1;
        end
        drops_low_full <= drops_low == 16'hFFFE;
      end
      overflow_set <= rec_drop;
    end
  end

  assign record_count = {count_high, count_low};
  assign record_drops = {drops_high, drops_low};

  assign idle = open_valid == '0 && !rec_valid;

  // Entries fill from the bottom, so the valid bits stay a thermometer.
  a_queue_packed: assert property (
    @(posedge clk) (open_valid[OPEN-1:1] != '0) |-> (open_valid[OPEN-1:1] & ~open_valid[OPEN-2:0]) == '0
  );
  a_one_hit: assert property (
    @(posedge clk) (hit != '0) |-> $onehot(hit)
  );

endmodule
