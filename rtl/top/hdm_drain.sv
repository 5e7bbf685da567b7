// Queue drain (E9): up to two queue heads a cycle to the two crossbar ports.
// While both ports have credits, a header with a north line leaves on port 0 and one with
// a south line on port 1, and headers without a line go to port 0 from even targets and
// to port 1 from odd ones. When one port runs out of credits the other takes every head.
// The two ports thus pick from disjoint sets, each round robin from its own pointer, and
// each band is read at most once a cycle, without a second pick that depends on the first.
// The band read registers drive the banks at the next edge and tell the write side which
// bank to avoid.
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
  logic [NUM_TARGETS-1:0] plain;
  logic [NUM_TARGETS-1:0] even;
  logic [2*NUM_TARGETS-1:0] port_pick;
  logic [1:0] send;
  logic [1:0] port_line;
  logic [2*WB_SLOT_W-1:0] port_slot;
  logic [1:0] port_available;

  always_comb begin
    for (int q = 0; q < NUM_TARGETS; q++) begin
      north[q] = head_entry[q*QUEUE_W + LINE_BIT] & ~head_entry[q*QUEUE_W + SLOT_LSB + 7];
      south[q] = head_entry[q*QUEUE_W + LINE_BIT] & head_entry[q*QUEUE_W + SLOT_LSB + 7];
      plain[q] = ~head_entry[q*QUEUE_W + LINE_BIT];
      even[q] = (q % 2 == 0);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [NUM_TARGETS-1:0] after_pointer;
    logic [NUM_TARGETS-1:0] fits;
    logic [2*NUM_TARGETS-1:0] ordered;
    logic [2*NUM_TARGETS-1:0] first;
    logic [2*NUM_TARGETS-1:0] ordered_all;
    logic [2*NUM_TARGETS-1:0] first_all;
    logic [NUM_TARGETS-1:0] pick_own;
    logic [NUM_TARGETS-1:0] pick_any;
    logic [NUM_TARGETS-1:0] pick;
    logic [NUM_TARGETS-1:0] pointer_next;
    logic [QUEUE_W-1:0] picked;
    logic [TARGET_W-1:0] picked_target;
    logic [WB_SLOT_W-1:0] slot;
    logic line;
    logic other_available;
    logic credit_in;
    logic [CREDIT_W-1:0] credit;
    logic available;

    // a credit returned last cycle counts at once
    assign available = (credit != '0) | credit_in;

    // Round robin from the pointer over the own class of heads and, in parallel, over all
    // heads for the case that the other port has no credit. The credit checks come last
    // because they are the later inputs.
    assign fits = head_valid & ((p == 0) ? (north | (plain & even)) : (south | (plain & ~even)));
    assign ordered = {fits & ~after_pointer, fits & after_pointer};
    assign ordered_all = {head_valid & ~after_pointer, head_valid & after_pointer};

    for (genvar i = 0; i < 2*NUM_TARGETS; i++) begin : g_order
      if (i == 0) begin : g_lowest
        assign first[i] = ordered[i];
        assign first_all[i] = ordered_all[i];
      end else begin : g_above
        assign first[i] = ordered[i] & ~|ordered[i-1:0];
        assign first_all[i] = ordered_all[i] & ~|ordered_all[i-1:0];
      end
    end

    assign pick_own = first[NUM_TARGETS-1:0] | first[2*NUM_TARGETS-1:NUM_TARGETS];
    assign pick_any = first_all[NUM_TARGETS-1:0] | first_all[2*NUM_TARGETS-1:NUM_TARGETS];
    assign pick = (other_available ? pick_own : pick_any) & {NUM_TARGETS{available}};
    assign send[p] = (other_available ? (|fits) : (|head_valid)) & available;
    assign port_pick[p*NUM_TARGETS +: NUM_TARGETS] = pick;

    for (genvar q = 0; q < NUM_TARGETS; q++) begin : g_pointer
      if (q == 0) begin : g_lowest
        assign pointer_next[q] = 1'b0;
      end else begin : g_above
        assign pointer_next[q] = |pick[q-1:0];
      end
    end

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
    assign port_available[p] = available;
    assign other_available = port_available[1 - p];

    // port register
    always_ff @(posedge gated_clk) begin
      port_entry[p*QUEUE_W +: QUEUE_W] <= picked;
      port_target[p*TARGET_W +: TARGET_W] <= picked_target;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid[p] <= 1'b0;
        after_pointer <= '1;
        credit_in <= 1'b0;
        credit <= CREDIT_W'(XBAR_CREDITS);
      end else begin
        port_valid[p] <= send[p];
        if (send[p]) begin
          after_pointer <= pointer_next;
        end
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
