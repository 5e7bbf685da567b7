// Self-checking testbench of tresco_hdm
module tresco_hdm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hdm_pkg::*;
  import hdm_ref_model::*;
  import hdm_tb_env::*;

  // Runs and the review findings they cover (+test=NAME, or NAME,NAME,... run in turn):
  //   R1  -> sustained_workload, backpressure (rows of four headers to one target);
  //          weak_window (those rows fill the 11 places ahead of the queues, and every run
  //          checks at every edge that no more rows than that are held there)
  //   R2  -> decode (isolated headers in each slot after idle gaps, exact latency)
  //   R3  -> sustained_workload, lines (both bands read while two-line rows arrive)
  //   R4  -> tracker (allocate and release at every offset, stage 0 just before U)
  //   R5  -> decode (every way count and granularity, residues above bits 15 and 16)
  //   R6  -> core_reset, cfg_reset (reset swept over a register write); reset_transfer (each
  //          reset at its minimum swept over a decoder commit, an ERR_TARGET write and a
  //          read); reset_first_access (an access in the first cycle after each reset)
  //   R7  -> backpressure (zero credits, reprogram the decoder that held rows hit)
  //   R8  -> lines (RwD count against line count, free count back to 256); weak_window
  //          (STATUS against the lines held at the ports, numbered tags so that a slot held
  //          twice fails the egress check, POISON_COUNT under traffic)
  //   R9  -> core_reset (reset at five phases of a cycle with traffic offered); reset_min
  //          (each reset at its minimum at phases across its clock cycle, alone and together)
  //   R10 -> every run (latency of every header, exact when uncontended)
  //   Further cases, which are no rows of the design review:
  //          decode (every decoder alone, each bit of its base and limit deciding the compare;
  //          all decoders at once, neighbours overlapping, before and after a write to another)
  //          cfg_reset (cfg reset while a held decoder write waits)
  //          core_reset (crossbar credits after a core reset); reset_min, reset_random
  //          (credits, places and free lines after a reset match those after the first)
  //          lines (band full while the drain is paused, then resumed; a bank down to its last line)
  //          tracker (allocate against a full target queue)
  //   D1  -> cfg_reset (reset swept over reads and writes); reset_transfer (host drops or
  //          holds its request)
  //   D2  -> core_reset, both_resets (credits outstanding at the reset); reset_min, reset_random
  //   D3  -> lines (band full while the drain is paused)
  //   D4  -> tracker (snp_done does not wait for ungranted rows)
  //   D5  -> core_reset (reset swept over a read just after its acknowledge); reset_transfer
  //          (core reset at its minimum in every core cycle of a read); reset_response (a read
  //          with the reset in 0.5 ns steps between the core's acknowledge and the capture); every
  //          run (an access acknowledged before a core reset keeps its normal result)
  //   D8  -> backpressure (row held in the ingress register at the decoder write)
  //   D9  -> tracker (a target that holds its crossbar entries until snp_done)
  //   D11 -> tracker_held (rows held back to the ingress register at an allocate, the entry
  //          updated again 1 or 100 cycles later, and rows taken behind the held ones after
  //          that update flagged by the new line only); every run (a header accepted before an
  //          allocate and written after its snp_done is flagged)
  // R11 is a timing finding and has no run. Runs for rules that no finding names:
  //   reset_random  -> random traffic and register accesses, then a reset at a random cycle
  //   poison        -> link poison passes through, and POISON_COUNT counts only mismatches
  //   err_target    -> ERR_TARGET written with error headers in flight
  //   drain_pairing -> two headers of a row from idle leave together, whatever their lines; under
  //                    load (queues filled while credits are withheld, rows of four, rows of two
  //                    with credits running short) two leave in every cycle where two waiting
  //                    heads can pair, and a waiting head leaves within 8 cycles with a credit
  //   sustained_workload also offers rows of a Req and an RwD to random targets, two headers
  //   a cycle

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
  realtime cfg_release_time;
  realtime last_core_reset_fall;
  realtime core_reset_falls[$];
  realtime req_rise_time;
  realtime ack_rise_time;
  realtime ack_fall_time;
  bit traffic_running;
  bit register_busy;
  int probe_figures[$];
  int probe_reference[$];
  int transfer_outcomes[4];
  int transfer_acknowledged;
  int err_changes;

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
    if (env.log_deliveries) begin
      if (xbar0_credit) env.return_log[0].push_back(env.cycle);
      if (xbar1_credit) env.return_log[1].push_back(env.cycle);
    end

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
    env.check_rows_ahead();
    env.advance_line_history();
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
    if (snp_valid && !env.snoop_accepted && (!env.snoop_enable || env.chance(env.withdraw_percent))) begin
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
      core_reset_falls.push_back($realtime);
      if (core_reset_falls.size() > 8) void'(core_reset_falls.pop_front());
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

  always @(posedge cfg_rst_n) cfg_release_time = $realtime;

  // an ERR_TARGET write is in force for headers accepted after its acknowledge rises
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    env.err_change_acknowledged();
  end

  always @(negedge reg_ack) ack_fall_time = $realtime;

  always @(posedge reg_req) req_rise_time = $realtime;

  always @(posedge cfg_clk) begin
    if (env.checks_on && !cfg_rst_n && reg_ack && $realtime != cfg_reset_time) begin
      env.fail($sformatf("reg_ack high while cfg_rst_n is low (asserted at %0t)", cfg_reset_time));
    end
  end

  // Assert at a phase of the core cycle, hold for a number of rising edges, release. Every
  // delay that can be zero is skipped then, because Verilator resumes a process after #0
  // only once the design has settled in that time step, and the logic would see the new
  // reset level only at the next event.
  task automatic pulse_core_reset(real phase, int edges, real release_phase);
    @(posedge core_clk);
    if (phase > 0.0) #(phase * period_ns);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    if (release_phase > 0.0) #(release_phase * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(real phase, int edges, real release_phase);
    @(posedge cfg_clk);
    if (phase > 0.0) #(phase * cfg_period_ns);
    cfg_rst_n = 1'b0;
    repeat (edges) @(posedge cfg_clk);
    if (release_phase > 0.0) #(release_phase * cfg_period_ns);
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
    realtime raised;
    realtime sampled;
    realtime first_fall;
    bit normal_err;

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
      raised = $realtime;
      env.reg_answer_start[request.id] = env.cycle;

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
        env.reg_answer_stop[request.id] = env.cycle;
        env.reg_answer_data[request.id] = reg_rdata;
        env.reg_answer_err[request.id] = reg_err;
        env.reg_answer_completed[request.id] = 1'b1;

        // Acknowledge within 6 cfg cycles, except for a decoder write and for the first access
        // after a cfg reset, which may wait while the core finishes a decoder write it had seen.
        // No read data with an error or a write, and an error once a core reset passed under
        // the request. A request held over a cfg reset is raised anew when that reset ends.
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
        if (cfg_release_time > raised) raised = cfg_release_time;
        if (env.core_reset_count != start_core_resets && $realtime > last_core_reset_fall + 4.5 * cfg_period_ns &&
            last_core_reset_fall > raised && !reg_err) begin
          env.fail($sformatf("access to 0x%03h held across a core reset was acknowledged without reg_err",
                             request.address));
        end

        // The cfg side samples the core's acknowledge level two edges before it raises reg_ack.
        // When that edge came before the first core reset of the access, the core had
        // acknowledged, and the access completes with its normal result.
        sampled = ack_rise_time - 2.0 * cfg_period_ns;
        first_fall = 0;
        foreach (core_reset_falls[i]) begin
          if (first_fall == 0 && core_reset_falls[i] > raised && core_reset_falls[i] < ack_rise_time) begin
            first_fall = core_reset_falls[i];
          end
        end
        env.reg_answer_before_reset[request.id] = 1'b0;
        if (first_fall != 0 && ack_rise_time > raised && sampled > raised && sampled + 0.05 < first_fall) begin
          env.reg_answer_before_reset[request.id] = 1'b1;
          env.acknowledged_before_reset++;
          normal_err = request.write ? register_model::write_error(request.address, request.data) :
                       !register_model::mapped(request.address);
          if (reg_err !== normal_err) begin
            env.reset_answer_misses++;
            if (env.reset_answer_misses <= 4) begin
              env.fail($sformatf("access to 0x%03h (write %0d) acknowledged %.2f ns before the core reset answered reg_err %0d rdata %h, expected reg_err %0d",
                                 request.address, request.write, first_fall - sampled, reg_err, reg_rdata,
                                 normal_err));
            end
          end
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
    env.check_idle_registers("decode isolated");

    // every decoder index on its own, then all of them at once
    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (env.regs.decoders[d].commit) env.reg_write_checked(env.decoder_address(d, DEC_REG_CTRL), '0);
    end
    decode_bounds();
    decode_neighbours();
    env.check_idle_registers("decode end");
  endtask

  function automatic logic [45:0] line_at(logic [23:0] region);
    logic [45:0] line;
    line = {env.rand32(), env.rand32()};
    line[45:22] = region;
    return line;
  endfunction

  // a line whose HPA[51:28] equals the bound above bit p and differs from it at bit p
  function automatic logic [45:0] line_beside(logic [23:0] bound, int p);
    logic [23:0] region;
    region = 24'(env.rand32());
    for (int b = p; b < DEC_RANGE_W; b++) region[b] = (b == p) ? !bound[b] : bound[b];
    return line_at(region);
  endfunction

  // Each decoder alone, with two pairs of bounds that together give every bit of base and
  // limit both values. A region that leaves the bound at bit p has that bit decide the
  // compare, so each bit is tried in both directions on both compares of every decoder.
  // The two granularities differ in every bit, and the way codes in all but bit 0, which
  // the neighbour rows below set for every decoder.
  task automatic decode_bounds();
    logic [23:0] bases[2];
    logic [23:0] limits[2];
    logic [2:0] granularities[2];
    logic [3:0] ways[2];
    logic [47:0] targets;
    logic [45:0] queued[$];
    logic [45:0] lines[4];

    bases = '{24'h155555, 24'haaaaaa};
    limits = '{24'h2aaaaa, 24'hd55555};
    granularities = '{3'd5, 3'd2};
    ways = '{IW_12, IW_16};
    for (int d = 0; d < NUM_DECODERS; d++) begin
      targets = env.random_targets();
      for (int pattern = 0; pattern < 2; pattern++) begin
        env.program_decoder(d, bases[pattern], limits[pattern], granularities[pattern], ways[pattern],
                            pattern == 0 ? targets : ~targets, 1'b1);
        for (int p = 0; p < DEC_RANGE_W; p++) begin
          queued.push_back(line_beside(bases[pattern], p));
          queued.push_back(line_beside(limits[pattern], p));
        end
        queued.push_back(line_at(bases[pattern]));
        queued.push_back(line_at(bases[pattern] - 24'd1));
        queued.push_back(line_at(limits[pattern]));
        queued.push_back(line_at(limits[pattern] + 24'd1));
        for (int i = 0; i < 12; i++) queued.push_back(env.random_line_in(d));

        // at most two RwD headers a row, so that every header keeps its decode
        while (queued.size() > 0) begin
          for (int k = 0; k < 4; k++) lines[k] = queued.pop_front();
          env.link_queue.push_back(env.traffic_row(lines, 4'b1111, 4'(env.rand32()) & 4'b0101));
        end
        env.wait_idle(20000, "decode bounds");
      end
      env.reg_write_checked(env.decoder_address(d, DEC_REG_CTRL), '0);
    end
  endtask

  // one row for each decoder: its own part, the part shared with the next, and both bounds
  task automatic neighbour_rows(logic [23:0] origin);
    logic [23:0] base;
    logic [45:0] lines[4];
    logic [45:0] turned[4];
    int turn;

    for (int d = 0; d < NUM_DECODERS; d++) begin
      base = origin + 24'(d * 24'h100);
      lines[0] = line_at(base + 24'h080 + 24'(env.rand_below(24'h80)));
      lines[1] = line_at(base + 24'h100 + 24'(env.rand_below(24'h80)));
      lines[2] = line_at(base);
      lines[3] = line_at(base + 24'h17f);
      turn = int'(env.rand_below(4));
      for (int k = 0; k < 4; k++) turned[k] = lines[(k + turn) % 4];
      env.link_queue.push_back(env.traffic_row(turned, 4'b1111, 4'(env.rand32()) & 4'b1010));
    end
    lines[0] = line_at(origin - 24'd1);
    lines[1] = line_at(origin + 24'(NUM_DECODERS * 24'h100) + 24'h080);
    lines[2] = line_at(origin + 24'(env.rand_below(24'h80)));
    lines[3] = line_at(origin + 24'(NUM_DECODERS * 24'h100) + 24'(env.rand_below(24'h80)));
    env.link_queue.push_back(env.traffic_row(lines, 4'b1111, 4'b0000));
    env.wait_idle(20000, "decode neighbours");
  endtask

  // Every decoder committed at once, decoder d over 0x180 regions from origin + 0x100 d, so
  // that neighbours share 0x80 regions. Two neighbours meet in a different node of the lane's
  // hit tree for every pair. Entry i of the target list of decoder d is i + d + d / 8 mod 8,
  // so that a lane copy holding another decoder's record sends elsewhere. The copies load a
  // record at every decoder write, so the rows run after the last commit (decoder 23's
  // record loaded) and again after a write to committed decoder 0, which loads its record
  // and changes nothing.
  task automatic decode_neighbours();
    logic [23:0] origin;
    logic [23:0] base;
    logic [3:0] way_choice[3];
    logic [47:0] targets;

    way_choice = '{IW_2, IW_8, IW_6};
    origin = 24'h001000 + (24'(env.rand_below(24'hfd0)) << 12);
    for (int d = 0; d < NUM_DECODERS; d++) begin
      for (int i = 0; i < 16; i++) targets[3 * i +: 3] = 3'(i + d + d / 8);
      base = origin + 24'(d * 24'h100);
      env.program_decoder(d, base, base + 24'h17f, 3'(d % 7), way_choice[d % 3], targets, 1'b1);
    end
    neighbour_rows(origin);
    env.reg_write_checked(env.decoder_address(0, DEC_REG_CTRL), {23'd0, 1'b1, way_choice[0], 1'b0, 3'd0});
    neighbour_rows(origin);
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

    // Allocate against a target whose queue is full and whose head row waits for a credit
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
    if (link_ready) env.fail("tracker: link_ready still high with every queue path blocked");
    env.snoop_queue.push_back('{1'b1, 5'd17, line});
    done_wait = 0;
    while (env.snoop_queue.size() > 0 || snp_valid || env.snoop_pending.size() > 0) begin
      @(posedge core_clk);
      done_wait++;
      if (done_wait > 100) begin
        env.fail("tracker: snp_done waits for crossbar credits");
        break;
      end
    end
    env.wait_cycles(200);
    env.xbar_withhold[0] = 1'b0;
    env.xbar_withhold[1] = 1'b0;
    env.wait_idle(20000, "tracker, full target queue");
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
    logic [47:0] targets;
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
    // Entry 0 of each target list is the next round's target, so that a line to it exists.
    targets = env.random_targets();
    targets[2:0] = 3'd1;
    env.program_decoder(3, 24'h000300, 24'h0003ff, 3'd4, IW_12, targets, 1'b1);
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
      targets = env.random_targets();
      targets[2:0] = 3'(round + 2);
      fork
        env.program_decoder(3, 24'h000300, 24'h0003ff, 3'(env.rand_below(7)),
                            iw_of_ways(round % 2 == 0 ? 6 : 16), targets, 1'b1);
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

    // Bands fill while the drain is paused, then the drain resumes under new rows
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
          env.fail("lines: link_ready never stays low with the drain paused");
          break;
        end
      end
      if (env.lines_held == 0) env.fail("lines: no lines held with the drain paused");
      $display("lines shape %0d: %0d lines and %0d headers held when link_ready fell", shape,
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
    int acknowledged;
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

    // Reset swept over a register access. The core must not perform it after its reset, an
    // access that it acknowledged before the reset completes normally, and a read answered
    // without an error carries the value from before the reset.
    core_errors = 0;
    acknowledged = 0;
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
          if (env.last_acknowledged_before_reset) acknowledged++;
        end
        begin
          @(posedge reg_req);
          if (offset > 0.0) #(offset);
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
    $display("core reset sweep: %0d of 120 accesses answered with reg_err, %0d acknowledged before the reset",
             core_errors, acknowledged);
    if (acknowledged == 0) env.fail("core reset sweep: no access was acknowledged before its reset");

    // Crossbar credits after a core reset, with held entries and returns in flight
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
        env.fail($sformatf("core_reset: ports took %0d and %0d headers after the core reset, not %0d each",
                           env.xbar_held[0], env.xbar_held[1], XBAR_CREDITS));
      end
      env.xbar_withhold[0] = 1'b0;
      env.xbar_withhold[1] = 1'b0;
      for (int p = 0; p < 2; p++) env.set_credit_delay(p, 0, 2);
      env.send_rows(300);
      env.wait_idle(40000, "core_reset, credits");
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
          if (offset > 0.0) #(offset);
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

    // A decoder write waits for held rows; a cfg reset; a read must not take its ack. The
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
          if (completed) env.fail("cfg_reset: the held decoder write was acknowledged while rows sat in the lanes");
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
            env.fail($sformatf("cfg_reset: read after cfg reset gave %h err %0d, expected %h (the write the core saw)",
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
          if (cfg_lead > 0.0) #(cfg_lead);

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

  // Rows of the sustained workload. The host write stream offers two RwD headers to
  // consecutive lines with both lines. The mixed stream offers a Req and an RwD that owns
  // line 0, in either slot order, to two different random targets.
  function automatic row_t sustained_row(bit mixed, ref logic [45:0] next_line);
    row_t row;
    int request_target;
    int write_target;
    bit request_first;
    row = env.empty_row();
    if (!mixed) begin
      env.put_header(row, 0, env.make_header(1'b1, next_line));
      env.put_header(row, 1, env.make_header(1'b1, next_line + 46'd1));
      env.put_line(row, 0, 1'b0);
      env.put_line(row, 1, 1'b0);
      next_line += 46'd2;
      return row;
    end
    request_target = int'(env.rand_below(NUM_TARGETS));
    write_target = (request_target + 1 + int'(env.rand_below(NUM_TARGETS - 1))) % NUM_TARGETS;
    request_first = env.chance(50);
    env.put_header(row, request_first ? 0 : 1, env.make_header(1'b0, line_of_target(request_target)));
    env.put_header(row, request_first ? 1 : 0, env.make_header(1'b1, line_of_target(write_target)));
    env.put_line(row, 0, 1'b0);
    return row;
  endfunction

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
    string name;

    warm_up = 400;
    window = 2000;
    env.program_decoder(0, 24'h000000, 24'hffffff, 3'd0, IW_8, env.counting_targets(), 1'b1);
    env.default_traffic_settings();
    next_line = {env.rand32(), env.rand32()};
    for (int mixed = 0; mixed < 2; mixed++) begin
      name = "sustained";
      if (mixed) name = "sustained_mixed";
      for (int p = 0; p < 2; p++) env.set_credit_delay(p, mixed ? 1 : 3, mixed ? 4 : 3);
      running = 1'b1;
      env.measured_headers = 0;
      env.measured_lines = 0;
      env.measure_start = env.cycle + longint'(warm_up);
      env.measure_end = env.measure_start + longint'(window);
      fork
        while (running) begin
          while (env.link_queue.size() < 8) env.link_queue.push_back(sustained_row(mixed, next_line));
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
      $display("%s workload: %0d headers and %0d lines delivered in %0d cycles, %0d rows accepted, longest latency %0d cycles",
               name, env.measured_headers, env.measured_lines, window, rows, env.max_latency);
      $display("FIGURE %s_headers_per_kcycle %0d", name, headers);
      $display("FIGURE %s_lines_per_kcycle %0d", name, lines);
      $display("FIGURE %s_max_latency_cycles %0d", name, env.max_latency);
      if (headers < 2000) env.fail($sformatf("%s workload below two headers a cycle (%0d a kcycle)", name, headers));
      if (!mixed && lines < 2000) env.fail("sustained workload below two lines a cycle");
      env.wait_idle(20000, "sustained drain");
    end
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
  // resets at their minimum length

  function automatic logic [45:0] fresh_line();
    logic [45:0] line;
    line = {env.rand32(), env.rand32()};
    line[45:40] = 6'h3f;
    return line;
  endfunction

  // the link and snoop sides stop offering when the core reset starts
  task automatic stop_traffic(bit keep_link);
    traffic_running = 1'b0;
    env.snoop_enable = 1'b0;
    env.snoop_queue.delete();
    if (!keep_link) begin
      env.link_enable = 1'b0;
      env.link_queue.delete();
    end
    env.link_gap_percent = 0;
    env.withdraw_percent = 0;
    env.xbar_withhold[0] = 1'b0;
    env.xbar_withhold[1] = 1'b0;
    env.set_credit_delay(0, 1, 6);
    env.set_credit_delay(1, 1, 6);
  endtask

  // offer a row or an update at once instead of a quarter cycle after the next edge
  task automatic offer_row_now(row_t row);
    env.link_enable = 1'b1;
    env.link_queue.push_front(row);
    env.link_accepted = 1'b0;
    link_valid = 1'b1;
    link_hdr_valid = row.header_valid;
    link_hdr = row.headers;
    link_line_valid = row.line_valid;
    link_line_data = row.line_data;
    link_line_poison = row.poison;
  endtask

  task automatic offer_snoop_now(snoop_t update);
    env.snoop_enable = 1'b1;
    env.snoop_queue.push_front(update);
    env.snoop_accepted = 1'b0;
    snp_valid = 1'b1;
    snp_alloc = update.alloc;
    snp_entry = update.entry;
    snp_line = update.line;
  endtask

  // each reset low for exactly its minimum, from now
  task automatic core_reset_minimum_now();
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_minimum_now();
    cfg_rst_n = 1'b0;
    #(CFG_RESET_CYCLES * cfg_period_ns);
    cfg_rst_n = 1'b1;
  endtask

  // What a core reset leaves behind, seen at the ports from the moment it ends: when the first
  // row and update offered then are taken, four updates back to back, what the block takes
  // with both crossbar ports paused, and the free lines with two-line rows held. The first two
  // figures depend on the reset alone, the others on every credit, place and free list that the
  // reset must restore.
  task automatic probe_core_reset(string where, bit wait_registers, bit all_registers);
    longint released;
    longint first;
    longint start_rows;
    int waited;
    row_t row;
    logic [31:0] value;
    bit err;
    bit completed;
    longint start;
    longint stop;

    probe_figures.delete();
    released = env.cycle;

    // first row and update, offered as the reset ends
    row = env.empty_row();
    for (int k = 0; k < 4; k++) env.put_header(row, k, env.make_header(k < 2, fresh_line()));
    env.put_line(row, 0, 1'b0);
    env.put_line(row, 1, 1'b1);
    start_rows = env.accepted_rows;
    offer_row_now(row);
    offer_snoop_now('{1'b1, 5'd31, fresh_line()});
    waited = 0;
    while ((env.accepted_rows == start_rows || env.snoop_queue.size() > 0) && waited < 20) begin
      @(env.core_edge);
      waited++;
    end
    probe_figures.push_back(int'(env.last_accept - released));
    probe_figures.push_back(int'(env.last_snoop_accept - released));
    env.wait_idle(4000, {where, ": first row after the reset"});
    while (wait_registers && register_busy) @(env.core_edge);

    // four updates taken back to back
    for (int i = 0; i < 4; i++) env.snoop_queue.push_back('{1'b1, 5'(26 + i), fresh_line()});
    first = env.cycle;
    waited = 0;
    while ((env.snoop_queue.size() > 0 || snp_valid) && waited < 40) begin
      @(env.core_edge);
      waited++;
    end
    probe_figures.push_back(int'(env.last_snoop_accept - first));
    env.wait_idle(4000, {where, ": four updates"});

    // both crossbar ports paused, single headers to the error target
    env.xbar_withhold[0] = 1'b1;
    env.xbar_withhold[1] = 1'b1;
    start_rows = env.accepted_rows;
    for (int i = 0; i < 100; i++) begin
      row = env.empty_row();
      env.put_header(row, i % 4, env.make_header(1'b0, fresh_line()));
      env.link_queue.push_back(row);
    end
    env.wait_cycles(300);
    probe_figures.push_back(int'(env.accepted_rows - start_rows));
    probe_figures.push_back(env.xbar_held[0]);
    probe_figures.push_back(env.xbar_held[1]);
    env.xbar_withhold[0] = 1'b0;
    env.xbar_withhold[1] = 1'b0;
    env.wait_idle(4000, {where, ": single headers"});

    // two-line rows with both ports paused, so nothing moves while STATUS is read
    env.xbar_withhold[0] = 1'b1;
    env.xbar_withhold[1] = 1'b1;
    start_rows = env.accepted_rows;
    for (int i = 0; i < 120; i++) begin
      row = env.empty_row();
      env.put_header(row, 0, env.make_header(1'b1, fresh_line()));
      env.put_header(row, 2, env.make_header(1'b1, fresh_line()));
      env.put_line(row, 0, 1'b0);
      env.put_line(row, 1, 1'b0);
      env.link_queue.push_back(row);
    end
    env.wait_cycles(300);
    probe_figures.push_back(int'(env.accepted_rows - start_rows));
    env.reg_access_timed(1'b0, REG_STATUS, '0, value, err, completed, start, stop);
    if (err || !completed) env.fail($sformatf("%s: STATUS read failed", where));
    env.check_status_snapshot(value, start, stop, where);
    probe_figures.push_back(int'(value[8:0]));
    env.xbar_withhold[0] = 1'b0;
    env.xbar_withhold[1] = 1'b0;
    env.wait_idle(4000, {where, ": two-line rows"});
    env.check_idle_registers(where);
    if (all_registers) begin
      env.check_all_registers();
    end else begin
      env.reg_check(REG_ERR_TARGET);
      for (int d = 0; d < NUM_DECODERS; d++) env.reg_check(env.decoder_address(d, DEC_REG_CTRL));
    end
  endtask

  function automatic string figure_list(int figures[$], int from);
    string text;
    text = "";
    for (int i = from; i < figures.size(); i++) text = {text, $sformatf(" %0d", figures[i])};
    return text;
  endfunction

  task automatic compare_probe(string where, int from);
    if (figure_list(probe_figures, from) != figure_list(probe_reference, from)) begin
      env.fail($sformatf("%s: after the reset the block shows%s, after the first reset%s", where,
                         figure_list(probe_figures, from), figure_list(probe_reference, from)));
    end
  endtask

  task automatic core_reset_probed(string where, bit keep_link, bit wait_registers);
    stop_traffic(keep_link);
    core_reset_minimum_now();
    probe_core_reset(where, wait_registers, !wait_registers);
  endtask

  // both resets at their minimum, the core's starting core_lag_ns after the cfg's (before it
  // when negative), so that either may end first
  task automatic both_resets_probed(real core_lag_ns, string where, bit wait_registers);
    fork
      begin
        if (core_lag_ns < 0.0) #(-core_lag_ns);
        cfg_reset_minimum_now();
      end
      begin
        if (core_lag_ns > 0.0) #(core_lag_ns);
        core_reset_probed(where, 1'b0, wait_registers);
      end
    join
  endtask

  task automatic random_snoops_while_running();
    while (traffic_running) begin
      env.snoop_queue.push_back(env.random_snoop());
      env.wait_cycles(1 + int'(env.rand_below(5)));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: reset_min

  task automatic test_reset_min();
    real phases[9];
    real lags[3];
    logic [31:0] value;
    bit err;
    string where;

    phases = '{0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9};
    lags = '{0.0, 20.0, -10.0};
    env.default_traffic_settings();

    // reference from the idle block
    @(posedge core_clk);
    #(0.5 * period_ns);
    core_reset_probed("reset_min reference", 1'b0, 1'b0);
    probe_reference = probe_figures;
    $display("reset probe after the first reset:%s", figure_list(probe_reference, 0));

    for (int round = 0; round < 9; round++) begin
      int kind;
      real phase;
      kind = round % 3;
      phase = phases[(round * 4) % 9];
      env.setup_traffic_decoders();
      env.choose_hot_lines();
      env.default_traffic_settings();
      env.set_credit_delay(0, 2, 30);
      env.set_credit_delay(1, 1, 12);
      env.xbar_withhold[round % 2] = (round % 4 == 1);
      traffic_running = 1'b1;
      env.send_rows(200);
      fork
        random_snoops_while_running();
        begin
          env.wait_cycles(40 + int'(env.rand_below(80)));
          case (kind)
            0: begin
              where = $sformatf("reset_min core at phase %.1f", phase);
              @(posedge core_clk);
              if (phase > 0.0) #(phase * period_ns);
              core_reset_probed(where, 1'b0, 1'b0);
              compare_probe(where, 0);
            end
            1: begin
              @(posedge cfg_clk);
              if (phase > 0.0) #(phase * cfg_period_ns);
              cfg_reset_minimum_now();
              env.reg_read(env.decoder_address(3, DEC_REG_LIMIT), value, err);
              if (err || value != 32'(env.regs.decoders[3].limit)) begin
                env.fail($sformatf("reset_min: first read after a cfg reset gave %h err %0d", value, err));
              end
              env.wait_cycles(100);
              traffic_running = 1'b0;
              env.wait_idle(40000, "reset_min cfg");
              env.xbar_withhold[0] = 1'b0;
              env.xbar_withhold[1] = 1'b0;
              env.check_all_registers();
            end
            default: begin
              where = $sformatf("reset_min both, core %.0f ns after cfg", lags[round / 3]);
              @(posedge cfg_clk);
              if (phase > 0.0) #(phase * cfg_period_ns);
              both_resets_probed(lags[round / 3], where, 1'b0);
              compare_probe(where, 0);
            end
          endcase
        end
      join
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: reset_first_access

  // A row and an update offered in the first cycle after the core reset ends. The row is
  // judged by the model, and its single header by the exact uncontended latency.
  task automatic core_first_row(string where, bit offer_at_release, output logic [45:0] line);
    longint released;
    longint start_rows;
    row_t row;
    int slot;

    released = env.cycle;
    start_rows = env.accepted_rows;
    line = fresh_line();
    slot = int'(env.rand_below(4));
    if (offer_at_release) begin
      row = env.empty_row();
      env.put_header(row, slot, env.make_header(1'b1, line));
      env.put_line(row, 0, 1'b0);
      offer_row_now(row);
    end
    offer_snoop_now('{1'b1, 5'd5, line});
    row = env.empty_row();
    for (int k = 0; k < 4; k++) env.put_header(row, k, env.make_header(k != slot, fresh_line()));
    env.put_line(row, 0, 1'b0);
    env.put_line(row, 1, 1'b0);
    env.link_queue.push_back(row);
    env.link_enable = 1'b1;
    while (env.accepted_rows == start_rows && env.cycle < released + 10) @(env.core_edge);
    if (env.accepted_rows == start_rows || env.last_accept > released + 5) begin
      env.fail($sformatf("%s: the row offered as the core reset ended was not taken within 5 edges", where));
    end
    while (env.snoop_queue.size() > 0 && env.cycle < released + 10) @(env.core_edge);
    if (env.snoop_queue.size() > 0 || env.last_snoop_accept > released + 5) begin
      env.fail($sformatf("%s: the update offered as the core reset ended was not taken within 5 edges", where));
    end
  endtask

  task automatic test_reset_first_access();
    logic [31:0] value;
    logic [31:0] data;
    bit err;
    logic [45:0] line;
    logic [45:0] lines[4];
    string where;

    for (int round = 0; round < 12; round++) begin
      int kind;
      real phase;
      bit keep_link;
      kind = round % 4;
      phase = 0.15 + 0.3 * real'(round / 4);
      keep_link = round % 8 >= 4;
      env.setup_traffic_decoders();
      env.choose_hot_lines();
      env.default_traffic_settings();
      traffic_running = 1'b1;
      env.send_rows(150);
      fork
        random_snoops_while_running();
        begin
          env.wait_cycles(30 + int'(env.rand_below(60)));
          case (kind)

            // core alone: row, update and a register access raised in the first cycle after it
            0: begin
              where = $sformatf("reset_first_access core, phase %.2f", phase);
              @(posedge core_clk);
              if (phase > 0.0) #(phase * period_ns);
              stop_traffic(keep_link);
              core_reset_minimum_now();
              fork
                core_first_row(where, !keep_link, line);
                begin
                  if (round % 2 == 0) begin
                    env.reg_read(REG_ERR_TARGET, value, err);
                    if (err || value != 32'd0) env.fail($sformatf("%s: first read gave %h err %0d", where, value, err));
                  end else begin
                    data = {8'd0, 24'(env.rand32())};
                    env.reg_write_checked(env.decoder_address(12, DEC_REG_BASE), data);
                    env.reg_check(env.decoder_address(12, DEC_REG_BASE));
                  end
                end
              join
            end

            // cfg alone, traffic going on: the first access is served with its own result
            1: begin
              where = $sformatf("reset_first_access cfg, phase %.2f", phase);
              @(posedge cfg_clk);
              if (phase > 0.0) #(phase * cfg_period_ns);
              cfg_reset_minimum_now();
              if (round % 2 == 1) begin
                env.reg_read(env.decoder_address(1, DEC_REG_TARGET_LO), value, err);
                if (err || value != {8'd0, env.regs.decoders[1].targets[23:0]}) begin
                  env.fail($sformatf("%s: first read gave %h err %0d", where, value, err));
                end
              end else begin
                data = {8'd0, 24'(env.rand32())};
                env.reg_write_checked(env.decoder_address(12, DEC_REG_LIMIT), data);
                env.reg_check(env.decoder_address(12, DEC_REG_LIMIT));
              end
              env.wait_cycles(50);
              traffic_running = 1'b0;
            end

            // Both, the core's ending first: row and update at its end, the register access
            // at the end of the cfg reset, when the core is running
            2: begin
              where = $sformatf("reset_first_access both, core first, phase %.2f", phase);
              @(posedge cfg_clk);
              if (phase > 0.0) #(phase * cfg_period_ns);
              fork
                cfg_reset_minimum_now();
                begin
                  stop_traffic(keep_link);
                  core_reset_minimum_now();
                  core_first_row(where, !keep_link, line);
                end
              join
              env.reg_read(REG_ID, value, err);
              if (err || value != ID_VALUE) env.fail($sformatf("%s: first read gave %h err %0d", where, value, err));
            end

            // Both, the cfg's ending first: a request raised while the core is still in reset
            // may get the error acknowledge, the next one is served
            default: begin
              where = $sformatf("reset_first_access both, cfg first, phase %.2f", phase);
              @(posedge cfg_clk);
              if (phase > 0.0) #(phase * cfg_period_ns);
              fork
                begin
                  cfg_reset_minimum_now();
                  env.reg_read(REG_ERR_TARGET, value, err);
                  if (value != 32'd0) env.fail($sformatf("%s: first read gave %h err %0d", where, value, err));
                  env.reg_read(REG_ID, value, err);
                  if (err || value != ID_VALUE) env.fail($sformatf("%s: second read gave %h err %0d", where, value, err));
                end
                begin
                  #(20.0);
                  stop_traffic(keep_link);
                  core_reset_minimum_now();
                  core_first_row(where, !keep_link, line);
                end
              join
            end
          endcase
        end
      join

      // after a core reset: the updated line is flagged, the decoders are all uncommitted
      env.wait_idle(40000, where);
      if (kind != 1) begin
        for (int k = 0; k < 4; k++) lines[k] = line;
        env.link_queue.push_back(env.traffic_row(lines, 4'b1111, 4'b0101));
        env.wait_idle(2000, where);
        snoop_now(1'b0, 5, line);
      end
      env.check_idle_registers(where);
    end
    env.check_all_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: reset_transfer

  // Three register transfers between the clocks: a decoder commit (the update sequence), and a
  // write and a read of ERR_TARGET. Decoder 5 covers a range that nothing else uses.
  task automatic transfer_access(int kind, output bit write, output logic [9:0] address,
                                 output logic [31:0] data);
    case (kind)
      0: begin
        write = 1'b1;
        address = env.decoder_address(5, DEC_REG_CTRL);
        data = {23'd0, 1'b1, IW_4, 1'b0, 3'd1};
      end
      1: begin
        write = 1'b1;
        address = REG_ERR_TARGET;
        data = 32'd6;
      end
      default: begin
        write = 1'b0;
        address = REG_ERR_TARGET;
        data = '0;
      end
    endcase
  endtask

  // After a core reset every decoder is cleared, so decoder 5's range of one granule overlaps
  // no other. Otherwise it covers a range of its own.
  task automatic prepare_transfer(int kind);
    if (kind == 0) begin
      if (env.regs.decoders[5].commit) env.reg_write_checked(env.decoder_address(5, DEC_REG_CTRL), '0);
      if (env.regs.decoders[0].commit && env.regs.decoders[5].base != 24'h000900) begin
        env.program_decoder(5, 24'h000900, 24'h00090f, 3'd1, IW_4, env.counting_targets(), 1'b0);
      end
    end else if (env.regs.err_target != 3'd2) begin
      env.reg_write_checked(REG_ERR_TARGET, 32'd2);
    end
  endtask

  // one row to decoder 5's range shows at the ports whether the commit is in force
  task automatic transfer_row(string where);
    logic [45:0] lines[4];
    for (int k = 0; k < 4; k++) lines[k] = env.random_line_in(5);
    env.link_queue.push_back(env.traffic_row(lines, 4'b1111, 4'b0011));
    env.wait_idle(2000, where);
  endtask

  // The host holds its request across a core reset. An access that the core finds high when
  // it leaves reset is refused, and one that had its acknowledge before keeps its result.
  // reg_req rises a quarter cfg cycle after an edge, so a reset asserted within 7.5 ns starts
  // before the cfg side has sampled the request, which then stands for the whole reset.
  task automatic transfer_core_step(int kind, real offset_ns);
    bit write;
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] value;
    bit err;
    bit completed;
    string where;

    where = $sformatf("reset_transfer core, kind %0d at %.2f ns", kind, offset_ns);
    prepare_transfer(kind);
    transfer_access(kind, write, address, data);
    fork
      env.reg_access(write, address, data, value, err, completed);
      begin
        @(posedge reg_req);
        if (offset_ns > 0.0) #(offset_ns);
        core_reset_minimum_now();
      end
    join
    if (!completed) env.fail($sformatf("%s: no acknowledge", where));
    if (offset_ns < 7.5 && !err) env.fail($sformatf("%s: a request held over the whole core reset was served", where));
    if (!err && !write && value != 32'd2) env.fail($sformatf("%s: read answered %h", where, value));
    if (env.last_acknowledged_before_reset) transfer_acknowledged++;
    transfer_outcomes[err ? 1 : 0]++;

    // writes before the reset are undone, and the first accesses after it see reset values
    env.reg_check(address);
    env.reg_check(env.decoder_address(5, DEC_REG_CTRL));
    transfer_row(where);
  endtask

  // The host drops its request at the cfg reset, or holds it, when it must be served as a new
  // access. A write the core has seen takes effect, one the cfg side never sampled does not.
  task automatic transfer_cfg_step(int kind, real offset_ns, bit hold);
    bit write;
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first;
    logic [31:0] again;
    bit err;
    bit first_err;
    bit again_err;
    bit completed;
    bit acknowledged;
    register_model shadow;
    string where;

    where = $sformatf("reset_transfer cfg, kind %0d at %.2f ns, host %s", kind, offset_ns, hold ? "holds" : "drops");
    prepare_transfer(kind);
    transfer_access(kind, write, address, data);
    old_value = env.regs.read(address, 9'd256, 1'b1);
    shadow = new();
    shadow.decoders = env.regs.decoders;
    shadow.err_target = env.regs.err_target;
    if (write) shadow.write(address, data);
    new_value = shadow.read(address, 9'd256, 1'b1);

    master_drops_req = !hold;
    acknowledged = 1'b0;
    fork
      env.reg_access(write, address, data, value, err, completed);
      begin
        @(posedge reg_req);
        if (offset_ns > 0.0) #(offset_ns);
        acknowledged = reg_ack || ack_rise_time > req_rise_time;
        cfg_reset_minimum_now();
      end
    join
    master_drops_req = 1'b1;
    if (hold && !completed) env.fail($sformatf("%s: the held request was not served after the reset", where));
    if (completed && err) env.fail($sformatf("%s: answered with reg_err", where));
    if (completed && !write && value !== old_value) env.fail($sformatf("%s: read answered %h, expected %h", where, value, old_value));

    env.reg_read(address, first, first_err);
    env.reg_read(address, again, again_err);
    if (first_err || again_err || first !== again || (first !== old_value && first !== new_value)) begin
      env.fail($sformatf("%s: reads %h then %h after the reset (before %h, written %h)", where, first, again,
                         old_value, new_value));
    end else if ((acknowledged || completed) && first !== new_value) begin
      env.fail($sformatf("%s: the write was acknowledged but reads %h", where, first));
    end else if (!hold && offset_ns < 7.5 && first !== old_value) begin
      env.fail($sformatf("%s: a request the cfg side never sampled was performed", where));
    end
    if (write && first === new_value) env.regs.write(address, data);
    if (write && old_value !== new_value) transfer_outcomes[2 + (first === new_value ? 1 : 0)]++;
    transfer_row(where);
  endtask

  // Both resets. The core reset undoes every write, and a request raised before the core has
  // left reset may be refused.
  task automatic transfer_both_step(int kind, real offset_ns, real core_lag_ns);
    bit write;
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] value;
    bit err;
    bit completed;
    string where;

    where = $sformatf("reset_transfer both, kind %0d at %.2f ns, core %.0f ns after cfg", kind, offset_ns, core_lag_ns);
    prepare_transfer(kind);
    transfer_access(kind, write, address, data);
    fork
      env.reg_access(write, address, data, value, err, completed);
      begin
        @(posedge reg_req);
        if (offset_ns > 0.0) #(offset_ns);
        fork
          begin
            if (core_lag_ns < 0.0) #(-core_lag_ns);
            cfg_reset_minimum_now();
          end
          begin
            if (core_lag_ns > 0.0) #(core_lag_ns);
            core_reset_minimum_now();
          end
        join
      end
    join
    if (completed && !err && !write && value != 32'd2) env.fail($sformatf("%s: read answered %h", where, value));
    for (int tries = 0; tries < 2; tries++) begin
      env.reg_read(address, value, err);
      if (!err) break;
    end
    if (err || value != '0) env.fail($sformatf("%s: 0x%03h reads %h err %0d after both resets", where, address, value, err));
    env.reg_check(env.decoder_address(5, DEC_REG_CTRL));
    transfer_row(where);
  endtask

  task automatic test_reset_transfer();
    real span[3];
    bit write;
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] value;
    bit err;
    real lags[3];

    lags = '{-8.0, 0.0, 20.0};
    transfer_outcomes = '{0, 0, 0, 0};
    transfer_acknowledged = 0;
    env.default_traffic_settings();
    env.setup_traffic_decoders();

    // an undisturbed transfer of each kind gives the span to sweep, from reg_req rising to reg_ack falling
    for (int kind = 0; kind < 3; kind++) begin
      prepare_transfer(kind);
      transfer_access(kind, write, address, data);
      if (write) begin
        env.reg_write_checked(address, data);
      end else begin
        env.reg_read(address, value, err);
      end
      span[kind] = ack_fall_time - req_rise_time;
      if (span[kind] <= 0.0 || span[kind] > 200.0) env.fail($sformatf("reset_transfer: kind %0d spans %.1f ns", kind, span[kind]));
      transfer_row("reset_transfer undisturbed");
    end
    $display("reset_transfer: transfers span %.1f, %.1f and %.1f ns from reg_req rising to reg_ack falling",
             span[0], span[1], span[2]);

    // A core reset in every core cycle of the decoder commit and the read, at three phases in
    // turn, and in every third cycle of the ERR_TARGET write
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; real'(i) * period_ns <= span[kind] + 2.0 * period_ns; i += kind == 1 ? 3 : 1) begin
        transfer_core_step(kind, real'(i) * period_ns + (0.1 + 0.3 * real'(i % 3)) * period_ns);
      end
    end
    $display("reset_transfer core: %0d served, %0d refused with reg_err, %0d acknowledged before the reset",
             transfer_outcomes[0], transfer_outcomes[1], transfer_acknowledged);
    if (transfer_outcomes[0] == 0 || transfer_outcomes[1] == 0) env.fail("reset_transfer: the core sweep did not reach both outcomes");
    if (transfer_acknowledged == 0) env.fail("reset_transfer: no access of the core sweep was acknowledged before its reset");

    // a cfg reset in every cfg cycle, early and late in it with the host dropping its request,
    // and in the middle with the host holding it
    env.setup_traffic_decoders();
    for (int kind = 0; kind < 3; kind++) begin
      for (int j = 0; real'(j) * cfg_period_ns <= span[kind] + cfg_period_ns; j++) begin
        transfer_cfg_step(kind, (real'(j) + 0.3) * cfg_period_ns, 1'b0);
        transfer_cfg_step(kind, (real'(j) + 0.8) * cfg_period_ns, 1'b0);
        transfer_cfg_step(kind, (real'(j) + 0.55) * cfg_period_ns, 1'b1);
      end
    end
    $display("reset_transfer cfg: %0d writes lost, %0d performed", transfer_outcomes[2], transfer_outcomes[3]);
    if (transfer_outcomes[2] == 0 || transfer_outcomes[3] == 0) env.fail("reset_transfer: the cfg sweep did not reach both outcomes");

    // both resets in every cfg cycle, released in either order
    for (int kind = 0; kind < 3; kind++) begin
      for (int j = 0; real'(j) * cfg_period_ns <= span[kind] + cfg_period_ns; j++) begin
        for (int lag = 0; lag < 3; lag++) begin
          if (kind == 0 || lag == (j + kind) % 3) transfer_both_step(kind, (real'(j) + 0.3) * cfg_period_ns, lags[lag]);
        end
      end
    end
    env.check_all_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: reset_random

  // One register access while resets may strike, judged by the documented outcome of each
  // reset that passed under it. Writes go to fields of decoders 12 and 13, which stay
  // uncommitted and so never change a decode. A write whose fate the rules leave open is
  // read back once both domains are out of reset.
  task automatic scratch_access();
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] current;
    bit write;
    bit err;
    bit completed;
    int cfg_before;
    int core_before;
    bit acknowledged;

    case (env.rand_below(6))
      0: address = REG_ID;
      1: address = REG_CAPS;
      2: address = REG_ERR_TARGET;
      default: begin
        logic [2:0] field;
        field = 3'(env.rand_below(4));
        if (field == DEC_REG_CTRL) field = DEC_REG_TARGET_HI;
        address = env.decoder_address(12 + int'(env.rand_below(2)), field);
      end
    endcase
    write = address >= REG_DEC_FIRST && env.chance(60);
    data = {8'd0, 24'(env.rand32())};
    old_value = env.regs.read(address, 9'd256, 1'b1);
    cfg_before = cfg_reset_count;
    core_before = env.core_reset_count;
    env.reg_access(write, address, data, value, err, completed);
    acknowledged = env.last_acknowledged_before_reset;

    if (cfg_reset_count == cfg_before && env.core_reset_count == core_before) begin
      if (!completed || err) env.fail($sformatf("reset_random: access to 0x%03h answered err %0d", address, err));
      if (write && !err) env.regs.write(address, data);
      if (!write && value !== old_value) env.fail($sformatf("reset_random: 0x%03h reads %h, expected %h", address, value, old_value));
      return;
    end

    // A read keeps its own result from before a core reset, or sees the value after it. One
    // that the core acknowledged before the reset keeps its own.
    current = env.regs.read(address, 9'd256, 1'b1);
    if (completed && !write && acknowledged && value !== old_value) begin
      env.fail($sformatf("reset_random: read of 0x%03h acknowledged before a core reset answered %h err %0d, expected %h",
                         address, value, err, old_value));
    end
    if (completed && !err && !write && value !== old_value && value !== current) begin
      env.fail($sformatf("reset_random: read of 0x%03h across a reset answered %h (before %h, after %h)", address,
                         value, old_value, current));
    end
    if (!write) return;
    while (!core_rst_n || !cfg_rst_n) @(posedge cfg_clk);
    env.wait_cycles(30);
    env.reg_read(address, value, err);
    current = env.regs.read(address, 9'd256, 1'b1);
    if (err || (value !== data && value !== current)) begin
      env.fail($sformatf("reset_random: write of %h to 0x%03h across a reset left %h err %0d (model %h)", data,
                         address, value, err, current));
    end
    if (value === data) env.regs.write(address, data);
  endtask

  task automatic test_reset_random();
    int kind;
    real phase;
    real lag;
    string where;

    env.default_traffic_settings();
    @(posedge core_clk);
    #(0.5 * period_ns);
    core_reset_probed("reset_random reference", 1'b0, 1'b0);
    probe_reference = probe_figures;

    for (int round = 0; round < 8; round++) begin
      kind = round < 3 ? round : int'(env.rand_below(3));
      phase = real'(env.rand_below(100)) / 100.0;
      lag = real'(env.rand_below(60)) - 25.0;
      env.setup_traffic_decoders();
      env.choose_hot_lines();
      env.default_traffic_settings();
      env.link_gap_percent = int'(env.rand_below(40));
      env.withdraw_percent = env.chance(50) ? 30 : 0;
      for (int p = 0; p < 2; p++) env.set_credit_delay(p, int'(env.rand_below(8)), 8 + int'(env.rand_below(40)));
      env.xbar_withhold[env.rand_below(2)] = env.chance(40);
      traffic_running = 1'b1;
      register_busy = 1'b1;
      env.send_rows(400);
      fork
        random_snoops_while_running();
        begin
          while (traffic_running) begin
            scratch_access();
            env.wait_cycles(int'(env.rand_below(30)));
          end
          register_busy = 1'b0;
        end
        begin
          env.wait_cycles(30 + int'(env.rand_below(370)));
          case (kind)
            0: begin
              where = $sformatf("reset_random round %0d core", round);
              @(posedge core_clk);
              if (phase > 0.0) #(phase * period_ns);
              core_reset_probed(where, env.chance(50), 1'b1);
              compare_probe(where, 2);
            end
            1: begin
              @(posedge cfg_clk);
              if (phase > 0.0) #(phase * cfg_period_ns);
              cfg_reset_minimum_now();
              env.wait_cycles(100);
              traffic_running = 1'b0;
              while (register_busy) @(env.core_edge);
              env.default_traffic_settings();
              env.wait_idle(40000, "reset_random cfg");
              env.check_all_registers();
            end
            default: begin
              where = $sformatf("reset_random round %0d both, core %.0f ns after cfg", round, lag);
              @(posedge cfg_clk);
              if (phase > 0.0) #(phase * cfg_period_ns);
              both_resets_probed(lag, where, 1'b1);
              compare_probe(where, 2);
            end
          endcase
        end
      join
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: weak_window

  task automatic status_while_running(string where);
    while (traffic_running) begin
      env.status_under_traffic(where);
      env.wait_cycles(int'(env.rand_below(20)));
    end
  endtask

  // R8's row shapes: more lines than RwD headers, more RwD headers than lines, lines alone
  function automatic row_t slot_row(int kind);
    row_t row;
    row = env.empty_row();
    case (kind % 6)
      0: begin
        env.put_header(row, 1, env.make_header(1'b1, env.random_line_in(0)));
        env.put_header(row, 2, env.make_header(1'b0, env.random_line_in(1)));
        env.put_line(row, 0, 1'b0);
        env.put_line(row, 1, 1'b0);
      end
      1: begin
        env.put_header(row, 0, env.make_header(1'b1, env.random_line_in(0)));
        env.put_header(row, 2, env.make_header(1'b1, env.random_line_in(3)));
        env.put_header(row, 3, env.make_header(1'b1, env.random_line_in(4)));
        env.put_line(row, 0, 1'b0);
        env.put_line(row, 1, 1'b0);
      end
      2: begin
        for (int k = 0; k < 4; k++) env.put_header(row, k, env.make_header(1'b1, env.random_line_in(k)));
        env.put_line(row, 0, 1'b0);
        env.put_line(row, 1, 1'b0);
      end
      3: begin
        env.put_header(row, 0, env.make_header(1'b1, env.random_line_in(1)));
        env.put_header(row, 3, env.make_header(1'b1, env.random_line_in(2)));
        env.put_line(row, 1, 1'b0);
      end
      4: begin
        env.put_line(row, 0, 1'b0);
        env.put_line(row, 1, 1'b0);
      end
      default: begin
        env.put_header(row, 0, env.make_header(1'b1, env.random_line_in(2)));
        env.put_header(row, 1, env.make_header(1'b1, env.random_line_in(0)));
        env.put_line(row, 0, 1'b0);
        env.put_line(row, 1, 1'b0);
      end
    endcase
    env.number_tags(row);
    return row;
  endfunction

  // With the block still, STATUS must show the lines held at the ports, less those of a row
  // that may still wait in the ingress register
  task automatic status_still(string where);
    logic [31:0] value;
    bit err;
    env.status_under_traffic(where);
    env.reg_read(REG_STATUS, value, err);
    if (err || int'(value[8:0]) < WB_LINES - env.lines_held ||
        int'(value[8:0]) > WB_LINES - env.lines_held + env.ingress_lines) begin
      env.fail($sformatf("%s: STATUS shows %0d free lines with %0d lines held, %0d of them possibly still in the ingress",
                         where, value[8:0], env.lines_held, env.ingress_lines));
    end
    env.reg_read(REG_POISON_COUNT, value, err);
    if (err || value != 32'(env.regs.poison_count)) begin
      env.fail($sformatf("%s: POISON_COUNT reads %h, expected %0d", where, value, env.regs.poison_count));
    end
  endtask

  task automatic wait_link_stopped(int cycles, string where);
    int low_cycles;
    low_cycles = 0;
    for (int waited = 0; low_cycles < cycles; waited++) begin
      @(posedge core_clk);
      low_cycles = link_ready ? 0 : low_cycles + 1;
      if (waited > 20000) begin
        env.fail($sformatf("%s: link_ready never stays low", where));
        break;
      end
    end
  endtask

  task automatic test_weak_window();
    logic [45:0] lines[4];
    logic [45:0] first_line;
    row_t row;

    env.setup_traffic_decoders();
    env.choose_hot_lines();
    env.default_traffic_settings();
    env.reg_write_checked(REG_POISON_COUNT, '0);
    for (int p = 0; p < 2; p++) env.set_credit_delay(p, 1, 2);

    // R1: rows of four headers to one target, each target in turn, fill every place ahead of
    // the queues. The count of rows held there must reach the limit and never pass it.
    env.rows_ahead_max = 0;
    traffic_running = 1'b1;
    fork
      begin
        for (int i = 0; i < 240; i++) begin
          first_line = env.line_in(0, 0);
          first_line[4:0] = 5'(((i / 6) % 8) << 2);
          for (int k = 0; k < 4; k++) lines[k] = first_line | 46'(k);
          row = env.traffic_row(lines, 4'b1111, i % 3 == 0 ? 4'b0000 : i % 3 == 1 ? 4'b0011 : 4'b0101);
          env.number_tags(row);
          env.link_queue.push_back(row);
        end
        env.wait_idle(20000, "weak_window one target");
        traffic_running = 1'b0;
      end
      status_while_running("weak_window one target");
    join
    $display("weak_window: at most %0d rows held ahead of the queues (places: %0d)", env.rows_ahead_max,
             ROWS_AHEAD_OF_QUEUES);
    if (env.rows_ahead_max != ROWS_AHEAD_OF_QUEUES) begin
      env.fail($sformatf("weak_window: rows to one target filled %0d of the %0d places ahead of the queues",
                         env.rows_ahead_max, ROWS_AHEAD_OF_QUEUES));
    end

    // R8: rows whose RwD count differs from their line count, both ports paused, then drained
    // one port at a time while STATUS is read
    env.xbar_withhold[0] = 1'b1;
    env.xbar_withhold[1] = 1'b1;
    for (int i = 0; i < 200; i++) env.link_queue.push_back(slot_row(i));
    wait_link_stopped(100, "weak_window slot rows");
    status_still("weak_window slot rows held");
    traffic_running = 1'b1;
    fork
      begin
        env.xbar_withhold[0] = 1'b0;
        env.wait_cycles(150);
        env.xbar_withhold[1] = 1'b0;
        for (int i = 0; i < 300; i++) env.link_queue.push_back(slot_row(i + int'(env.rand_below(6))));
        env.wait_idle(40000, "weak_window slot rows");
        traffic_running = 1'b0;
      end
      status_while_running("weak_window slot rows");
    join
    env.check_idle_registers("weak_window slot rows");

    // The buffer filled with two-line rows to every target, nothing read, then drained at
    // full rate while new rows take the freed slots at once
    env.xbar_withhold[0] = 1'b1;
    env.xbar_withhold[1] = 1'b1;
    for (int i = 0; i < 200; i++) begin
      for (int k = 0; k < 4; k++) begin
        lines[k] = env.line_in(0, 0);
        lines[k][4:2] = 3'(i + 4 * k);
      end
      row = env.traffic_row(lines, 4'b0011, 4'b0011);
      env.number_tags(row);
      env.link_queue.push_back(row);
    end
    wait_link_stopped(100, "weak_window full buffer");
    $display("weak_window: %0d lines held with the buffer full", env.lines_held);
    status_still("weak_window full buffer");
    traffic_running = 1'b1;
    fork
      begin
        env.xbar_withhold[0] = 1'b0;
        env.xbar_withhold[1] = 1'b0;
        for (int i = 0; i < 400; i++) begin
          for (int k = 0; k < 4; k++) lines[k] = env.random_line_in(0);
          row = env.traffic_row(lines, 4'b0011, 4'b0011);
          env.number_tags(row);
          env.link_queue.push_back(row);
        end
        env.wait_idle(40000, "weak_window refill");
        traffic_running = 1'b0;
      end
      status_while_running("weak_window refill");
    join
    env.check_idle_registers("weak_window end");
    $display("weak_window: %0d STATUS snapshots matched the lines held, each within a range of %0d lines on average",
             env.status_checks, env.status_spread / (env.status_checks > 0 ? env.status_checks : 1));
    if (env.status_checks < 10) env.fail($sformatf("weak_window: only %0d STATUS snapshots could be judged", env.status_checks));
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: poison

  // Poisoned lines in every place a line can take: owned, orphaned, with a header that misses
  // every decoder, beside RwD headers that get no line, and in rows of two owned lines
  function automatic row_t poison_row(int kind);
    row_t row;
    logic [45:0] miss;
    miss = env.line_in(0, 24'h800 + env.rand_below(24'h1000));
    row = env.empty_row();
    case (kind % 8)
      0: begin
        env.put_header(row, 0, env.make_header(1'b1, env.random_line_in(0)));
        env.put_header(row, 1, env.make_header(1'b0, env.random_line_in(1)));
        env.put_line(row, 0, 1'b1);
        env.put_line(row, 1, 1'b1);
      end
      1: begin
        env.put_header(row, 1, env.make_header(1'b1, env.random_line_in(2)));
        env.put_header(row, 3, env.make_header(1'b1, env.random_line_in(3)));
        env.put_line(row, 0, 1'b1);
        env.put_line(row, 1, 1'b1);
      end
      2: begin
        env.put_header(row, 2, env.make_header(1'b1, miss));
        env.put_line(row, 0, 1'b1);
      end
      3: begin
        env.put_header(row, 0, env.make_header(1'b1, env.random_line_in(4)));
        env.put_header(row, 1, env.make_header(1'b1, env.random_line_in(0)));
        row.poison = 2'b11;
      end
      4: begin
        for (int k = 0; k < 4; k++) env.put_header(row, k, env.make_header(1'b1, k == 1 ? miss : env.random_line_in(k)));
        env.put_line(row, 0, 1'b1);
        env.put_line(row, 1, 1'b1);
      end
      5: begin
        env.put_line(row, 0, 1'b1);
        env.put_line(row, 1, 1'b1);
      end
      6: begin
        env.put_header(row, 0, env.make_header(1'b1, env.random_line_in(1)));
        env.put_header(row, 3, env.make_header(1'b1, env.random_line_in(3)));
        env.put_line(row, 0, 1'b0);
        env.put_line(row, 1, 1'b0);
      end
      default: begin
        env.put_header(row, 0, env.make_header(1'b1, env.random_line_in(2)));
        env.put_header(row, 2, env.make_header(1'b1, miss));
        env.put_line(row, 0, 1'b1);
        env.put_line(row, 1, 1'b0);
      end
    endcase
    env.number_tags(row);
    return row;
  endfunction

  // POISON_COUNT counts parity and tag mismatches found at the egress, and a line poisoned on
  // the link is not one, so under poisoned traffic the register must follow the model, which
  // stays at 0. Every poisoned line must still leave poisoned, and no clean line may.
  task automatic poison_count_check(string where);
    logic [31:0] value;
    bit err;
    env.reg_read(REG_POISON_COUNT, value, err);
    if (err || value != 32'(env.regs.poison_count)) begin
      env.fail($sformatf("%s: POISON_COUNT reads %h, expected %0d", where, value, env.regs.poison_count));
    end
  endtask

  task automatic test_poison();
    longint sent;
    longint delivered;

    env.setup_traffic_decoders();
    env.choose_hot_lines();
    env.default_traffic_settings();
    env.reg_write_checked(REG_ERR_TARGET, 32'd6);
    env.reg_write_checked(REG_POISON_COUNT, 32'hffff_ffff);
    sent = env.poisoned_sent;
    delivered = env.poisoned_delivered;

    // flowing, then with credits scarce and the ports paused in turn
    for (int phase = 0; phase < 4; phase++) begin
      traffic_running = 1'b1;
      env.link_gap_percent = 10 * phase;
      for (int p = 0; p < 2; p++) env.set_credit_delay(p, 1 + 4 * phase, 4 + 12 * phase);
      fork
        begin
          for (int i = 0; i < 160; i++) env.link_queue.push_back(poison_row(i + phase));
          if (phase >= 2) begin
            env.wait_cycles(100);
            env.xbar_withhold[phase % 2] = 1'b1;
            env.wait_cycles(200);
            env.xbar_withhold[phase % 2] = 1'b0;
          end
          env.wait_idle(40000, "poison traffic");
          traffic_running = 1'b0;
        end
        while (traffic_running) begin
          poison_count_check("poison under traffic");
          env.wait_cycles(int'(env.rand_below(30)));
        end
      join
      env.check_idle_registers("poison");
    end

    // the buffer full of poisoned lines, then drained
    env.xbar_withhold[0] = 1'b1;
    env.xbar_withhold[1] = 1'b1;
    for (int i = 0; i < 200; i++) env.link_queue.push_back(poison_row(1));
    wait_link_stopped(100, "poison full buffer");
    status_still("poison full buffer");
    env.default_traffic_settings();
    env.wait_idle(40000, "poison full buffer");
    env.check_idle_registers("poison end");

    $display("poison: %0d poisoned lines sent, %0d left poisoned, POISON_COUNT %0d", env.poisoned_sent - sent,
             env.poisoned_delivered - delivered, env.regs.poison_count);
    if (env.poisoned_sent == sent || env.poisoned_delivered - delivered != env.poisoned_sent - sent) begin
      env.fail($sformatf("poison: %0d poisoned lines sent but %0d left poisoned", env.poisoned_sent - sent,
                         env.poisoned_delivered - delivered));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: err_target

  // rows rich in errors: headers that miss every decoder and RwD headers without their line
  function automatic row_t error_row();
    logic [45:0] lines[4];
    row_t row;
    for (int k = 0; k < 4; k++) begin
      lines[k] = env.chance(60) ? env.line_in(0, 24'h800 + env.rand_below(24'h1000)) : env.traffic_line();
    end
    row = env.traffic_row(lines, 4'(env.rand32()) | 4'b0001, 4'(env.rand32()));
    if (env.chance(30)) row.line_valid = 2'b00;
    return row;
  endfunction

  // ERR_TARGET written while error headers are in flight. Every header accepted after reg_ack
  // rises must reach the new target. Earlier ones may reach either, each stream in link order.
  task automatic change_err_target(string where);
    logic [2:0] new_target;
    int waited;
    new_target = env.regs.err_target + 3'(1 + env.rand_below(7));
    env.begin_err_change(new_target);
    env.reg_write_checked(REG_ERR_TARGET, 32'(new_target));
    env.end_err_change();
    err_changes++;
    waited = 0;
    while (env.either_pending > 0 && waited < 20000) begin
      @(env.core_edge);
      waited++;
    end
  endtask

  task automatic test_err_target();
    env.setup_traffic_decoders();
    env.choose_hot_lines();
    env.default_traffic_settings();
    env.reg_write_checked(REG_ERR_TARGET, 32'd1);
    err_changes = 0;

    // flowing traffic, a change every few dozen cycles
    traffic_running = 1'b1;
    fork
      while (traffic_running) begin
        while (env.link_queue.size() < 8) env.link_queue.push_back(error_row());
        @(posedge core_clk);
      end
      begin
        for (int i = 0; i < 12; i++) begin
          env.link_gap_percent = i < 6 ? 0 : 30;
          change_err_target("err_target flowing");
          env.wait_cycles(int'(env.rand_below(40)));
        end
        traffic_running = 1'b0;
      end
    join
    env.wait_idle(40000, "err_target flowing");

    // error headers held in the lanes and the boundary by zero credits while ERR_TARGET changes
    for (int round = 0; round < 4; round++) begin
      env.xbar_withhold[0] = 1'b1;
      env.xbar_withhold[1] = 1'b1;
      for (int i = 0; i < 80; i++) env.link_queue.push_back(error_row());
      env.wait_cycles(300 + 10 * round);
      fork
        change_err_target("err_target held");
        begin
          env.wait_cycles(200 + 40 * round);
          env.xbar_withhold[0] = 1'b0;
          env.wait_cycles(round * 20);
          env.xbar_withhold[1] = 1'b0;
        end
      join
      env.wait_idle(40000, "err_target held");
    end
    env.check_idle_registers("err_target");
    $display("err_target: %0d changes, %0d headers free to take either target: %0d took the old one, %0d the new",
             err_changes, env.either_count[0] + env.either_count[1], env.either_count[0], env.either_count[1]);
    if (env.either_count[0] + env.either_count[1] == 0) env.fail("err_target: no error header was in flight at a change");
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: drain_pairing

  // Decoder 0 over the whole range, 8 ways at 256 B and target list entry i = i, so that a
  // header's target is HPA[10:8]
  task automatic single_decoder_by_target();
    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (env.regs.decoders[d].commit) env.reg_write_checked(env.decoder_address(d, DEC_REG_CTRL), '0);
    end
    env.program_decoder(0, 24'h000000, 24'hffffff, 3'd0, IW_8, env.counting_targets(), 1'b1);
    env.reg_write_checked(REG_ERR_TARGET, 32'd0);
  endtask

  function automatic logic [45:0] line_of_target(int target);
    logic [45:0] line;
    line = {env.rand32(), env.rand32()};
    line[4:2] = 3'(target);
    return line;
  endfunction

  // Two headers to different targets in one row from idle, both ports holding all their
  // credits. Kinds: two Req headers, a Req and an RwD that owns line 0 in either slot order,
  // and two RwD headers that own both lines.
  function automatic row_t pair_row(int kind, int first, int second);
    row_t row;
    row = env.empty_row();
    case (kind)
      0: begin
        env.put_header(row, 0, env.make_header(1'b0, line_of_target(first)));
        env.put_header(row, 1, env.make_header(1'b0, line_of_target(second)));
      end
      1: begin
        env.put_header(row, 0, env.make_header(1'b0, line_of_target(first)));
        env.put_header(row, 1, env.make_header(1'b1, line_of_target(second)));
        env.put_line(row, 0, 1'b0);
      end
      2: begin
        env.put_header(row, 0, env.make_header(1'b1, line_of_target(first)));
        env.put_header(row, 1, env.make_header(1'b0, line_of_target(second)));
        env.put_line(row, 0, 1'b0);
      end
      default: begin
        env.put_header(row, 0, env.make_header(1'b1, line_of_target(first)));
        env.put_header(row, 1, env.make_header(1'b1, line_of_target(second)));
        env.put_line(row, 0, 1'b0);
        env.put_line(row, 1, 1'b0);
      end
    endcase
    return row;
  endfunction

  task automatic test_drain_pairing();
    string kinds[4];
    int late[4];
    string first_late[4];
    longint at;
    longint leave[2];

    kinds = '{"two Req headers", "a Req and an RwD with line 0", "an RwD with line 0 and a Req",
              "two RwD headers with both lines"};
    env.default_traffic_settings();
    single_decoder_by_target();
    for (int kind = 0; kind < 4; kind++) begin
      late[kind] = 0;
      first_late[kind] = "";
      for (int first = 0; first < NUM_TARGETS; first++) begin
        for (int second = 0; second < NUM_TARGETS; second++) begin
          if (first == second) continue;

          // from idle, every credit back
          env.wait_idle(2000, "drain_pairing");
          while (env.xbar_held[0] != 0 || env.xbar_held[1] != 0) @(env.core_edge);
          env.delivery_log.delete();
          env.log_deliveries = 1'b1;
          at = env.cycle + 3;
          env.link_earliest = at;
          env.link_queue.push_back(pair_row(kind, first, second));
          env.wait_idle(2000, "drain_pairing");
          env.log_deliveries = 1'b0;
          env.link_earliest = 0;
          if (env.last_accept != at || env.delivery_log.size() != 2) begin
            env.fail($sformatf("drain_pairing: setup missed, row taken at edge %0d (wanted %0d), %0d headers seen",
                               env.last_accept, at, env.delivery_log.size()));
            continue;
          end

          // both leave in the cycle after E1 + 11
          foreach (leave[i]) leave[i] = env.delivery_log[i].launch - env.delivery_log[i].transfer;
          if (leave[0] != LATENCY || leave[1] != LATENCY) begin
            late[kind]++;
            if (first_late[kind] == "") begin
              first_late[kind] = $sformatf("targets %0d and %0d left at E1 + %0d and E1 + %0d", first, second,
                                           leave[0], leave[1]);
            end
          end
        end
      end
      $display("drain_pairing: %s, %0d of %0d target pairs not both at E1 + %0d", kinds[kind], late[kind],
               NUM_TARGETS * (NUM_TARGETS - 1), LATENCY);
      if (late[kind] > 0) begin
        env.fail($sformatf("drain_pairing: %s in one row from idle, %0d of %0d target pairs did not both leave at E1 + %0d (first: %s)",
                           kinds[kind], late[kind], NUM_TARGETS * (NUM_TARGETS - 1), LATENCY, first_late[kind]));
      end
    end
    drain_under_load();
    env.check_idle_registers("drain_pairing end");
  endtask

  // Headers to distinct targets in random slots, each an RwD or a Req at random. The first two
  // RwD headers own lines 0 and 1, so a header's band follows from its place in the row.
  function automatic row_t spread_row(int count);
    row_t row;
    int targets[$];
    int slots[$];
    int owners;

    targets = '{0, 1, 2, 3, 4, 5, 6, 7};
    slots = '{0, 1, 2, 3};
    while (slots.size() > count) slots.delete(env.rand_below(slots.size()));
    row = env.empty_row();
    owners = 0;
    foreach (slots[i]) begin
      int pick;
      bit rwd;
      pick = int'(env.rand_below(targets.size()));
      rwd = owners < 2 && env.chance(50);
      env.put_header(row, slots[i], env.make_header(rwd, line_of_target(targets[pick])));
      if (rwd) begin
        env.put_line(row, owners, 1'b0);
        owners++;
      end
      targets.delete(pick);
    end
    return row;
  endfunction

  // empty block, every credit home, logs cleared
  task automatic load_start(output longint start);
    env.wait_idle(2000, "drain_pairing");
    while (env.xbar_held[0] != 0 || env.xbar_held[1] != 0) @(env.core_edge);
    env.wait_cycles(10);
    env.delivery_log.delete();
    env.return_log[0].delete();
    env.return_log[1].delete();
    env.log_deliveries = 1'b1;
    start = env.cycle;
  endtask

  // The interface gives no delay from a credit pulse to the send it allows, so it is measured
  // here: with every credit spent and heads waiting, one pulse on port 0 and later one on port 1,
  // each from the edge that samples it to the next launch on that port.
  task automatic drain_under_load();
    longint start;
    longint pulse[2];
    int spent[2];
    int measured[2];
    int delay;

    // credits withheld while rows of four fill the queues, then returned
    load_start(start);
    env.xbar_withhold[0] = 1'b1;
    env.xbar_withhold[1] = 1'b1;
    repeat (36) env.link_queue.push_back(spread_row(4));
    while (env.link_queue.size() > 0 || env.link_offered) @(env.core_edge);
    env.wait_cycles(40);
    for (int p = 0; p < 2; p++) begin
      @(env.core_edge);
      env.xbar_withhold[p] = 1'b0;
      @(env.core_edge);
      env.xbar_withhold[p] = 1'b1;
      env.wait_cycles(12);
    end
    env.xbar_withhold[0] = 1'b0;
    env.xbar_withhold[1] = 1'b0;
    env.wait_idle(4000, "drain_pairing, credits withheld");
    env.log_deliveries = 1'b0;

    for (int p = 0; p < 2; p++) begin
      pulse[p] = env.return_log[p].size() > 0 ? env.return_log[p][0] : 0;
      spent[p] = 0;
      measured[p] = -1;
      foreach (env.delivery_log[i]) begin
        if (env.delivery_log[i].port != 1'(p)) continue;
        if (env.delivery_log[i].launch < pulse[p]) spent[p]++;
        else if (measured[p] < 0) measured[p] = int'(env.delivery_log[i].launch - pulse[p]);
      end
    end
    delay = measured[0];
    $display("drain_pairing, credits withheld: %0d and %0d sent before the single returns, next send %0d and %0d edges after them",
             spent[0], spent[1], measured[0], measured[1]);
    if (spent[0] != XBAR_CREDITS || spent[1] != XBAR_CREDITS || measured[0] != measured[1] || delay < 1 || delay > 8) begin
      env.fail($sformatf("drain_pairing, credits withheld: setup missed, %0d and %0d sent before the single returns, next send after %0d and %0d edges",
                         spent[0], spent[1], measured[0], measured[1]));
      delay = 8;
    end
    env.check_drain("drain_pairing, credits withheld", start, delay);

    // rows of four from idle, credits returned within 6 cycles
    load_start(start);
    repeat (40) env.link_queue.push_back(spread_row(4));
    env.wait_idle(4000, "drain_pairing, rows of four");
    env.log_deliveries = 1'b0;
    env.check_drain("drain_pairing, rows of four", start, delay);

    // rows of two with gaps, credits returned within 14 cycles so that a port runs dry at times
    load_start(start);
    env.set_credit_delay(0, 1, 14);
    env.set_credit_delay(1, 1, 14);
    env.link_gap_percent = 15;
    repeat (200) env.link_queue.push_back(spread_row(2));
    env.wait_idle(4000, "drain_pairing, rows of two");
    env.log_deliveries = 1'b0;
    env.default_traffic_settings();
    env.check_drain("drain_pairing, rows of two", start, delay);
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: tracker_held

  // Rows of four Req headers to one line are held all the way back to the ingress register by
  // a crossbar that returns no credits. An allocate of that line at edge A is followed by a
  // second update of the same entry at A + later: a release, or an allocate of another line.
  // Every header of the line that could not be in its target queue when snp_done pulsed must
  // leave flagged, because it was written after snp_done.
  //
  // From the second update on, eight more rows are offered behind the held ones: four headers to
  // the old line, or for a move two to each line in alternate slots. They load the ingress
  // register and s0 as the flagged rows leave them. Those to the old line must leave without
  // bi_conflict, and those to the new line with it, since the entry keeps that line to the end
  // of the run.
  task automatic held_rows_round(int target, int entry, int later, bit move, string where);
    logic [45:0] line;
    logic [45:0] moved_line;
    logic [45:0] lines[4];
    longint accepted;
    longint allocated;
    longint second;
    longint done_edge;
    longint credits_back;
    longint first_behind;
    int update;
    int before_done;
    int beyond;
    int unflagged;
    int old_behind;
    int new_behind;
    int old_flagged;
    int new_unflagged;
    string first_unflagged;
    string first_wrong;

    line = line_of_target(target);
    moved_line = move ? line_of_target(target) : line;
    for (int k = 0; k < 4; k++) lines[k] = line;
    while (env.xbar_held[0] != 0 || env.xbar_held[1] != 0) @(env.core_edge);
    env.xbar_withhold[0] = 1'b1;
    env.xbar_withhold[1] = 1'b1;
    env.delivery_log.delete();
    env.log_deliveries = 1'b1;
    for (int i = 0; i < 40; i++) env.link_queue.push_back(env.traffic_row(lines, 4'b1111, 4'b0000));

    // link_ready low for 60 cycles, then the offers stop
    wait_link_stopped(60, where);
    env.link_enable = 1'b0;
    env.wait_cycles(2);
    env.link_queue.delete();
    accepted = env.accepted_headers;

    // allocate at A, then the second update of the entry
    update = env.tracker.updates;
    env.snoop_queue.push_back('{1'b1, 5'(entry), line});
    while (env.snoop_queue.size() > 0) @(env.core_edge);
    allocated = env.last_snoop_accept;
    env.snoop_earliest = allocated + longint'(later);
    env.snoop_queue.push_back('{move, 5'(entry), moved_line});
    while (env.snoop_queue.size() > 0) @(env.core_edge);
    second = env.last_snoop_accept;
    if (second != allocated + longint'(later)) begin
      env.fail($sformatf("%s: second update taken at edge %0d, wanted %0d", where, second,
                         allocated + longint'(later)));
    end
    env.snoop_earliest = 0;
    if (env.accepted_headers != accepted) env.fail($sformatf("%s: headers accepted after the offers stopped", where));

    // rows behind the held ones
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) lines[k] = (i + k) % 2 == 1 ? moved_line : line;
      env.link_queue.push_back(env.traffic_row(lines, 4'b1111, 4'b0000));
    end
    env.link_enable = 1'b1;
    while (env.snoop_pending.size() > 0) @(env.core_edge);
    done_edge = env.tracker.done_edges[update];
    before_done = 0;
    foreach (env.delivery_log[i]) if (env.delivery_log[i].launch < done_edge) before_done++;

    // credits from A + 120
    while (env.cycle < allocated + 120) @(env.core_edge);
    if (env.accepted_headers != accepted) begin
      env.fail($sformatf("%s: a row was taken before the crossbar returned credits", where));
    end
    credits_back = env.cycle;
    env.xbar_withhold[0] = 1'b0;
    env.xbar_withhold[1] = 1'b0;
    env.wait_idle(20000, where);
    env.log_deliveries = 1'b0;
    if (env.accepted_headers != accepted + 32) begin
      env.fail($sformatf("%s: %0d headers taken behind the held rows, 32 offered", where,
                         env.accepted_headers - accepted));
    end

    // the queue holds QUEUE_DEPTH headers, so those further back were not in it at snp_done
    beyond = 0;
    unflagged = 0;
    first_unflagged = "";
    foreach (env.delivery_log[i]) begin
      if (env.delivery_log[i].transfer >= allocated) continue;
      if (i < before_done + QUEUE_DEPTH) continue;
      beyond++;
      if (!env.delivery_log[i].bi_conflict) begin
        unflagged++;
        if (first_unflagged == "") begin
          first_unflagged = $sformatf("transfer at edge %0d, left at edge %0d", env.delivery_log[i].transfer,
                                      env.delivery_log[i].launch);
        end
      end
    end
    $display("%s: allocate at edge %0d, snp_done at %0d, %0d headers had left by then; %0d of %0d headers further back left without bi_conflict",
             where, allocated, done_edge, before_done, unflagged, beyond);
    if (beyond < 16) env.fail($sformatf("%s: only %0d headers were held behind the target queue", where, beyond));
    if (unflagged > 0) begin
      env.fail($sformatf("%s: %0d of the %0d headers to line %h accepted before the allocate and not in target %0d's queue at its snp_done left without bi_conflict (first: %s)",
                         where, unflagged, beyond, line, target, first_unflagged));
    end

    // rows taken behind the held ones, after the second update
    old_behind = 0;
    new_behind = 0;
    old_flagged = 0;
    new_unflagged = 0;
    first_behind = 0;
    first_wrong = "";
    foreach (env.delivery_log[i]) begin
      delivery_t item;
      bit old_line;
      item = env.delivery_log[i];
      if (item.transfer < allocated) continue;
      if (item.transfer < second) begin
        env.fail($sformatf("%s: header %h taken at edge %0d, between the two updates", where, item.header,
                           item.transfer));
        continue;
      end
      if (first_behind == 0 || item.transfer < first_behind) first_behind = item.transfer;
      old_line = header_line(item.header) == line;
      if (old_line) old_behind++;
      else new_behind++;
      if (old_line ? item.bi_conflict : !item.bi_conflict) begin
        if (old_line) old_flagged++;
        else new_unflagged++;
        if (first_wrong == "") begin
          first_wrong = $sformatf("header %h to the %s line, transfer at edge %0d, left at edge %0d with bi_conflict %0d",
                                  item.header, old_line ? "old" : "new", item.transfer, item.launch, item.bi_conflict);
        end
      end
    end
    $display("%s: second update at edge %0d, credits back from edge %0d, first row behind taken at edge %0d; %0d of %0d headers to the old line flagged, %0d of %0d to the new line unflagged",
             where, second, credits_back, first_behind, old_flagged, old_behind, new_unflagged, new_behind);
    if (old_behind < 16 || (move && new_behind < 16)) begin
      env.fail($sformatf("%s: only %0d headers to the old line and %0d to the new one were taken behind the held rows",
                         where, old_behind, new_behind));
    end
    if (old_flagged > 0 || new_unflagged > 0) begin
      env.fail($sformatf("%s: %0d headers to the old line accepted at or after the update at edge %0d left with bi_conflict, %0d to the new line without it (first: %s)",
                         where, old_flagged, second, new_unflagged, first_wrong));
    end
  endtask

  task automatic test_tracker_held();
    env.default_traffic_settings();
    single_decoder_by_target();
    held_rows_round(3, 12, 100, 1'b0, "tracker_held, release at A + 100");
    held_rows_round(6, 20, 100, 1'b1, "tracker_held, new line at A + 100");
    held_rows_round(1, 7, 1, 1'b0, "tracker_held, release at A + 1");
    snoop_now(1'b0, 20, '0);
    env.check_idle_registers("tracker_held end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: reset_response

  // A read of ERR_TARGET (written with 6) with a core reset of the minimum length asserted at
  // 0.5 ns steps from before the core's acknowledge up to the cfg side's capture of the
  // response. Once the cfg side has sampled the acknowledge, the read completes with 6 and no
  // error. Before that edge the core leaves reset with the request still high and refuses it.
  task automatic test_reset_response();
    logic [31:0] value;
    bit err;
    bit completed;
    real capture;
    real sampled;
    real offset;
    int outcomes[3];
    int during;
    int wrong;
    string first_wrong;

    env.default_traffic_settings();
    env.reg_write_checked(REG_ERR_TARGET, 32'd6);
    env.reg_read(REG_ERR_TARGET, value, err);
    if (err || value != 32'd6) env.fail($sformatf("reset_response: ERR_TARGET reads %h err %0d", value, err));
    capture = ack_rise_time - req_rise_time;
    sampled = capture - 2.0 * cfg_period_ns;
    $display("reset_response: reg_ack rises %.2f ns after reg_req, the acknowledge is sampled at %.2f ns", capture,
             sampled);

    outcomes = '{0, 0, 0};
    during = 0;
    wrong = 0;
    first_wrong = "";
    for (int step = 0; sampled - 6.0 + 0.5 * real'(step) < capture; step++) begin
      bit acknowledged;
      bit refused;
      offset = sampled - 6.0 + 0.5 * real'(step);
      if (env.regs.err_target != 3'd6) env.reg_write_checked(REG_ERR_TARGET, 32'd6);
      fork
        env.reg_access(1'b0, REG_ERR_TARGET, '0, value, err, completed);
        begin
          @(posedge reg_req);
          if (offset > 0.0) #(offset);
          core_reset_minimum_now();
        end
      join
      if (!completed) env.fail($sformatf("reset_response: read with the reset at %.1f ns never completed", offset));
      if (ack_rise_time < last_core_reset_fall + CORE_RESET_CYCLES * period_ns) during++;

      // the reset at the sampling edge itself may go either way
      acknowledged = offset > sampled + 0.05;
      refused = offset < sampled - 0.05;
      outcomes[err ? 1 : value == 32'd6 ? 0 : 2]++;
      if ((acknowledged && (err || value != 32'd6)) || (refused && (!err || value != '0))) begin
        wrong++;
        if (first_wrong == "") first_wrong = $sformatf("reset at %.1f ns answered %h err %0d", offset, value, err);
      end
      env.reg_check(REG_ERR_TARGET);
    end
    $display("reset_response: %0d reads answered 6, %0d refused, %0d other; %0d acknowledged while the core was in reset",
             outcomes[0], outcomes[1], outcomes[2], during);
    if (wrong > 0) begin
      env.fail($sformatf("reset_response: %0d reads answered against the acknowledge edge, 6 without error expected once it is sampled and the error response before (first: %s)",
                         wrong, first_wrong));
    end
    if (outcomes[0] == 0 || outcomes[1] == 0) env.fail("reset_response: the sweep did not reach both outcomes");
    env.check_all_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // main

  task automatic run_test(string name);
    case (name)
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
      "reset_min": test_reset_min();
      "reset_first_access": test_reset_first_access();
      "reset_transfer": test_reset_transfer();
      "reset_random": test_reset_random();
      "weak_window": test_weak_window();
      "poison": test_poison();
      "err_target": test_err_target();
      "drain_pairing": test_drain_pairing();
      "tracker_held": test_tracker_held();
      "reset_response": test_reset_response();
      default: env.fail($sformatf("unknown test %s", name));
    endcase
    env.wait_idle(40000, "end of run");
    env.close_reset_answers();
  endtask

  // A run names one test or a list of them, separated by commas. Each test of a list starts
  // from a fresh reset of both domains, with the seed counting up from +seed.
  initial begin
    longint seed;
    string list;
    string names[$];
    int from;

    if (!$value$plusargs("test=%s", list)) list = "regs";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    env.configure(names[0], seed);
    master_drops_req = 1'b1;
    cfg_reset_count = 0;
    cfg_reset_time = 0;
    cfg_release_time = 0;
    last_core_reset_fall = 0;
    req_rise_time = 0;
    ack_rise_time = 0;
    ack_fall_time = 0;
    traffic_running = 1'b0;
    register_busy = 1'b0;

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
    run_test(env.test_name);
    for (int i = 1; i < names.size(); i++) begin
      env.configure(names[i], seed + longint'(i));
      $display("run %s, seed %0d", env.test_name, seed + longint'(i));
      reset_all();
      run_test(env.test_name);
    end
    finish_bench();
  end

endmodule
