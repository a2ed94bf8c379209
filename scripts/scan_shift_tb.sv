// Shift test of the stitched scan chains of a haro_fcm netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FLUSH = 4096;
  localparam int PATTERN = 3000;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  haro_fcm dut (
    .clk_vec(clock),
    .rst_vec_n(1'b1),
    .clk_cfg(clock),
    .rst_cfg_n(1'b1),
    .vec_valid(1'b0),
    .vec_ready(),
    .vec_data(64'd0),
    .vec_addr(24'd0),
    .pch_valid(),
    .pch_exp_lo(),
    .pch_exp_hi(),
    .pch_mask(),
    .pch_cmp_lo(16'd0),
    .pch_cmp_hi(16'd0),
    .frec_valid(),
    .frec_ready(1'b0),
    .frec_data(),
    .cfg_req(1'b0),
    .cfg_ack(),
    .cfg_we(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both domains shift on one 40 ns clock, as in the shift mode
  always #20 clock = ~clock;

  // One shift: the input is set after the falling edge, and the output
  // is read there too, before the next rising edge moves the chains.
  task automatic shift(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] seen);
    @(negedge clock);
    seen = scan_out;
    scan_in = data;
  endtask

  int length [CHAINS];
  int expected [CHAINS];
  logic steady [CHAINS];
  logic sent [CHAINS][PATTERN];
  int errors = 0;

  initial begin
    logic [CHAINS-1:0] seen;

    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), expected[i])) begin
        expected[i] = -1;
      end
    end

    // Flush with zeros, then note what each chain gives out when empty
    for (int t = 0; t < FLUSH; t++) begin
      shift('0, seen);
    end
    shift('0, seen);
    for (int i = 0; i < CHAINS; i++) begin
      steady[i] = seen[i];
    end

    // Length: cycles from a single one at scan_in to its arrival
    shift('1, seen);
    for (int t = 0; t < FLUSH; t++) begin
      shift('0, seen);
      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] < 0 && seen[i] != steady[i]) begin
          length[i] = t + 1;
        end
      end
    end

    // A random pattern must come out unchanged after each chain's length
    for (int t = 0; t < PATTERN + FLUSH; t++) begin
      logic [CHAINS-1:0] data;
      data = $urandom;
      for (int i = 0; i < CHAINS; i++) begin
        if (t < PATTERN) begin
          sent[i][t] = data[i];
        end
      end
      shift(data, seen);
      for (int i = 0; i < CHAINS; i++) begin
        int index;
        index = t - length[i];
        if (length[i] > 0 && index >= 0 && index < PATTERN && (seen[i] ^ steady[i]) != sent[i][index]) begin
          if (errors < 20) begin
            $display("scan_shift: chain %0d bit %0d came out wrong", i, index);
          end
          errors++;
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] <= 0) begin
        $display("scan_shift: chain %0d passes nothing", i);
        errors++;
      end else if (expected[i] >= 0 && length[i] != expected[i]) begin
        $display("scan_shift: chain %0d holds %0d registers, the chain log gives %0d", i, length[i], expected[i]);
        errors++;
      end else if (steady[i]) begin
        $display("scan_shift: chain %0d, %0d registers, inverting, %0d bits intact", i, length[i], PATTERN);
      end else begin
        $display("scan_shift: chain %0d, %0d registers, %0d bits intact", i, length[i], PATTERN);
      end
    end
    if (errors > 0) begin
      $fatal(1, "scan_shift: FAIL, %0d errors", errors);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
