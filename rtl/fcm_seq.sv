// Vector sequencer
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
  output logic         stack_overflow_set
);

endmodule
