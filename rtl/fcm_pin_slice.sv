// One pin: output register, comparator capture, alignment line and compare
module fcm_pin_slice #(
  parameter int ALIGN_DEPTH = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic [5:0] pin_delay,

  // issue register
  input  logic       iss_valid,
  input  logic       iss_exp_lo,
  input  logic       iss_exp_hi,
  input  logic       iss_mask,
  input  logic       iss_watch,
  input  logic       iss_epoch,

  // pin channel
  output logic       pch_exp_lo,
  output logic       pch_exp_hi,
  output logic       pch_mask,
  input  logic       pch_cmp_lo,
  input  logic       pch_cmp_hi,

  // registered compare
  output logic       cmp_valid,
  output logic       cmp_fail,
  output logic       cmp_watch,
  output logic       cmp_epoch
);

endmodule
