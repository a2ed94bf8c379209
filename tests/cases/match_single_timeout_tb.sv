// One-vector MATCH whose next vector waits behind its extra issues, with
// STATUS.MATCH_TIMEOUT of the block against the testbench's reference model
`timescale 1ns/1ps

import fcm_model_pkg::*;

module match_single_timeout_tb;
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
  logic [15:0] pch_cmp_lo = 16'hffff;
  logic [15:0] pch_cmp_hi = 16'hffff;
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

  haro_fcm dut (.*, .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0));

  fcm_model model = new();

  // M expects high on pin 0 alone, and every comparator bit reads 1, so
  // each issue of M passes. W compares nothing.
  localparam logic [15:0] SEQ_MATCH_ONE = {3'd3, 3'd0, 10'd0};
  localparam logic [47:0] PINS_M = {16'hfffe, 16'h0001, 16'h0000};
  localparam logic [47:0] PINS_W = {16'hffff, 16'h0000, 16'h0000};

  longint cycle = 0;
  bit     trace = 0;
  bit     watching = 0;
  bit     offered = 0;
  int     offer_position = 0;
  logic   vec_ready_at_edge = 0;
  int     disagreements = 0;

  // cycles of the case
  longint w_edge;
  longint m_first;
  longint m_last;
  longint w_seen;
  longint first_pass;

  task automatic cfg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(posedge clk_cfg);
    cfg_req <= 1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    wait (cfg_ack);
    rdata = cfg_rdata;
    @(posedge clk_cfg);
    cfg_req <= 0;
    wait (!cfg_ack);
  endtask

  // Offered at a falling edge and held until a rising edge takes it
  task automatic send(input logic [15:0] seq, input logic [47:0] pins);
    stream_entry_t entry;
    entry.data = {seq, pins};
    entry.addr = 24'(model.stream.size());
    model.stream.push_back(entry);
    model.earliest_issue[model.stream.size() - 1] = cycle + 4;
    vec_data <= entry.data;
    vec_addr <= entry.addr;
    vec_valid <= 1;
    offered = 1;
    wait (!offered);
  endtask

  // Transfers, model and trace, at each falling edge
  always @(negedge clk_vec) begin
    if (rst_vec_n) begin
      if (offered && vec_valid && vec_ready_at_edge) begin
        model.arrival[offer_position] = cycle;
        if (watching && vec_data[47:0] == PINS_W)
          w_edge = cycle;
        offer_position++;
        vec_valid <= 0;
        offered = 0;
      end

      model.observe(cycle, pch_valid, pch_exp_lo, pch_exp_hi, pch_mask);
      if (pch_valid)
        model.apply_compare(cycle, 16'h0, 16'hffff, 16'hffff);

      if (watching) begin
        if (pch_valid && pch_exp_hi == 16'h0001) begin
          if (m_first < 0)
            m_first = cycle;
          m_last = cycle;
        end
        if (pch_valid && pch_exp_hi == 16'h0000 && w_seen < 0)
          w_seen = cycle;
        if (dut.u_match.passed != 0 && first_pass < 0)
          first_pass = cycle;
      end
      if (watching && trace)
        $display("  cycle %0d: pch_valid %b pch_exp_hi %h, iss_left %0d iss_match_hold %b passed %b watch_open %b match_now %b match_timeout_set %b, model MATCH_TIMEOUT %b",
                 cycle, pch_valid, pch_exp_hi, dut.u_seq.iss_left, dut.u_seq.iss_match_hold,
                 dut.u_match.passed, dut.watch_open, dut.match_now, dut.match_timeout_set, model.match_timeout);
    end
  end

  always @(posedge clk_vec) begin
    vec_ready_at_edge <= vec_ready;
    if (rst_vec_n)
      cycle <= cycle + 1;
  end

  function automatic string relative(longint value, longint base, string name);
    if (value == base)
      return name;
    return $sformatf("%s %s %0d", name, value < base ? "-" : "+", value < base ? base - value : value - base);
  endfunction

  // M, then W after 'stall' cycles without vec_valid, or no W
  task automatic run_case(input int stall, input bit with_w);
    logic [31:0] status;
    string verdict;
    w_edge = -1;
    m_first = -1;
    m_last = -1;
    w_seen = -1;
    first_pass = -1;
    watching = 1;
    @(negedge clk_vec);
    send(SEQ_MATCH_ONE, PINS_M);
    if (with_w) begin
      repeat (stall) @(negedge clk_vec);
      send(16'h0000, PINS_W);
    end
    repeat (14) @(negedge clk_vec);
    watching = 0;
    repeat (60) @(negedge clk_vec);

    cfg_access(0, 12'h002, 0, status);
    verdict = (status[4] != model.match_timeout) ? ", DISAGREE" : "";
    if (status[4] != model.match_timeout)
      disagreements++;
    $display("M seen in cycles f = %0d to n = %0d, first pass decided in cycle %s, %s: block MATCH_TIMEOUT %b, model %b%s",
             m_first, m_last, relative(first_pass, m_last, "n"),
             with_w ? $sformatf("W transferred at edge %s and seen in cycle %s", relative(w_edge, m_first, "f"), relative(w_seen, m_last, "n")) : "no W",
             status[4], model.match_timeout, verdict);
    cfg_access(1, 12'h002, 32'h10, status);
    model.write_register(12'h002, 32'h10);
  endtask

  initial begin
    logic [31:0] unused;
    trace = $test$plusargs("trace");
    #50 rst_vec_n = 1;
    rst_cfg_n = 1;

    // four issues of M, each decided three cycles later with PIN_DELAY 1
    cfg_access(1, 12'h008, 3, unused);
    model.write_register(12'h008, 3);

    for (int stall = 0; stall <= 4; stall++)
      run_case(stall, 1);
    run_case(0, 0);
    $display("%0d of 6 cases disagree", disagreements);
    $finish;
  end
endmodule
