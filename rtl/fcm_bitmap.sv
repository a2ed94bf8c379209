// Bitmap builder and per-pin fail counters. Each failing result ORs its
// fail bits into the word of its bucket by read, capture, merge and write
// stages, with bucket bit 0 picking the macro. An update whose bucket is
// still in flight skips its read and merges the newest word from the write
// stage or the last two written words instead. Register reads take a free
// port A cycle or give up with BUSY after eight, and CLEAR waits for idle
// with the stream open, then holds the stream while it sweeps both macros.
module fcm_bitmap (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             res_valid,
  input  logic [15:0]      res_fail,
  input  logic [23:0]      res_addr,
  input  logic [3:0]       bmap_shift,

  input  logic             clear_start,
  input  logic             idle_now,
  output logic             stream_hold,
  output logic             sweeping,
  output logic             clearing,

  input  logic             read_req,
  input  logic [9:0]       read_bucket,
  output logic             read_done,
  output logic             read_busy,
  output logic [15:0]      read_data,

  output logic [383:0]     fail_count,
  output logic             idle,

  output logic [1:0]       bmap_rd_en,
  output logic [1:0][8:0]  bmap_rd_addr,
  input  logic [1:0][15:0] bmap_rdata,
  output logic [1:0]       bmap_rdata_used,
  output logic [1:0]       bmap_wr_en,
  output logic [1:0][8:0]  bmap_wr_addr,
  output logic [1:0][15:0] bmap_wdata
);

  // Bucket of the incoming result
  logic [9:0] result_bucket;
  logic       result_fails;

  assign result_bucket = 10'(res_addr >> bmap_shift);
  assign result_fails = res_valid && res_fail != '0;

  // Pipeline registers
  logic        rd_valid;
  logic [9:0]  rd_bucket;
  logic [15:0] rd_fail;

  logic        cap_valid;
  logic        cap_read;
  logic [9:0]  cap_bucket;
  logic [15:0] cap_fail;

  logic        mrg_valid;
  logic        mrg_read;
  logic [9:0]  mrg_bucket;
  logic [15:0] mrg_fail;

  logic        wr_valid;
  logic [9:0]  wr_bucket;
  logic [15:0] wr_word;

  logic        last_valid;
  logic [9:0]  last_bucket;
  logic [15:0] last_word;

  logic        older_valid;
  logic [9:0]  older_bucket;
  logic [15:0] older_word;

  logic [1:0][15:0] dout;

  // Read stage: skip the read when the bucket is still in flight
  logic rd_hit;
  logic rd_read;

  assign rd_hit = (cap_valid && cap_bucket == rd_bucket) || (mrg_valid && mrg_bucket == rd_bucket) || (wr_valid && wr_bucket == rd_bucket);
  assign rd_read = rd_valid && !rd_hit;

  // Merge stage: newest copy first
  logic        hit_wr;
  logic        hit_last;
  logic        hit_older;
  logic [15:0] base_word;

  assign hit_wr = wr_valid && wr_bucket == mrg_bucket;
  assign hit_last = last_valid && last_bucket == mrg_bucket;
  assign hit_older = older_valid && older_bucket == mrg_bucket;

  always_comb begin
    if (hit_wr) begin
      base_word = wr_word;
    end else if (hit_last) begin
      base_word = last_word;
    end else if (hit_older) begin
      base_word = older_word;
    end else begin
      base_word = dout[mrg_bucket[0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_bucket <= '0;
      rd_fail <= '0;
      cap_valid <= 1'b0;
      cap_read <= 1'b0;
      cap_bucket <= '0;
      cap_fail <= '0;
      mrg_valid <= 1'b0;
      mrg_read <= 1'b0;
      mrg_bucket <= '0;
      mrg_fail <= '0;
      wr_valid <= 1'b0;
      wr_bucket <= '0;
      wr_word <= '0;
      last_valid <= 1'b0;
      last_bucket <= '0;
      last_word <= '0;
      older_valid <= 1'b0;
      older_bucket <= '0;
      older_word <= '0;
    end else begin
      rd_valid <= result_fails;
      rd_bucket <= result_bucket;
      rd_fail <= res_fail;

      cap_valid <= rd_valid;
      cap_read <= rd_read;
      cap_bucket <= rd_bucket;
      cap_fail <= rd_fail;

      mrg_valid <= cap_valid;
      mrg_read <= cap_read;
      mrg_bucket <= cap_bucket;
      mrg_fail <= cap_fail;

      wr_valid <= mrg_valid;
      wr_bucket <= mrg_bucket;
      wr_word <= base_word | mrg_fail;

      last_valid <= wr_valid;
      last_bucket <= wr_bucket;
      last_word <= wr_word;

      older_valid <= last_valid;
      older_bucket <= last_bucket;
      older_word <= last_word;
    end
  end

  // DOUT capture, no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= bmap_rdata;
    end
  end

  // Clear sequence
  typedef enum logic [1:0] {
    CLEAR_OFF,
    CLEAR_WAIT,
    CLEAR_SWEEP
  } clear_state_t;

  clear_state_t clear_state;
  logic [8:0]   sweep_addr;
  logic         sweep_start;

  assign sweep_start = idle_now && (clear_state == CLEAR_WAIT || (clear_state == CLEAR_OFF && clear_start));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state <= CLEAR_OFF;
      sweep_addr <= '0;
    end else begin
      case (clear_state)
        CLEAR_OFF: begin
          if (sweep_start) begin
            clear_state <= CLEAR_SWEEP;
          end else if (clear_start) begin
            clear_state <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (idle_now) begin
            clear_state <= CLEAR_SWEEP;
          end
        end
        default: begin
          sweep_addr <= sweep_addr + 1'b1;
          if (sweep_addr == 9'd511) begin
            clear_state <= CLEAR_OFF;
          end
        end
      endcase
    end
  end

  // The stream stays open while CLEAR waits. From the first idle cycle on,
  // vec_ready falls and the stream head is kept from the sequencer, so no
  // result can meet the sweep. The head gate takes the registered state only,
  // because the idle cycle itself has an empty FIFO.
  assign sweeping = clear_state == CLEAR_SWEEP;
  assign stream_hold = sweep_start || sweeping;
  assign clearing = clear_state != CLEAR_OFF;

  // Port B: update writes, or the sweep on both macros
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (clear_state == CLEAR_SWEEP) begin
        bmap_wr_en[m] = 1'b1;
        bmap_wr_addr[m] = sweep_addr;
        bmap_wdata[m] = '0;
      end else begin
        bmap_wr_en[m] = wr_valid && wr_bucket[0] == m[0];
        bmap_wr_addr[m] = wr_bucket[9:1];
        bmap_wdata[m] = wr_word;
      end
    end
  end

  // Register reads take port A when no update reads that macro, and give
  // up after eight cycles, so updates never wait
  logic        read_pending;
  logic        port_free;
  logic [2:0]  read_wait;
  logic        reg_read;
  logic        read_give_up;
  logic        reg_collide;
  logic        rr1_valid;
  logic        rr1_busy;
  logic        rr1_macro;
  logic        rr1_collide;
  logic [15:0] rr1_word;
  logic        rr2_valid;
  logic        rr2_busy;
  logic        rr2_macro;
  logic        rr2_collide;
  logic [15:0] rr2_word;

  assign read_pending = read_req && !rr1_valid && !rr2_valid;
  assign port_free = !(rd_read && rd_bucket[0] == read_bucket[0]);
  assign reg_read = read_pending && port_free;
  assign read_give_up = read_pending && !port_free && read_wait == 3'd7;
  assign reg_collide = bmap_wr_en[read_bucket[0]] && bmap_wr_addr[read_bucket[0]] == read_bucket[9:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else if (read_pending) begin
      read_wait <= read_wait + 1'b1;
    end else begin
      read_wait <= '0;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (rd_read && rd_bucket[0] == m[0]) begin
        bmap_rd_en[m] = 1'b1;
        bmap_rd_addr[m] = rd_bucket[9:1];
      end else begin
        bmap_rd_en[m] = reg_read && read_bucket[0] == m[0];
        bmap_rd_addr[m] = read_bucket[9:1];
      end
      bmap_rdata_used[m] = (cap_read && cap_bucket[0] == m[0]) || (rr1_valid && !rr1_busy && rr1_macro == m[0] && !rr1_collide);
    end
  end

  // A read that meets a write of its word takes the written word instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr1_valid <= 1'b0;
      rr1_busy <= 1'b0;
      rr1_macro <= 1'b0;
      rr1_collide <= 1'b0;
      rr1_word <= '0;
      rr2_valid <= 1'b0;
      rr2_busy <= 1'b0;
      rr2_macro <= 1'b0;
      rr2_collide <= 1'b0;
      rr2_word <= '0;
    end else begin
      rr1_valid <= reg_read || read_give_up;
      rr1_busy <= read_give_up;
      rr1_macro <= read_bucket[0];
      rr1_collide <= reg_collide;
      rr1_word <= bmap_wdata[read_bucket[0]];
      rr2_valid <= rr1_valid;
      rr2_busy <= rr1_busy;
      rr2_macro <= rr1_macro;
      rr2_collide <= rr1_collide;
      rr2_word <= rr1_word;
    end
  end

  assign read_done = rr2_valid;
  assign read_busy = rr2_busy;

  always_comb begin
    if (rr2_busy) begin
      read_data = '0;
    end else if (rr2_collide) begin
      read_data = rr2_word;
    end else begin
      read_data = dout[rr2_macro];
    end
  end

  // Fail counters, holding at the top. Each is split into halves with a
  // registered carry, which keeps the carry chain to 12 bits.
  logic [11:0] count_low [16];
  logic [11:0] count_high [16];
  logic [15:0] low_full;
  logic [15:0] count_up;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      count_up[p] = res_valid && res_fail[p] && !(low_full[p] && count_high[p] == 12'hFFF);
      fail_count[p*24 +: 24] = {count_high[p], count_low[p]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 16; p++) begin
        count_low[p] <= '0;
        count_high[p] <= '0;
      end
      low_full <= '0;
    end else begin
      for (int p = 0; p < 16; p++) begin
        if (sweep_start) begin
          count_low[p] <= '0;
          count_high[p] <= '0;
          low_full[p] <= 1'b0;
        end else if (count_up[p]) begin
          count_low[p] <= count_low[p] + 1'b1;
          if (low_full[p]) begin
            count_high[p] <= count_high[p] + 1'b1;
          end
          low_full[p] <= count_low[p] == 12'hFFE;
        end
      end
    end
  end

  assign idle = !rd_valid && !cap_valid && !mrg_valid && !wr_valid && !last_valid && !older_valid;

  // An update merges the DOUT word only if it read, and then no newer copy
  // of its bucket may be in flight.
  a_read_is_newest: assert property (
    @(posedge clk) (mrg_valid && mrg_read) |-> !(hit_wr || hit_last || hit_older)
  );
  a_skip_has_copy: assert property (
    @(posedge clk) (mrg_valid && !mrg_read) |-> (hit_wr || hit_last || hit_older)
  );

  // The sweep owns port B, so no result may arrive while it runs.
  a_sweep_alone: assert property (
    @(posedge clk) sweeping |-> !res_valid && !wr_valid
  );

endmodule
