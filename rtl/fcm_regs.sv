// Register file of the vector domain. An access arrives from the register
// port as a request held until done, which is immediate except for BITMAP
// reads, which wait up to eight cycles for the bitmap's port and may end
// with BUSY. PIN_DELAY writes land in a shadow that is copied into use only
// while the block is idle.
module fcm_regs #(
  parameter int ALIGN_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_done,
  output logic [31:0]  reg_rdata,

  input  logic         seq_idle,
  input  logic         align_idle,
  input  logic         compact_idle,
  input  logic         bitmap_idle,
  input  logic         clearing,
  input  logic         record_overflow_set,
  input  logic         addr_step_set,
  input  logic         match_timeout_set,
  input  logic         stack_overflow_set,
  input  logic         issue_gap_set,
  input  logic [31:0]  record_count,
  input  logic [31:0]  record_drops,
  input  logic [9:0]   record_level,
  input  logic [5:0]   compare_latency,
  input  logic [383:0] fail_count,

  output logic         bmap_read_req,
  output logic [9:0]   bmap_read_bucket,
  input  logic         bmap_read_done,
  input  logic         bmap_read_busy,
  input  logic [15:0]  bmap_read_data,

  output logic         clear_start,
  output logic         idle_now,
  output logic [3:0]   bmap_shift,
  output logic [127:0] loop_count,
  output logic [95:0]  pin_delay
);

  localparam logic [31:0] BLOCK_ID = 32'h4643_4D01;

  // Address decode
  logic reg_write;
  logic is_ctrl;
  logic is_status;
  logic is_bmap_shift;
  logic is_loop_count;
  logic is_pin_delay;
  logic is_fail_count;
  logic is_bitmap;

  assign reg_write = reg_req && reg_we;
  assign is_ctrl = reg_addr == 12'h001;
  assign is_status = reg_addr == 12'h002;
  assign is_bmap_shift = reg_addr == 12'h003;
  assign is_loop_count = reg_addr[11:3] == 9'h001;
  assign is_pin_delay = reg_addr[11:4] == 8'h01;
  assign is_fail_count = reg_addr[11:4] == 8'h02;
  assign is_bitmap = reg_addr[11:10] == 2'b01;

  assign bmap_read_req = reg_req && !reg_we && is_bitmap;
  assign bmap_read_bucket = reg_addr[9:0];
  assign reg_done = reg_req && (reg_we || !is_bitmap || bmap_read_done);

  // Idle and status
  logic       status_idle;
  logic [4:0] sticky;
  logic [4:0] sticky_set;

  assign idle_now = seq_idle && align_idle && compact_idle && bitmap_idle;
  assign sticky_set = {issue_gap_set, stack_overflow_set, match_timeout_set, addr_step_set, record_overflow_set};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_idle <= 1'b1;
      sticky <= '0;
    end else begin
      status_idle <= idle_now;
      if (reg_write && is_status) begin
        sticky <= (sticky & ~reg_wdata[6:2]) | sticky_set;
      end else begin
        sticky <= sticky | sticky_set;
      end
    end
  end

  assign clear_start = reg_write && is_ctrl && reg_wdata[0];

  // Bucket shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bmap_shift <= '0;
    end else if (reg_write && is_bmap_shift) begin
      bmap_shift <= reg_wdata[3:0];
    end
  end

  // Loop counts, one clock gate each
  for (genvar k = 0; k < 8; k++) begin : gen_loop_count
    logic        count_clk;
    logic [15:0] count_value;

    fcm_clock_gate u_gate (
      .clk(clk),
      .enable(reg_write && is_loop_count && reg_addr[2:0] == 3'(k)),
      .test_enable(test_enable),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_value <= '0;
      end else begin
        count_value <= reg_wdata;
      end
    end

    assign loop_count[k*16 +: 16] = count_value;
  end

  // Pin delays: shadow written, copied while idle
  logic [5:0] delay_written;
  logic [5:0] delay_clamped;
  logic [5:0] delay_shadow [16];

  assign delay_written = reg_wdata[5:0];

  always_comb begin
    if (delay_written == 6'd0) begin
      delay_clamped = 6'd1;
    end else if (delay_written > 6'(ALIGN_DEPTH)) begin
      delay_clamped = 6'(ALIGN_DEPTH);
    end else begin
      delay_clamped = delay_written;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 16; p++) begin
        delay_shadow[p] <= 6'd1;
        pin_delay[p*6 +: 6] <= 6'd1;
      end
    end else begin
      for (int p = 0; p < 16; p++) begin
        if (reg_write && is_pin_delay && reg_addr[3:0] == 4'(p)) begin
          delay_shadow[p] <= delay_clamped;
        end
        if (idle_now) begin
          pin_delay[p*6 +: 6] <= delay_shadow[p];
        end
      end
    end
  end

  // Read data
  always_comb begin
    reg_rdata = '0;
    if (is_bitmap) begin
      reg_rdata = {bmap_read_busy, 15'd0, bmap_read_data};
    end else if (is_loop_count) begin
      reg_rdata = {16'd0, loop_count[reg_addr[2:0]*16 +: 16]};
    end else if (is_pin_delay) begin
      reg_rdata = {26'd0, delay_shadow[reg_addr[3:0]]};
    end else if (is_fail_count) begin
      reg_rdata = {8'd0, fail_count[reg_addr[3:0]*24 +: 24]};
    end else begin
      case (reg_addr)
        12'h000: reg_rdata = BLOCK_ID;
        12'h002: reg_rdata = {25'd0, sticky, clearing, status_idle};
        12'h003: reg_rdata = {28'd0, bmap_shift};
        12'h004: reg_rdata = record_count;
        12'h005: reg_rdata = record_drops;
        12'h006: reg_rdata = {22'd0, record_level};
        12'h007: reg_rdata = {26'd0, compare_latency};
        default: reg_rdata = '0;
      endcase
    end
  end

endmodule
