// Reset synchronizer with scan bypass
module fcm_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // In scan mode the reset comes straight from the port, so the tester
  // controls it. A library multiplexer is used because a gate-built one can
  // glitch on the asynchronous clears it drives.
  sg13g2_mux2_1 u_bypass (
    .A0(release_n),
    .A1(rst_async_n),
    .S(scan_mode),
    .X(rst_n)
  );

endmodule
