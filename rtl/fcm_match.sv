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

  logic [15:0] watched;
  logic [15:0] watched_fail;

  // compares of the open loop's current epoch
  assign watched = cmp_valid & cmp_watch & ~(cmp_epoch ^ {16{cur_epoch}}) & {16{watch_open}};
  assign watched_fail = watched & cmp_fail;

  assign match_now = (|watched) & ~(|watched_fail);
  assign fail_now = |watched_fail;

endmodule
