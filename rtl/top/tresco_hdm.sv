// Tresco-HDM top: link ingress, write buffer, four decode lanes, grant, queues and drain.
// Rows move from the link through the lanes to the boundary in lock step on one registered
// advance. Granted headers pass the write window into their target queues, and the drain
// sends up to two a cycle to the crossbar with their lines read back from the write buffer.
module tresco_hdm
  import hdm_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  input  logic link_valid,
  output logic link_ready,
  input  logic [3:0] link_hdr_valid,
  input  logic [319:0] link_hdr,
  input  logic [1:0] link_line_valid,
  input  logic [1023:0] link_line_data,
  input  logic [1:0] link_line_poison,

  output logic xbar0_valid,
  output logic [79:0] xbar0_hdr,
  output logic [2:0] xbar0_target,
  output logic xbar0_dec_err,
  output logic xbar0_bi_conflict,
  output logic xbar0_line_valid,
  output logic [511:0] xbar0_line_data,
  output logic xbar0_line_poison,
  input  logic xbar0_credit,

  output logic xbar1_valid,
  output logic [79:0] xbar1_hdr,
  output logic [2:0] xbar1_target,
  output logic xbar1_dec_err,
  output logic xbar1_bi_conflict,
  output logic xbar1_line_valid,
  output logic [511:0] xbar1_line_data,
  output logic xbar1_line_poison,
  input  logic xbar1_credit,

  input  logic snp_valid,
  output logic snp_ready,
  input  logic snp_alloc,
  input  logic [4:0] snp_entry,
  input  logic [45:0] snp_line,
  output logic snp_done,

  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [9:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_err,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic [NUM_LANES-1:0] lane_rst_n;

  // clocks
  logic lane_clk0;
  logic lane_clk1;
  logic lane_clk2;
  logic lane_clk3;
  logic ingress_clk;
  logic north_clk;
  logic south_clk;
  logic core_gated_clk;
  logic control_clk;
  logic [NUM_LANES-1:0] lane_enable;
  logic ingress_enable;
  logic north_enable;
  logic south_enable;
  logic core_enable;
  logic control_enable;
  logic core_active;
  logic request_seen;
  logic [1:0] request_recent;
  logic [1:0] reset_recent;
  logic control_events;

  // ingress
  logic advance;
  logic advance_next;
  logic ingress_hold;
  logic buffer_room;
  logic [NUM_LANES-1:0] lane_entry;
  logic [NUM_LANES*HDR_W-1:0] row_hdr;
  logic row_moves;
  logic row_pending;
  logic [1:0] line_present;
  logic [1:0] line_write;
  logic [2*LINE_W-1:0] line_data;
  logic [1:0] line_poison;
  logic [7:0] line_tag;
  logic [3:0] owner_slot;
  logic [NUM_LANES-1:0] noline;
  logic [1:0] orphan_events;
  logic [2:0] noline_events;

  // write buffer
  logic [2*WB_SLOT_W-1:0] write_slot;
  logic [1:0] read_valid;
  logic [1:0] read_bank;
  logic [11:0] read_index;
  logic [1:0] read_pending;
  logic [2*LINE_W-1:0] band_data;
  logic [2*WB_CHECK_W-1:0] band_check;
  logic [8:0] free_lines;
  logic [25:0] slot_push;
  logic [25:0] slot_head;
  logic slot_pop;
  logic slot_empty;

  // lanes
  logic [NUM_LANES-1:0] lane_out_valid;
  logic [NUM_LANES*HDR_W-1:0] lane_out_hdr;
  logic [NUM_LANES*TARGET_W-1:0] lane_out_target;
  logic [NUM_LANES-1:0] lane_out_dec_err;
  logic [NUM_LANES-1:0] lane_out_bi_conflict;
  logic [NUM_LANES-1:0] lane_busy;
  logic [NUM_LANES*4-1:0] lane_rows;
  logic [NUM_LANES-1:0] lane_holds;
  logic lanes_hold;

  // configuration and snoop
  logic req_level;
  logic access_write;
  logic [9:0] access_addr;
  logic [31:0] access_wdata;
  logic ack_level;
  logic [31:0] ack_rdata;
  logic ack_err;
  logic dec_wr_valid;
  logic [DEC_INDEX_W-1:0] dec_wr_index;
  logic [DEC_W-1:0] dec_wr_data;
  logic [TARGET_W-1:0] err_target;
  logic [2:0] dec_err_events;
  logic [1:0] poison_events;
  logic idle;
  logic trk_wr_valid;
  logic trk_wr_alloc;
  logic [4:0] trk_wr_entry;
  logic [LINE_ADDR_W-1:0] trk_wr_line;

  // boundary, grant, window, queues, drain
  logic [NUM_LANES-1:0] head_valid;
  logic [NUM_LANES*TARGET_W-1:0] head_target;
  logic [NUM_LANES*QUEUE_W-1:0] head_entry;
  logic [NUM_LANES-1:0] grant;
  logic row_granted;
  logic boundary_busy;
  logic window_room;
  logic [WINDOW_ROWS-1:0] window_valid;
  logic window_busy;
  logic [NUM_TARGETS-1:0] queue_write;
  logic [NUM_TARGETS*QUEUE_W-1:0] queue_data;
  logic [NUM_TARGETS-1:0] queue_pop;
  logic [NUM_TARGETS-1:0] queue_head_valid;
  logic [NUM_TARGETS*QUEUE_W-1:0] queue_head_entry;
  logic [NUM_TARGETS-1:0] queue_busy;
  logic [1:0] port_valid;
  logic [2*QUEUE_W-1:0] port_entry;
  logic [2*TARGET_W-1:0] port_target;
  logic drain_busy;
  logic egress_busy;

  // reset synchronizers
  hdm_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  hdm_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    lane_rst_n <= {NUM_LANES{core_rst_sync_n}};
  end

  // Rows in lane stages 0 to 3, kept in the top because a gate enable must launch from a
  // top register and the lanes' own occupied outputs arrive too late for the gates.
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane_rows
    always_ff @(posedge core_clk) begin
      if (!core_rst_sync_n) begin
        lane_rows[k*4 +: 4] <= '0;
      end else if (advance) begin
        lane_rows[k*4 +: 4] <= {lane_rows[k*4 +: 3], lane_entry[k]};
      end
    end

    assign lane_holds[k] = |lane_rows[k*4 +: 4];
  end

  assign lanes_hold = |lane_holds;

  // gate enables
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_enable[k] = ((lane_entry[k] | lane_holds[k]) & advance) | trk_wr_valid | dec_wr_valid | ~lane_rst_n[k];
    end
  end

  assign ingress_enable = link_ready | ~core_rst_sync_n;
  assign north_enable = (line_present[0] & advance) | read_valid[0] | read_pending[0] | ~core_rst_sync_n;
  assign south_enable = (line_present[1] & advance) | read_valid[1] | read_pending[1] | ~core_rst_sync_n;
  assign core_enable = core_active | lanes_hold | ~core_rst_sync_n;
  assign control_events = (|dec_err_events) | (|orphan_events) | (|noline_events) | (|poison_events);
  assign control_enable = snp_ready | control_events | request_seen | (|request_recent) | ack_level | ingress_hold
                        | (|reset_recent) | ~core_rst_sync_n;

  // The configuration unit sits on the control clock, so we watch the register request
  // with our own synchronizer and keep the gate open for two cycles after the request and
  // the reset fall, long enough for its sequence to settle.
  hdm_sync u_request_watch (
    .clk(core_clk),
    .d(req_level),
    .q(request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      request_recent <= '0;
      reset_recent <= '1;
    end else begin
      request_recent <= {request_recent[0], request_seen};
      reset_recent <= {reset_recent[0], 1'b0};
    end
  end

  // the core region stays open for one cycle after its last row
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_active <= 1'b1;
      idle <= 1'b0;
    end else begin
      core_active <= lanes_hold | boundary_busy | window_busy | (|queue_busy) | drain_busy | egress_busy;
      idle <= ~(row_pending | lanes_hold | ~slot_empty | boundary_busy | window_busy | (|queue_busy)
                | drain_busy | egress_busy);
    end
  end

  // clock gates
  hdm_clock_gate u_lane_gate0 (
    .clk(core_clk),
    .enable(lane_enable[0]),
    .test_enable(test_mode),
    .gclk(lane_clk0)
  );

  hdm_clock_gate u_lane_gate1 (
    .clk(core_clk),
    .enable(lane_enable[1]),
    .test_enable(test_mode),
    .gclk(lane_clk1)
  );

  hdm_clock_gate u_lane_gate2 (
    .clk(core_clk),
    .enable(lane_enable[2]),
    .test_enable(test_mode),
    .gclk(lane_clk2)
  );

  hdm_clock_gate u_lane_gate3 (
    .clk(core_clk),
    .enable(lane_enable[3]),
    .test_enable(test_mode),
    .gclk(lane_clk3)
  );

  hdm_clock_gate u_ingress_gate (
    .clk(core_clk),
    .enable(ingress_enable),
    .test_enable(test_mode),
    .gclk(ingress_clk)
  );

  hdm_clock_gate u_north_gate (
    .clk(core_clk),
    .enable(north_enable),
    .test_enable(test_mode),
    .gclk(north_clk)
  );

  hdm_clock_gate u_south_gate (
    .clk(core_clk),
    .enable(south_enable),
    .test_enable(test_mode),
    .gclk(south_clk)
  );

  hdm_clock_gate u_core_gate (
    .clk(core_clk),
    .enable(core_enable),
    .test_enable(test_mode),
    .gclk(core_gated_clk)
  );

  hdm_clock_gate u_control_gate (
    .clk(core_clk),
    .enable(control_enable),
    .test_enable(test_mode),
    .gclk(control_clk)
  );

  // link ingress (E1)
  hdm_ingress u_ingress (
    .clk(core_clk),
    .gated_clk(ingress_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_hdr_valid(link_hdr_valid),
    .link_hdr(link_hdr),
    .link_line_valid(link_line_valid),
    .link_line_data(link_line_data),
    .link_line_poison(link_line_poison),
    .advance(advance),
    .advance_next(advance_next),
    .ingress_hold(ingress_hold),
    .buffer_room(buffer_room),
    .lane_entry(lane_entry),
    .row_hdr(row_hdr),
    .row_moves(row_moves),
    .row_pending(row_pending),
    .line_present(line_present),
    .line_write(line_write),
    .line_data(line_data),
    .line_poison(line_poison),
    .line_tag(line_tag),
    .owner_slot(owner_slot),
    .noline(noline),
    .orphan_events(orphan_events),
    .noline_events(noline_events)
  );

  // write buffer (E2 write, E10 read, E11 read register)
  hdm_write_buffer u_write_buffer (
    .clk(core_clk),
    .north_clk(north_clk),
    .south_clk(south_clk),
    .rst_n(core_rst_sync_n),
    .row_moves(row_moves),
    .line_write(line_write),
    .line_data(line_data),
    .line_poison(line_poison),
    .line_tag(line_tag),
    .write_slot(write_slot),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_index(read_index),
    .read_pending(read_pending),
    .read_data(band_data),
    .read_check(band_check),
    .buffer_room(buffer_room),
    .free_lines(free_lines)
  );

  // slots of the rows in the lanes
  assign slot_push = {noline,
                      line_write[1], owner_slot[3:2], write_slot[2*WB_SLOT_W-1:WB_SLOT_W],
                      line_write[0], owner_slot[1:0], write_slot[WB_SLOT_W-1:0]};

  hdm_slot_fifo #(
    .WIDTH(26),
    .DEPTH(4)
  ) u_slot_fifo (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .push(row_moves & (|lane_entry)),
    .push_data(slot_push),
    .pop(slot_pop),
    .head_data(slot_head),
    .empty(slot_empty)
  );

  // decode lanes (E2 to E5)
  hdm_lane u_lane0 (
    .lane_clk(lane_clk0),
    .lane_rst_n(lane_rst_n[0]),
    .advance(advance),
    .in_valid(lane_entry[0]),
    .in_hdr(row_hdr[0*HDR_W +: HDR_W]),
    .dec_wr_valid(dec_wr_valid),
    .dec_wr_index(dec_wr_index),
    .dec_wr_data(dec_wr_data),
    .trk_wr_valid(trk_wr_valid),
    .trk_wr_alloc(trk_wr_alloc),
    .trk_wr_entry(trk_wr_entry),
    .trk_wr_line(trk_wr_line),
    .out_valid(lane_out_valid[0]),
    .out_hdr(lane_out_hdr[0*HDR_W +: HDR_W]),
    .out_target(lane_out_target[0*TARGET_W +: TARGET_W]),
    .out_dec_err(lane_out_dec_err[0]),
    .out_bi_conflict(lane_out_bi_conflict[0]),
    .busy(lane_busy[0]),
    .occupied(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  hdm_lane u_lane1 (
    .lane_clk(lane_clk1),
    .lane_rst_n(lane_rst_n[1]),
    .advance(advance),
    .in_valid(lane_entry[1]),
    .in_hdr(row_hdr[1*HDR_W +: HDR_W]),
    .dec_wr_valid(dec_wr_valid),
    .dec_wr_index(dec_wr_index),
    .dec_wr_data(dec_wr_data),
    .trk_wr_valid(trk_wr_valid),
    .trk_wr_alloc(trk_wr_alloc),
    .trk_wr_entry(trk_wr_entry),
    .trk_wr_line(trk_wr_line),
    .out_valid(lane_out_valid[1]),
    .out_hdr(lane_out_hdr[1*HDR_W +: HDR_W]),
    .out_target(lane_out_target[1*TARGET_W +: TARGET_W]),
    .out_dec_err(lane_out_dec_err[1]),
    .out_bi_conflict(lane_out_bi_conflict[1]),
    .busy(lane_busy[1]),
    .occupied(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  hdm_lane u_lane2 (
    .lane_clk(lane_clk2),
    .lane_rst_n(lane_rst_n[2]),
    .advance(advance),
    .in_valid(lane_entry[2]),
    .in_hdr(row_hdr[2*HDR_W +: HDR_W]),
    .dec_wr_valid(dec_wr_valid),
    .dec_wr_index(dec_wr_index),
    .dec_wr_data(dec_wr_data),
    .trk_wr_valid(trk_wr_valid),
    .trk_wr_alloc(trk_wr_alloc),
    .trk_wr_entry(trk_wr_entry),
    .trk_wr_line(trk_wr_line),
    .out_valid(lane_out_valid[2]),
    .out_hdr(lane_out_hdr[2*HDR_W +: HDR_W]),
    .out_target(lane_out_target[2*TARGET_W +: TARGET_W]),
    .out_dec_err(lane_out_dec_err[2]),
    .out_bi_conflict(lane_out_bi_conflict[2]),
    .busy(lane_busy[2]),
    .occupied(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  hdm_lane u_lane3 (
    .lane_clk(lane_clk3),
    .lane_rst_n(lane_rst_n[3]),
    .advance(advance),
    .in_valid(lane_entry[3]),
    .in_hdr(row_hdr[3*HDR_W +: HDR_W]),
    .dec_wr_valid(dec_wr_valid),
    .dec_wr_index(dec_wr_index),
    .dec_wr_data(dec_wr_data),
    .trk_wr_valid(trk_wr_valid),
    .trk_wr_alloc(trk_wr_alloc),
    .trk_wr_entry(trk_wr_entry),
    .trk_wr_line(trk_wr_line),
    .out_valid(lane_out_valid[3]),
    .out_hdr(lane_out_hdr[3*HDR_W +: HDR_W]),
    .out_target(lane_out_target[3*TARGET_W +: TARGET_W]),
    .out_dec_err(lane_out_dec_err[3]),
    .out_bi_conflict(lane_out_bi_conflict[3]),
    .busy(lane_busy[3]),
    .occupied(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // top chains are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:NUM_LANES*LANE_SCAN_CHAINS] = '0;

  // boundary (E6)
  hdm_boundary u_boundary (
    .clk(core_clk),
    .gated_clk(core_gated_clk),
    .rst_n(core_rst_sync_n),
    .lane_valid(lane_out_valid),
    .lane_hdr(lane_out_hdr),
    .lane_target(lane_out_target),
    .lane_dec_err(lane_out_dec_err),
    .lane_bi_conflict(lane_out_bi_conflict),
    .slot_entry(slot_head),
    .err_target(err_target),
    .trk_alloc(trk_wr_valid & trk_wr_alloc),
    .trk_line(trk_wr_line),
    .grant(grant),
    .row_granted(row_granted),
    .head_valid(head_valid),
    .head_target(head_target),
    .head_entry(head_entry),
    .advance(advance),
    .advance_next(advance_next),
    .slot_pop(slot_pop),
    .busy(boundary_busy),
    .dec_err_events(dec_err_events)
  );

  // grant (E7)
  hdm_grant u_grant (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .head_valid(head_valid),
    .head_target(head_target),
    .window_room(window_room),
    .queue_pop(queue_pop),
    .grant(grant),
    .row_granted(row_granted)
  );

  // write window and target queues (E8)
  hdm_write_window u_window (
    .clk(core_clk),
    .gated_clk(core_gated_clk),
    .rst_n(core_rst_sync_n),
    .grant(grant),
    .head_target(head_target),
    .head_entry(head_entry),
    .queue_write(queue_write),
    .queue_data(queue_data),
    .room(window_room),
    .row_valid(window_valid),
    .busy(window_busy)
  );

  for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_queue
    hdm_queue u_queue (
      .clk(core_clk),
      .gated_clk(core_gated_clk),
      .rst_n(core_rst_sync_n),
      .write(queue_write[t]),
      .write_data(queue_data[t*QUEUE_W +: QUEUE_W]),
      .pop(queue_pop[t]),
      .head_valid(queue_head_valid[t]),
      .head_entry(queue_head_entry[t*QUEUE_W +: QUEUE_W]),
      .busy(queue_busy[t])
    );
  end

  // drain (E9)
  hdm_drain u_drain (
    .clk(core_clk),
    .gated_clk(core_gated_clk),
    .rst_n(core_rst_sync_n),
    .head_valid(queue_head_valid),
    .head_entry(queue_head_entry),
    .pop(queue_pop),
    .xbar_credit({xbar1_credit, xbar0_credit}),
    .port_valid(port_valid),
    .port_entry(port_entry),
    .port_target(port_target),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_index(read_index),
    .busy(drain_busy)
  );

  // egress (E10 to E12)
  hdm_egress u_egress (
    .clk(core_clk),
    .gated_clk(core_gated_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .port_valid(port_valid),
    .port_entry(port_entry),
    .port_target(port_target),
    .band_data(band_data),
    .band_check(band_check),
    .xbar0_valid(xbar0_valid),
    .xbar0_hdr(xbar0_hdr),
    .xbar0_target(xbar0_target),
    .xbar0_dec_err(xbar0_dec_err),
    .xbar0_bi_conflict(xbar0_bi_conflict),
    .xbar0_line_valid(xbar0_line_valid),
    .xbar0_line_data(xbar0_line_data),
    .xbar0_line_poison(xbar0_line_poison),
    .xbar1_valid(xbar1_valid),
    .xbar1_hdr(xbar1_hdr),
    .xbar1_target(xbar1_target),
    .xbar1_dec_err(xbar1_dec_err),
    .xbar1_bi_conflict(xbar1_bi_conflict),
    .xbar1_line_valid(xbar1_line_valid),
    .xbar1_line_data(xbar1_line_data),
    .xbar1_line_poison(xbar1_line_poison),
    .poison_events(poison_events),
    .busy(egress_busy)
  );

  // snoop updates
  hdm_snoop u_snoop (
    .clk(core_clk),
    .gated_clk(control_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_alloc(snp_alloc),
    .snp_entry(snp_entry),
    .snp_line(snp_line),
    .snp_done(snp_done),
    .trk_wr_valid(trk_wr_valid),
    .trk_wr_alloc(trk_wr_alloc),
    .trk_wr_entry(trk_wr_entry),
    .trk_wr_line(trk_wr_line),
    .window_valid(window_valid)
  );

  // register port and configuration
  hdm_reg_port u_reg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .req_level(req_level),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .ack_level(ack_level),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err)
  );

  hdm_config u_config (
    .clk(control_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .req_level(req_level),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .ack_level(ack_level),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err),
    .lane_busy((|lane_busy) | row_pending),
    .ingress_hold(ingress_hold),
    .dec_wr_valid(dec_wr_valid),
    .dec_wr_index(dec_wr_index),
    .dec_wr_data(dec_wr_data),
    .err_target(err_target),
    .free_lines(free_lines),
    .idle(idle),
    .dec_err_events(dec_err_events),
    .orphan_line_events(orphan_events),
    .noline_rwd_events(noline_events),
    .poison_events(poison_events)
  );

endmodule
