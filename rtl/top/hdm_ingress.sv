// Link ingress: E1 capture, link_ready and line ownership.
// We capture the row plainly on the ingress clock, which runs only while link_ready is
// high, and hold it there until the lanes advance. The lane entry flags are the only
// registers that see the link valid bits through a gate, because they also open the lane
// clock gates for the capture at E2. Line 0 belongs to the first RwD header of the row in
// slot order and line 1 to the second.
module hdm_ingress
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic link_valid,
  output logic link_ready,
  input  logic [NUM_LANES-1:0] link_hdr_valid,
  input  logic [NUM_LANES*HDR_W-1:0] link_hdr,
  input  logic [1:0] link_line_valid,
  input  logic [2*LINE_W-1:0] link_line_data,
  input  logic [1:0] link_line_poison,

  input  logic advance,
  input  logic advance_next,
  input  logic ingress_hold,
  input  logic buffer_room,

  output logic [NUM_LANES-1:0] lane_entry,
  output logic [NUM_LANES*HDR_W-1:0] row_hdr,
  output logic row_moves,
  output logic row_pending,
  output logic [1:0] line_present,
  output logic [1:0] line_write,
  output logic [2*LINE_W-1:0] line_data,
  output logic [1:0] line_poison,
  output logic [7:0] line_tag,
  output logic [3:0] owner_slot,
  output logic [NUM_LANES-1:0] noline,
  output logic [1:0] orphan_events,
  output logic [2:0] noline_events
);

  logic row_taken;
  logic taken_link_valid;
  logic [1:0] taken_line_valid;
  logic [NUM_LANES-1:0] rwd;
  logic [NUM_LANES-1:0] first_rwd;
  logic [NUM_LANES-1:0] second_rwd;
  logic [1:0] owner_valid;
  logic [1:0] orphan;
  logic ready_next;

  // E1 capture
  always_ff @(posedge gated_clk) begin
    taken_link_valid <= link_valid;
    taken_line_valid <= link_line_valid;
    row_hdr <= link_hdr;
    line_data <= link_line_data;
    line_poison <= link_line_poison;
  end

  // row held until the lanes advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_taken <= 1'b0;
    end else begin
      row_taken <= link_ready | (row_taken & ~advance);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_entry <= '0;
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        lane_entry[k] <= (link_valid & link_ready & link_hdr_valid[k]) | (lane_entry[k] & ~advance);
      end
    end
  end

  assign row_moves = row_taken & advance;
  assign line_present = {2{row_taken & taken_link_valid}} & taken_line_valid;
  assign row_pending = (|lane_entry) | (|line_present);

  // line owners
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      rwd[k] = lane_entry[k] & row_hdr[k*HDR_W + RWD_BIT];
    end
    first_rwd[0] = rwd[0];
    first_rwd[1] = rwd[1] & ~rwd[0];
    first_rwd[2] = rwd[2] & ~rwd[1] & ~rwd[0];
    first_rwd[3] = rwd[3] & ~rwd[2] & ~rwd[1] & ~rwd[0];
    second_rwd[0] = 1'b0;
    second_rwd[1] = rwd[1] & rwd[0];
    second_rwd[2] = rwd[2] & (rwd[1] ^ rwd[0]);
    second_rwd[3] = rwd[3] & ((rwd[2] & ~rwd[1] & ~rwd[0]) | (~rwd[2] & (rwd[1] ^ rwd[0])));
  end

  assign owner_valid[0] = |first_rwd;
  assign owner_valid[1] = |second_rwd;
  assign owner_slot[1:0] = {first_rwd[3] | first_rwd[2], first_rwd[3] | first_rwd[1]};
  assign owner_slot[3:2] = {second_rwd[3] | second_rwd[2], second_rwd[3] | second_rwd[1]};

  assign line_write = owner_valid & line_present;
  assign orphan = ~owner_valid & line_present;
  assign noline = (first_rwd & ~{NUM_LANES{line_present[0]}}) | (second_rwd & ~{NUM_LANES{line_present[1]}})
                | (rwd & ~first_rwd & ~second_rwd);

  // owner tags for the check words
  always_comb begin
    line_tag = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (first_rwd[k]) begin
        line_tag[3:0] = row_hdr[k*HDR_W + TAG_LSB +: 4];
      end
      if (second_rwd[k]) begin
        line_tag[7:4] = row_hdr[k*HDR_W + TAG_LSB +: 4];
      end
    end
  end

  // counted when the row leaves E1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orphan_events <= '0;
      noline_events <= '0;
    end else if (row_moves) begin
      orphan_events <= {1'b0, orphan[0]} + {1'b0, orphan[1]};
      noline_events <= {2'b0, noline[0]} + {2'b0, noline[1]} + {2'b0, noline[2]} + {2'b0, noline[3]};
    end else begin
      orphan_events <= '0;
      noline_events <= '0;
    end
  end

  // link_ready only while the lanes will advance and every bank has room
  assign ready_next = rst_n & advance_next & ~ingress_hold & buffer_room;

  hdm_async_flop u_link_ready (
    .clk(clk),
    .clear_n(rst_n),
    .test_mode(test_mode),
    .d(ready_next),
    .q(link_ready)
  );

endmodule
