// Stimulus for the functional ECO's patch derivation: patterns that end on
// loop ends of each kind, so that the register states of the run hold closes
// without a fetch next to the fetches that close loops as before
module eco_trace_tb;
  logic clk_vec = 0;
  logic clk_cfg = 0;
  logic rst_vec_n = 0;
  logic rst_cfg_n = 0;
  always #4.35 clk_vec = !clk_vec;
  always #10 clk_cfg = !clk_cfg;

  logic        vec_valid = 0;
  logic        vec_ready;
  logic [63:0] vec_data = 0;
  logic [23:0] vec_addr = 0;
  logic        pch_valid;
  logic [15:0] pch_exp_lo;
  logic [15:0] pch_exp_hi;
  logic [15:0] pch_mask;
  logic [15:0] pch_cmp_lo = 0;
  logic [15:0] pch_cmp_hi = 0;
  logic        frec_valid;
  logic        frec_ready = 1;
  logic [63:0] frec_data;
  logic        cfg_req = 0;
  logic        cfg_ack;
  logic        cfg_we = 0;
  logic [11:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;
  logic [15:0] mask = 16'hffff;
  logic [23:0] next_addr = 0;

  haro_fcm dut (.*, .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0));

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_cfg);
    cfg_req <= 1;
    cfg_we <= 1;
    cfg_addr <= address;
    cfg_wdata <= data;
    wait (cfg_ack);
    @(posedge clk_cfg);
    cfg_req <= 0;
    wait (!cfg_ack);
  endtask

  task automatic send(input logic [2:0] op, input logic [2:0] count, input logic [9:0] length);
    vec_valid <= 1;
    vec_data <= {op, count, length, mask, 16'h0, 16'(next_addr)};
    vec_addr <= next_addr;
    next_addr = next_addr + 1;
    do @(posedge clk_vec); while (!vec_ready);
    vec_valid <= 0;
  endtask

  task automatic drain();
    repeat (60) @(posedge clk_vec);
  endtask

  initial begin
    string dump;
    if ($value$plusargs("dump=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(1, dut);
    end
    #50 rst_vec_n = 1;
    rst_cfg_n = 1;
    write_register(12'h008, 2);
    write_register(12'h009, 1);
    write_register(12'h00a, 3);

    // three loops end on the last vector
    send(2, 0, 3); send(2, 0, 2); send(2, 0, 1); send(0, 0, 0);
    drain();

    // two loops end together, with the next vector already there
    send(2, 1, 2); send(2, 0, 1); send(0, 0, 0); send(0, 0, 0); send(0, 0, 0);
    drain();

    // two loops end together on the last vector
    send(2, 1, 2); send(2, 0, 1); send(0, 0, 0);
    drain();

    // match loop that matches, then one that times out
    mask = 16'h0000;
    send(3, 2, 1); send(0, 0, 0);
    drain();
    pch_cmp_lo = 16'hffff;
    send(3, 2, 1); send(0, 0, 0);
    drain();
    pch_cmp_lo = 16'h0000;
    mask = 16'hffff;

    // a repeat and a one-vector loop at the end
    send(2, 0, 1); send(1, 0, 3);
    drain();
    send(2, 0, 1); send(2, 0, 0);
    drain();

    // eight nested loops, so that levels wait in the stack memory
    for (int level = 0; level < 8; level++) begin
      send(2, 1, 10'(15 - 2 * level));
    end
    for (int level = 0; level < 8; level++) begin
      send(0, 0, 0);
    end
    repeat (3000) @(posedge clk_vec);
    $finish;
  end
endmodule
