// Configuration, core side: registers, counters and the decoder update sequence.
// An access arrives as a synchronized request level with fields held by the cfg side.
// We capture the fields on the first sight of the request, perform the access, and
// answer with an acknowledge level that stays high until the request falls. A decoder
// write holds the ingress, waits until no lane is busy, and then broadcasts the record.
module hdm_config
  import hdm_pkg::*;
#(
  parameter int NUM_DEC = hdm_pkg::NUM_DECODERS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic req_level,
  input  logic access_write,
  input  logic [REG_ADDR_W-1:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic ack_level,
  output logic [31:0] ack_rdata,
  output logic ack_err,
  input  logic lane_busy,
  output logic ingress_hold,
  output logic dec_wr_valid,
  output logic [DEC_INDEX_W-1:0] dec_wr_index,
  output logic [DEC_W-1:0] dec_wr_data,
  output logic [TARGET_W-1:0] err_target,
  input  logic [8:0] free_lines,
  input  logic idle,
  input  logic [2:0] dec_err_events,
  input  logic [1:0] orphan_line_events,
  input  logic [2:0] noline_rwd_events,
  input  logic [1:0] poison_events
);

  // The ingress may still take a row up to two edges after ingress_hold rises, and
  // lane_busy may come through one register, so we trust it only after this wait.
  localparam int HOLD_CYCLES = 4;
  localparam int COUNTERS = 4;

  typedef enum logic [2:0] {
    START,
    IDLE,
    DECODE,
    HOLD,
    RESPOND,
    ACKED
  } state_t;

  state_t state;
  state_t state_next;
  logic req_seen;
  logic abandoned;
  logic capture;
  logic ack_next;

  logic write;
  logic [REG_ADDR_W-1:0] addr;
  logic [DEC_RANGE_W-1:0] wdata;

  logic [NUM_DEC-1:0][DEC_W-1:0] decoder;
  logic [DEC_W-1:0] current;
  logic [DEC_W-1:0] updated;
  logic [DEC_INDEX_W-1:0] index;
  logic [2:0] field;
  logic decoder_space;
  logic decoder_valid;
  logic committed;
  logic reserved_ctrl;
  logic access_error;
  logic decoder_write;
  logic [31:0] read_data;

  logic [3:0] hold_count;
  logic lane_quiet;
  logic broadcast;

  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][2:0] events;

  // request crossing
  hdm_sync u_req_sync (
    .clk(clk),
    .d(req_level),
    .q(req_seen)
  );

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      START: begin
        if (req_seen) begin
          state_next = ACKED;
        end else begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (req_seen) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (decoder_write) begin
          state_next = HOLD;
        end else begin
          state_next = RESPOND;
        end
      end
      HOLD: begin
        if (broadcast) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (req_seen && !abandoned) begin
          state_next = ACKED;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        if (!req_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
    end else begin
      state <= state_next;
    end
  end

  assign capture = (state == IDLE) && req_seen;

  // A request that falls before we acknowledge it came from a cfg side that was
  // reset. We finish that access silently and wait for the next rising request.
  always_ff @(posedge clk) begin
    if (capture) begin
      abandoned <= 1'b0;
    end else if (!req_seen) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      write <= access_write;
      addr <= access_addr;
      wdata <= access_wdata[DEC_RANGE_W-1:0];
    end
  end

  // address decode
  assign decoder_space = (addr[9:8] == REG_DEC_FIRST[9:8]);
  assign index = addr[7:3];
  assign field = addr[2:0];
  assign decoder_valid = decoder_space && (index < DEC_INDEX_W'(NUM_DEC)) && (field <= DEC_REG_TARGET_HI);
  assign current = (index < DEC_INDEX_W'(NUM_DEC)) ? decoder[index] : '0;
  assign committed = current[DEC_COMMIT_BIT];

  always_comb begin
    reserved_ctrl = (wdata[2:0] == 3'd7);
    case (wdata[7:4])
      IW_1, IW_2, IW_4, IW_8, IW_16, IW_3, IW_6, IW_12: ;
      default: reserved_ctrl = 1'b1;
    endcase
  end

  always_comb begin
    access_error = 1'b0;
    if (decoder_space) begin
      access_error = !decoder_valid || (write && (field == DEC_REG_CTRL) && reserved_ctrl);
    end else if (addr > REG_POISON_COUNT) begin
      access_error = 1'b1;
    end
  end

  assign decoder_write = write && decoder_valid && !access_error;

  // Fields of a committed decoder stay as they are, except its commit bit.
  always_comb begin
    updated = current;
    case (field)
      DEC_REG_BASE: begin
        if (!committed) begin
          updated[DEC_BASE_LSB +: DEC_RANGE_W] = wdata[DEC_RANGE_W-1:0];
        end
      end
      DEC_REG_LIMIT: begin
        if (!committed) begin
          updated[DEC_LIMIT_LSB +: DEC_RANGE_W] = wdata[DEC_RANGE_W-1:0];
        end
      end
      DEC_REG_CTRL: begin
        if (!committed) begin
          updated[DEC_IG_LSB +: 3] = wdata[2:0];
          updated[DEC_IW_LSB +: 4] = wdata[7:4];
        end
        updated[DEC_COMMIT_BIT] = wdata[8];
      end
      DEC_REG_TARGET_LO: begin
        if (!committed) begin
          updated[DEC_TARGETS_LSB +: 8 * TARGET_W] = wdata[8*TARGET_W-1:0];
        end
      end
      default: begin
        if (!committed) begin
          updated[DEC_TARGETS_LSB + 8 * TARGET_W +: 8 * TARGET_W] = wdata[8*TARGET_W-1:0];
        end
      end
    endcase
  end

  // read data
  always_comb begin
    read_data = '0;
    if (decoder_space) begin
      case (field)
        DEC_REG_BASE: read_data[DEC_RANGE_W-1:0] = current[DEC_BASE_LSB +: DEC_RANGE_W];
        DEC_REG_LIMIT: read_data[DEC_RANGE_W-1:0] = current[DEC_LIMIT_LSB +: DEC_RANGE_W];
        DEC_REG_CTRL: read_data[8:0] = {current[DEC_COMMIT_BIT], current[DEC_IW_LSB +: 4], 1'b0, current[DEC_IG_LSB +: 3]};
        DEC_REG_TARGET_LO: read_data[8*TARGET_W-1:0] = current[DEC_TARGETS_LSB +: 8 * TARGET_W];
        DEC_REG_TARGET_HI: read_data[8*TARGET_W-1:0] = current[DEC_TARGETS_LSB + 8 * TARGET_W +: 8 * TARGET_W];
        default: read_data = '0;
      endcase
    end else begin
      case (addr)
        REG_ID: read_data = ID_VALUE;
        REG_CAPS: read_data = {10'd0, 6'(TRACKER_ENTRIES), 4'(NUM_TARGETS - 1), 1'b0, 3'(NUM_LANES - 1), 3'd0, 5'(NUM_DEC)};
        REG_ERR_TARGET: read_data[TARGET_W-1:0] = err_target;
        REG_STATUS: read_data = {15'd0, idle, 7'd0, free_lines};
        REG_DEC_ERR_COUNT: read_data[15:0] = counter[0];
        REG_ORPHAN_LINE_COUNT: read_data[15:0] = counter[1];
        REG_NOLINE_RWD_COUNT: read_data[15:0] = counter[2];
        REG_POISON_COUNT: read_data[15:0] = counter[3];
        default: read_data = '0;
      endcase
    end
  end

  // The response has no reset, because the cfg side may still be capturing it
  // when a core reset arrives, and the error response is loaded only in the cycle that
  // leaves reset.
  always_ff @(posedge clk) begin
    if (rst_n && (state == START) && req_seen) begin
      ack_rdata <= '0;
      ack_err <= 1'b1;
    end else if (state == DECODE) begin
      ack_rdata <= (write || access_error) ? 32'd0 : read_data;
      ack_err <= access_error;
    end
  end

  assign ack_next = ((state == START) && req_seen)
                  || ((state == RESPOND) && req_seen && !abandoned)
                  || ((state == ACKED) && req_seen);

  hdm_async_flop u_ack_flop (
    .clk(clk),
    .clear_n(rst_n),
    .test_mode(test_mode),
    .d(ack_next),
    .q(ack_level)
  );

  // decoder update: hold the ingress, wait for idle lanes, broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_hold <= 1'b0;
    end else if ((state == DECODE) && decoder_write) begin
      ingress_hold <= 1'b1;
    end else if (state == RESPOND) begin
      ingress_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      hold_count <= 4'(HOLD_CYCLES);
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    lane_quiet <= !lane_busy;
  end

  // Two quiet samples in a row allow one register between the lanes and lane_busy.
  assign broadcast = (state == HOLD) && (hold_count == 4'd0) && lane_quiet && !lane_busy;

  always_ff @(posedge clk) begin
    if ((state == DECODE) && decoder_write) begin
      dec_wr_index <= index;
      dec_wr_data <= updated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_wr_valid <= 1'b0;
    end else begin
      dec_wr_valid <= broadcast;
    end
  end

  // Master copy of the decoders. Reset goes through the load enable, so that each
  // record can sit behind a clock gate.
  for (genvar number = 0; number < NUM_DEC; number++) begin : g_decoder
    logic load;

    assign load = broadcast && (dec_wr_index == DEC_INDEX_W'(number));

    always_ff @(posedge clk) begin
      if (!rst_n || load) begin
        decoder[number] <= rst_n ? dec_wr_data : '0;
      end
    end
  end

  // error target
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_target <= '0;
    end else if ((state == DECODE) && write && (addr == REG_ERR_TARGET)) begin
      err_target <= wdata[TARGET_W-1:0];
    end
  end

  // Event counters saturate. A write clears a counter, and the events of that
  // cycle are counted after the clear.
  assign events[0] = dec_err_events;
  assign events[1] = {1'b0, orphan_line_events};
  assign events[2] = noline_rwd_events;
  assign events[3] = {1'b0, poison_events};

  for (genvar number = 0; number < COUNTERS; number++) begin : g_counter
    logic clear;
    logic [16:0] sum;

    assign clear = (state == DECODE) && write && !decoder_space && (addr == REG_DEC_ERR_COUNT + REG_ADDR_W'(number));
    assign sum = {1'b0, clear ? 16'd0 : counter[number]} + {14'd0, events[number]};

    always_ff @(posedge clk) begin
      if (!rst_n || clear || (events[number] != 3'd0)) begin
        if (!rst_n) begin
          counter[number] <= '0;
        end else begin
          counter[number] <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end
    end
  end

endmodule
