// Vector stream input: input register and 4-entry FIFO with a registered ready
module fcm_vec_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  // vector stream
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [63:0] vec_data,
  input  logic [23:0] vec_addr,

  // stream head to the sequencer
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [23:0] head_addr,
  input  logic        head_pop,
  output logic        empty
);

  localparam int DEPTH = 4;

  logic              input_valid;
  logic [87:0]       input_entry;
  logic [87:0]       entry [DEPTH];
  logic [2:0]        count;
  logic [2:0]        count_after_pop;
  logic [2:0]        count_next;
  logic [2:0]        occupancy;
  logic              transfer;
  logic              pop;

  assign transfer = vec_valid & vec_ready;
  assign pop = head_pop & (count != 3'd0);
  assign count_after_pop = count - {2'b00, pop};
  assign count_next = count_after_pop + {2'b00, input_valid};
  assign occupancy = count + {2'b00, input_valid};

  // input register at the north edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      input_entry <= {vec_addr, vec_data};
    end
  end

  // Ready is raised only while one more transfer after the one now
  // possible still fits, because it is seen one cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_ready <= 1'b0;
    end else begin
      vec_ready <= !hold && (occupancy + {2'b00, transfer} <= 3'd3);
    end
  end

  // shift FIFO, head in entry 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (input_valid && count_after_pop == 3'(i)) begin
        entry[i] <= input_entry;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry[0][63:0];
  assign head_addr = entry[0][87:64];
  assign empty = !input_valid && count == 3'd0;

endmodule
