// One pin: output register, comparator capture, alignment line and compare
//
// The issued vector goes to the pin's output register, and its masked
// expectations enter a circular alignment line. The line is read PIN_DELAY
// slots behind its write pointer, so the expectations meet the comparator
// bits that the formatter returns for that vector, and the compare register
// takes the fail bit one cycle after capture.
module fcm_pin_slice #(
  parameter int ALIGN_DEPTH = 24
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

  // pin channel
  output logic       pch_exp_lo,
  output logic       pch_exp_hi,
  output logic       pch_mask,
  input  logic       pch_cmp_lo,
  input  logic       pch_cmp_hi,

  // registered compare
  output logic       cmp_valid,
  output logic       cmp_fail
);

  localparam int SLOT_BITS = $clog2(ALIGN_DEPTH);

  logic                   out_valid;
  logic                   capture_lo;
  logic                   capture_hi;
  logic [SLOT_BITS-1:0]          write_slot;
  logic [SLOT_BITS-1:0]          read_slot;
  logic [SLOT_BITS:0]            behind;
  logic [ALIGN_DEPTH-1:0] slot_valid;
  logic [ALIGN_DEPTH-1:0] slot_lo;
  logic [ALIGN_DEPTH-1:0] slot_hi;
  logic                   line_clk;

  // output register, idle drives nothing and masks the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      pch_exp_lo <= 1'b0;
      pch_exp_hi <= 1'b0;
      pch_mask <= 1'b1;
    end else begin
      out_valid <= iss_valid;
      pch_exp_lo <= iss_valid & iss_exp_lo;
      pch_exp_hi <= iss_valid & iss_exp_hi;
      pch_mask <= !iss_valid | iss_mask;
    end
  end

  // comparator capture at the south edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_lo <= 1'b0;
      capture_hi <= 1'b0;
    end else begin
      capture_lo <= pch_cmp_lo;
      capture_hi <= pch_cmp_hi;
    end
  end

  // line pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (write_slot == SLOT_BITS'(ALIGN_DEPTH - 1)) begin
      write_slot <= '0;
    end else begin
      write_slot <= write_slot + 1'b1;
    end
  end

  assign behind = {1'b0, write_slot} - (SLOT_BITS + 1)'(pin_delay);
  assign read_slot = behind[SLOT_BITS] ? SLOT_BITS'(behind + (SLOT_BITS + 1)'(ALIGN_DEPTH)) : behind[SLOT_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid[write_slot] <= out_valid;
    end
  end

  // The expectation slots are clocked only in cycles that carry a vector
  fcm_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (out_valid) begin
      slot_lo[write_slot] <= pch_exp_lo & !pch_mask;
      slot_hi[write_slot] <= pch_exp_hi & !pch_mask;
    end
  end

  // compare under mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      cmp_fail <= 1'b0;
    end else begin
      cmp_valid <= slot_valid[read_slot];
      cmp_fail <= slot_valid[read_slot] & ((slot_lo[read_slot] & !capture_lo) | (slot_hi[read_slot] & !capture_hi));
    end
  end

endmodule
