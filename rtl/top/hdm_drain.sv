// Queue drain (E9): up to two queue heads a cycle to the two crossbar ports.
// The first pick is the first waiting head at or after a round-robin pointer. The second
// is the next waiting head after it whose line, if it has one, lies in the other band, so
// that each band is read at most once a cycle; a head without a line pairs with any
// other. The first pick goes to port 0 when port 0 has a credit and to port 1 otherwise,
// and the second to port 1 when both ports have credits. The pointer moves past the
// first pick. The band read registers drive the banks at the next edge and tell the write
// side which bank to avoid.
module hdm_drain
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,

  input  logic [NUM_TARGETS-1:0] head_valid,
  input  logic [NUM_TARGETS*QUEUE_W-1:0] head_entry,
  output logic [NUM_TARGETS-1:0] pop,

  input  logic [1:0] xbar_credit,

  output logic [1:0] port_valid,
  output logic [2*QUEUE_W-1:0] port_entry,
  output logic [2*TARGET_W-1:0] port_target,

  output logic [1:0] read_valid,
  output logic [1:0] read_bank,
  output logic [11:0] read_index,
  output logic busy
);

  localparam int SLOT_LSB = HDR_W;
  localparam int LINE_BIT = HDR_W + WB_SLOT_W + 2;
  localparam int CREDIT_W = $clog2(XBAR_CREDITS + 1);

  logic [NUM_TARGETS-1:0] north;
  logic [NUM_TARGETS-1:0] south;
  logic [NUM_TARGETS-1:0] after_pointer;
  logic [NUM_TARGETS-1:0] pointer_next;
  logic [2*NUM_TARGETS-1:0] ordered;
  logic [2*NUM_TARGETS-1:0] ordered_not_north;
  logic [2*NUM_TARGETS-1:0] ordered_not_south;
  logic [2*NUM_TARGETS-1:0] earlier;
  logic [2*NUM_TARGETS-1:0] first_ordered;
  logic [2*NUM_TARGETS-1:0] second_any;
  logic [2*NUM_TARGETS-1:0] second_not_north;
  logic [2*NUM_TARGETS-1:0] second_not_south;
  logic [NUM_TARGETS-1:0] first;
  logic [NUM_TARGETS-1:0] second;
  logic first_north;
  logic first_south;
  logic [2*NUM_TARGETS-1:0] port_pick;
  logic [1:0] send;
  logic [1:0] port_line;
  logic [2*WB_SLOT_W-1:0] port_slot;
  logic [1:0] port_available;

  always_comb begin
    for (int q = 0; q < NUM_TARGETS; q++) begin
      north[q] = head_entry[q*QUEUE_W + LINE_BIT] & ~head_entry[q*QUEUE_W + SLOT_LSB + 7];
      south[q] = head_entry[q*QUEUE_W + LINE_BIT] & head_entry[q*QUEUE_W + SLOT_LSB + 7];
    end
  end

  // Waiting heads in round-robin order from the pointer: the heads at or after it first.
  assign ordered = {head_valid & ~after_pointer, head_valid & after_pointer};
  assign ordered_not_north = ordered & ~{north, north};
  assign ordered_not_south = ordered & ~{south, south};

  // first pick, and the heads behind it that may pair with it
  for (genvar i = 0; i < 2*NUM_TARGETS; i++) begin : g_order
    if (i == 0) begin : g_lowest
      assign earlier[i] = 1'b0;
    end else begin : g_above
      assign earlier[i] = |ordered[i-1:0];
    end
    assign first_ordered[i] = ordered[i] & ~earlier[i];
  end

  // The second pick for each band of the first is found in parallel, and the first's band
  // selects one of them.
  function automatic logic [2*NUM_TARGETS-1:0] lowest(input logic [2*NUM_TARGETS-1:0] candidates);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 2*NUM_TARGETS; i++) begin
      lowest[i] = candidates[i] & ~seen;
      seen = seen | candidates[i];
    end
  endfunction

  assign second_any = lowest(ordered & earlier);
  assign second_not_north = lowest(ordered_not_north & earlier);
  assign second_not_south = lowest(ordered_not_south & earlier);

  assign first = first_ordered[NUM_TARGETS-1:0] | first_ordered[2*NUM_TARGETS-1:NUM_TARGETS];
  assign first_north = |(first & north);
  assign first_south = |(first & south);

  always_comb begin
    logic [2*NUM_TARGETS-1:0] second_ordered;
    if (first_north) begin
      second_ordered = second_not_north;
    end else if (first_south) begin
      second_ordered = second_not_south;
    end else begin
      second_ordered = second_any;
    end
    second = second_ordered[NUM_TARGETS-1:0] | second_ordered[2*NUM_TARGETS-1:NUM_TARGETS];
  end

  for (genvar q = 0; q < NUM_TARGETS; q++) begin : g_pointer
    if (q == 0) begin : g_lowest
      assign pointer_next[q] = 1'b0;
    end else begin : g_above
      assign pointer_next[q] = |first[q-1:0];
    end
  end

  // Port picks: the credit checks come last because they are the later inputs.
  assign port_pick[NUM_TARGETS-1:0] = first & {NUM_TARGETS{port_available[0]}};
  assign port_pick[2*NUM_TARGETS-1:NUM_TARGETS] = (port_available[0] ? second : first)
                                                  & {NUM_TARGETS{port_available[1]}};
  assign send[0] = (|head_valid) & port_available[0];
  assign send[1] = (port_available[0] ? (|second) : (|head_valid)) & port_available[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_pointer <= '1;
    end else if (|send) begin
      after_pointer <= pointer_next;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [NUM_TARGETS-1:0] pick;
    logic [QUEUE_W-1:0] picked;
    logic [TARGET_W-1:0] picked_target;
    logic [WB_SLOT_W-1:0] slot;
    logic line;
    logic credit_in;
    logic [CREDIT_W-1:0] credit;

    // a credit returned last cycle counts at once
    assign port_available[p] = (credit != '0) | credit_in;
    assign pick = port_pick[p*NUM_TARGETS +: NUM_TARGETS];

    always_comb begin
      picked = '0;
      picked_target = '0;
      slot = '0;
      line = 1'b0;
      for (int q = 0; q < NUM_TARGETS; q++) begin
        picked = picked | ({QUEUE_W{pick[q]}} & head_entry[q*QUEUE_W +: QUEUE_W]);
        picked_target = picked_target | ({TARGET_W{pick[q]}} & TARGET_W'(q));
        slot = slot | ({WB_SLOT_W{pick[q]}} & head_entry[q*QUEUE_W + SLOT_LSB +: WB_SLOT_W]);
        line = line | (pick[q] & head_entry[q*QUEUE_W + LINE_BIT]);
      end
    end

    assign port_line[p] = line;
    assign port_slot[p*WB_SLOT_W +: WB_SLOT_W] = slot;

    // port register
    always_ff @(posedge gated_clk) begin
      port_entry[p*QUEUE_W +: QUEUE_W] <= picked;
      port_target[p*TARGET_W +: TARGET_W] <= picked_target;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid[p] <= 1'b0;
        credit_in <= 1'b0;
        credit <= CREDIT_W'(XBAR_CREDITS);
      end else begin
        port_valid[p] <= send[p];
        credit_in <= xbar_credit[p];
        credit <= credit - CREDIT_W'(send[p]) + CREDIT_W'(credit_in);
      end
    end
  end

  assign pop = port_pick[NUM_TARGETS-1:0] | port_pick[2*NUM_TARGETS-1:NUM_TARGETS];

  // band read registers, at most one pick with a line in each band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_bank <= '0;
      read_index <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        logic from_port1;
        from_port1 = port_line[1] & (port_slot[WB_SLOT_W + 7] == b[0]);
        read_valid[b] <= (port_line[0] & (port_slot[7] == b[0])) | from_port1;
        read_bank[b] <= from_port1 ? port_slot[WB_SLOT_W + 6] : port_slot[6];
        read_index[b*6 +: 6] <= from_port1 ? port_slot[WB_SLOT_W +: 6] : port_slot[5:0];
      end
    end
  end
  assign busy = |port_valid;

endmodule

