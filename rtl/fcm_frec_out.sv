// Drains the record buffer onto frec_ in write order. The macro holds DOUT
// between reads, so a new read is issued only when the word on DOUT has
// been taken into the output register, or is taken at the same edge.
// The buffer counts as full at 512 records written and not yet
// transferred, so the drain registers take no extra places.
module fcm_frec_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        rec_write,
  output logic        buffer_full,
  output logic [9:0]  record_level,

  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rdata_lo,
  input  logic [23:0] rdata_hi,

  output logic        frec_valid,
  input  logic        frec_ready,
  output logic [63:0] frec_data
);

  logic [9:0] unread;
  logic       dout_pending;
  logic       load;
  logic       transfer;

  assign load = dout_pending && (!frec_valid || frec_ready);
  assign rd_en = unread != '0 && (!dout_pending || load);
  assign transfer = frec_valid && frec_ready;

  // Read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread <= '0;
      rd_addr <= '0;
      dout_pending <= 1'b0;
    end else begin
      if (rec_write && !rd_en) begin
        unread <= unread + 1'b1;
      end else if (!rec_write && rd_en) begin
        unread <= unread - 1'b1;
      end
      if (rd_en) begin
        rd_addr <= rd_addr + 1'b1;
      end
      dout_pending <= rd_en || (dout_pending && !load);
    end
  end

  // Output register, loaded straight from DOUT through a gated clock
  logic        load_clk;
  logic [55:0] record;

  fcm_clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record <= {rdata_hi, rdata_lo};
    end
  end

  assign frec_data = {8'd0, record};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frec_valid <= 1'b0;
    end else begin
      frec_valid <= load || (frec_valid && !frec_ready);
    end
  end

  // Records accepted and not yet transferred
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_level <= '0;
    end else begin
      if (rec_write && !transfer) begin
        record_level <= record_level + 1'b1;
      end else if (!rec_write && transfer) begin
        record_level <= record_level - 1'b1;
      end
    end
  end

  assign buffer_full = record_level == 10'd512;

endmodule
