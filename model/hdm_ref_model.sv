// Reference model of Tresco-HDM: decode, line ownership, tracker flags, registers and the write window
package hdm_ref_model;

  import hdm_pkg::*;

  // decoder record, same bit order as the lane's dec_wr_data
  typedef struct packed {
    logic commit;
    logic [47:0] targets;
    logic [3:0] iw;
    logic [2:0] ig;
    logic [23:0] limit;
    logic [23:0] base;
  } decoder_t;

  typedef struct packed {
    logic dec_err;
    logic [2:0] target;
    int hits;
    int hit_index;
    int way;
  } decode_t;

  typedef struct packed {
    logic [3:0] has_line;
    logic [3:0] noline_rwd;
    logic [7:0] line_of_slot;
    logic [1:0] orphan;
  } ownership_t;

  // header fields

  function automatic logic [45:0] header_line(logic [79:0] header);
    return header[ADDR_LSB +: LINE_ADDR_W];
  endfunction

  // interleave ways

  function automatic bit iw_legal(logic [3:0] iw);
    return iw <= 4 || iw == 8 || iw == 9 || iw == 10;
  endfunction

  function automatic bit ig_legal(logic [2:0] ig);
    return ig <= 6;
  endfunction

  function automatic logic [3:0] iw_of_ways(int ways);
    case (ways)
      1: return IW_1;
      2: return IW_2;
      4: return IW_4;
      8: return IW_8;
      16: return IW_16;
      3: return IW_3;
      6: return IW_6;
      12: return IW_12;
      default: return 4'd15;
    endcase
  endfunction

  // way from the host physical address, HPA = {line, 6'b0}
  function automatic int way_index(logic [45:0] line, logic [2:0] ig, logic [3:0] iw);
    logic [51:0] hpa;
    logic [51:0] above;
    int granule;
    int n;
    int low;

    hpa = {line, 6'b0};
    granule = 8 + int'(ig);
    if (iw <= 4) begin
      n = int'(iw);
      return int'((hpa >> granule) & ((52'd1 << n) - 1));
    end
    n = int'(iw) - 8;
    low = int'((hpa >> granule) & ((52'd1 << n) - 1));
    above = hpa >> (granule + n);
    return low + (1 << n) * int'(above % 3);
  endfunction

  function automatic logic [2:0] target_entry(logic [47:0] targets, int index);
    return targets[3 * index +: 3];
  endfunction

  // decoder hit rule and error target
  function automatic decode_t decode(decoder_t decoders[NUM_DECODERS], logic [45:0] line,
                                     logic [2:0] err_target);
    decode_t result;
    logic [23:0] high;

    high = line[45:22];
    result.hits = 0;
    result.hit_index = -1;
    result.way = 0;
    for (int d = 0; d < NUM_DECODERS; d++) begin
      if (decoders[d].commit && decoders[d].base <= high && high <= decoders[d].limit) begin
        result.hits++;
        result.hit_index = d;
      end
    end

    if (result.hits != 1) begin
      result.dec_err = 1'b1;
      result.target = err_target;
      return result;
    end

    result.dec_err = 1'b0;
    result.way = way_index(line, decoders[result.hit_index].ig, decoders[result.hit_index].iw);
    result.target = target_entry(decoders[result.hit_index].targets, result.way);
    return result;
  endfunction

  // line ownership: first RwD in slot order owns line 0, second owns line 1
  function automatic ownership_t own_lines(logic [3:0] header_valid, logic [3:0] rwd,
                                           logic [1:0] line_valid);
    ownership_t result;
    int count;

    result = '0;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (header_valid[k] && rwd[k]) begin
        if (count < 2 && line_valid[count]) begin
          result.has_line[k] = 1'b1;
          result.line_of_slot[2 * k +: 2] = 2'(count);
        end else begin
          result.noline_rwd[k] = 1'b1;
        end
        count++;
      end
    end
    for (int j = 0; j < 2; j++) begin
      result.orphan[j] = line_valid[j] && count <= j;
    end
    return result;
  endfunction

  // Back-invalidate tracker. Each entry's life is kept as the edges [start, stop) at which the
  // lane copies hold its line, with the snp_done edge of the allocate that began it, so that a
  // header can be judged after it leaves. A header is flagged when a life of its line starts
  // before its grant edge and still holds at its stage-1 capture. A header captured at the very
  // edge of a release may go either way, because the interface leaves headers accepted before a
  // release free. A header written into its queue after the snp_done of an allocate that still
  // holds its line must be flagged, and so must one accepted before that allocate and written
  // after its snp_done, even when the entry has been released since.
  class tracker_model;
    typedef struct {
      logic [45:0] line;
      longint start;
      longint stop;
      int update;
    } life_t;

    life_t lives[$];
    bit valid[TRACKER_ENTRIES];
    logic [45:0] line_of[TRACKER_ENTRIES];
    longint since[TRACKER_ENTRIES];
    int update_of[TRACKER_ENTRIES];
    int updates;
    longint done_edges[$];

    function new();
      clear();
    endfunction

    function void clear();
      lives.delete();
      done_edges.delete();
      updates = 0;
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        valid[e] = 1'b0;
        line_of[e] = '0;
        since[e] = 0;
        update_of[e] = 0;
      end
    endfunction

    // an update accepted at edge_u - 1 that reaches the lane copies at edge_u
    function void update(int entry, logic [45:0] line, bit alloc, longint edge_u);
      if (valid[entry]) begin
        lives.push_back('{line_of[entry], since[entry], edge_u, update_of[entry]});
        valid[entry] = 1'b0;
      end
      if (alloc) begin
        valid[entry] = 1'b1;
        line_of[entry] = line;
        since[entry] = edge_u;
        update_of[entry] = updates;
      end
      updates++;
    endfunction

    // snp_done of the oldest update without one, raised at edge done_edge
    function void done(longint done_edge);
      done_edges.push_back(done_edge);
    endfunction

    function string describe(logic [45:0] line);
      string text;
      text = "";
      foreach (lives[i]) begin
        if (lives[i].line == line) text = {text, $sformatf(" [%0d, %0d)", lives[i].start, lives[i].stop)};
      end
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        if (valid[e] && line_of[e] == line) text = {text, $sformatf(" [%0d, now) entry %0d", since[e], e)};
      end
      return text == "" ? " none" : text;
    endfunction

    function void judge(longint start, longint stop, int update, longint transfer, longint s_min,
                        longint s_max, longint g_min, longint g_max, longint write_min,
                        ref bit possible, ref bit certain);
      bit written_after_done;
      written_after_done = update < done_edges.size() && write_min >= done_edges[update] + 2;
      if (start <= g_max - 1 && stop >= s_min) possible = 1'b1;
      if (start <= g_min - 1 && stop > s_max) certain = 1'b1;
      if (written_after_done && stop > g_max) certain = 1'b1;

      // the allocate was accepted at start - 1
      if (written_after_done && transfer < start - 1) certain = 1'b1;
    endfunction

    // 0 never flagged, 1 must be flagged, 2 either; the transfer was accepted at edge transfer,
    // the stage-1 capture lies in [s_min, s_max], the grant edge in [g_min, g_max] and the queue
    // write at or after write_min
    function int expect_flag(logic [45:0] line, longint transfer, longint s_min, longint s_max,
                             longint g_min, longint g_max, longint write_min);
      bit possible;
      bit certain;

      possible = 1'b0;
      certain = 1'b0;
      foreach (lives[i]) begin
        if (lives[i].line == line) begin
          judge(lives[i].start, lives[i].stop, lives[i].update, transfer, s_min, s_max, g_min, g_max,
                write_min, possible, certain);
        end
      end
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        if (valid[e] && line_of[e] == line) begin
          judge(since[e], 64'h7fff_ffff_ffff_ffff, update_of[e], transfer, s_min, s_max, g_min, g_max,
                write_min, possible, certain);
        end
      end
      if (certain) return 1;
      if (possible) return 2;
      return 0;
    endfunction
  endclass

  // Register map. Reads of STATUS take the free count and idle bit from the caller.
  class register_model;
    decoder_t decoders[NUM_DECODERS];
    logic [2:0] err_target;
    int dec_err_count;
    int orphan_line_count;
    int noline_rwd_count;
    int poison_count;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int d = 0; d < NUM_DECODERS; d++) begin
        decoders[d] = '0;
      end
      err_target = '0;
      dec_err_count = 0;
      orphan_line_count = 0;
      noline_rwd_count = 0;
      poison_count = 0;
    endfunction

    function logic [31:0] caps();
      logic [31:0] value;
      value = '0;
      value[4:0] = 5'(NUM_DECODERS);
      value[10:8] = 3'(NUM_LANES - 1);
      value[15:12] = 4'(NUM_TARGETS - 1);
      value[21:16] = 6'(TRACKER_ENTRIES);
      return value;
    endfunction

    static function logic [15:0] saturate(int count);
      return count > 16'hffff ? 16'hffff : 16'(count);
    endfunction

    // decoder index of a decoder register address, or -1
    static function int decoder_of(logic [9:0] address);
      int d;
      if (address < REG_DEC_FIRST) return -1;
      d = (int'(address) - int'(REG_DEC_FIRST)) / REG_DEC_STRIDE;
      if (d >= NUM_DECODERS) return -1;
      if (int'(address[2:0]) > 4) return -1;
      return d;
    endfunction

    static function bit mapped(logic [9:0] address);
      return address <= REG_POISON_COUNT || decoder_of(address) >= 0;
    endfunction

    function logic [31:0] read(logic [9:0] address, logic [8:0] free_lines, logic idle);
      int d;
      logic [31:0] value;

      value = '0;
      d = decoder_of(address);
      if (d >= 0) begin
        case (address[2:0])
          DEC_REG_BASE: value[23:0] = decoders[d].base;
          DEC_REG_LIMIT: value[23:0] = decoders[d].limit;
          DEC_REG_CTRL: value = {23'd0, decoders[d].commit, decoders[d].iw, 1'b0, decoders[d].ig};
          DEC_REG_TARGET_LO: value[23:0] = decoders[d].targets[23:0];
          DEC_REG_TARGET_HI: value[23:0] = decoders[d].targets[47:24];
          default: value = '0;
        endcase
        return value;
      end
      case (address)
        REG_ID: value = ID_VALUE;
        REG_CAPS: value = caps();
        REG_ERR_TARGET: value[2:0] = err_target;
        REG_STATUS: value = {15'd0, idle, 7'd0, free_lines};
        REG_DEC_ERR_COUNT: value[15:0] = saturate(dec_err_count);
        REG_ORPHAN_LINE_COUNT: value[15:0] = saturate(orphan_line_count);
        REG_NOLINE_RWD_COUNT: value[15:0] = saturate(noline_rwd_count);
        REG_POISON_COUNT: value[15:0] = saturate(poison_count);
        default: value = '0;
      endcase
      return value;
    endfunction

    // expected reg_err of a write
    static function bit write_error(logic [9:0] address, logic [31:0] data);
      if (!mapped(address)) return 1'b1;
      if (decoder_of(address) >= 0 && address[2:0] == DEC_REG_CTRL) begin
        return !ig_legal(data[2:0]) || !iw_legal(data[7:4]);
      end
      return 1'b0;
    endfunction

    // apply a write that was acknowledged without error
    function void write(logic [9:0] address, logic [31:0] data);
      int d;

      d = decoder_of(address);
      if (d >= 0) begin
        if (address[2:0] == DEC_REG_CTRL) begin
          if (!decoders[d].commit) begin
            decoders[d].ig = data[2:0];
            decoders[d].iw = data[7:4];
          end
          decoders[d].commit = data[8];
          return;
        end
        if (decoders[d].commit) return;
        case (address[2:0])
          DEC_REG_BASE: decoders[d].base = data[23:0];
          DEC_REG_LIMIT: decoders[d].limit = data[23:0];
          DEC_REG_TARGET_LO: decoders[d].targets[23:0] = data[23:0];
          DEC_REG_TARGET_HI: decoders[d].targets[47:24] = data[23:0];
          default: ;
        endcase
        return;
      end
      case (address)
        REG_ERR_TARGET: err_target = data[2:0];
        REG_DEC_ERR_COUNT: dec_err_count = 0;
        REG_ORPHAN_LINE_COUNT: orphan_line_count = 0;
        REG_NOLINE_RWD_COUNT: noline_rwd_count = 0;
        REG_POISON_COUNT: poison_count = 0;
        default: ;
      endcase
    endfunction
  endclass

  // Cycle model of grant, write window, queue write ports and drain on an endless row source.
  // A row is granted when every target it names has queue credits and the window has a free
  // place. With room_registered the place must have been free at the previous edge, otherwise a
  // place freed by a queue write can take a new row at the same edge.
  class window_model;
    typedef struct {
      int target[4];
      bit valid[4];
      bit written[4];
      int band[4];
      longint granted;
    } row_t;

    int rows;
    bit room_registered;
    int credit_delay;

    row_t window[$];
    int queue_count[NUM_TARGETS];
    int queue_band[NUM_TARGETS][$];
    int queue_credit[NUM_TARGETS];
    int xbar_credit[2];
    longint xbar_return[2][$];
    bit room;
    int round_robin;
    longint cycle;

    longint headers_written;
    longint headers_drained;
    longint lines_drained;
    int max_write_wait;
    longint next_line;

    function new(int rows, bit room_registered, int credit_delay);
      this.rows = rows;
      this.room_registered = room_registered;
      this.credit_delay = credit_delay;
      window.delete();
      for (int t = 0; t < NUM_TARGETS; t++) begin
        queue_count[t] = 0;
        queue_band[t].delete();
        queue_credit[t] = QUEUE_DEPTH;
      end
      for (int p = 0; p < 2; p++) begin
        xbar_credit[p] = XBAR_CREDITS;
        xbar_return[p].delete();
      end
      room = 1'b1;
      round_robin = 0;
      cycle = 0;
      headers_written = 0;
      headers_drained = 0;
      lines_drained = 0;
      max_write_wait = 0;
      next_line = 0;
    endfunction

    // sustained workload: two RwD headers with consecutive lines, 8 ways at 256 B
    function row_t next_row();
      row_t row;
      for (int k = 0; k < 4; k++) begin
        row.valid[k] = k < 2;
        row.written[k] = 1'b0;
        row.target[k] = int'(((next_line + longint'(k)) >> 2) % NUM_TARGETS);
        row.band[k] = k;
      end
      row.granted = 0;
      next_line += 2;
      return row;
    endfunction

    function bit row_done(row_t row);
      for (int k = 0; k < 4; k++) begin
        if (row.valid[k] && !row.written[k]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void step(ref row_t head);
      bit target_busy[NUM_TARGETS];
      int need[NUM_TARGETS];
      bit fits;
      bit place;
      bit popped[NUM_TARGETS];
      int bands_used[2];
      bit port_used[2];

      cycle++;

      // crossbar credit returns
      for (int p = 0; p < 2; p++) begin
        while (xbar_return[p].size() > 0 && xbar_return[p][0] <= cycle) begin
          void'(xbar_return[p].pop_front());
          xbar_credit[p]++;
        end
      end

      // drain: two heads, one pop per queue, one line per band, round robin over targets
      for (int t = 0; t < NUM_TARGETS; t++) popped[t] = 1'b0;
      bands_used[0] = 0;
      bands_used[1] = 0;
      port_used[0] = xbar_credit[0] == 0;
      port_used[1] = xbar_credit[1] == 0;
      for (int i = 0; i < NUM_TARGETS && !(port_used[0] && port_used[1]); i++) begin
        int t;
        int band;
        int port;
        t = (round_robin + i) % NUM_TARGETS;
        if (queue_count[t] == 0 || popped[t]) continue;
        band = queue_band[t][0];
        if (bands_used[band] != 0) continue;
        port = port_used[0] ? 1 : 0;
        port_used[port] = 1'b1;
        xbar_credit[port]--;
        xbar_return[port].push_back(cycle + longint'(credit_delay));
        void'(queue_band[t].pop_front());
        queue_count[t]--;
        queue_credit[t]++;
        popped[t] = 1'b1;
        bands_used[band] = 1;
        headers_drained++;
        lines_drained++;
        round_robin = (t + 1) % NUM_TARGETS;
      end

      // queue writes: one a target, oldest first
      for (int t = 0; t < NUM_TARGETS; t++) target_busy[t] = 1'b0;
      foreach (window[r]) begin
        for (int k = 0; k < 4; k++) begin
          if (window[r].valid[k] && !window[r].written[k] && !target_busy[window[r].target[k]]) begin
            int wait_cycles;
            target_busy[window[r].target[k]] = 1'b1;
            window[r].written[k] = 1'b1;
            queue_count[window[r].target[k]]++;
            queue_band[window[r].target[k]].push_back(window[r].band[k]);
            headers_written++;
            wait_cycles = int'(cycle - window[r].granted);
            if (wait_cycles > max_write_wait) max_write_wait = wait_cycles;
          end else if (window[r].valid[k] && !window[r].written[k]) begin
            target_busy[window[r].target[k]] = 1'b1;
          end
        end
      end
      place = window.size() < rows;
      while (window.size() > 0 && row_done(window[0])) void'(window.pop_front());
      if (!room_registered) place = window.size() < rows;

      // grant against queue credits and window room
      for (int t = 0; t < NUM_TARGETS; t++) need[t] = 0;
      for (int k = 0; k < 4; k++) begin
        if (head.valid[k]) need[head.target[k]]++;
      end
      fits = 1'b1;
      for (int t = 0; t < NUM_TARGETS; t++) begin
        if (need[t] > queue_credit[t]) fits = 1'b0;
      end
      if ((room_registered ? room : place) && fits) begin
        for (int t = 0; t < NUM_TARGETS; t++) queue_credit[t] -= need[t];
        head.granted = cycle;
        window.push_back(head);
        head = next_row();
      end
      room = window.size() < rows;
    endfunction

    // headers per kcycle written into the queues over a window after warm-up
    function void run(int warm_up, int measure, output int headers_per_kcycle,
                      output int lines_per_kcycle);
      row_t head;
      longint written_start;
      longint drained_start;

      head = next_row();
      repeat (warm_up) step(head);
      written_start = headers_written;
      drained_start = lines_drained;
      repeat (measure) step(head);
      headers_per_kcycle = int'((headers_written - written_start) * 1000 / measure);
      lines_per_kcycle = int'((lines_drained - drained_start) * 1000 / measure);
    endfunction
  endclass

endpackage
