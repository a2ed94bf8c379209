// Bitmap half: 512 x 16 two-port SRAM, read on port A, write on port B
module sram_2p_512x16 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rdata,
  input  logic        rdata_used,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [15:0] wdata
);

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(rd_en),
    .A_WEN(1'b0),
    .A_REN(rd_en),
    .A_ADDR(rd_addr),
    .A_DIN(16'd0),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0),
    .B_CLK(clk),
    .B_MEN(wr_en),
    .B_WEN(wr_en),
    .B_REN(1'b0),
    .B_ADDR(wr_addr),
    .B_DIN(wdata),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM({16{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(16'd0),
    .B_BIST_BM(16'd0)
  );

  // A read and a write of one word at one edge leave the read data
  // undefined in the kit, while its model returns the old word. The user
  // may issue such a read only if it discards the data: rdata_used must be
  // 0 in the cycle after that read, the cycle in which rdata is valid.
  a_no_used_read_during_write: assert property (
    @(posedge clk) (rd_en && wr_en && rd_addr == wr_addr) |=> !rdata_used
  );

endmodule
