// Vector stream input buffer
module fcm_vec_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  // vector stream
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [63:0] vec_data,
  input  logic [23:0] vec_addr,

  // stream head to the sequencer
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [23:0] head_addr,
  input  logic        head_pop,
  output logic        empty
);

endmodule
