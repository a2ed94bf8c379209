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

endmodule
