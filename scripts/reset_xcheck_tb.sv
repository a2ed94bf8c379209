// Four-state reset check of the haro_fcm control outputs
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam int REPORTED = 8;

  logic clk_vec = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_vec_n;
  logic rst_cfg_n;

  logic vec_ready;
  logic pch_valid;
  logic frec_valid;
  logic cfg_ack;

  haro_fcm dut (
    .clk_vec(clk_vec),
    .rst_vec_n(rst_vec_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .vec_valid(1'b0),
    .vec_ready(vec_ready),
    .vec_data(64'd0),
    .vec_addr(24'd0),
    .pch_valid(pch_valid),
    .pch_exp_lo(),
    .pch_exp_hi(),
    .pch_mask(),
    .pch_cmp_lo(16'd0),
    .pch_cmp_hi(16'd0),
    .frec_valid(frec_valid),
    .frec_ready(1'b1),
    .frec_data(),
    .cfg_req(1'b0),
    .cfg_ack(cfg_ack),
    .cfg_we(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  always #4.35 clk_vec = ~clk_vec;
  always #10.0 clk_cfg = ~clk_cfg;

  // Sampling
  // The outputs are read on falling clk_vec edges, which never meet a
  // rising clk_cfg edge, so a zero-delay netlist gives no race here.
  string phase = "power-up reset";
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  always @(negedge clk_vec) begin
    if (checking) begin
      samples++;
      if ($isunknown({vec_ready, pch_valid, frec_valid, cfg_ack})) begin
        unknown++;
        if (unknown <= REPORTED) begin
          $display("reset_xcheck: at %0.2f ns (%s) vec_ready=%b pch_valid=%b frec_valid=%b cfg_ack=%b",
                   $realtime, phase, vec_ready, pch_valid, frec_valid, cfg_ack);
        end
      end
    end
  end

  task automatic vec_cycles(input int count);
    repeat (count) @(posedge clk_vec);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  initial begin
    // Power-up with both resets low
    // The resets start unknown and fall at time 0, since an initial value
    // of 0 gives the flops no edge to act on. Assertion is asynchronous, so
    // the outputs must be known within the first clk_vec cycle.
    rst_vec_n = 1'b0;
    rst_cfg_n = 1'b0;
    vec_cycles(1);
    checking = 1'b1;
    cfg_cycles(8);

    // Release, a few ns apart and off both clock edges
    #3.1 rst_vec_n = 1'b1;
    #7.3 rst_cfg_n = 1'b1;
    phase = "idle after release";
    cfg_cycles(64);

    // Register-port reset alone
    #2.7 rst_cfg_n = 1'b0;
    phase = "rst_cfg_n alone";
    cfg_cycles(6);
    #5.9 rst_cfg_n = 1'b1;
    phase = "after rst_cfg_n";
    cfg_cycles(24);

    // Vector reset alone
    #1.3 rst_vec_n = 1'b0;
    phase = "rst_vec_n alone";
    vec_cycles(12);
    #2.2 rst_vec_n = 1'b1;
    phase = "after rst_vec_n";
    cfg_cycles(24);

    if (unknown == 0 && samples > 0) begin
      $display("reset_xcheck: PASS, %0d samples of vec_ready, pch_valid, frec_valid and cfg_ack known", samples);
    end else begin
      $display("reset_xcheck: FAIL, %0d of %0d samples hold an unknown control output", unknown, samples);
      $error("control output unknown after reset");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("reset_xcheck: FAIL, the run did not finish");
    $fatal(1, "watchdog");
  end

endmodule
