// Lane boundary (E6): the head row, which grant works on, and one skid row.
// Every edge with advance high brings the lanes' stage-3 row here, together with its
// write-buffer slots from the side FIFO. A row that is not fully granted stays as the
// head with its granted slots cleared, and the row behind it waits in the skid, so we
// drop advance whenever both rows will be taken after the edge. A tracker allocate at
// an edge flags every header that either row holds after that edge.
module hdm_boundary
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,

  input  logic [NUM_LANES-1:0] lane_valid,
  input  logic [NUM_LANES*HDR_W-1:0] lane_hdr,
  input  logic [NUM_LANES*TARGET_W-1:0] lane_target,
  input  logic [NUM_LANES-1:0] lane_dec_err,
  input  logic [NUM_LANES-1:0] lane_bi_conflict,
  input  logic [25:0] slot_entry,
  input  logic [TARGET_W-1:0] err_target,

  input  logic trk_alloc,
  input  logic [LINE_ADDR_W-1:0] trk_line,

  input  logic [NUM_LANES-1:0] grant,
  input  logic row_granted,
  output logic [NUM_LANES-1:0] head_valid,
  output logic [NUM_LANES*TARGET_W-1:0] head_target,
  output logic [NUM_LANES*QUEUE_W-1:0] head_entry,

  output logic advance,
  output logic advance_next,
  output logic slot_pop,
  output logic busy,
  output logic [2:0] dec_err_events
);

  localparam int SLOT_LSB = HDR_W;
  localparam int DEC_ERR_BIT = HDR_W + WB_SLOT_W;
  localparam int BI_CONFLICT_BIT = DEC_ERR_BIT + 1;
  localparam int LINE_BIT = DEC_ERR_BIT + 2;

  logic [NUM_LANES-1:0] skid_valid;
  logic [NUM_LANES*TARGET_W-1:0] skid_target;
  logic [NUM_LANES*QUEUE_W-1:0] skid_entry;

  logic [NUM_LANES*TARGET_W-1:0] in_target;
  logic [NUM_LANES*QUEUE_W-1:0] in_entry;
  logic [NUM_LANES-1:0] in_dec_err;

  logic arriving;
  logic head_any;
  logic skid_any;
  logic head_stay;
  logic skid_hold;
  logic head_any_next;
  logic skid_any_next;

  logic [NUM_LANES-1:0] in_match;
  logic [NUM_LANES-1:0] head_match;
  logic [NUM_LANES-1:0] skid_match;
  logic [NUM_LANES*QUEUE_W-1:0] head_entry_next;
  logic [NUM_LANES*QUEUE_W-1:0] skid_entry_next;
  logic [NUM_LANES-1:0] head_flag;
  logic [NUM_LANES-1:0] skid_flag;

  // incoming row with its slots
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      logic owns_line0;
      logic owns_line1;
      logic noline;
      owns_line0 = slot_entry[10] & (slot_entry[9:8] == 2'(k));
      owns_line1 = slot_entry[21] & (slot_entry[20:19] == 2'(k));
      noline = slot_entry[22 + k];
      in_dec_err[k] = lane_dec_err[k] | noline;
      in_target[k*TARGET_W +: TARGET_W] = in_dec_err[k] ? err_target : lane_target[k*TARGET_W +: TARGET_W];
      in_entry[k*QUEUE_W +: QUEUE_W] = '0;
      in_entry[k*QUEUE_W +: HDR_W] = lane_hdr[k*HDR_W +: HDR_W];
      in_entry[k*QUEUE_W + SLOT_LSB +: WB_SLOT_W] = owns_line1 ? slot_entry[18:11] : slot_entry[7:0];
      in_entry[k*QUEUE_W + DEC_ERR_BIT] = in_dec_err[k];
      in_entry[k*QUEUE_W + BI_CONFLICT_BIT] = lane_bi_conflict[k];
      in_entry[k*QUEUE_W + LINE_BIT] = owns_line0 | owns_line1;
    end
  end

  // tracker allocate against every row held after this edge
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      in_match[k] = trk_alloc & (lane_hdr[k*HDR_W + ADDR_LSB +: LINE_ADDR_W] == trk_line);
      head_match[k] = trk_alloc & (head_entry[k*QUEUE_W + ADDR_LSB +: LINE_ADDR_W] == trk_line);
      skid_match[k] = trk_alloc & (skid_entry[k*QUEUE_W + ADDR_LSB +: LINE_ADDR_W] == trk_line);
    end
  end

  // row movement
  assign arriving = advance & (|lane_valid);
  assign head_any = |head_valid;
  assign skid_any = |skid_valid;
  assign head_stay = head_any & ~row_granted;
  assign skid_hold = head_stay & skid_any;

  assign head_any_next = head_stay | skid_any | arriving;
  assign skid_any_next = head_stay ? (skid_any | arriving) : (skid_any & arriving);
  assign advance_next = ~(head_any_next & skid_any_next);
  assign slot_pop = arriving;

  always_comb begin
    if (head_stay) begin
      head_entry_next = head_entry;
      head_flag = head_match;
    end else if (skid_any) begin
      head_entry_next = skid_entry;
      head_flag = skid_match;
    end else begin
      head_entry_next = in_entry;
      head_flag = in_match;
    end
    if (skid_hold) begin
      skid_entry_next = skid_entry;
      skid_flag = skid_match;
    end else begin
      skid_entry_next = in_entry;
      skid_flag = in_match;
    end
    for (int k = 0; k < NUM_LANES; k++) begin
      head_entry_next[k*QUEUE_W + BI_CONFLICT_BIT] = head_entry_next[k*QUEUE_W + BI_CONFLICT_BIT] | head_flag[k];
      skid_entry_next[k*QUEUE_W + BI_CONFLICT_BIT] = skid_entry_next[k*QUEUE_W + BI_CONFLICT_BIT] | skid_flag[k];
    end
  end

  always_ff @(posedge gated_clk) begin
    head_entry <= head_entry_next;
    skid_entry <= skid_entry_next;
    if (!head_stay) begin
      head_target <= skid_any ? skid_target : in_target;
    end
    if (!skid_hold) begin
      skid_target <= in_target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      skid_valid <= '0;
      advance <= 1'b0;
      dec_err_events <= '0;
    end else begin
      if (head_stay) begin
        head_valid <= head_valid & ~grant;
      end else if (skid_any) begin
        head_valid <= skid_valid;
      end else begin
        head_valid <= arriving ? lane_valid : '0;
      end
      if (skid_hold) begin
        skid_valid <= skid_valid;
      end else if (head_stay || skid_any) begin
        skid_valid <= arriving ? lane_valid : '0;
      end else begin
        skid_valid <= '0;
      end
      advance <= advance_next;
      dec_err_events <= arriving ? 3'({2'b0, lane_valid[0] & lane_dec_err[0]} + {2'b0, lane_valid[1] & lane_dec_err[1]}
                                    + {2'b0, lane_valid[2] & lane_dec_err[2]} + {2'b0, lane_valid[3] & lane_dec_err[3]}) : 3'd0;
    end
  end

  assign busy = head_any | skid_any;

endmodule
