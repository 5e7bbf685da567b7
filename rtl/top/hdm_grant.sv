// Credit grant (E7): the head row against the eight target queues' credits.
// A slot is granted when its target has more credits than the earlier slots of the row
// that wait for the same target, so grants within a row follow slot order. The counters
// lose this cycle's grants and gain the pops that the drain made a cycle earlier, all in
// one cycle. Nothing is granted unless the write window has a free row.
module hdm_grant
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [NUM_LANES-1:0] head_valid,
  input  logic [NUM_LANES*TARGET_W-1:0] head_target,
  input  logic window_room,
  input  logic [NUM_TARGETS-1:0] queue_pop,

  output logic [NUM_LANES-1:0] grant,
  output logic row_granted
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic [NUM_TARGETS-1:0] credit_return;
  logic [NUM_TARGETS*NUM_LANES-1:0] credit_above;
  logic [NUM_LANES*2-1:0] ahead;
  logic [NUM_TARGETS-1:0] enough;

  // earlier waiting slots for the same target
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      ahead[k*2 +: 2] = '0;
      for (int j = 0; j < k; j++) begin
        ahead[k*2 +: 2] = ahead[k*2 +: 2] + {1'b0, head_valid[j] & (head_target[j*TARGET_W +: TARGET_W] == head_target[k*TARGET_W +: TARGET_W])};
      end
    end
    for (int k = 0; k < NUM_LANES; k++) begin
      grant[k] = window_room & head_valid[k] & credit_above[{head_target[k*TARGET_W +: TARGET_W], ahead[k*2 +: 2]}];
    end
  end

  // per-target counters and their levels 0 to 3
  for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_target
    logic [CREDIT_W-1:0] credit;
    logic [2:0] waiting;
    logic [2:0] granted;

    for (genvar n = 0; n < NUM_LANES; n++) begin : g_level
      assign credit_above[t*NUM_LANES + n] = credit > CREDIT_W'(n);
    end

    // The grants of one target are its first min(credit, waiting) slots, so the counter
    // takes that number straight from the registers instead of from the grant bits.
    always_comb begin
      waiting = '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        waiting = waiting + {2'b0, head_valid[k] & (head_target[k*TARGET_W +: TARGET_W] == TARGET_W'(t))};
      end
    end

    assign enough[t] = credit >= CREDIT_W'(waiting);
    assign granted = !window_room ? 3'd0 : (enough[t] ? waiting : 3'(credit));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= CREDIT_W'(QUEUE_DEPTH);
      end else begin
        credit <= credit - CREDIT_W'(granted) + CREDIT_W'(credit_return[t]);
      end
    end
  end

  // the whole row goes when every target has room for its slots
  assign row_granted = window_room & (&enough);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= queue_pop;
    end
  end

endmodule
