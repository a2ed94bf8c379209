// Haro-FCM top: per-pin fail capture and pattern compare for 16 pins
module haro_fcm #(
  parameter int ALIGN_DEPTH = 32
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

endmodule
