// Bench state, stimulus and scoreboard of the tresco_hdm testbench
package hdm_tb_env;

  import hdm_pkg::*;
  import hdm_ref_model::*;

  localparam longint LATENCY = 11;
  localparam longint SNOOP_DONE_LIMIT = 21;
  localparam int ERROR_LIMIT = 20;

  // Rows the block can hold ahead of its queues: the ingress register, lane stages s0 to s3,
  // the boundary's head and skid rows and the four rows of the write window
  localparam int ROWS_AHEAD_OF_QUEUES = 11;

  // edges from a transfer (E1) to the queue write (E8) at the earliest, and from a line's
  // read (E10) to the edge that loads the port (E12)
  localparam longint QUEUE_WRITE_EDGE = 7;
  localparam longint LINE_READ_BEFORE_LAUNCH = 2;

  typedef struct packed {
    logic [3:0] header_valid;
    logic [319:0] headers;
    logic [1:0] line_valid;
    logic [1023:0] line_data;
    logic [1:0] poison;
  } row_t;

  typedef struct packed {
    logic [79:0] header;
    logic [2:0] target;
    logic dec_err;
    logic has_line;
    logic [511:0] data;
    logic poison;
    longint transfer;
    logic alone;
    longint serial;
    logic [1:0] slot;
    logic either;
    logic to_new;
    longint row_serial;
    logic south;
  } expect_t;

  // a header as it left a crossbar port
  typedef struct packed {
    logic [79:0] header;
    logic [2:0] target;
    logic bi_conflict;
    logic has_line;
    logic port;
    longint launch;
    longint transfer;
    logic south;
  } delivery_t;

  typedef struct packed {
    logic alloc;
    logic [4:0] entry;
    logic [45:0] line;
  } snoop_t;

  typedef struct packed {
    logic write;
    logic [9:0] address;
    logic [31:0] data;
    int id;
  } reg_request_t;

  // Bench state and every step used from many places. A class method is compiled once, where
  // a task or function of the bench module would be copied into every call.
  class bench_env;
    string test_name;
    int errors;
    longint unsigned random_state;
    bit checks_on;
    longint cycle;

    register_model regs;
    tracker_model tracker;

    // link side
    row_t link_queue[$];
    bit link_accepted;
    bit link_enable;
    int link_gap_percent;
    longint link_earliest;
    longint line_serial;
    longint accepted_rows;
    longint accepted_headers;

    // expected streams, one per target in link order
    expect_t expected[NUM_TARGETS][$];
    longint launches[NUM_TARGETS][$];
    int in_flight;
    int lines_held;
    longint last_accept;

    // crossbar ports
    int xbar_held[2];
    longint xbar_due[2][$];
    bit xbar_withhold[2];
    int credit_delay_min[2];
    int credit_delay_max[2];
    longint delivered_headers;
    longint delivered_lines;
    longint measure_start;
    longint measure_end;
    longint measured_headers;
    longint measured_lines;
    longint max_latency;

    // snoop side
    snoop_t snoop_queue[$];
    bit snoop_accepted;
    longint snoop_earliest;
    longint snoop_pending[$];
    longint last_snoop_accept;

    int core_reset_count;
    bit decoder_write_pending;
    logic [9:0] pending_address;
    logic [31:0] pending_data;
    logic [45:0] hot_lines[16];
    longint last_write_min[NUM_TARGETS];
    int withdraw_percent;
    longint withdrawn_offers;
    int blocked_target;
    longint xbar_parked[2][$];
    longint exact_latency_checks;
    longint flag_checks[3];
    longint flagged_headers;
    bit log_deliveries;
    delivery_t delivery_log[$];
    longint return_log[2][$];
    longint acknowledged_before_reset;
    int reset_answer_misses;
    bit last_acknowledged_before_reset;
    event core_edge;
    bit link_offered;
    bit snoop_offered;
    bit snoop_enable;

    // rows ahead of the queues, each with the earliest edge that can write its last header
    longint row_release[$];
    longint write_chain[NUM_TARGETS];
    int rows_ahead_max;

    // Lines in the write buffer at each edge, known three edges later. A row's lines are
    // written as it leaves the ingress register, at the edge after its transfer at the
    // earliest and at the next row's transfer at the latest. A line is freed at the edge that
    // reads it or at the next, which the ports cannot tell apart.
    int take_early[longint];
    int take_late[longint];
    int free_early[longint];
    int free_late[longint];
    int held_high_at[longint];
    int held_low_at[longint];
    longint history_from;
    longint status_checks;
    longint status_spread;
    longint rows_seen;
    longint ingress_row;
    int ingress_lines;
    longint row_written_by[longint];

    // ERR_TARGET written while headers with dec_err are in flight
    bit err_change_open;
    bit err_change_acked;
    logic [2:0] err_change_old;
    logic [2:0] err_change_new;
    int either_state[longint];
    int either_pending;
    longint either_count[2];
    longint item_serial;
    int tag_serial;
    longint poisoned_sent;
    longint poisoned_delivered;

    // register requests, run by the master process of the bench module
    reg_request_t reg_requests[$];
    int reg_issued;
    int reg_served;
    logic [31:0] reg_answer_data[int];
    bit reg_answer_err[int];
    bit reg_answer_completed[int];
    bit reg_answer_before_reset[int];
    longint reg_answer_start[int];
    longint reg_answer_stop[int];

    function new();
      test_name = "";
      errors = 0;
      cycle = 0;
      checks_on = 1'b0;
      random_state = 64'h9e37_79b9_7f4a_7c15;
      regs = new();
      tracker = new();
      link_accepted = 1'b0;
      link_enable = 1'b1;
      link_gap_percent = 0;
      link_earliest = 0;
      line_serial = 0;
      accepted_rows = 0;
      accepted_headers = 0;
      in_flight = 0;
      lines_held = 0;
      last_accept = 0;
      delivered_headers = 0;
      delivered_lines = 0;
      measure_start = 0;
      measure_end = 0;
      measured_headers = 0;
      measured_lines = 0;
      max_latency = 0;
      snoop_accepted = 1'b0;
      snoop_earliest = 0;
      last_snoop_accept = 0;
      core_reset_count = 0;
      decoder_write_pending = 1'b0;
      pending_address = '0;
      pending_data = '0;
      for (int p = 0; p < 2; p++) begin
        xbar_held[p] = 0;
        xbar_withhold[p] = 1'b0;
        set_credit_delay(p, 1, 6);
      end
      for (int i = 0; i < 16; i++) hot_lines[i] = '0;
      link_offered = 1'b0;
      snoop_offered = 1'b0;
      snoop_enable = 1'b1;
      rows_ahead_max = 0;
      history_from = 0;
      status_checks = 0;
      status_spread = 0;
      rows_seen = 0;
      ingress_row = -1;
      ingress_lines = 0;
      err_change_open = 1'b0;
      err_change_acked = 1'b0;
      either_pending = 0;
      either_count = '{0, 0};
      item_serial = 0;
      tag_serial = 0;
      poisoned_sent = 0;
      poisoned_delivered = 0;
      foreach (write_chain[t]) write_chain[t] = 0;
      exact_latency_checks = 0;
      withdraw_percent = 0;
      withdrawn_offers = 0;
      blocked_target = -1;
      foreach (last_write_min[t]) last_write_min[t] = 0;
      flag_checks = '{0, 0, 0};
      flagged_headers = 0;
      log_deliveries = 1'b0;
      acknowledged_before_reset = 0;
      reset_answer_misses = 0;
      last_acknowledged_before_reset = 1'b0;
      reg_issued = 0;
      reg_served = 0;
    endfunction

    function void configure(string name, longint seed);
      test_name = name;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    endfunction

    // a target that held its crossbar entries starts taking requests again
    function void unblock();
      blocked_target = -1;
      for (int p = 0; p < 2; p++) begin
        while (xbar_parked[p].size() > 0) begin
          void'(xbar_parked[p].pop_front());
          xbar_due[p].push_back(cycle + 1);
        end
      end
    endfunction

    function void finish();
      $display("%0d rows and %0d headers accepted, %0d headers delivered, %0d with exact latency",
               accepted_rows, accepted_headers, delivered_headers, exact_latency_checks);
      if (withdrawn_offers > 0) $display("%0d link offers withdrawn", withdrawn_offers);
      $display("bi_conflict: %0d flagged, %0d had to be, %0d could not be, %0d free",
               flagged_headers, flag_checks[1], flag_checks[0], flag_checks[2]);
      if (errors == 0) begin
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
      end
      $finish;
    endfunction

    // Register accesses that a core reset struck after their acknowledge, for one test. Only
    // the first few without their normal result were reported one by one.
    function void close_reset_answers();
      if (acknowledged_before_reset > 0) begin
        $display("%0d register accesses acknowledged before a core reset, %0d of them without their normal result",
                 acknowledged_before_reset, reset_answer_misses);
      end
      if (reset_answer_misses > 4) begin
        fail($sformatf("%0d register accesses acknowledged before a core reset answered without their normal result",
                       reset_answer_misses));
      end
      acknowledged_before_reset = 0;
      reset_answer_misses = 0;
    endfunction

    function int unsigned rand32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function int unsigned rand_below(int unsigned limit);
      return limit == 0 ? 0 : rand32() % limit;
    endfunction

    function bit chance(int percent);
      return rand_below(100) < percent;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR [%s] cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL (%0d errors, stopped)", errors);
        $finish;
      end
    endfunction

    function logic [45:0] line_in(int decoder, int unsigned offset);
      logic [45:0] line;
      line = {rand32(), rand32()};
      line[45:22] = regs.decoders[decoder].base + 24'(offset);
      return line;
    endfunction

    // a line inside a decoder's range, anywhere in it
    function logic [45:0] random_line_in(int decoder);
      int unsigned span;
      span = int'(regs.decoders[decoder].limit - regs.decoders[decoder].base) + 1;
      return line_in(decoder, rand_below(span));
    endfunction

    function logic [79:0] make_header(bit rwd, logic [45:0] line);
      logic [79:0] header;
      header = {rand32(), rand32(), rand32()};
      header[RWD_BIT] = rwd;
      header[ADDR_LSB +: LINE_ADDR_W] = line;
      return header;
    endfunction

    function logic [511:0] make_data();
      logic [511:0] data;
      for (int w = 0; w < 16; w++) data[32 * w +: 32] = rand32();
      data[63:0] = 64'(line_serial);
      line_serial++;
      return data;
    endfunction

    function row_t empty_row();
      row_t row;
      row = '0;
      return row;
    endfunction

    function void put_header(ref row_t row, input int slot, input logic [79:0] header);
      row.header_valid[slot] = 1'b1;
      row.headers[80 * slot +: 80] = header;
    endfunction

    function void put_line(ref row_t row, input int index, input bit poison);
      row.line_valid[index] = 1'b1;
      row.line_data[512 * index +: 512] = make_data();
      row.poison[index] = poison;
    endfunction

    // row of RwD headers with their lines, Req headers filling other slots
    function row_t traffic_row(logic [45:0] lines[4], logic [3:0] slots, logic [3:0] rwd);
      row_t row;
      int owners;
      row = empty_row();
      owners = 0;
      for (int k = 0; k < 4; k++) begin
        if (slots[k]) begin
          put_header(row, k, make_header(rwd[k], lines[k]));
          if (rwd[k] && owners < 2) begin
            put_line(row, owners, chance(4));
            owners++;
          end
        end
      end
      return row;
    endfunction

    function void accept_row(row_t row, longint transfer);
      ownership_t owned;
      logic [3:0] rwd;
      decode_t result;
      decode_t other;
      expect_t item;
      logic [79:0] header;
      bit alone;
      int line;
      decoder_t pending[NUM_DECODERS];
      longint write_edge;
      longint last_write;

      for (int k = 0; k < 4; k++) rwd[k] = row.headers[80 * k + RWD_BIT];
      owned = own_lines(row.header_valid, rwd, row.line_valid);
      alone = $countones(row.header_valid) == 1 && in_flight == 0 && xbar_held[0] <= 14 &&
              xbar_held[1] <= 14;
      if (decoder_write_pending) begin
        pending = regs.decoders;
      end
      last_write = 0;
      if (row.header_valid != '0 || row.line_valid != '0) begin
        if (ingress_lines > 0) begin
          take_late[transfer] += ingress_lines;
          row_written_by[ingress_row] = transfer;
        end
        ingress_lines = 0;
      end

      for (int k = 0; k < 4; k++) begin
        if (!row.header_valid[k]) continue;
        header = row.headers[80 * k +: 80];
        result = decode(regs.decoders, header_line(header), regs.err_target);
        if (decoder_write_pending) begin
          register_model shadow;
          shadow = new();
          shadow.decoders = pending;
          shadow.err_target = regs.err_target;
          shadow.write(pending_address, pending_data);
          other = decode(shadow.decoders, header_line(header), regs.err_target);
          if (other.dec_err != result.dec_err || other.target != result.target) begin
            fail("bench: a row was accepted during a decoder write that changes its decode");
          end
        end
        if (result.dec_err) regs.dec_err_count++;
        if (owned.noline_rwd[k]) regs.noline_rwd_count++;
        item.header = header;
        item.dec_err = result.dec_err || owned.noline_rwd[k];
        item.target = item.dec_err ? regs.err_target : result.target;
        item.has_line = owned.has_line[k];
        line = int'(owned.line_of_slot[2 * k +: 2]);
        item.data = row.line_data[512 * line +: 512];
        item.poison = row.poison[line];
        item.south = owned.has_line[k] && line == 1;
        item.transfer = transfer;
        item.alone = alone;
        item.serial = item_serial++;
        item.slot = 2'(k);
        item.either = 1'b0;
        item.to_new = 1'b0;
        item.row_serial = rows_seen;

        // before ERR_TARGET's acknowledge an error header may take the old or the new target
        if (item.dec_err && err_change_open && !err_change_acked && err_change_new != err_change_old) begin
          item.either = 1'b1;
          expected[err_change_old].push_back(item);
          item.target = err_change_new;
          item.to_new = 1'b1;
          expected[err_change_new].push_back(item);
          either_pending++;
        end else begin
          expected[item.target].push_back(item);
        end
        in_flight++;
        if (item.has_line) begin
          lines_held++;
          take_early[transfer + 1]++;
          ingress_row = rows_seen;
          ingress_lines++;
          if (item.poison) poisoned_sent++;
        end
        accepted_headers++;

        // a target's queue takes one write a cycle in link order
        write_edge = transfer + QUEUE_WRITE_EDGE;
        if (!item.either) begin
          if (write_chain[item.target] + 1 > write_edge) write_edge = write_chain[item.target] + 1;
          write_chain[item.target] = write_edge;
        end
        if (write_edge > last_write) last_write = write_edge;
      end
      if (last_write != 0) row_release.push_back(last_write);
      regs.orphan_line_count += $countones(owned.orphan);
      accepted_rows++;
      rows_seen++;
      last_accept = transfer;
      if (lines_held > WB_LINES) begin
        fail($sformatf("%0d lines held in the block, more than the write buffer has", lines_held));
      end
    endfunction

    function void receive(int port, logic [79:0] header, logic [2:0] target, logic dec_err,
                           logic bi_conflict, logic line_valid, logic [511:0] data, logic poison);
      expect_t item;
      longint launch;
      longint latency;
      longint g_min;
      longint g_max;
      longint write_min;
      int flag;

      launch = cycle - 1;

      // crossbar buffer: never more than its credits
      if (xbar_held[port] >= XBAR_CREDITS) begin
        fail($sformatf("crossbar port %0d overrun: a header arrived with %0d entries held", port,
                       xbar_held[port]));
      end
      xbar_held[port]++;
      if (target == blocked_target) begin
        xbar_parked[port].push_back(0);
      end else begin
        xbar_due[port].push_back(cycle + longint'(credit_delay_min[port]) +
                               longint'(rand_below(credit_delay_max[port] - credit_delay_min[port] + 1)));
      end

      // A header free to go to either of two targets stands in both streams. The copy that
      // a different header of its stream overtakes has to arrive at the other target.
      forever begin
        if (expected[target].size() == 0) begin
          fail($sformatf("port %0d: unexpected header %h to target %0d", port, header, target));
          return;
        end
        item = expected[target][0];
        if (!item.either) break;
        if (either_state.exists(item.serial) && either_state[item.serial] == 1) begin
          void'(expected[target].pop_front());
          continue;
        end
        if (header === item.header || either_state.exists(item.serial)) break;
        either_state[item.serial] = 2;
        void'(expected[target].pop_front());
      end
      item = expected[target].pop_front();
      if (item.either) begin
        either_state[item.serial] = 1;
        either_pending--;
        if (header === item.header) either_count[item.to_new]++;
      end
      in_flight--;
      if (log_deliveries) begin
        delivery_log.push_back('{header, target, bi_conflict, line_valid, 1'(port), launch, item.transfer,
                                 item.south});
      end
      if (item.has_line) begin
        lines_held--;
        // A line read before the next row came is left out of the lower count. Otherwise its
        // free there waits for the edge that counted its write.
        if (line_valid) begin
          free_late[launch - LINE_READ_BEFORE_LAUNCH + 1]++;
          if (item.row_serial == ingress_row && ingress_lines > 0) begin
            ingress_lines--;
          end else if (row_written_by.exists(item.row_serial)) begin
            if (row_written_by[item.row_serial] > launch - LINE_READ_BEFORE_LAUNCH) begin
              free_early[row_written_by[item.row_serial]]++;
            end else begin
              free_early[launch - LINE_READ_BEFORE_LAUNCH]++;
            end
          end
        end
      end
      delivered_headers++;
      if (line_valid) delivered_lines++;
      if (line_valid && poison) poisoned_delivered++;
      if (cycle > measure_start && cycle <= measure_end) begin
        measured_headers++;
        if (line_valid) measured_lines++;
      end

      if (header !== item.header || dec_err !== item.dec_err || line_valid !== item.has_line) begin
        fail($sformatf("port %0d target %0d: got header %h dec_err %0d line %0d, expected %h dec_err %0d line %0d",
                       port, target, header, dec_err, line_valid, item.header, item.dec_err,
                       item.has_line));
      end else if (item.has_line && (data !== item.data || poison !== item.poison)) begin
        fail($sformatf("port %0d target %0d header %h: line data or poison wrong (poison %0d, expected %0d, data %h expected %h)",
                       port, target, header, poison, item.poison, data[63:0], item.data[63:0]));
      end

      // latency from the transfer edge to the edge that raised valid
      latency = launch - item.transfer;
      if (latency < LATENCY) begin
        fail($sformatf("header %h took %0d cycles, less than %0d", header, latency, LATENCY));
      end
      if (item.alone) exact_latency_checks++;
    if (item.alone && latency != LATENCY) begin
        fail($sformatf("uncontended header %h took %0d cycles, not %0d", header, latency, LATENCY));
      end
      if (latency > max_latency) max_latency = latency;

      // back-invalidate flag: grant edge lies in [g_min, g_max], stage-1 capture at least 4 before
      g_max = launch - 5;
      g_min = item.transfer + 6;
      if (launches[target].size() >= QUEUE_DEPTH) begin
        if (launches[target][0] - 4 > g_min) g_min = launches[target][0] - 4;
      end
      launches[target].push_back(launch);

      // a target's queue takes one write a cycle in link order, which bounds the write edge
      write_min = g_min + 1;
      if (last_write_min[target] + 1 > write_min) write_min = last_write_min[target] + 1;
      last_write_min[target] = write_min;
      if (launches[target].size() > QUEUE_DEPTH) void'(launches[target].pop_front());
      flag = tracker.expect_flag(header_line(header), item.transfer, item.transfer + 2, g_max - 4, g_min,
                                 g_max, write_min);
      flag_checks[flag]++;
    if (bi_conflict) flagged_headers++;
    if (flag == 1 && !bi_conflict) begin
        fail($sformatf("header %h (line %h, transfer %0d) should carry bi_conflict", header,
                       header_line(header), item.transfer));
      end
      if (flag == 0 && bi_conflict) begin
        fail($sformatf("header %h (line %h, transfer %0d) carries bi_conflict with no tracker hit",
                       header, header_line(header), item.transfer));
      end
      if (flag != 2 && bi_conflict != flag[0]) begin
        $display("  launch %0d, grant between %0d and %0d; tracker lives of the line: %s", launch,
                 g_min, g_max, tracker.describe(header_line(header)));
      end
    endfunction

    // The crossbar ports are reset by core_rst_n as well: they drop what they hold and what they
    // were about to return, and both sides start again from full credits.
    function void core_reset_state();
      for (int t = 0; t < NUM_TARGETS; t++) begin
        expected[t].delete();
        launches[t].delete();
        last_write_min[t] = 0;
      end
      blocked_target = -1;
      in_flight = 0;
      lines_held = 0;
      row_release.delete();
      foreach (write_chain[t]) write_chain[t] = 0;
      take_early.delete();
      take_late.delete();
      free_early.delete();
      free_late.delete();
      held_high_at.delete();
      held_low_at.delete();
      history_from = cycle + 1;
      ingress_lines = 0;
      row_written_by.delete();
      either_state.delete();
      either_pending = 0;
      err_change_open = 1'b0;
      for (int p = 0; p < 2; p++) begin
        xbar_held[p] = 0;
        xbar_due[p].delete();
        xbar_parked[p].delete();
      end
      snoop_pending.delete();
      tracker.clear();
      regs.core_reset();
      core_reset_count++;
    endfunction

    // a line of a decoder's range that decodes to the given target
    function logic [45:0] line_to_target(int decoder, logic [2:0] target);
      logic [45:0] line;
      decode_t result;
      for (int tries = 0; tries < 1000; tries++) begin
        line = random_line_in(decoder);
        result = decode(regs.decoders, line, regs.err_target);
        if (!result.dec_err && result.target == target) return line;
      end
      fail($sformatf("bench: decoder %0d gives no line to target %0d", decoder, target));
      return line;
    endfunction

    function logic [47:0] random_targets();
      logic [47:0] targets;
      for (int i = 0; i < 16; i++) targets[3 * i +: 3] = 3'(rand32());
      return targets;
    endfunction

    function logic [47:0] counting_targets();
      logic [47:0] targets;
      for (int i = 0; i < 16; i++) targets[3 * i +: 3] = 3'(i);
      return targets;
    endfunction

    function void choose_hot_lines();
      for (int i = 0; i < 16; i++) hot_lines[i] = random_line_in(i % 5);
    endfunction

    function logic [45:0] traffic_line();
      int pick;
      pick = int'(rand_below(100));
      if (pick < 20) return hot_lines[rand_below(16)];
      if (pick < 26) return line_in(0, 24'h800 + rand_below(24'h1000));
      return random_line_in(int'(rand_below(5)));
    endfunction

    function row_t random_row();
      logic [45:0] lines[4];
      logic [3:0] slots;
      logic [3:0] rwd;
      row_t row;
      for (int k = 0; k < 4; k++) lines[k] = traffic_line();
      slots = 4'(rand32());
      if (slots == 0) slots = 4'b0001;
      rwd = 4'(rand32());
      row = traffic_row(lines, slots, rwd);

      // now and then a line with no owner, or an RwD header without its line
      if (chance(5) && !row.line_valid[1]) put_line(row, 1, 1'b0);
      if (chance(5) && row.line_valid[0] && !row.line_valid[1]) row.line_valid[0] = 1'b0;
      return row;
    endfunction

    function snoop_t random_snoop();
      snoop_t update;
      update.alloc = chance(60);
      update.entry = 5'(rand32());
      update.line = chance(70) ? hot_lines[rand_below(16)] : traffic_line();
      return update;
    endfunction

    function void set_credit_delay(int port, int low, int high);
      credit_delay_min[port] = low;
      credit_delay_max[port] = high;
    endfunction

    function void send_rows(int count);
      repeat (count) link_queue.push_back(random_row());
    endfunction

    function void default_traffic_settings();
      link_enable = 1'b1;
      link_gap_percent = 0;
      link_earliest = 0;
      snoop_earliest = 0;
      withdraw_percent = 0;
      for (int p = 0; p < 2; p++) begin
        xbar_withhold[p] = 1'b0;
        set_credit_delay(p, 1, 6);
      end
    endfunction

    // register access through the master process, which answers by id
    task reg_access(bit write, logic [9:0] address, logic [31:0] data,
                    output logic [31:0] rdata, output bit err, output bit completed);
      longint start;
      longint stop;
      reg_access_timed(write, address, data, rdata, err, completed, start, stop);
    endtask

    // the core cycles at which the request rose and the acknowledge was seen
    task reg_access_timed(bit write, logic [9:0] address, logic [31:0] data,
                          output logic [31:0] rdata, output bit err, output bit completed,
                          output longint start, output longint stop);
      int id;
      reg_issued++;
      id = reg_issued;
      reg_requests.push_back('{write, address, data, id});
      wait (reg_served >= id);
      rdata = reg_answer_data[id];
      err = reg_answer_err[id];
      completed = reg_answer_completed[id];
      last_acknowledged_before_reset = reg_answer_before_reset.exists(id) && reg_answer_before_reset[id];
      start = reg_answer_start.exists(id) ? reg_answer_start[id] : 0;
      stop = reg_answer_stop.exists(id) ? reg_answer_stop[id] : 0;
      reg_answer_data.delete(id);
      reg_answer_err.delete(id);
      reg_answer_completed.delete(id);
      reg_answer_before_reset.delete(id);
      reg_answer_start.delete(id);
      reg_answer_stop.delete(id);
    endtask

    task reg_read(logic [9:0] address, output logic [31:0] value, output bit err);
      bit completed;
      reg_access(1'b0, address, '0, value, err, completed);
      if (!completed) fail($sformatf("read of 0x%03h did not complete", address));
    endtask

    // read and compare with the model; STATUS is expected idle
    task reg_check(logic [9:0] address);
      logic [31:0] value;
      logic [31:0] want;
      bit err;
      reg_read(address, value, err);
      if (!register_model::mapped(address)) begin
        if (!err) fail($sformatf("read of unmapped 0x%03h gave no reg_err", address));
        return;
      end
      want = regs.read(address, 9'd256, 1'b1);
      if (err) begin
        fail($sformatf("read of 0x%03h gave reg_err", address));
      end else if (value !== want) begin
        fail($sformatf("register 0x%03h reads %h, expected %h", address, value, want));
      end
    endtask

    // write, judge reg_err against the model and apply to the model
    task reg_write_checked(logic [9:0] address, logic [31:0] data);
      logic [31:0] value;
      bit err;
      bit completed;
      bit want_err;
      int resets;

      want_err = register_model::write_error(address, data);
      resets = core_reset_count;
      if (register_model::decoder_of(address) >= 0) begin
        decoder_write_pending = 1'b1;
        pending_address = address;
        pending_data = data;
      end
      reg_access(1'b1, address, data, value, err, completed);
      decoder_write_pending = 1'b0;
      if (!completed) begin
        fail($sformatf("write of 0x%03h did not complete", address));
        return;
      end
      if (resets != core_reset_count) return;
      if (err != want_err) begin
        fail($sformatf("write of %h to 0x%03h gave reg_err %0d, expected %0d", data, address, err,
                       want_err));
      end
      if (!want_err) regs.write(address, data);
    endtask
    function logic [9:0] decoder_address(int decoder, logic [2:0] register);
      return REG_DEC_FIRST + 10'(REG_DEC_STRIDE * decoder) + 10'(register);
    endfunction
    task program_decoder(int decoder, logic [23:0] base, logic [23:0] limit,
                                   logic [2:0] ig, logic [3:0] iw, logic [47:0] targets,
                                   bit commit);
      if (regs.decoders[decoder].commit) begin
        reg_write_checked(decoder_address(decoder, DEC_REG_CTRL), '0);
      end
      reg_write_checked(decoder_address(decoder, DEC_REG_BASE), 32'(base));
      reg_write_checked(decoder_address(decoder, DEC_REG_LIMIT), 32'(limit));
      reg_write_checked(decoder_address(decoder, DEC_REG_TARGET_LO), 32'(targets[23:0]));
      reg_write_checked(decoder_address(decoder, DEC_REG_TARGET_HI), 32'(targets[47:24]));
      reg_write_checked(decoder_address(decoder, DEC_REG_CTRL), {23'd0, commit, iw, 1'b0, ig});
    endtask
    // Decoders for general traffic. Decoders 8 and above stay free for tests that rewrite a
    // decoder while traffic flows, and the range from 0x800 up hits nothing.
    task setup_traffic_decoders();
      program_decoder(0, 24'h000000, 24'h0000ff, 3'd0, IW_8, counting_targets(), 1'b1);
      program_decoder(1, 24'h000100, 24'h0001ff, 3'd2, IW_3, random_targets(), 1'b1);
      program_decoder(2, 24'h000200, 24'h00020f, 3'd1, IW_1, random_targets(), 1'b1);
      program_decoder(3, 24'h000300, 24'h0003ff, 3'd4, IW_12, random_targets(), 1'b1);
      program_decoder(4, 24'h000400, 24'h0007ff, 3'd6, IW_16, random_targets(), 1'b1);
    endtask
    task wait_cycles(int count);
      repeat (count) @(core_edge);
    endtask
    function bit idle();
      return link_queue.size() == 0 && !link_offered && in_flight == 0 && snoop_queue.size() == 0 &&
             !snoop_offered && snoop_pending.size() == 0;
    endfunction
    task wait_idle(int limit, string where);
      int waited;
      waited = 0;
      while (!idle()) begin
        @(core_edge);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: not idle after %0d cycles, %0d headers and %0d rows waiting, %0d updates outstanding",
                         where, limit, in_flight, link_queue.size(), snoop_pending.size()));
          for (int t = 0; t < NUM_TARGETS; t++) begin
            if (expected[t].size() > 0) begin
              $display("  target %0d: %0d waiting, oldest %h from transfer %0d", t,
                       expected[t].size(), expected[t][0].header, expected[t][0].transfer);
            end
          end
          finish();
        end
      end
      wait_cycles(8);
    endtask
    // STATUS and the counters, with the block idle
    task check_idle_registers(string where);
      logic [31:0] value;
      bit err;
      reg_read(REG_STATUS, value, err);
      if (err || value[8:0] != 9'd256 || !value[16]) begin
        fail($sformatf("%s: STATUS reads %h when idle (256 free lines and idle expected)", where,
                       value));
      end
      reg_check(REG_DEC_ERR_COUNT);
      reg_check(REG_ORPHAN_LINE_COUNT);
      reg_check(REG_NOLINE_RWD_COUNT);
      reg_check(REG_POISON_COUNT);
    endtask
    task check_all_registers();
      reg_check(REG_ID);
      reg_check(REG_CAPS);
      reg_check(REG_ERR_TARGET);
      reg_check(REG_STATUS);
      reg_check(REG_DEC_ERR_COUNT);
      reg_check(REG_ORPHAN_LINE_COUNT);
      reg_check(REG_NOLINE_RWD_COUNT);
      reg_check(REG_POISON_COUNT);
      for (int d = 0; d < NUM_DECODERS; d++) begin
        for (int r = 0; r < 5; r++) reg_check(decoder_address(d, 3'(r)));
      end
    endtask

    // ---------------------------------------------------------------------------------------
    // checks that watch the write window and the write buffer from the ports

    // Rows held ahead of the queues after this edge. Each row is counted until the earliest
    // edge that can write its last header, so the count never exceeds what the block holds.
    function void check_rows_ahead();
      for (int i = row_release.size() - 1; i >= 0; i--) begin
        if (row_release[i] <= cycle) row_release.delete(i);
      end
      if (row_release.size() > rows_ahead_max) rows_ahead_max = row_release.size();
      if (row_release.size() > ROWS_AHEAD_OF_QUEUES) begin
        fail($sformatf("%0d rows held ahead of the queues, more than the %0d places before them (write window overflow)",
                       row_release.size(), ROWS_AHEAD_OF_QUEUES));
      end
    endfunction

    // lines held at the edge three cycles back, whose frees are all known by now
    function void advance_line_history();
      longint edge_done;
      int high;
      int low;
      edge_done = cycle - 3;
      if (edge_done < history_from) return;
      high = held_high_at.exists(edge_done - 1) ? held_high_at[edge_done - 1] : 0;
      low = held_low_at.exists(edge_done - 1) ? held_low_at[edge_done - 1] : 0;
      if (take_early.exists(edge_done)) high += take_early[edge_done];
      if (free_late.exists(edge_done)) high -= free_late[edge_done];
      if (take_late.exists(edge_done)) low += take_late[edge_done];
      if (free_early.exists(edge_done)) low -= free_early[edge_done];
      held_high_at[edge_done] = high;
      held_low_at[edge_done] = low;
      if (low < 0) fail($sformatf("bench: %0d lines held at edge %0d", low, edge_done));
      held_high_at.delete(edge_done - 2000);
      held_low_at.delete(edge_done - 2000);
      take_early.delete(edge_done - 2000);
      take_late.delete(edge_done - 2000);
      free_early.delete(edge_done - 2000);
      free_late.delete(edge_done - 2000);
    endfunction

    // STATUS taken between the request and the acknowledge must lie within the free lines
    // that the ports allow at the edges of that span, with one edge of slack on each side for
    // the count's own register
    task check_status_snapshot(logic [31:0] value, longint start, longint stop, string where);
      int fewest;
      int most;
      while (cycle < stop + 6) @(core_edge);
      if (start - 1 < history_from || start == 0) return;
      fewest = WB_LINES;
      most = 0;
      for (longint e = start - 1; e <= stop + 1; e++) begin
        if (!held_high_at.exists(e) || !held_low_at.exists(e)) return;
        if (WB_LINES - held_high_at[e] < fewest) fewest = WB_LINES - held_high_at[e];
        if (WB_LINES - held_low_at[e] > most) most = WB_LINES - held_low_at[e];
      end
      status_checks++;
      status_spread += longint'(most - fewest);
      if (int'(value[8:0]) < fewest || int'(value[8:0]) > most) begin
        fail($sformatf("%s: STATUS shows %0d free lines, but between edges %0d and %0d the lines held leave %0d to %0d",
                       where, value[8:0], start, stop, fewest, most));
      end
    endtask

    task status_under_traffic(string where);
      logic [31:0] value;
      bit err;
      bit completed;
      longint start;
      longint stop;
      reg_access_timed(1'b0, REG_STATUS, '0, value, err, completed, start, stop);
      if (err || !completed) begin
        fail($sformatf("%s: STATUS read gave reg_err %0d", where, err));
        return;
      end
      check_status_snapshot(value, start, stop, where);
    endtask

    // Tag bits 3 to 0 of successive RwD headers count up, so a write-buffer slot that two
    // lines hold at once fails the egress tag check unless their headers are a multiple of
    // 16 apart.
    function void number_tags(ref row_t row);
      for (int k = 0; k < 4; k++) begin
        if (row.header_valid[k] && row.headers[80 * k + RWD_BIT]) begin
          row.headers[80 * k + TAG_LSB +: 4] = 4'(tag_serial);
          tag_serial++;
        end
      end
    endfunction

    // ---------------------------------------------------------------------------------------
    // ERR_TARGET written under traffic

    // Every header with dec_err still in flight may now take either target. Its copy goes
    // into the new target's stream in link order.
    function void begin_err_change(logic [2:0] new_target);
      expect_t copy;
      int place;
      err_change_old = regs.err_target;
      err_change_new = new_target;
      err_change_open = 1'b1;
      err_change_acked = 1'b0;
      if (new_target == err_change_old) return;

      // the rows counted ahead of the queues assumed the old target, so they are dropped
      row_release.delete();
      foreach (write_chain[t]) write_chain[t] = 0;
      foreach (expected[err_change_old][i]) begin
        if (!expected[err_change_old][i].dec_err || expected[err_change_old][i].either) continue;
        expected[err_change_old][i].either = 1'b1;
        copy = expected[err_change_old][i];
        copy.target = new_target;
        copy.to_new = 1'b1;
        place = expected[new_target].size();
        while (place > 0 && (expected[new_target][place - 1].transfer > copy.transfer ||
                             (expected[new_target][place - 1].transfer == copy.transfer &&
                              expected[new_target][place - 1].slot > copy.slot))) begin
          place--;
        end
        expected[new_target].insert(place, copy);
        either_pending++;
      end
    endfunction

    // reg_ack has risen: headers accepted from now on go to the new target
    function void err_change_acknowledged();
      if (!err_change_open || err_change_acked) return;
      err_change_acked = 1'b1;
      regs.err_target = err_change_new;
    endfunction

    function void end_err_change();
      err_change_open = 1'b0;
    endfunction

    // ---------------------------------------------------------------------------------------
    // drain picks under load

    // Drain rules over the headers and credit returns logged since edge start, when both
    // ports held all their credits and the block was empty. Every edge is a launch edge, the
    // edge that loads a crossbar port register, three edges after the drain's pick.
    //
    // Where a header waits. Its rows go to distinct targets and no target has more than
    // QUEUE_DEPTH - 4 headers between grant and pop, so nothing stalls ahead of the queues and
    // the header is written at its transfer + 7. Written into an empty queue it is at the head
    // for the launch at its transfer + 11. Written behind another header it goes into the
    // macro, whose read register must load it before the head can, so it is at the head for
    // the launch after its predecessor's and no earlier than its transfer + 13. A write at the
    // very edge of the predecessor's pop is counted as behind it. These edges are the latest
    // at which a header can reach the head, so the set of heads taken as waiting holds only
    // heads that surely wait. The rules below are weaker than the drain's own picks for that
    // reason: a head that reaches the front earlier is judged only from the model's edge on.
    //
    // Credits. A port can send at launch edge L while its credits after the launches before L
    // and the returns sampled at or before L - delay stay above zero. The delay is measured
    // from the ports by the caller.
    //
    // Rules. In every edge where both ports have a credit and two waiting heads could pair (one
    // without a line, or lines in the two bands), two headers leave. Where a port has a credit
    // and a head waits, one leaves at least. Two headers of one edge never read one band. A
    // waiting head leaves within 8 edges in which a port has a credit.
    function void check_drain(string where, longint start, int delay);
      int order[NUM_TARGETS][$];
      longint ready[];
      int passed[];
      int sent_at[];
      int first_at[];
      int second_at[];
      int head_place[NUM_TARGETS];
      int sent[2];
      int returned[2];
      bit credit[2];
      longint last;
      longint span;
      int crowd;
      int crowd_most;
      int both_pair;
      int both_pair_two;
      int any_head;
      int pass_most;
      int misses;
      int idle_misses;
      string first_miss;

      if (delivery_log.size() == 0) begin
        fail($sformatf("%s: no header was logged", where));
        return;
      end
      last = start;
      foreach (delivery_log[i]) begin
        order[delivery_log[i].target].push_back(i);
        if (delivery_log[i].launch > last) last = delivery_log[i].launch;
      end
      span = last - start + 1;
      ready = new[delivery_log.size()];
      passed = new[delivery_log.size()];
      sent_at = new[span];
      first_at = new[span];
      second_at = new[span];
      foreach (sent_at[e]) sent_at[e] = 0;

      // edge at which each header surely waits at its queue's head
      crowd_most = 0;
      for (int t = 0; t < NUM_TARGETS; t++) begin
        int popped;
        popped = 0;
        foreach (order[t][i]) begin
          delivery_t item;
          longint previous;
          item = delivery_log[order[t][i]];
          passed[order[t][i]] = 0;
          ready[order[t][i]] = item.transfer + LATENCY;
          if (i > 0) begin
            previous = delivery_log[order[t][i - 1]].launch;
            if (previous >= item.transfer + LATENCY - 1) begin
              ready[order[t][i]] = previous + 1 > item.transfer + LATENCY + 2 ? previous + 1 :
                                   item.transfer + LATENCY + 2;
            end
          end

          // headers between grant and pop when this one is granted
          while (popped < i && delivery_log[order[t][popped]].launch <= item.transfer + 4) popped++;
          crowd = i - popped;
          if (crowd > crowd_most) crowd_most = crowd;
        end
      end
      if (crowd_most > QUEUE_DEPTH - 4) begin
        fail($sformatf("%s: setup missed, %0d headers of one target ahead of a grant, so the queue writes are not known",
                       where, crowd_most));
        return;
      end

      foreach (delivery_log[i]) begin
        int e;
        e = int'(delivery_log[i].launch - start);
        if (sent_at[e] == 0) first_at[e] = i;
        else second_at[e] = i;
        sent_at[e]++;
      end

      sent = '{0, 0};
      returned = '{0, 0};
      head_place = '{default: 0};
      both_pair = 0;
      both_pair_two = 0;
      any_head = 0;
      pass_most = 0;
      misses = 0;
      idle_misses = 0;
      first_miss = "";
      for (longint at = start; at <= last; at++) begin
        int e;
        int waiting;
        int north;
        int south;
        int wanted;
        int heads[$];
        e = int'(at - start);

        for (int p = 0; p < 2; p++) begin
          while (returned[p] < return_log[p].size() && return_log[p][returned[p]] <= at - delay) returned[p]++;
          credit[p] = XBAR_CREDITS - sent[p] + returned[p] > 0;
        end

        // heads that surely wait
        waiting = 0;
        north = 0;
        south = 0;
        for (int t = 0; t < NUM_TARGETS; t++) begin
          int index;
          while (head_place[t] < order[t].size() && delivery_log[order[t][head_place[t]]].launch < at) head_place[t]++;
          if (head_place[t] >= order[t].size()) continue;
          index = order[t][head_place[t]];
          if (ready[index] > at) continue;
          heads.push_back(index);
          waiting++;
          if (delivery_log[index].has_line && !delivery_log[index].south) north++;
          if (delivery_log[index].has_line && delivery_log[index].south) south++;
        end

        wanted = 0;
        if (waiting > 0 && (credit[0] || credit[1])) begin
          wanted = 1;
          any_head++;
        end
        if (waiting >= 2 && north != waiting && south != waiting && credit[0] && credit[1]) begin
          wanted = 2;
          both_pair++;
          if (sent_at[e] == 2) both_pair_two++;
        end
        if (sent_at[e] < wanted) begin
          misses++;
          if (sent_at[e] == 0) idle_misses++;
          if (first_miss == "") begin
            first_miss = $sformatf("edge %0d, %0d left, %0d heads waiting (%0d north, %0d south lines), credits %0d%0d:",
                                   at, sent_at[e], waiting, north, south, credit[0], credit[1]);
            foreach (heads[h]) begin
              first_miss = {first_miss, $sformatf(" target %0d %s from %0d", delivery_log[heads[h]].target,
                                                  !delivery_log[heads[h]].has_line ? "no line" :
                                                  delivery_log[heads[h]].south ? "south" : "north",
                                                  ready[heads[h]])};
            end
          end
        end
        if (sent_at[e] == 2 && delivery_log[first_at[e]].has_line && delivery_log[second_at[e]].has_line &&
            delivery_log[first_at[e]].south == delivery_log[second_at[e]].south) begin
          fail($sformatf("%s: both headers of edge %0d read the %s band", where, at,
                         delivery_log[first_at[e]].south ? "south" : "north"));
        end

        // heads passed over in an edge with a credit
        if (credit[0] || credit[1]) begin
          foreach (heads[h]) begin
            if (delivery_log[heads[h]].launch == at) continue;
            passed[heads[h]]++;
            if (passed[heads[h]] > pass_most) pass_most = passed[heads[h]];
            if (passed[heads[h]] == 8) begin
              fail($sformatf("%s: header %h to target %0d waits at its head from edge %0d and has not left after 8 edges with a credit",
                             where, delivery_log[heads[h]].header, delivery_log[heads[h]].target, ready[heads[h]]));
            end
          end
        end

        if (sent_at[e] > 0) sent[delivery_log[first_at[e]].port]++;
        if (sent_at[e] > 1) sent[delivery_log[second_at[e]].port]++;
      end

      $display("%s: %0d headers, credit delay %0d; two left in %0d of %0d edges with both credits and a pair waiting, one at least in %0d edges with a credit and a head; longest wait %0d edges with a credit; at most %0d headers of a target ahead of its grant",
               where, delivery_log.size(), delay, both_pair_two, both_pair, any_head - idle_misses, pass_most, crowd_most);
      if (misses > 0) begin
        fail($sformatf("%s: %0d edges sent fewer headers than the waiting heads and credits allow (first: %s)", where,
                       misses, first_miss));
      end
    endfunction
  endclass

endpackage
