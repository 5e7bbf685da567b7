// Self-checking testbench of tresco_hdm
module tresco_hdm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hdm_pkg::*;
  import hdm_ref_model::*;
  import hdm_tb_env::*;

  // Runs and the review findings they cover (+test=NAME):
  //   R1  -> sustained_workload, backpressure (rows of four headers to one target)
  //   R2  -> decode (isolated headers in each slot after idle gaps, exact latency)
  //   R3  -> sustained_workload, lines (both bands read while two-line rows arrive)
  //   R4  -> tracker (allocate and release at every offset, stage 0 just before U)
  //   R5  -> decode (every way count and granularity, residues above bits 15 and 16)
  //   R6  -> core_reset, cfg_reset (reset swept over a register write)
  //   R7  -> backpressure (zero credits, reprogram the decoder that held rows hit)
  //   R8  -> lines (RwD count against line count, free count back to 256)
  //   R9  -> core_reset (reset at five phases of a cycle with traffic offered)
  //   R10 -> every run (latency of every header, exact when uncontended)
  //   C1  -> cfg_reset (cfg reset while a held decoder write waits)
  //   C2  -> core_reset (crossbar credits after a core reset)
  //   C3  -> lines (band full while the drain is paused, then resumed; a bank down to its last line)
  //   C4  -> tracker (allocate against a full target queue)
  //   D1  -> cfg_reset (reset swept over reads and writes)
  //   D2  -> core_reset, both_resets (credits outstanding at the reset)
  //   D3  -> lines (band full while the drain is paused)
  //   D4  -> tracker (snp_done does not wait for ungranted rows)
  //   D5  -> core_reset (reset swept over a read just after its acknowledge)
  //   D8  -> backpressure (row held in the ingress register at the decoder write)
  //   D9  -> tracker (a target that holds its crossbar entries until snp_done)
  // R11 is a timing finding and has no run.

  localparam int CORE_RESET_CYCLES = 24;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int REG_TIMEOUT = 3000;
  localparam real WATCHDOG_NS = 1_500_000.0;

  // clocks and resets
  real period_ns;
  real cfg_period_ns;
  real cfg_offset_ns;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  // link
  logic link_valid;
  logic link_ready;
  logic [3:0] link_hdr_valid;
  logic [319:0] link_hdr;
  logic [1:0] link_line_valid;
  logic [1023:0] link_line_data;
  logic [1:0] link_line_poison;

  // crossbar
  logic xbar0_valid;
  logic [79:0] xbar0_hdr;
  logic [2:0] xbar0_target;
  logic xbar0_dec_err;
  logic xbar0_bi_conflict;
  logic xbar0_line_valid;
  logic [511:0] xbar0_line_data;
  logic xbar0_line_poison;
  logic xbar0_credit;
  logic xbar1_valid;
  logic [79:0] xbar1_hdr;
  logic [2:0] xbar1_target;
  logic xbar1_dec_err;
  logic xbar1_bi_conflict;
  logic xbar1_line_valid;
  logic [511:0] xbar1_line_data;
  logic xbar1_line_poison;
  logic xbar1_credit;

  // snoop
  logic snp_valid;
  logic snp_ready;
  logic snp_alloc;
  logic [4:0] snp_entry;
  logic [45:0] snp_line;
  logic snp_done;

  // register port
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_err;

  // scan
  logic test_mode;
  logic scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  tresco_hdm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_hdr_valid(link_hdr_valid),
    .link_hdr(link_hdr),
    .link_line_valid(link_line_valid),
    .link_line_data(link_line_data),
    .link_line_poison(link_line_poison),
    .xbar0_valid(xbar0_valid),
    .xbar0_hdr(xbar0_hdr),
    .xbar0_target(xbar0_target),
    .xbar0_dec_err(xbar0_dec_err),
    .xbar0_bi_conflict(xbar0_bi_conflict),
    .xbar0_line_valid(xbar0_line_valid),
    .xbar0_line_data(xbar0_line_data),
    .xbar0_line_poison(xbar0_line_poison),
    .xbar0_credit(xbar0_credit),
    .xbar1_valid(xbar1_valid),
    .xbar1_hdr(xbar1_hdr),
    .xbar1_target(xbar1_target),
    .xbar1_dec_err(xbar1_dec_err),
    .xbar1_bi_conflict(xbar1_bi_conflict),
    .xbar1_line_valid(xbar1_line_valid),
    .xbar1_line_data(xbar1_line_data),
    .xbar1_line_poison(xbar1_line_poison),
    .xbar1_credit(xbar1_credit),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_alloc(snp_alloc),
    .snp_entry(snp_entry),
    .snp_line(snp_line),
    .snp_done(snp_done),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // bench state

  bench_env env = new();
  bit master_drops_req;
  int cfg_reset_count;
  realtime cfg_reset_time;
  realtime last_core_reset_fall;

  task automatic finish_bench();
    env.finish();
  endtask

  // ---------------------------------------------------------------------------------------------
  // clocks

  initial begin
    period_ns = 1.0;
    cfg_period_ns = 10.0;
    cfg_offset_ns = 3.37;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(cfg_offset_ns);
        forever begin
          #(cfg_period_ns / 2.0);
          cfg_clk = ~cfg_clk;
        end
      end
    join_none
  end

  initial begin
    #(WATCHDOG_NS);
    env.fail("watchdog: the run did not finish");
    finish_bench();
  end

  // ---------------------------------------------------------------------------------------------
  // core_clk sampling: everything read here is the value before the edge

  always @(posedge core_clk) begin
    env.cycle = env.cycle + 1;
    sample_core();
    env.link_offered = link_valid && !env.link_accepted;
    env.snoop_offered = snp_valid && !env.snoop_accepted;
    ->env.core_edge;
  end

  task automatic sample_core();
    bit valid[2];
    logic [2:0] target[2];

    if (!env.checks_on) return;

    if (!core_rst_n) begin
      if (link_ready || snp_ready || xbar0_valid || xbar1_valid || snp_done) begin
        env.fail("a core port is active while core_rst_n is low");
      end
      return;
    end

    // crossbar headers, judged before this edge's credit returns
    valid[0] = xbar0_valid;
    valid[1] = xbar1_valid;
    target[0] = xbar0_target;
    target[1] = xbar1_target;
    if (valid[0] && valid[1] && target[0] == target[1]) begin
      env.fail($sformatf("both crossbar ports carry target %0d in one cycle", target[0]));
    end
    if (valid[0]) begin
      env.receive(0, xbar0_hdr, xbar0_target, xbar0_dec_err, xbar0_bi_conflict, xbar0_line_valid,
              xbar0_line_data, xbar0_line_poison);
    end
    if (valid[1]) begin
      env.receive(1, xbar1_hdr, xbar1_target, xbar1_dec_err, xbar1_bi_conflict, xbar1_line_valid,
              xbar1_line_data, xbar1_line_poison);
    end
    if (xbar0_credit) env.xbar_held[0]--;
    if (xbar1_credit) env.xbar_held[1]--;

    // snoop
    if (snp_done) begin
      if (env.snoop_pending.size() == 0) begin
        env.fail("snp_done with no update outstanding");
      end else begin
        longint accepted;
        accepted = env.snoop_pending.pop_front();
        if (env.cycle - 1 - accepted > SNOOP_DONE_LIMIT) begin
          env.fail($sformatf("snp_done %0d cycles after its update was accepted", env.cycle - 1 - accepted));
        end
        if (env.cycle - 1 <= accepted) env.fail("snp_done in the cycle its update was accepted");
        env.tracker.done(env.cycle - 1);
      end
    end
    if (snp_valid && snp_ready) begin
      env.tracker.update(int'(snp_entry), snp_line, snp_alloc, env.cycle + 1);
      env.snoop_pending.push_back(env.cycle);
      void'(env.snoop_queue.pop_front());
      env.snoop_accepted = 1'b1;
      env.last_snoop_accept = env.cycle;
    end

    // link
    if (link_valid && link_ready) begin
      env.accept_row(env.link_queue.pop_front(), env.cycle);
      env.link_accepted = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // core_clk driving, a quarter cycle after the edge

  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    drive_core();
  end

  task automatic drive_core();
    row_t row;

    // link; an offer that was not taken may be withdrawn, with its data scrambled
    if (link_valid && !env.link_accepted && (!env.link_enable || env.chance(env.withdraw_percent))) begin
      link_valid = 1'b0;
      link_hdr = {10{env.rand32()}};
      link_line_data = {32{env.rand32()}};
      env.withdrawn_offers++;
    end else if (!(link_valid && !env.link_accepted)) begin
      env.link_accepted = 1'b0;
      if (env.link_queue.size() > 0 && env.link_enable && env.cycle + 1 >= env.link_earliest &&
          !env.chance(env.link_gap_percent)) begin
        row = env.link_queue[0];
        link_valid = 1'b1;
        link_hdr_valid = row.header_valid;
        link_hdr = row.headers;
        link_line_valid = row.line_valid;
        link_line_data = row.line_data;
        link_line_poison = row.poison;
      end else begin
        link_valid = 1'b0;
        link_hdr_valid = 4'(env.rand32());
        link_line_valid = 2'(env.rand32());
        link_line_poison = 2'(env.rand32());
      end
    end

    // snoop
    if (snp_valid && !env.snoop_accepted && env.chance(env.withdraw_percent)) begin
      snp_valid = 1'b0;
      snp_line = {2{env.rand32()}};
    end else if (!(snp_valid && !env.snoop_accepted)) begin
      env.snoop_accepted = 1'b0;
      if (env.snoop_queue.size() > 0 && env.cycle + 1 >= env.snoop_earliest) begin
        snp_valid = 1'b1;
        snp_alloc = env.snoop_queue[0].alloc;
        snp_entry = env.snoop_queue[0].entry;
        snp_line = env.snoop_queue[0].line;
      end else begin
        snp_valid = 1'b0;
      end
    end

    // crossbar credit returns, one a cycle per port
    xbar0_credit = 1'b0;
    xbar1_credit = 1'b0;
    if (core_rst_n) begin
      if (!env.xbar_withhold[0] && env.xbar_due[0].size() > 0 && env.xbar_due[0][0] <= env.cycle) begin
        void'(env.xbar_due[0].pop_front());
        xbar0_credit = 1'b1;
      end
      if (!env.xbar_withhold[1] && env.xbar_due[1].size() > 0 && env.xbar_due[1][0] <= env.cycle) begin
        void'(env.xbar_due[1].pop_front());
        xbar1_credit = 1'b1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  always @(negedge core_rst_n) begin
    if (env.checks_on) begin
      env.core_reset_state();
      last_core_reset_fall = $realtime;
      xbar0_credit = 1'b0;
      xbar1_credit = 1'b0;
      #(0.001);
      if (link_ready || snp_ready || xbar0_valid || xbar1_valid || snp_done) begin
        env.fail($sformatf("a core port did not fall when core_rst_n was asserted (link_ready %0d snp_ready %0d xbar valids %0d%0d snp_done %0d)",
                           link_ready, snp_ready, xbar0_valid, xbar1_valid, snp_done));
      end
    end
  end

  // link_ready and snp_ready within 4 cycles of the core reset ending; snp_ready may have
  // fallen again if updates were taken meanwhile
  always @(posedge core_rst_n) begin
    longint released;
    if (env.checks_on) begin
      released = env.cycle;
      repeat (5) @(posedge core_clk);
      if (core_rst_n && env.checks_on &&
          (!link_ready || (!snp_ready && env.last_snoop_accept <= released))) begin
        env.fail($sformatf("link_ready %0d snp_ready %0d four cycles after core_rst_n rose", link_ready,
                           snp_ready));
      end
    end
  end

  always @(negedge cfg_rst_n) begin
    if (env.checks_on) begin
      cfg_reset_count++;
      cfg_reset_time = $realtime;
      if (master_drops_req) reg_req = 1'b0;
      #(0.001);
      if (reg_ack) env.fail("reg_ack did not fall when cfg_rst_n was asserted");
    end
  end

  always @(posedge cfg_clk) begin
    if (env.checks_on && !cfg_rst_n && reg_ack && $realtime != cfg_reset_time) begin
      env.fail($sformatf("reg_ack high while cfg_rst_n is low (asserted at %0t)", cfg_reset_time));
    end
  end

  // assert at a phase of the core cycle, hold for a number of rising edges, release
  task automatic pulse_core_reset(real phase, int edges, real release_phase);
    @(posedge core_clk);
    #(phase * period_ns);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #(release_phase * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(real phase, int edges, real release_phase);
    @(posedge cfg_clk);
    #(phase * cfg_period_ns);
    cfg_rst_n = 1'b0;
    repeat (edges) @(posedge cfg_clk);
    #(release_phase * cfg_period_ns);
    cfg_rst_n = 1'b1;
  endtask

  // both resets from time zero; they start high so that the assertion is an edge
  task automatic reset_all();
    #(0.2);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    env.core_reset_state();
    fork
      // A netlist run starts its flops at random values. Where a reset synchronizer starts low, its output sees
      // no falling edge, so the port flops behind it clear only at their first clock edge and are judged after two.
      begin
        fork
          repeat (2) @(posedge core_clk);
          repeat (2) @(posedge cfg_clk);
        join
        env.checks_on = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(period_ns / 4.0);
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #(cfg_period_ns / 4.0);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // ---------------------------------------------------------------------------------------------
  // register master on cfg_clk

  // One process runs every access. The environment's tasks queue a request and wait for its
  // answer, so that a call stays small in the compiled bench.
  initial begin : register_master
    reg_request_t request;
    int start_resets;
    int start_core_resets;
    int previous_resets;
    int waited;
    bit aborted;

    previous_resets = 0;
    forever begin
      wait (env.reg_requests.size() > 0);
      request = env.reg_requests.pop_front();
      env.reg_answer_data[request.id] = '0;
      env.reg_answer_err[request.id] = 1'b0;
      env.reg_answer_completed[request.id] = 1'b0;
      while (!cfg_rst_n) @(posedge cfg_clk);
      @(posedge cfg_clk);
      #(cfg_period_ns / 4.0);
      start_resets = cfg_reset_count;
      start_core_resets = env.core_reset_count;
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.data;
      reg_req = 1'b1;

      // wait for the acknowledge, unless a cfg reset takes the request away
      waited = 0;
      aborted = 1'b0;
      forever begin
        @(posedge cfg_clk);
        if (master_drops_req && cfg_reset_count != start_resets) begin
          aborted = 1'b1;
          break;
        end
        if (reg_ack) break;
        waited++;
        if (waited > REG_TIMEOUT) begin
          env.fail($sformatf("no reg_ack for %s of 0x%03h", request.write ? "write" : "read",
                         request.address));
          finish_bench();
        end
      end

      if (!aborted) begin
        env.reg_answer_data[request.id] = reg_rdata;
        env.reg_answer_err[request.id] = reg_err;
        env.reg_answer_completed[request.id] = 1'b1;

        // Acknowledge within 6 cfg cycles, except for a decoder write and for the first access
        // after a cfg reset, which may wait while the core finishes a decoder write it had seen.
        // No read data with an error or a write, and an error once a core reset passed under
        // the request.
        if (waited > 6 && cfg_reset_count == start_resets && env.core_reset_count == start_core_resets &&
            previous_resets == start_resets &&
            !(request.write && register_model::decoder_of(request.address) >= 0)) begin
          env.fail($sformatf("reg_ack for 0x%03h came %0d cfg cycles after the request", request.address,
                             waited + 1));
        end
        if ((reg_err || request.write) && reg_rdata !== '0) begin
          env.fail($sformatf("reg_rdata %h with reg_err %0d on a %s of 0x%03h", reg_rdata, reg_err,
                             request.write ? "write" : "read", request.address));
        end
        if (env.core_reset_count != start_core_resets && $realtime > last_core_reset_fall + 4.5 * cfg_period_ns &&
            !reg_err) begin
          env.fail($sformatf("access to 0x%03h held across a core reset was acknowledged without reg_err",
                             request.address));
        end
        #(cfg_period_ns / 4.0);
        reg_req = 1'b0;
        waited = 0;
        forever begin
          @(posedge cfg_clk);
          if (!reg_ack) break;
          waited++;
          if (waited == 4 && cfg_reset_count == start_resets) begin
            env.fail($sformatf("reg_ack of 0x%03h stays high 4 cfg cycles after the request fell",
                               request.address));
          end
          if (waited > REG_TIMEOUT) begin
            env.fail($sformatf("reg_ack stays high after the request of 0x%03h fell", request.address));
            finish_bench();
          end
        end
      end
      previous_resets = start_resets;
      env.reg_served = request.id;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // run: regs

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] data;
    bit err;
    row_t orphans;
    longint start_rows;
    logic [9:0] unmapped[$];
    logic [3:0] reserved_iw[$];

    // reset values, the first read starting in the first cfg cycle after reset
    env.check_all_registers();

    // every RW register, unused bits written as ones
    env.reg_write_checked(REG_ERR_TARGET, 32'hffff_fffd);
    env.reg_check(REG_ERR_TARGET);
    for (int d = 0; d < NUM_DECODERS; d++) begin
      env.reg_write_checked(env.decoder_address(d, DEC_REG_BASE), env.rand32());
      env.reg_write_checked(env.decoder_address(d, DEC_REG_LIMIT), env.rand32());
      env.reg_write_checked(env.decoder_address(d, DEC_REG_TARGET_LO), env.rand32());
      env.reg_write_checked(env.decoder_address(d, DEC_REG_TARGET_HI), env.rand32());
      data = env.rand32();
      data[2:0] = 3'(env.rand_below(7));
      data[7:4] = iw_of_ways(d % 2 == 0 ? (1 << (d % 5)) : (3 << (d % 3)));
      data[8] = 1'b0;
      env.reg_write_checked(env.decoder_address(d, DEC_REG_CTRL), data);
    end
    env.check_all_registers();

    // reserved granularity and ways are refused
    reserved_iw = '{4'd5, 4'd6, 4'd7, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    foreach (reserved_iw[i]) begin
      env.reg_write_checked(env.decoder_address(i, DEC_REG_CTRL), {23'd0, 1'b1, reserved_iw[i], 1'b0, 3'd1});
    end
    env.reg_write_checked(env.decoder_address(1, DEC_REG_CTRL), {23'd0, 1'b1, IW_4, 1'b0, 3'd7});
    env.reg_write_checked(env.decoder_address(2, DEC_REG_CTRL), {23'd0, 1'b0, 4'd15, 1'b0, 3'd7});

    // unmapped addresses and decoders past the last
    unmapped = '{10'h008, 10'h009, 10'h0ff, 10'h0aa, 10'h105, 10'h106, 10'h107, 10'h17d,
                 10'h3ff, 10'h2f0};
    unmapped.push_back(env.decoder_address(NUM_DECODERS, DEC_REG_BASE));
    unmapped.push_back(env.decoder_address(NUM_DECODERS, DEC_REG_CTRL));
    foreach (unmapped[i]) begin
      if (register_model::mapped(unmapped[i])) continue;
      env.reg_check(unmapped[i]);
      env.reg_write_checked(unmapped[i], 32'hffff_ffff);
    end

    // read-only registers keep their values
    env.reg_write_checked(REG_ID, 32'h0);
    env.reg_write_checked(REG_CAPS, 32'h0);
    env.reg_write_checked(REG_STATUS, 32'h0);
    env.check_all_registers();

    // committed decoder: fields are kept, CTRL changes only the commit bit
    env.program_decoder(5, 24'h000500, 24'h0005ff, 3'd3, IW_6, env.random_targets(), 1'b1);
    env.reg_write_checked(env.decoder_address(5, DEC_REG_BASE), 32'h0000_0123);
    env.reg_write_checked(env.decoder_address(5, DEC_REG_LIMIT), 32'h0000_0124);
    env.reg_write_checked(env.decoder_address(5, DEC_REG_TARGET_LO), 32'h00ff_ffff);
    env.reg_write_checked(env.decoder_address(5, DEC_REG_TARGET_HI), 32'h0000_0000);
    env.reg_write_checked(env.decoder_address(5, DEC_REG_CTRL), {23'd0, 1'b1, IW_16, 1'b0, 3'd0});
    for (int r = 0; r < 5; r++) env.reg_check(env.decoder_address(5, 3'(r)));
    env.reg_write_checked(env.decoder_address(5, DEC_REG_CTRL), {23'd0, 1'b0, IW_2, 1'b0, 3'd5});
    for (int r = 0; r < 5; r++) env.reg_check(env.decoder_address(5, 3'(r)));
    env.reg_write_checked(env.decoder_address(5, DEC_REG_BASE), 32'h0000_0500);
    env.reg_write_checked(env.decoder_address(5, DEC_REG_CTRL), {23'd0, 1'b1, IW_6, 1'b0, 3'd3});
    for (int r = 0; r < 5; r++) env.reg_check(env.decoder_address(5, 3'(r)));

    // decode through the registers, and the counters
    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (env.regs.decoders[d].commit) env.reg_write_checked(env.decoder_address(d, DEC_REG_CTRL), '0);
    end
    env.setup_traffic_decoders();
    env.choose_hot_lines();
    env.reg_write_checked(REG_ERR_TARGET, 32'd6);
    env.default_traffic_settings();
    env.send_rows(200);
    env.wait_idle(20000, "regs traffic");
    env.check_idle_registers("regs traffic");

    // overlapping committed decoders are a decode error
    env.program_decoder(6, 24'h0002f0, 24'h00033f, 3'd0, IW_2, env.random_targets(), 1'b1);
    for (int i = 0; i < 40; i++) begin
      logic [45:0] lines[4];
      for (int k = 0; k < 4; k++) begin
        lines[k] = env.line_in(6, 0);
        lines[k][45:22] = 24'h0002e0 + 24'(env.rand_below(24'h70));
      end
      env.link_queue.push_back(env.traffic_row(lines, 4'(env.rand32()) | 4'b0001, 4'(env.rand32())));
    end
    env.wait_idle(20000, "regs overlap");
    env.check_idle_registers("regs overlap");

    // counters clear on any write
    env.reg_write_checked(REG_DEC_ERR_COUNT, 32'h0);
    env.reg_write_checked(REG_ORPHAN_LINE_COUNT, 32'h1234);
    env.reg_write_checked(REG_NOLINE_RWD_COUNT, 32'hffff_ffff);
    env.reg_write_checked(REG_POISON_COUNT, 32'h1);
    env.check_idle_registers("regs cleared");

    // STATUS while traffic flows, and decoder writes that hold the ingress
    env.send_rows(300);
    for (int i = 0; i < 6; i++) begin
      env.reg_read(REG_STATUS, value, err);
      if (err || value[8:0] > 9'd256) env.fail($sformatf("STATUS reads %h under traffic", value));
      env.program_decoder(8 + i, 24'hf00000 + 24'(i * 16), 24'hf00000 + 24'(i * 16 + 7),
                      3'(env.rand_below(7)), iw_of_ways(3), env.random_targets(), env.chance(50));
    end
    env.wait_idle(40000, "regs under traffic");
    env.check_idle_registers("regs under traffic");
    env.check_all_registers();

    // ORPHAN_LINE_COUNT saturates. Rows of two lines and no header count two a cycle, so
    // 32,768 rows reach 0x10000 and more rows must leave it at 0xFFFF.
    env.reg_write_checked(REG_ORPHAN_LINE_COUNT, 32'h0);
    orphans = env.empty_row();
    orphans.line_valid = 2'b11;
    start_rows = env.accepted_rows;
    fork
      for (int sent = 0; sent < 32768 + 100; sent++) begin
        while (env.link_queue.size() >= 8) @(posedge core_clk);
        env.link_queue.push_back(orphans);
        if (sent == 32700) begin
          env.wait_idle(2000, "regs counter near the top");
          env.reg_check(REG_ORPHAN_LINE_COUNT);
        end
      end

      // A row is taken every cycle, so the ingress always holds one and the block is never
      // idle, although none of these lines is written.
      begin
        while (env.accepted_rows < start_rows + 100) @(posedge core_clk);
        env.reg_read(REG_STATUS, value, err);
        if (err || value[16] || value[8:0] != 9'd256) begin
          env.fail($sformatf("STATUS reads %h while rows of lines without headers stream in (busy, 256 free lines expected)",
                             value));
        end
      end
    join
    env.wait_idle(2000, "regs counter saturated");
    env.reg_check(REG_ORPHAN_LINE_COUNT);
    env.link_queue.push_back(orphans);
    env.wait_idle(2000, "regs counter held");
    env.reg_read(REG_ORPHAN_LINE_COUNT, value, err);
    if (err || value != 32'h0000_ffff) env.fail($sformatf("ORPHAN_LINE_COUNT reads %h after saturation", value));
    env.reg_write_checked(REG_ORPHAN_LINE_COUNT, 32'h5a5a_0000);
    env.check_idle_registers("regs counter cleared");
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: decode

  task automatic test_decode();
    int combos[$];
    int first;
    int count;
    int ways[8];
    logic [45:0] lines[4];

    ways = '{1, 2, 4, 8, 16, 3, 6, 12};
    for (int w = 0; w < 8; w++) begin
      for (int g = 0; g < 7; g++) combos.push_back(w * 8 + g);
    end
    env.default_traffic_settings();

    // passes of disjoint decoders; decoder d covers part of HPA[51:47] = d
    first = 0;
    while (first < combos.size()) begin
      count = 0;
      for (int d = 0; d < NUM_DECODERS - 1 && first + count < combos.size(); d++) begin
        int w;
        int g;
        logic [23:0] base;
        w = combos[first + count] / 8;
        g = combos[first + count] % 8;
        base = (24'(d) << 19) | 24'(env.rand_below(24'h3ffff));
        env.program_decoder(d, base, base + 24'(env.rand_below(24'h3ffff)), 3'(g), iw_of_ways(ways[w]),
                        env.random_targets(), 1'b1);
        count++;
      end

      // one uncommitted decoder that must never hit
      env.program_decoder(NUM_DECODERS - 1, 24'hff0000, 24'hffffff, 3'd0, IW_1, env.random_targets(),
                      1'b0);
      env.reg_write_checked(REG_ERR_TARGET, 32'(env.rand_below(8)));

      for (int d = 0; d < count; d++) begin
        for (int i = 0; i < 12; i++) begin
          for (int k = 0; k < 4; k++) begin
            case (env.rand_below(10))
              0: lines[k] = env.line_in(d, 0);
              1: lines[k] = env.line_in(d, int'(env.regs.decoders[d].limit - env.regs.decoders[d].base));
              2: lines[k] = env.line_in(d, int'(env.regs.decoders[d].limit - env.regs.decoders[d].base) + 1);
              3: lines[k] = env.line_in(NUM_DECODERS - 1, env.rand_below(24'hffff));
              default: lines[k] = env.random_line_in(d);
            endcase
            if (env.rand_below(10) == 4) begin
              lines[k] = env.line_in(d, 0);
              lines[k][45:22] = env.regs.decoders[d].base - 24'd1;
            end
          end
          env.link_queue.push_back(env.traffic_row(lines, 4'(env.rand32()) | 4'(1 << (i % 4)), 4'(env.rand32())));
        end
      end
      env.wait_idle(20000, "decode pass");
      first += count;
    end
    env.check_idle_registers("decode passes");

    // one decoder over the whole address space, the cases that need residues above bit 15
    for (int i = 0; i < NUM_DECODERS; i++) begin
      if (env.regs.decoders[i].commit) env.reg_write_checked(env.decoder_address(i, DEC_REG_CTRL), '0);
    end
    for (int c = 0; c < 6; c++) begin
      int cases_ways[6];
      int cases_ig[6];
      cases_ways = '{12, 6, 12, 3, 16, 8};
      cases_ig = '{6, 6, 5, 6, 6, 0};
      env.program_decoder(0, 24'h000000, 24'hffffff, 3'(cases_ig[c]), iw_of_ways(cases_ways[c]),
                      env.random_targets(), 1'b1);
      for (int i = 0; i < 48; i++) begin
        for (int k = 0; k < 4; k++) lines[k] = {env.rand32(), env.rand32()};
        env.link_queue.push_back(env.traffic_row(lines, 4'(env.rand32()) | 4'b0001, 4'(env.rand32())));
      end
      env.wait_idle(20000, "decode whole range");
    end

    // isolated headers in each slot after idle gaps: exact latency
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 3; i++) begin
        row_t row;
        row = env.empty_row();
        env.put_header(row, k, env.make_header(i == 1, {env.rand32(), env.rand32()}));
        if (i == 1) env.put_line(row, 0, 1'b0);
        env.link_queue.push_back(row);
        env.wait_idle(2000, "decode isolated");
        env.wait_cycles(20 + 7 * i);
      end
    end
    env.check_idle_registers("decode end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: tracker

  // one header to a line at edge at, a snoop update at edge at + offset
  task automatic race(logic [45:0] line, logic [45:0] update_line, int offset, bit alloc, int entry,
                      int slots);
    row_t row;
    longint at;
    snoop_t update;

    at = env.cycle + 20;
    row = env.empty_row();
    for (int k = 0; k < 4; k++) begin
      if (slots[k]) begin
        env.put_header(row, k, env.make_header(1'b0, k == 0 ? line : k == 1 ? update_line : env.random_line_in(k)));
      end
    end
    env.link_earliest = at;
    env.link_queue.push_back(row);
    update.alloc = alloc;
    update.entry = 5'(entry);
    update.line = update_line;
    env.snoop_earliest = at + longint'(offset);
    env.snoop_queue.push_back(update);
    env.wait_idle(2000, "tracker race");
    if (env.last_accept != at || env.last_snoop_accept != at + longint'(offset)) begin
      env.fail($sformatf("race setup missed: header at %0d (wanted %0d), update at %0d (wanted %0d)",
                     env.last_accept, at, env.last_snoop_accept, at + offset));
    end
    env.link_earliest = 0;
    env.snoop_earliest = 0;
  endtask

  task automatic snoop_now(bit alloc, int entry, logic [45:0] line);
    snoop_t update;
    update.alloc = alloc;
    update.entry = 5'(entry);
    update.line = line;
    env.snoop_queue.push_back(update);
    while (env.snoop_queue.size() > 0 || snp_valid || env.snoop_pending.size() > 0) @(posedge core_clk);
  endtask

  task automatic test_tracker();
    logic [45:0] line;
    logic [45:0] other;
    int done_wait;
    logic [45:0] lines[4];

    env.setup_traffic_decoders();
    env.choose_hot_lines();
    env.default_traffic_settings();

    // allocate and release raced against one header at every offset, then a full row
    for (int slots = 1; slots <= 15; slots += 14) begin
      for (int offset = -10; offset <= 8; offset++) begin
        line = env.random_line_in(0);
        race(line, line, offset, 1'b1, 3, slots);
        snoop_now(1'b0, 3, line);
      end
      for (int offset = -10; offset <= 8; offset++) begin
        line = env.random_line_in(1);
        snoop_now(1'b1, 7, line);
        race(line, line, offset, 1'b0, 7, slots);
      end

      // an allocate that moves an entry to another line, the header on the old line
      for (int offset = -6; offset <= 4; offset++) begin
        line = env.random_line_in(2);
        snoop_now(1'b1, 9, line);
        other = env.random_line_in(3);
        race(line, other, offset, 1'b1, 9, slots);
        snoop_now(1'b0, 9, other);
      end
    end

    // snp_done against granted rows that still wait for the queue write port: four rows of
    // four headers to one target, the allocate after the last grant, its line in the last slot
    for (int offset = 7; offset <= 12; offset++) begin
      longint at;
      at = env.cycle + 20;
      env.link_earliest = at;
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 4; k++) begin
          lines[k] = env.line_in(0, 0);
          lines[k][4:2] = 3'(offset);
        end
        env.link_queue.push_back(env.traffic_row(lines, 4'b1111, 4'b0000));
      end
      line = lines[3];
      env.snoop_earliest = at + longint'(offset);
      env.snoop_queue.push_back('{1'b1, 5'd21, line});
      env.wait_idle(2000, "done against the window");
      snoop_now(1'b0, 21, line);
      env.link_earliest = 0;
      env.snoop_earliest = 0;
    end

    // C4: allocate against a target whose queue is full and whose head row waits for a credit
    env.reg_write_checked(REG_ERR_TARGET, 32'd5);
    env.xbar_withhold[0] = 1'b1;
    env.xbar_withhold[1] = 1'b1;
    // 32 headers fill the crossbar, 32 the queue of target 3, and the next row waits
    for (int i = 0; i < 2 * QUEUE_DEPTH; i++) begin
      row_t row;
      row = env.empty_row();
      line = env.line_in(0, 0);
      line[4:2] = 3'd3;
      env.put_header(row, 0, env.make_header(1'b0, line));
      env.link_queue.push_back(row);
    end
    line = env.line_in(0, 0);
    line[4:2] = 3'd3;
    for (int k = 0; k < 4; k++) lines[k] = k == 0 ? line : env.line_in(2, 0);
    env.link_queue.push_back(env.traffic_row(lines, 4'b0011, 4'b0000));
    env.send_rows(20);
    env.wait_cycles(300);
    if (link_ready) env.fail("C4: link_ready still high with every queue path blocked");
    env.snoop_queue.push_back('{1'b1, 5'd17, line});
    done_wait = 0;
    while (env.snoop_queue.size() > 0 || snp_valid || env.snoop_pending.size() > 0) begin
      @(posedge core_clk);
      done_wait++;
      if (done_wait > 100) begin
        env.fail("C4: snp_done waits for crossbar credits");
        break;
      end
    end
    env.wait_cycles(200);
    env.xbar_withhold[0] = 1'b0;
    env.xbar_withhold[1] = 1'b0;
    env.wait_idle(20000, "tracker C4");
    snoop_now(1'b0, 17, line);

    // D9: a target that takes no more requests until its back-invalidate is answered keeps
    // its entries in both crossbar ports, which stalls every other target as well
    env.blocked_target = 2;
    env.send_rows(300);
    env.wait_cycles(400);
    line = env.line_in(0, 0);
    line[4:2] = 3'd2;
    snoop_now(1'b1, 30, line);
    env.unblock();
    env.wait_idle(40000, "tracker D9");
    snoop_now(1'b0, 30, line);

    // random traffic against random updates, with stalls
    for (int phase = 0; phase < 6; phase++) begin
      env.link_gap_percent = 10 * phase;
      for (int p = 0; p < 2; p++) env.set_credit_delay(p, 1, 4 + 10 * phase);
      fork
        env.send_rows(300);
        begin
          for (int i = 0; i < 150; i++) begin
            env.snoop_queue.push_back(env.random_snoop());
            env.wait_cycles(int'(env.rand_below(6)));
          end
        end
        begin
          env.wait_cycles(200);
          env.xbar_withhold[phase % 2] = 1'b1;
          env.wait_cycles(150);
          env.xbar_withhold[phase % 2] = 1'b0;
        end
      join
      env.wait_idle(40000, "tracker random");
    end
    env.check_idle_registers("tracker end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: backpressure

  task automatic test_backpressure();
    int busy_cycles;
    logic [45:0] lines[4];
    logic [45:0] first_line;
    longint start;

    env.setup_traffic_decoders();
    env.choose_hot_lines();
    env.default_traffic_settings();

    // one port without credits, then the other
    for (int port = 0; port < 2; port++) begin
      env.xbar_withhold[port] = 1'b1;
      env.send_rows(400);
      env.wait_cycles(100);
      start = env.delivered_headers;
      while (env.link_queue.size() > 0) @(posedge core_clk);
      env.wait_cycles(100);
      if (env.delivered_headers == start) env.fail($sformatf("nothing drains with port %0d blocked", port));
      env.xbar_withhold[port] = 1'b0;
      env.wait_idle(20000, "one port blocked");
    end

    // both ports blocked: queues fill and link_ready falls
    env.xbar_withhold[0] = 1'b1;
    env.xbar_withhold[1] = 1'b1;
    env.send_rows(400);
    env.wait_cycles(1000);
    busy_cycles = 0;
    repeat (200) begin
      @(posedge core_clk);
      if (link_ready) busy_cycles++;
    end
    if (busy_cycles > 0) env.fail("link_ready rises with both crossbar ports blocked");
    if (env.in_flight > 32 + 256 + 16 * 4 + 8 + 24) env.fail($sformatf("%0d headers held with both ports blocked", env.in_flight));
    env.xbar_withhold[0] = 1'b0;
    env.wait_cycles(300);
    env.xbar_withhold[1] = 1'b0;
    env.wait_idle(40000, "both ports blocked");

    // rows of four headers to one target, every target in turn (window never overflows)
    for (int p = 0; p < 2; p++) env.set_credit_delay(p, 1, 2);
    for (int i = 0; i < 400; i++) begin
      first_line = env.line_in(0, 0);
      first_line[4:0] = 5'(i % 8) << 2;
      for (int k = 0; k < 4; k++) lines[k] = first_line | 46'(k);
      env.link_queue.push_back(env.traffic_row(lines, 4'b1111, 4'(env.rand32())));
    end
    env.wait_idle(20000, "one target rows");

    // random credit delays and link gaps
    for (int phase = 0; phase < 4; phase++) begin
      env.link_gap_percent = 15 * phase;
      env.set_credit_delay(0, 1 + 8 * phase, 2 + 20 * phase);
      env.set_credit_delay(1, 0, 40 - 10 * phase);
      env.send_rows(300);
      env.wait_idle(40000, "random credits");
    end
    env.default_traffic_settings();
    env.check_idle_registers("backpressure");

    // R7 and D8: rows held with zero credits while the decoder they hit is uncommitted,
    // rewritten and committed. In rounds 0 to 3 only slot k is used and 70 rows to one target
    // stop in the lanes with the ingress empty, 64 being granted. In round 4 the link keeps
    // offering, so a row also waits in the ingress register, and the offer is withdrawn.
    for (int round = 0; round < 5; round++) begin
      int served;
      env.xbar_withhold[0] = 1'b1;
      env.xbar_withhold[1] = 1'b1;
      for (int i = 0; i < (round < 4 ? 70 : 120); i++) begin
        for (int k = 0; k < 4; k++) lines[k] = env.line_to_target(3, 3'(round + 1));
        env.link_queue.push_back(env.traffic_row(lines, round < 4 ? 4'(1 << round) : 4'b1111,
                                                 4'(env.rand32())));
      end
      env.wait_cycles(500);
      if (round == 4 && link_ready) env.fail("R7: link_ready high with the lanes stalled");
      env.link_enable = 1'b0;
      env.wait_cycles(2);

      served = env.reg_served;
      fork
        env.program_decoder(3, 24'h000300, 24'h0003ff, 3'(env.rand_below(7)),
                            iw_of_ways(round % 2 == 0 ? 6 : 16), env.random_targets(), 1'b1);
        begin
          env.wait_cycles(600);
          if (env.reg_served != served) begin
            env.fail("R7: a decoder write was acknowledged while held rows sat in the lanes");
          end
          env.xbar_withhold[0] = 1'b0;
          env.xbar_withhold[1] = 1'b0;
        end
      join
      env.link_enable = 1'b1;
      env.wait_idle(40000, "R7 held rows");
    end
    env.check_idle_registers("backpressure end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: lines

  task automatic test_lines();
    row_t row;
    int kind;
    int low_cycles;
    logic [31:0] value;
    bit err;

    env.setup_traffic_decoders();
    env.choose_hot_lines();
    env.default_traffic_settings();

    // rows whose RwD count differs from their line count
    for (int i = 0; i < 400; i++) begin
      row = env.empty_row();
      kind = i % 8;
      case (kind)
        0: begin  // 1 RwD, 2 lines
          env.put_header(row, 1, env.make_header(1'b1, env.random_line_in(0)));
          env.put_header(row, 2, env.make_header(1'b0, env.random_line_in(1)));
          env.put_line(row, 0, 1'b0);
          env.put_line(row, 1, 1'b1);
        end
        1: begin  // 3 RwD, 2 lines
          env.put_header(row, 0, env.make_header(1'b1, env.random_line_in(0)));
          env.put_header(row, 2, env.make_header(1'b1, env.random_line_in(3)));
          env.put_header(row, 3, env.make_header(1'b1, env.random_line_in(4)));
          env.put_line(row, 0, 1'b0);
          env.put_line(row, 1, 1'b0);
        end
        2: begin  // 2 RwD, line 0 only
          env.put_header(row, 1, env.make_header(1'b1, env.random_line_in(1)));
          env.put_header(row, 3, env.make_header(1'b1, env.random_line_in(2)));
          env.put_line(row, 0, 1'b1);
        end
        3: begin  // 2 RwD, line 1 only
          env.put_header(row, 0, env.make_header(1'b1, env.random_line_in(1)));
          env.put_header(row, 2, env.make_header(1'b1, env.random_line_in(0)));
          env.put_line(row, 1, 1'b0);
        end
        4: begin  // no RwD, two lines
          env.put_header(row, 0, env.make_header(1'b0, env.random_line_in(4)));
          env.put_line(row, 0, 1'b0);
          env.put_line(row, 1, 1'b0);
        end
        5: begin  // no header at all, one line
          env.put_line(row, i % 2, 1'b0);
        end
        6: begin  // 4 RwD, 2 lines
          for (int k = 0; k < 4; k++) env.put_header(row, k, env.make_header(1'b1, env.random_line_in(k)));
          env.put_line(row, 0, 1'b0);
          env.put_line(row, 1, 1'b0);
        end
        default: begin  // 2 RwD, no lines
          env.put_header(row, 0, env.make_header(1'b1, env.random_line_in(0)));
          env.put_header(row, 1, env.make_header(1'b1, env.random_line_in(3)));
        end
      endcase
      env.link_queue.push_back(row);
    end
    env.wait_idle(40000, "lines mixed");
    env.check_idle_registers("lines mixed");

    // C3: bands fill while the drain is paused, then the drain resumes under new rows
    for (int shape = 0; shape < 3; shape++) begin
      env.xbar_withhold[0] = 1'b1;
      env.xbar_withhold[1] = 1'b1;
      for (int i = 0; i < 400; i++) begin
        logic [45:0] lines[4];

        // consecutive granules of decoder 0 so that every target queue fills evenly
        for (int k = 0; k < 4; k++) begin
          lines[k] = env.line_in(0, 0);
          lines[k][4:2] = 3'(i);
          lines[k][1:0] = 2'(k);
        end
        case (shape)
          0: row = env.traffic_row(lines, 4'b0011, 4'b0011);
          1: row = env.traffic_row(lines, 4'b0001, 4'b0001);
          default: row = env.traffic_row(lines, 4'b1010, 4'b1000);
        endcase
        env.link_queue.push_back(row);
      end
      low_cycles = 0;
      for (int waited = 0; low_cycles < 300; waited++) begin
        @(posedge core_clk);
        low_cycles = link_ready ? 0 : low_cycles + 1;
        if (waited > 20000) begin
          env.fail("C3: link_ready never stays low with the drain paused");
          break;
        end
      end
      if (env.lines_held == 0) env.fail("C3: no lines held with the drain paused");
      $display("C3 shape %0d: %0d lines and %0d headers held when link_ready fell", shape,
               env.lines_held, env.in_flight);
      env.xbar_withhold[0] = 1'b0;
      env.wait_cycles(40);
      env.xbar_withhold[1] = 1'b0;
      env.wait_idle(40000, "lines C3");
    end

    // Buffer filled with nothing read. Req headers use up the crossbar credits first, so every
    // line then goes to the roomier bank of its band and both bands hold the same lines.
    // link_ready stays low only once a bank is below 3 free lines, so with the banks of a band
    // filled evenly (within 2 of each other) STATUS may show at most 2 x (2 + 4) free lines.
    env.xbar_withhold[0] = 1'b1;
    env.xbar_withhold[1] = 1'b1;
    for (int i = 0; i < 2 * XBAR_CREDITS / 4; i++) begin
      logic [45:0] lines[4];
      for (int k = 0; k < 4; k++) begin
        lines[k] = env.line_in(0, 0);
        lines[k][4:2] = 3'(i + 2 * k);
      end
      env.link_queue.push_back(env.traffic_row(lines, 4'b1111, 4'b0000));
    end
    while (env.xbar_held[0] + env.xbar_held[1] < 2 * XBAR_CREDITS) @(posedge core_clk);
    for (int i = 0; i < 160; i++) begin
      logic [45:0] lines[4];
      for (int k = 0; k < 4; k++) begin
        lines[k] = env.line_in(0, 0);
        lines[k][4:2] = 3'(i + 4 * k);
      end
      env.link_queue.push_back(env.traffic_row(lines, 4'b0011, 4'b0011));
    end
    low_cycles = 0;
    for (int waited = 0; low_cycles < 100; waited++) begin
      @(posedge core_clk);
      low_cycles = link_ready ? 0 : low_cycles + 1;
      if (waited > 20000) begin
        env.fail("even fill: link_ready never stays low with nothing read");
        break;
      end
    end
    env.reg_read(REG_STATUS, value, err);
    $display("even fill: STATUS shows %0d free lines, %0d lines held", value[8:0], env.lines_held);
    if (err || value[8:0] > 9'd12) begin
      env.fail($sformatf("even fill: STATUS reads %h with link_ready low and nothing read (at most 12 free lines expected)",
                         value));
    end
    env.xbar_withhold[0] = 1'b0;
    env.xbar_withhold[1] = 1'b0;
    env.wait_idle(40000, "lines even fill");

    // A bank down to its last line. While one port drains alone, every write goes to the bank
    // that is not being read, so rows taken in the cycles before link_ready falls can use up
    // the other bank. Rows of two lines to targets i and i + 4 fill both bands first.
    env.xbar_withhold[0] = 1'b1;
    env.xbar_withhold[1] = 1'b1;
    for (int p = 0; p < 2; p++) env.set_credit_delay(p, 1, 1);
    for (int i = 0; i < 500; i++) begin
      logic [45:0] lines[4];
      for (int k = 0; k < 4; k++) begin
        lines[k] = env.line_in(0, 0);
        lines[k][4:2] = 3'(i + 4 * k);
      end
      env.link_queue.push_back(env.traffic_row(lines, 4'b0011, 4'b0011));
    end
    low_cycles = 0;
    for (int waited = 0; low_cycles < 100; waited++) begin
      @(posedge core_clk);
      low_cycles = link_ready ? 0 : low_cycles + 1;
      if (waited > 20000) begin
        env.fail("last line: link_ready never stays low with the drain paused");
        break;
      end
    end
    $display("last line: %0d lines held when link_ready fell", env.lines_held);
    env.xbar_withhold[0] = 1'b0;
    env.wait_cycles(400);
    env.xbar_withhold[1] = 1'b0;
    env.default_traffic_settings();
    env.wait_idle(40000, "lines last line");
    env.check_idle_registers("lines last line");

    // both bands read every cycle while two-line rows arrive
    for (int p = 0; p < 2; p++) env.set_credit_delay(p, 1, 1);
    for (int i = 0; i < 600; i++) begin
      logic [45:0] lines[4];
      for (int k = 0; k < 4; k++) lines[k] = env.random_line_in(0);
      env.link_queue.push_back(env.traffic_row(lines, 4'b0011, 4'b0011));
    end
    env.wait_idle(40000, "lines both bands");
    env.check_idle_registers("lines end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: core_reset

  task automatic test_core_reset();
    int core_errors;
    real phases[5];
    logic [31:0] value;
    bit err;
    bit completed;
    bit fresh_err;
    logic [31:0] fresh_value;
    logic [45:0] line;
    logic [45:0] lines[4];

    phases = '{0.1, 0.3, 0.5, 0.7, 0.9};
    env.default_traffic_settings();

    // mid-traffic, at five phases, with a snoop, a row and a register read in the first cycle after
    foreach (phases[i]) begin
      env.setup_traffic_decoders();
      env.choose_hot_lines();
      env.send_rows(200);
      fork
        begin
          for (int u = 0; u < 30; u++) begin
            env.snoop_queue.push_back(env.random_snoop());
            env.wait_cycles(int'(env.rand_below(4)));
          end
        end
        begin
          env.wait_cycles(40 + int'(env.rand_below(60)));
          pulse_core_reset(phases[i], CORE_RESET_CYCLES, phases[4 - i]);
        end
      join
      fork
        begin
          env.reg_read(REG_ID, fresh_value, fresh_err);
          if (fresh_err || fresh_value != ID_VALUE) env.fail("first read after core reset failed");
        end
        begin
          line = env.hot_lines[0];
          env.snoop_queue.push_front('{1'b1, 5'd1, line});
        end
      join
      env.wait_idle(40000, "core reset mid-traffic");
      env.check_all_registers();
      env.check_idle_registers("after core reset");
    end

    // reset swept over a register access; the core must not perform it after its reset, and a
    // read answered without an error carries the value from before the reset
    core_errors = 0;
    for (int step = 0; step < 120; step++) begin
      logic [9:0] address;
      logic [31:0] data;
      bit write;
      real offset;
      write = 1'b1;
      case (step % 4)
        0: begin
          env.program_decoder(0, 24'h000010, 24'h000020, 3'd0, IW_2, env.random_targets(), 1'b0);
          address = env.decoder_address(0, DEC_REG_CTRL);
          data = {23'd0, 1'b1, IW_2, 1'b0, 3'd0};
        end
        1: begin
          env.program_decoder(0, 24'h000010, 24'h000020, 3'd0, IW_2, env.random_targets(), 1'b0);
          address = env.decoder_address(0, DEC_REG_BASE);
          data = 32'h0000_0011;
        end
        2: begin
          address = REG_ERR_TARGET;
          data = 32'd5;
        end
        default: begin
          env.reg_write_checked(REG_ERR_TARGET, 32'd3);
          address = REG_ERR_TARGET;
          data = '0;
          write = 1'b0;
        end
      endcase
      offset = 0.1 + 2.7 * (step / 4);
      fork
        begin
          env.reg_access(write, address, data, value, err, completed);
          if (!completed) env.fail("core reset sweep: the access never completed");
          if (!write && !err && value != 32'd3) begin
            env.fail($sformatf("core reset sweep %0d: read answered %h without an error", step, value));
          end
          if (err) core_errors++;
        end
        begin
          @(posedge reg_req);
          #(offset);
          core_rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          #(period_ns * 0.4);
          core_rst_n = 1'b1;
        end
      join

      // decoders and ERR_TARGET are cleared by the reset whether or not the write landed first
      env.reg_check(env.decoder_address(0, DEC_REG_CTRL));
      env.reg_check(env.decoder_address(0, DEC_REG_BASE));
      env.reg_check(REG_ERR_TARGET);
    end
    $display("core reset sweep: %0d of 120 accesses answered with reg_err", core_errors);

    // C2: crossbar credits after a core reset, with held entries and returns in flight
    for (int round = 0; round < 3; round++) begin
      env.setup_traffic_decoders();
      env.choose_hot_lines();
      env.set_credit_delay(0, 30, 60);
      env.set_credit_delay(1, 5, 80);
      env.xbar_withhold[round % 2] = round == 2;
      env.send_rows(200);
      env.wait_cycles(150 + 40 * round);
      pulse_core_reset(0.35, CORE_RESET_CYCLES, 0.6);

      // both sides start again from 16: with no returns each port takes exactly 16 headers
      env.default_traffic_settings();
      env.xbar_withhold[0] = 1'b1;
      env.xbar_withhold[1] = 1'b1;
      env.send_rows(60);
      env.wait_cycles(300);
      if (env.xbar_held[0] != XBAR_CREDITS || env.xbar_held[1] != XBAR_CREDITS) begin
        env.fail($sformatf("C2: ports took %0d and %0d headers after the core reset, not %0d each",
                           env.xbar_held[0], env.xbar_held[1], XBAR_CREDITS));
      end
      env.xbar_withhold[0] = 1'b0;
      env.xbar_withhold[1] = 1'b0;
      for (int p = 0; p < 2; p++) env.set_credit_delay(p, 0, 2);
      env.send_rows(300);
      env.wait_idle(40000, "C2 after core reset");
      env.check_idle_registers("C2");
    end

    // outstanding snoop updates die with the reset
    env.setup_traffic_decoders();
    env.choose_hot_lines();
    for (int p = 0; p < 2; p++) env.xbar_withhold[p] = 1'b1;
    env.send_rows(100);
    env.wait_cycles(200);
    for (int u = 0; u < 6; u++) env.snoop_queue.push_back(env.random_snoop());
    env.wait_cycles(2);
    pulse_core_reset(0.55, CORE_RESET_CYCLES, 0.1);
    env.default_traffic_settings();
    env.wait_idle(20000, "snoops across core reset");
    env.setup_traffic_decoders();
    line = env.random_line_in(0);
    snoop_now(1'b1, 4, line);
    for (int k = 0; k < 4; k++) lines[k] = line;
    env.link_queue.push_back(env.traffic_row(lines, 4'b1111, 4'b0000));
    env.wait_idle(2000, "flag after core reset");

    // Each decoder in turn is committed by the last decoder write before a core reset. A row
    // to its range must hit it in every lane before the reset and miss every decoder after it.
    pulse_core_reset(0.5, CORE_RESET_CYCLES, 0.5);
    for (int d = 0; d < NUM_DECODERS; d++) begin
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 0) begin
          env.reg_write_checked(env.decoder_address(d, DEC_REG_CTRL), {23'd0, 1'b1, IW_1, 1'b0, 3'd0});
        end else begin
          pulse_core_reset(0.5, CORE_RESET_CYCLES, 0.5);
        end
        for (int k = 0; k < 4; k++) lines[k] = {24'h000000, 22'(env.rand32())};
        env.link_queue.push_back(env.traffic_row(lines, 4'b1111, 4'b0000));
        env.wait_idle(2000, "decoders after core reset");
      end
    end
    env.check_idle_registers("core reset end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: cfg_reset

  task automatic test_cfg_reset();
    int cfg_outcomes[3];
    logic [31:0] value;
    logic [31:0] again;
    bit err;
    bit completed;
    bit acknowledged;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [9:0] address;
    logic [45:0] lines[4];

    env.setup_traffic_decoders();
    env.choose_hot_lines();
    env.default_traffic_settings();

    // mid-traffic: nothing in the core domain may notice
    for (int i = 0; i < 5; i++) begin
      env.send_rows(150);
      fork
        begin
          for (int u = 0; u < 20; u++) begin
            env.snoop_queue.push_back(env.random_snoop());
            env.wait_cycles(int'(env.rand_below(5)));
          end
        end
        begin
          env.wait_cycles(30 + int'(env.rand_below(50)));
          pulse_cfg_reset(0.1 + 0.2 * i, CFG_RESET_CYCLES, 0.9 - 0.2 * i);
          env.reg_read(REG_ID, value, err);
          if (err || value != ID_VALUE) env.fail("first read after cfg reset failed");
        end
      join
      env.wait_idle(40000, "cfg reset mid-traffic");
    end
    env.check_all_registers();

    // reset swept over an access; the master drops its request or holds it across the reset
    cfg_outcomes = '{0, 0, 0};
    for (int step = 0; step < 120; step++) begin
      real offset;
      bit write;
      write = step % 4 != 3;
      case (step % 4)
        0: address = REG_ERR_TARGET;
        1: address = env.decoder_address(1, DEC_REG_BASE);
        2: address = env.decoder_address(9, DEC_REG_TARGET_LO);
        default: address = env.decoder_address(1, DEC_REG_LIMIT);
      endcase
      if (address != REG_ERR_TARGET && env.regs.decoders[register_model::decoder_of(address)].commit) begin
        env.reg_write_checked(env.decoder_address(register_model::decoder_of(address), DEC_REG_CTRL), '0);
      end
      old_value = env.regs.read(address, 9'd256, 1'b1);
      if (!write) begin
        new_value = old_value;
      end else if (address == REG_ERR_TARGET) begin
        new_value = {29'd0, old_value[2:0] + 3'd1};
      end else begin
        new_value = {8'd0, old_value[23:0] ^ 24'(env.rand32())};
      end
      master_drops_req = step % 5 != 4;
      offset = 0.1 + 2.7 * (step / 4);
      acknowledged = 1'b0;
      fork
        begin
          env.reg_access(write, address, new_value, value, err, completed);
          acknowledged = completed;
          if (completed && (err || (!write && value !== old_value))) begin
            env.fail($sformatf("cfg reset sweep %0d: access to 0x%03h answered %h err %0d", step,
                               address, value, err));
          end
        end
        begin
          @(posedge reg_req);
          #(offset);
          if (reg_ack) acknowledged = 1'b1;
          cfg_rst_n = 1'b0;
          repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
          #(cfg_period_ns * 0.05);
          cfg_rst_n = 1'b1;
        end
      join
      master_drops_req = 1'b1;

      // the first access starts in the first cfg cycle after the reset
      env.reg_read(address, value, err);
      env.reg_read(address, again, err);
      if (err || value !== again || (value !== old_value && value !== new_value)) begin
        env.fail($sformatf("cfg reset sweep %0d: 0x%03h reads %h then %h (old %h, new %h)", step,
                       address, value, again, old_value, new_value));
      end else if (acknowledged && value !== new_value) begin
        env.fail($sformatf("cfg reset sweep %0d: write to 0x%03h was acknowledged but not performed",
                       step, address));
      end
      if (write) cfg_outcomes[acknowledged ? 2 : value === new_value ? 1 : 0]++;
      if (value === new_value) env.regs.write(address, new_value);
    end
    $display("cfg reset sweep: %0d writes lost, %0d performed without acknowledge, %0d acknowledged",
             cfg_outcomes[0], cfg_outcomes[1], cfg_outcomes[2]);

    // C1: a decoder write waits for held rows; a cfg reset; a read must not take its ack. The
    // rounds move the moment the core takes the read against the cfg clock.
    for (int round = 0; round < 4; round++) begin
      env.xbar_withhold[0] = 1'b1;
      env.xbar_withhold[1] = 1'b1;
      for (int i = 0; i < 120; i++) begin
        for (int k = 0; k < 4; k++) lines[k] = env.random_line_in(int'(env.rand_below(3)));
        env.link_queue.push_back(env.traffic_row(lines, 4'(env.rand32()) | 4'b0001, 4'(env.rand32())));
      end
      while (env.link_queue.size() > 0 && link_ready) @(posedge core_clk);
      env.wait_cycles(300);
      address = env.decoder_address(10 + round % 2, round < 2 ? DEC_REG_LIMIT : DEC_REG_TARGET_HI);
      new_value = {8'd0, 24'(env.rand32())};
      fork
        begin
          env.reg_access(1'b1, address, new_value, value, err, completed);
          if (completed) env.fail("C1: the held decoder write was acknowledged while rows sat in the lanes");
        end
        begin
          env.wait_cycles(150);
          pulse_cfg_reset(0.3, CFG_RESET_CYCLES, 0.05);
        end
      join
      fork
        begin
          env.reg_read(address, value, err);
          if (err || value !== new_value) begin
            env.fail($sformatf("C1: read after cfg reset gave %h err %0d, expected %h (the write the core saw)",
                               value, err, new_value));
          end
          env.regs.write(address, new_value);
        end
        begin
          env.wait_cycles(400 + 7 * round);
          env.xbar_withhold[0] = 1'b0;
          env.xbar_withhold[1] = 1'b0;
        end
      join
      env.wait_idle(40000, "C1");
      env.reg_check(address);
    end
    env.check_all_registers();
    env.check_idle_registers("cfg reset end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: both_resets

  task automatic test_both_resets();
    logic [31:0] value;
    bit err;
    bit completed;
    real core_phase;
    real cfg_lead;

    env.default_traffic_settings();
    for (int round = 0; round < 6; round++) begin
      env.setup_traffic_decoders();
      env.choose_hot_lines();
      env.link_gap_percent = int'(env.rand_below(50));
      env.set_credit_delay(0, int'(env.rand_below(10)), 10 + int'(env.rand_below(40)));
      env.set_credit_delay(1, int'(env.rand_below(10)), 10 + int'(env.rand_below(40)));
      env.xbar_withhold[round % 2] = env.chance(50);
      env.send_rows(300);
      core_phase = 0.05 + 0.15 * round;
      cfg_lead = real'(env.rand_below(1000)) / 100.0;
      fork
        begin
          for (int u = 0; u < 40; u++) begin
            env.snoop_queue.push_back(env.random_snoop());
            env.wait_cycles(int'(env.rand_below(6)));
          end
        end
        begin
          env.reg_access(1'b1, env.decoder_address(11, 3'(env.rand_below(5))), env.rand32() & 32'h0000_00ff,
                     value, err, completed);
        end
        begin
          env.wait_cycles(20 + int'(env.rand_below(100)));
          #(cfg_lead);

          // In odd rounds the core stays in reset after the cfg side leaves it, and a read
          // raised then must get the error acknowledge.
          fork
            pulse_core_reset(core_phase, round % 2 == 1 ? 100 + int'(env.rand_below(10)) :
                             CORE_RESET_CYCLES + int'(env.rand_below(6)), 0.3);
            begin
              pulse_cfg_reset(0.2, CFG_RESET_CYCLES + int'(env.rand_below(2)), 0.6);
              if (round % 2 == 1) begin
                env.reg_read(REG_ID, value, err);
                if (!err || value != '0) begin
                  env.fail($sformatf("read raised while the core is in reset answered %h err %0d", value, err));
                end
              end
            end
          join
        end
      join

      // first access at once, the full register check once the offered rows have drained
      env.reg_read(REG_ID, value, err);
      if (err || value != ID_VALUE) env.fail("first read after both resets failed");
      env.default_traffic_settings();
      env.wait_idle(40000, "after both resets");
      env.check_all_registers();
      env.setup_traffic_decoders();
      env.send_rows(100);
      env.wait_idle(40000, "traffic after both resets");
      env.check_idle_registers("after both resets");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: sustained_workload

  task automatic test_sustained();
    longint start_rows;
    longint rows;
    longint headers;
    longint lines;
    logic [45:0] next_line;
    bit running;
    logic [31:0] value;
    bit err;
    int warm_up;
    int window;

    warm_up = 400;
    window = 2000;
    env.program_decoder(0, 24'h000000, 24'hffffff, 3'd0, IW_8, env.counting_targets(), 1'b1);
    env.default_traffic_settings();
    for (int p = 0; p < 2; p++) env.set_credit_delay(p, 3, 3);
    next_line = {env.rand32(), env.rand32()};
    running = 1'b1;
    env.measure_start = env.cycle + longint'(warm_up);
    env.measure_end = env.measure_start + longint'(window);
    fork
      while (running) begin
        while (env.link_queue.size() < 8) begin
          row_t row;
          row = env.empty_row();
          env.put_header(row, 0, env.make_header(1'b1, next_line));
          env.put_header(row, 1, env.make_header(1'b1, next_line + 46'd1));
          env.put_line(row, 0, 1'b0);
          env.put_line(row, 1, 1'b0);
          env.link_queue.push_back(row);
          next_line += 46'd2;
        end
        @(posedge core_clk);
      end
      begin
        env.wait_cycles(warm_up);
        env.max_latency = 0;
        start_rows = env.accepted_rows;
        env.reg_read(REG_STATUS, value, err);
        if (err || value[8:0] > 9'd256 || value[16]) begin
          env.fail($sformatf("STATUS reads %h under the workload", value));
        end
        while (env.cycle <= env.measure_end) @(posedge core_clk);
        rows = env.accepted_rows - start_rows;
        running = 1'b0;
      end
    join
    headers = env.measured_headers * 1000 / longint'(window);
    lines = env.measured_lines * 1000 / longint'(window);
    $display("sustained workload: %0d headers and %0d lines delivered in %0d cycles, %0d rows accepted, longest latency %0d cycles",
             env.measured_headers, env.measured_lines, window, rows, env.max_latency);
    $display("FIGURE sustained_headers_per_kcycle %0d", headers);
    $display("FIGURE sustained_lines_per_kcycle %0d", lines);
    $display("FIGURE sustained_max_latency_cycles %0d", env.max_latency);
    if (headers < 2000 || lines < 2000) env.fail("sustained workload below two headers and two lines a cycle");
    env.wait_idle(20000, "sustained drain");
    env.check_idle_registers("sustained end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: random

  task automatic test_random();
    logic [31:0] value;
    bit err;

    env.setup_traffic_decoders();
    env.choose_hot_lines();
    env.default_traffic_settings();
    env.reg_write_checked(REG_ERR_TARGET, 32'(env.rand_below(8)));
    for (int phase = 0; phase < 8; phase++) begin
      env.link_gap_percent = int'(env.rand_below(60));
      env.withdraw_percent = phase % 2 == 1 ? 30 : 0;
      for (int p = 0; p < 2; p++) env.set_credit_delay(p, int'(env.rand_below(8)), 8 + int'(env.rand_below(40)));
      fork
        env.send_rows(250 + int'(env.rand_below(150)));
        begin
          repeat (60) begin
            env.snoop_queue.push_back(env.random_snoop());
            env.wait_cycles(int'(env.rand_below(12)));
          end
        end
        begin
          if (env.chance(50)) begin
            env.wait_cycles(int'(env.rand_below(300)));
            env.xbar_withhold[env.rand_below(2)] = 1'b1;
            env.wait_cycles(int'(env.rand_below(300)));
            env.xbar_withhold[0] = 1'b0;
            env.xbar_withhold[1] = 1'b0;
          end
        end
        begin
          repeat (3) begin
            case (env.rand_below(4))
              0: begin
                env.reg_read(REG_STATUS, value, err);
                if (err || value[8:0] > 9'd256) env.fail($sformatf("STATUS reads %h under traffic", value));
              end
              1: env.program_decoder(8 + int'(env.rand_below(4)), 24'he00000 + 24'(env.rand_below(4096)),
                                 24'he01000 + 24'(env.rand_below(4096)), 3'(env.rand_below(7)),
                                 iw_of_ways(12), env.random_targets(), env.chance(50));
              2: pulse_cfg_reset(real'(env.rand_below(90)) / 100.0, CFG_RESET_CYCLES, 0.5);
              default: env.reg_check(env.decoder_address(int'(env.rand_below(5)), 3'(env.rand_below(5))));
            endcase
          end
        end
      join
      env.wait_idle(40000, "random");
    end
    env.check_all_registers();
    env.check_idle_registers("random end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // main

  initial begin
    longint seed;
    string name;

    if (!$value$plusargs("test=%s", name)) name = "regs";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    env.configure(name, seed);
    master_drops_req = 1'b1;
    cfg_reset_count = 0;
    cfg_reset_time = 0;
    last_core_reset_fall = 0;

    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    link_valid = 1'b0;
    link_hdr_valid = '0;
    link_hdr = '0;
    link_line_valid = '0;
    link_line_data = '0;
    link_line_poison = '0;
    xbar0_credit = 1'b0;
    xbar1_credit = 1'b0;
    snp_valid = 1'b0;
    snp_alloc = 1'b0;
    snp_entry = '0;
    snp_line = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("run %s, seed %0d", env.test_name, seed);

    reset_all();
    case (env.test_name)
      "regs": test_regs();
      "decode": test_decode();
      "tracker": test_tracker();
      "backpressure": test_backpressure();
      "lines": test_lines();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_resets": test_both_resets();
      "sustained_workload": test_sustained();
      "random": test_random();
      default: env.fail($sformatf("unknown test %s", env.test_name));
    endcase
    env.wait_idle(40000, "end of run");
    finish_bench();
  end

endmodule
