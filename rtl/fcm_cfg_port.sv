// Register port agent and its crossing into the vector domain. The agent
// holds the master's request in registers without reset and raises an
// internal request level, which the vector side takes through a two-flop
// synchronizer before copying the held fields. The vector side answers
// with an acknowledge level and held read data, and the agent copies that
// data only once the acknowledge has been synchronized back.
module fcm_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_vec_async_n,
  input  logic        scan_mode,

  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        clk_vec,
  input  logic        rst_vec_n,

  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  // Crossing signals
  logic        cross_req;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [15:0] hold_wdata;

  // Agent side

  // This copy of the vector reset clears the acknowledge synchronizer, so
  // an acknowledge already on its way is dropped and none can rise while
  // the vector side is in reset. The request level is kept, so a pending
  // request is served once after the vector side comes out of reset.
  logic vec_reset_copy_n;
  logic ack_synced;

  fcm_reset_sync u_rst_vec_copy (
    .clk(clk_cfg),
    .rst_async_n(rst_vec_async_n),
    .scan_mode(scan_mode),
    .rst_n(vec_reset_copy_n)
  );

  fcm_sync u_ack_sync (
    .clk(clk_cfg),
    .rst_n(vec_reset_copy_n),
    .d(cross_ack),
    .q(ack_synced)
  );

  typedef enum logic [1:0] {
    AGENT_IDLE,
    AGENT_REQ,
    AGENT_ACK
  } agent_state_t;

  agent_state_t agent_state;
  logic         agent_start;

  // A new request also waits for the old acknowledge to fall, which covers
  // a vector side still finishing a request cut off by an agent reset.
  assign agent_start = agent_state == AGENT_IDLE && cfg_req && !ack_synced;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      agent_state <= AGENT_IDLE;
      cross_req <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (agent_state)
        AGENT_IDLE: begin
          if (agent_start) begin
            agent_state <= AGENT_REQ;
            cross_req <= 1'b1;
          end
        end
        AGENT_REQ: begin
          if (ack_synced) begin
            agent_state <= AGENT_ACK;
            cross_req <= 1'b0;
            cfg_ack <= 1'b1;
          end
        end
        default: begin
          if (!cfg_req && !ack_synced) begin
            agent_state <= AGENT_IDLE;
            cfg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Holding registers carry no reset, so an agent reset cannot change a
  // request that the vector side may still be taking. No register has
  // bits above 15, so only those are held.
  always_ff @(posedge clk_cfg) begin
    if (agent_start) begin
      hold_we <= cfg_we;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata[15:0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (agent_state == AGENT_REQ && ack_synced) begin
      cfg_rdata <= cross_rdata;
    end
  end

  // Vector side
  logic req_synced;

  fcm_sync u_req_sync (
    .clk(clk_vec),
    .rst_n(rst_vec_n),
    .d(cross_req),
    .q(req_synced)
  );

  typedef enum logic [1:0] {
    VEC_IDLE,
    VEC_BUSY,
    VEC_DONE
  } vec_state_t;

  vec_state_t vec_state;
  logic       withdrawn;

  // A request withdrawn by an agent reset still completes here, but gives
  // no acknowledge, so a later request is never answered with its data.
  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      vec_state <= VEC_IDLE;
      withdrawn <= 1'b0;
      cross_ack <= 1'b0;
      cross_rdata <= '0;
      reg_we <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      case (vec_state)
        VEC_IDLE: begin
          withdrawn <= 1'b0;
          if (req_synced) begin
            vec_state <= VEC_BUSY;
            reg_we <= hold_we;
            reg_addr <= hold_addr;
            reg_wdata <= hold_wdata;
          end
        end
        VEC_BUSY: begin
          if (!req_synced) begin
            withdrawn <= 1'b1;
          end
          if (reg_done) begin
            cross_rdata <= reg_rdata;
            if (withdrawn || !req_synced) begin
              vec_state <= VEC_IDLE;
            end else begin
              vec_state <= VEC_DONE;
              cross_ack <= 1'b1;
            end
          end
        end
        default: begin
          if (!req_synced) begin
            vec_state <= VEC_IDLE;
            cross_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign reg_req = vec_state == VEC_BUSY;

endmodule
