// Match and fail decision over the 16 registered pin compares
module fcm_match (
  input  logic [15:0] cmp_valid,
  input  logic [15:0] cmp_fail,
  input  logic [15:0] cmp_watch,
  input  logic [15:0] cmp_epoch,
  input  logic        cur_epoch,
  input  logic        watch_open,
  output logic        match_now,
  output logic        fail_now
);

endmodule
