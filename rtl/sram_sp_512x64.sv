// Single-port 512x64 SRAM wrapper, one access a cycle
module sram_sp_512x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [8:0] address;

  assign address = wr_en ? wr_addr : rd_addr;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en | wr_en),
    .A_WEN       (wr_en),
    .A_REN       (rd_en),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The port takes one access a cycle, and the kit defines no outcome for a
  // read and a write together, so the user must never raise both.
  one_access: assert property (@(posedge clk) !$isunknown({rd_en, wr_en}) |-> !(rd_en && wr_en));

endmodule
