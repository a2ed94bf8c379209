// Haro-FCM top: per-pin fail capture and pattern compare for 16 pins
module haro_fcm #(
  parameter int ALIGN_DEPTH = 24
) (
  // vector clock domain
  input  logic        clk_vec,
  input  logic        rst_vec_n,

  // register-port clock domain
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  // vector stream from the pattern fetch unit
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [63:0] vec_data,
  input  logic [23:0] vec_addr,

  // pin-channel bus, bit p is pin p
  output logic        pch_valid,
  output logic [15:0] pch_exp_lo,
  output logic [15:0] pch_exp_hi,
  output logic [15:0] pch_mask,
  input  logic [15:0] pch_cmp_lo,
  input  logic [15:0] pch_cmp_hi,

  // fail-record stream to the fail memory controller
  output logic        frec_valid,
  input  logic        frec_ready,
  output logic [63:0] frec_data,

  // register port
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);


  // Resets
  logic rst_vec_sync_n;
  logic rst_cfg_sync_n;

  fcm_reset_sync u_rst_vec (
    .clk(clk_vec),
    .rst_async_n(rst_vec_n),
    .scan_mode(scan_mode),
    .rst_n(rst_vec_sync_n)
  );

  fcm_reset_sync u_rst_cfg (
    .clk(clk_cfg),
    .rst_async_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_n(rst_cfg_sync_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Vector input
  logic        stream_hold;
  logic        sweeping;
  logic        head_valid;
  logic [63:0] head_data;
  logic [23:0] head_addr;
  logic        head_pop;
  logic        stream_empty;

  fcm_vec_in u_vec_in (
    .clk(clk_vec),
    .rst_n(rst_vec_sync_n),
    .hold(stream_hold),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_addr(vec_addr),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_addr(head_addr),
    .head_pop(head_pop),
    .empty(stream_empty)
  );

  // The clear sweep keeps the stream head from the sequencer
  logic        seq_head_valid;

  assign seq_head_valid = head_valid && !sweeping;

  // Sequencer and its memories
  logic         lbuf0_rd_en;
  logic [8:0]   lbuf0_rd_addr;
  logic         lbuf0_wr_en;
  logic [8:0]   lbuf0_wr_addr;
  logic [63:0]  lbuf0_wdata;
  logic [63:0]  lbuf0_rdata;
  logic         lbuf1_rd_en;
  logic [8:0]   lbuf1_rd_addr;
  logic         lbuf1_wr_en;
  logic [8:0]   lbuf1_wr_addr;
  logic [63:0]  lbuf1_wdata;
  logic [63:0]  lbuf1_rdata;
  logic         lstate_rd_en;
  logic [5:0]   lstate_rd_addr;
  logic         lstate_wr_en;
  logic [5:0]   lstate_wr_addr;
  logic [63:0]  lstate_wdata;
  logic [63:0]  lstate_rdata;

  logic [127:0] loop_count;
  logic [95:0]  pin_delay;
  logic         match_now;
  logic         fail_now;
  logic         cur_epoch;
  logic         watch_open;

  logic         iss_valid;
  logic [15:0]  iss_exp_lo;
  logic [15:0]  iss_exp_hi;
  logic [15:0]  iss_mask;
  logic [23:0]  iss_addr;
  logic         iss_watch;
  logic         iss_epoch;

  logic         seq_idle;
  logic         addr_step_set;
  logic         match_timeout_set;
  logic         stack_overflow_set;
  logic         issue_gap_set;

  fcm_seq u_seq (
    .clk(clk_vec),
    .rst_n(rst_vec_sync_n),
    .head_valid(seq_head_valid),
    .head_data(head_data),
    .head_addr(head_addr),
    .head_pop(head_pop),
    .stream_empty(stream_empty),
    .lbuf0_rd_en(lbuf0_rd_en),
    .lbuf0_rd_addr(lbuf0_rd_addr),
    .lbuf0_wr_en(lbuf0_wr_en),
    .lbuf0_wr_addr(lbuf0_wr_addr),
    .lbuf0_wdata(lbuf0_wdata),
    .lbuf0_rdata(lbuf0_rdata),
    .lbuf1_rd_en(lbuf1_rd_en),
    .lbuf1_rd_addr(lbuf1_rd_addr),
    .lbuf1_wr_en(lbuf1_wr_en),
    .lbuf1_wr_addr(lbuf1_wr_addr),
    .lbuf1_wdata(lbuf1_wdata),
    .lbuf1_rdata(lbuf1_rdata),
    .lstate_rd_en(lstate_rd_en),
    .lstate_rd_addr(lstate_rd_addr),
    .lstate_wr_en(lstate_wr_en),
    .lstate_wr_addr(lstate_wr_addr),
    .lstate_wdata(lstate_wdata),
    .lstate_rdata(lstate_rdata),
    .loop_count(loop_count),
    .match_now(match_now),
    .fail_now(fail_now),
    .cur_epoch(cur_epoch),
    .watch_open(watch_open),
    .iss_valid(iss_valid),
    .iss_exp_lo(iss_exp_lo),
    .iss_exp_hi(iss_exp_hi),
    .iss_mask(iss_mask),
    .iss_addr(iss_addr),
    .iss_index(),
    .iss_watch(iss_watch),
    .iss_epoch(iss_epoch),
    .pch_valid(pch_valid),
    .seq_idle(seq_idle),
    .addr_step_set(addr_step_set),
    .match_timeout_set(match_timeout_set),
    .stack_overflow_set(stack_overflow_set),
    .issue_gap_set(issue_gap_set)
  );

  sram_sp_512x64 u_lbuf0 (
    .clk(clk_vec),
    .rd_en(lbuf0_rd_en),
    .rd_addr(lbuf0_rd_addr),
    .wr_en(lbuf0_wr_en),
    .wr_addr(lbuf0_wr_addr),
    .wdata(lbuf0_wdata),
    .rdata(lbuf0_rdata)
  );

  sram_sp_512x64 u_lbuf1 (
    .clk(clk_vec),
    .rd_en(lbuf1_rd_en),
    .rd_addr(lbuf1_rd_addr),
    .wr_en(lbuf1_wr_en),
    .wr_addr(lbuf1_wr_addr),
    .wdata(lbuf1_wdata),
    .rdata(lbuf1_rdata)
  );

  sram_sp_64x64 u_lstate (
    .clk(clk_vec),
    .rd_en(lstate_rd_en),
    .rd_addr(lstate_rd_addr),
    .wr_en(lstate_wr_en),
    .wr_addr(lstate_wr_addr),
    .wdata(lstate_wdata),
    .rdata(lstate_rdata)
  );

  // Pin slices
  logic [15:0] cmp_valid;
  logic [15:0] cmp_fail;

  for (genvar p = 0; p < 16; p++) begin : gen_pin
    fcm_pin_slice #(
      .ALIGN_DEPTH(ALIGN_DEPTH)
    ) u_pin (
      .clk(clk_vec),
      .rst_n(rst_vec_sync_n),
      .test_enable(scan_en),
      .pin_delay(pin_delay[p*6 +: 6]),
      .iss_valid(iss_valid),
      .iss_exp_lo(iss_exp_lo[p]),
      .iss_exp_hi(iss_exp_hi[p]),
      .iss_mask(iss_mask[p]),
      .pch_exp_lo(pch_exp_lo[p]),
      .pch_exp_hi(pch_exp_hi[p]),
      .pch_mask(pch_mask[p]),
      .pch_cmp_lo(pch_cmp_lo[p]),
      .pch_cmp_hi(pch_cmp_hi[p]),
      .cmp_valid(cmp_valid[p]),
      .cmp_fail(cmp_fail[p])
    );
  end

  // Result alignment and vector decisions
  logic                        res_valid;
  logic [15:0]                 res_fail;
  logic [23:0]                 res_addr;
  logic [1:0][ALIGN_DEPTH+1:0] decide_now;
  logic [ALIGN_DEPTH+1:0]      decide_fail;
  logic [5:0]                  compare_latency;
  logic                        align_idle;

  fcm_fail_align #(
    .ALIGN_DEPTH(ALIGN_DEPTH)
  ) u_fail_align (
    .clk(clk_vec),
    .rst_n(rst_vec_sync_n),
    .test_enable(scan_en),
    .pin_delay(pin_delay),
    .iss_valid(iss_valid),
    .iss_exp_lo(iss_exp_lo),
    .iss_exp_hi(iss_exp_hi),
    .iss_mask(iss_mask),
    .iss_addr(iss_addr),
    .iss_watch(iss_watch),
    .iss_epoch(iss_epoch),
    .cmp_valid(cmp_valid),
    .cmp_fail(cmp_fail),
    .res_valid(res_valid),
    .res_fail(res_fail),
    .res_addr(res_addr),
    .decide_now(decide_now),
    .decide_fail(decide_fail),
    .compare_latency(compare_latency),
    .idle(align_idle)
  );

  fcm_match #(
    .SLOTS(ALIGN_DEPTH + 2)
  ) u_match (
    .decide_now(decide_now),
    .decide_fail(decide_fail),
    .cur_epoch(cur_epoch),
    .watch_open(watch_open),
    .match_now(match_now),
    .fail_now(fail_now)
  );

  // Record buffer
  logic        rec_wr_en;
  logic [8:0]  rec_wr_addr;
  logic [31:0] rec_wdata_lo;
  logic [31:0] rec_wdata_hi;
  logic        rec_rd_en;
  logic [8:0]  rec_rd_addr;
  logic [31:0] rec_rdata_lo;
  logic [31:0] rec_rdata_hi;
  logic        buffer_full;
  logic [31:0] record_count;
  logic [31:0] record_drops;
  logic [9:0]  record_level;
  logic        record_overflow_set;
  logic        compact_idle;

  fcm_compact u_compact (
    .clk(clk_vec),
    .rst_n(rst_vec_sync_n),
    .res_valid(res_valid),
    .res_fail(res_fail),
    .res_addr(res_addr),
    .buffer_full(buffer_full),
    .rec_wr_en(rec_wr_en),
    .rec_wr_addr(rec_wr_addr),
    .rec_wdata_lo(rec_wdata_lo),
    .rec_wdata_hi(rec_wdata_hi),
    .record_count(record_count),
    .record_drops(record_drops),
    .overflow_set(record_overflow_set),
    .idle(compact_idle)
  );

  sram_2p_512x32 u_frbuf0 (
    .clk(clk_vec),
    .rd_en(rec_rd_en),
    .rd_addr(rec_rd_addr),
    .rdata(rec_rdata_lo),
    .wr_en(rec_wr_en),
    .wr_addr(rec_wr_addr),
    .wdata(rec_wdata_lo)
  );

  sram_2p_512x32 u_frbuf1 (
    .clk(clk_vec),
    .rd_en(rec_rd_en),
    .rd_addr(rec_rd_addr),
    .rdata(rec_rdata_hi),
    .wr_en(rec_wr_en),
    .wr_addr(rec_wr_addr),
    .wdata(rec_wdata_hi)
  );

  fcm_frec_out u_frec_out (
    .clk(clk_vec),
    .rst_n(rst_vec_sync_n),
    .test_enable(scan_en),
    .rec_write(rec_wr_en),
    .buffer_full(buffer_full),
    .record_level(record_level),
    .rd_en(rec_rd_en),
    .rd_addr(rec_rd_addr),
    .rdata_lo(rec_rdata_lo),
    .rdata_hi(rec_rdata_hi[23:0]),
    .frec_valid(frec_valid),
    .frec_ready(frec_ready),
    .frec_data(frec_data)
  );

  // Bitmap
  logic             clear_start;
  logic             idle_now;
  logic             clearing;
  logic             bmap_read_req;
  logic [9:0]       bmap_read_bucket;
  logic             bmap_read_done;
  logic             bmap_read_busy;
  logic [15:0]      bmap_read_data;
  logic [3:0]       bmap_shift;
  logic [383:0]     fail_count;
  logic             bitmap_idle;
  logic [1:0]       bmap_rd_en;
  logic [1:0][8:0]  bmap_rd_addr;
  logic [1:0][15:0] bmap_rdata;
  logic [1:0]       bmap_rdata_used;
  logic [1:0]       bmap_wr_en;
  logic [1:0][8:0]  bmap_wr_addr;
  logic [1:0][15:0] bmap_wdata;

  fcm_bitmap u_bitmap (
    .clk(clk_vec),
    .rst_n(rst_vec_sync_n),
    .res_valid(res_valid),
    .res_fail(res_fail),
    .res_addr(res_addr),
    .bmap_shift(bmap_shift),
    .clear_start(clear_start),
    .idle_now(idle_now),
    .stream_hold(stream_hold),
    .sweeping(sweeping),
    .clearing(clearing),
    .read_req(bmap_read_req),
    .read_bucket(bmap_read_bucket),
    .read_done(bmap_read_done),
    .read_busy(bmap_read_busy),
    .read_data(bmap_read_data),
    .fail_count(fail_count),
    .idle(bitmap_idle),
    .bmap_rd_en(bmap_rd_en),
    .bmap_rd_addr(bmap_rd_addr),
    .bmap_rdata(bmap_rdata),
    .bmap_rdata_used(bmap_rdata_used),
    .bmap_wr_en(bmap_wr_en),
    .bmap_wr_addr(bmap_wr_addr),
    .bmap_wdata(bmap_wdata)
  );

  sram_2p_512x16 u_bmap0 (
    .clk(clk_vec),
    .rd_en(bmap_rd_en[0]),
    .rd_addr(bmap_rd_addr[0]),
    .rdata(bmap_rdata[0]),
    .rdata_used(bmap_rdata_used[0]),
    .wr_en(bmap_wr_en[0]),
    .wr_addr(bmap_wr_addr[0]),
    .wdata(bmap_wdata[0])
  );

  sram_2p_512x16 u_bmap1 (
    .clk(clk_vec),
    .rd_en(bmap_rd_en[1]),
    .rd_addr(bmap_rd_addr[1]),
    .rdata(bmap_rdata[1]),
    .rdata_used(bmap_rdata_used[1]),
    .wr_en(bmap_wr_en[1]),
    .wr_addr(bmap_wr_addr[1]),
    .wdata(bmap_wdata[1])
  );

  // Registers and the register port
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;

  fcm_regs #(
    .ALIGN_DEPTH(ALIGN_DEPTH)
  ) u_regs (
    .clk(clk_vec),
    .rst_n(rst_vec_sync_n),
    .test_enable(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .seq_idle(seq_idle),
    .align_idle(align_idle),
    .compact_idle(compact_idle),
    .bitmap_idle(bitmap_idle),
    .clearing(clearing),
    .record_overflow_set(record_overflow_set),
    .addr_step_set(addr_step_set),
    .match_timeout_set(match_timeout_set),
    .stack_overflow_set(stack_overflow_set),
    .issue_gap_set(issue_gap_set),
    .record_count(record_count),
    .record_drops(record_drops),
    .record_level(record_level),
    .compare_latency(compare_latency),
    .fail_count(fail_count),
    .bmap_read_req(bmap_read_req),
    .bmap_read_bucket(bmap_read_bucket),
    .bmap_read_done(bmap_read_done),
    .bmap_read_busy(bmap_read_busy),
    .bmap_read_data(bmap_read_data),
    .clear_start(clear_start),
    .idle_now(idle_now),
    .bmap_shift(bmap_shift),
    .loop_count(loop_count),
    .pin_delay(pin_delay)
  );

  fcm_cfg_port u_cfg_port (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_sync_n),
    .rst_vec_async_n(rst_vec_n),
    .scan_mode(scan_mode),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .clk_vec(clk_vec),
    .rst_vec_n(rst_vec_sync_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata)
  );

endmodule
