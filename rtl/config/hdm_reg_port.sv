// Register port, cfg side: host handshake and the crossing to the core
module hdm_reg_port
  import hdm_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic test_mode,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_err,
  output logic req_level,
  output logic access_write,
  output logic [REG_ADDR_W-1:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic ack_level,
  input  logic [31:0] ack_rdata,
  input  logic ack_err
);

  typedef enum logic [1:0] {
    WAIT_ACK_LOW,
    IDLE,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;
  logic host_req;
  logic host_write;
  logic [REG_ADDR_W-1:0] host_addr;
  logic [31:0] host_wdata;
  logic ack_seen;
  logic start;
  logic finish;
  logic req_next;
  logic reg_ack_next;

  // host inputs
  always_ff @(posedge cfg_clk) begin
    host_req <= reg_req;
    host_write <= reg_write;
    host_addr <= reg_addr;
    host_wdata <= reg_wdata;
  end

  hdm_sync u_ack_sync (
    .clk(cfg_clk),
    .d(ack_level),
    .q(ack_seen)
  );

  // handshake sequence
  always_comb begin
    state_next = state;
    case (state)
      WAIT_ACK_LOW: begin
        if (!ack_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (host_req) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_seen) begin
          state_next = RESPOND;
        end
      end
      default: begin
        if (!host_req && !ack_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= WAIT_ACK_LOW;
    end else begin
      state <= state_next;
    end
  end

  assign start = (state == IDLE) && host_req;
  assign finish = (state == REQUEST) && ack_seen;
  assign req_next = start || ((state == REQUEST) && !ack_seen);
  assign reg_ack_next = finish || ((state == RESPOND) && (host_req || ack_seen));

  // The access fields have no reset, so that a reset here never changes them
  // while the core may be capturing them.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      access_write <= host_write;
      access_addr <= host_addr;
      access_wdata <= host_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end else if (finish) begin
      reg_rdata <= ack_rdata;
      reg_err <= ack_err;
    end
  end

  // handshake flops, cleared at once by reset
  hdm_async_flop u_req_flop (
    .clk(cfg_clk),
    .clear_n(cfg_rst_n),
    .test_mode(test_mode),
    .d(req_next),
    .q(req_level)
  );

  hdm_async_flop u_ack_flop (
    .clk(cfg_clk),
    .clear_n(cfg_rst_n),
    .test_mode(test_mode),
    .d(reg_ack_next),
    .q(reg_ack)
  );

endmodule
