// Folds runs of identical failing results into count-plus-address records.
// A run grows while each result fails with the same fail bits and DUT
// address, and its record moves to a record register when the run ends.
// That register writes the record buffer one cycle later, or drops the
// record when the buffer is full.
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

  // Open run
  logic        run_valid;
  logic [23:0] run_addr;
  logic [15:0] run_fail;
  logic [15:0] run_count;

  logic result_fails;
  logic run_extends;
  logic run_ends;

  assign result_fails = res_valid && res_fail != '0;
  assign run_extends = run_valid && result_fails && res_addr == run_addr && res_fail == run_fail && run_count != 16'hFFFF;
  assign run_ends = run_valid && !run_extends;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_addr <= '0;
      run_fail <= '0;
      run_count <= '0;
    end else if (run_extends) begin
      run_count <= run_count + 1'b1;
    end else begin
      run_valid <= result_fails;
      run_addr <= res_addr;
      run_fail <= res_fail;
      run_count <= 16'd1;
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
      rec_valid <= run_ends;
      rec_addr <= run_addr;
      rec_fail <= run_fail;
      rec_count <= run_count;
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

  assign idle = !run_valid && !rec_valid;

endmodule
