// Enable rate of every clock gate, bound into fcm_clock_gate
module gate_enable_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned cycles;
  longint unsigned enabled;

  initial begin
    cycles = 0;
    enabled = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1 || test_enable === 1'b1) begin
      enabled <= enabled + 1;
    end
  end

  final $display("GATE %m %0d %0d", enabled, cycles);

endmodule

bind fcm_clock_gate gate_enable_monitor u_enable_monitor (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable)
);
