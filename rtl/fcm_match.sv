// Match and fail decision over the vectors decided in this cycle
module fcm_match #(
  parameter int SLOTS = 26
) (
  input  logic [1:0][SLOTS-1:0] decide_now,
  input  logic [SLOTS-1:0]      decide_fail,
  input  logic                  cur_epoch,
  input  logic                  watch_open,
  output logic                  match_now,
  output logic                  fail_now
);

  logic [1:0] passed;
  logic [1:0] failed;

  // Both epochs are merged in parallel, so cur_epoch only selects at the end
  // of the path to the loop-buffer address pins.
  for (genvar e = 0; e < 2; e++) begin : gen_epoch
    assign passed[e] = |(decide_now[e] & ~decide_fail);
    assign failed[e] = |(decide_now[e] & decide_fail);
  end

  assign match_now = watch_open & passed[cur_epoch];
  assign fail_now = watch_open & failed[cur_epoch];

endmodule
