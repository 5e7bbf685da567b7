// Decode lane: one header slot through a four-stage decode pipeline.
// We capture the header in s0, compare it against every decoder and the tracker and
// form partial address residues in s1, pick the decoder and way in s2, and read the
// target in s3.
// All stages move together on advance. The decoder and tracker copies take their
// updates at any edge, and an allocate also flags the rows it meets in s1 to s3 and the
// rows ahead of stage 1, in s0 and in the ingress register, whose compare comes later.
module hdm_lane
  import hdm_pkg::*;
(
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic advance,
  input  logic in_valid,
  input  logic [HDR_W-1:0] in_hdr,
  input  logic dec_wr_valid,
  input  logic [DEC_INDEX_W-1:0] dec_wr_index,
  input  logic [DEC_W-1:0] dec_wr_data,
  input  logic trk_wr_valid,
  input  logic trk_wr_alloc,
  input  logic [4:0] trk_wr_entry,
  input  logic [LINE_ADDR_W-1:0] trk_wr_line,
  output logic out_valid,
  output logic [HDR_W-1:0] out_hdr,
  output logic [TARGET_W-1:0] out_target,
  output logic out_dec_err,
  output logic out_bi_conflict,
  output logic busy,
  output logic occupied,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  logic in_bi_conflict;
  logic in_update_match;

  logic s0_valid;
  logic [HDR_W-1:0] s0_hdr;
  logic s0_bi_conflict;

  logic s1_valid;
  logic [HDR_W-1:0] s1_hdr;
  logic [NUM_DECODERS-1:0] s1_hit;
  logic [2:0][1:0] s1_residue_high;
  logic [7:0][1:0] s1_residue_low;
  logic s1_bi_conflict;

  logic s2_valid;
  logic [HDR_W-1:0] s2_hdr;
  logic [NUM_DECODERS-1:0] s2_select;
  logic [3:0] s2_way;
  logic s2_dec_err;
  logic s2_bi_conflict;

  logic s3_valid;
  logic [HDR_W-1:0] s3_hdr;
  logic [TARGET_W-1:0] s3_target;
  logic s3_dec_err;
  logic s3_bi_conflict;

  logic [51:6] s0_address;
  logic [51:6] s1_address;
  logic [NUM_DECODERS-1:0] decoder_hit;
  logic [2:0] select_granularity;
  logic [3:0] select_ways;
  logic [16*TARGET_W-1:0] select_targets;
  logic [2:0][1:0] residue_high;
  logic [7:0][1:0] residue_low;
  logic tracker_hit;
  logic [3:0][LINE_ADDR_W-1:0] stage_line;
  logic [3:0] update_match;
  logic single_hit;
  logic [3:0] way;
  logic [TARGET_W-1:0] target;

  // line addresses, indexed by HPA bit
  assign s0_address = s0_hdr[ADDR_LSB +: LINE_ADDR_W];
  assign s1_address = s1_hdr[ADDR_LSB +: LINE_ADDR_W];

  // shared copies
  hdm_lane_decoders u_decoders (
    .clk(lane_clk),
    .rst_n(lane_rst_n),
    .dec_wr_valid(dec_wr_valid),
    .dec_wr_index(dec_wr_index),
    .dec_wr_data(dec_wr_data),
    .region(s0_address[51:28]),
    .hit(decoder_hit),
    .field_select(s1_hit),
    .granularity(select_granularity),
    .ways(select_ways),
    .target_select(s2_select),
    .targets(select_targets)
  );

  assign stage_line[0] = s0_address;
  assign stage_line[1] = s1_address;
  assign stage_line[2] = s2_hdr[ADDR_LSB +: LINE_ADDR_W];
  assign stage_line[3] = s3_hdr[ADDR_LSB +: LINE_ADDR_W];

  hdm_lane_tracker u_tracker (
    .clk(lane_clk),
    .rst_n(lane_rst_n),
    .trk_wr_valid(trk_wr_valid),
    .trk_wr_alloc(trk_wr_alloc),
    .trk_wr_entry(trk_wr_entry),
    .trk_wr_line(trk_wr_line),
    .lookup_line(stage_line[0]),
    .lookup_hit(tracker_hit),
    .ingress_line(in_hdr[ADDR_LSB +: LINE_ADDR_W]),
    .ingress_update_match(in_update_match),
    .stage_line(stage_line),
    .update_match(update_match)
  );

  // stage 0
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      s0_valid <= 1'b0;
    end else if (advance) begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance && in_valid) begin
      s0_hdr <= in_hdr;
    end
  end

  // Rows ahead of stage 1 make their tracker compare later, against the copy as it is
  // then, so an allocate flags them as well: the row waiting in the ingress register
  // until it moves into s0, and the row in s0 until it moves into s1.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      in_bi_conflict <= 1'b0;
    end else if (advance) begin
      in_bi_conflict <= 1'b0;
    end else if (in_valid && in_update_match) begin
      in_bi_conflict <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      s0_bi_conflict <= in_bi_conflict || in_update_match;
    end else if (update_match[0]) begin
      s0_bi_conflict <= 1'b1;
    end
  end

  // stage 1
  hdm_lane_residue u_residue (
    .address(s0_address[51:8]),
    .residue_high(residue_high),
    .residue_low(residue_low)
  );

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance && s0_valid) begin
      s1_hdr <= s0_hdr;
      s1_hit <= decoder_hit;
      s1_residue_high <= residue_high;
      s1_residue_low <= residue_low;
    end
  end

  // A row that stays put is flagged by an allocate as well, because its compare is
  // already done. Flags of bubbles are left as they fall and masked at the output.
  always_ff @(posedge lane_clk) begin
    if (advance && s0_valid) begin
      s1_bi_conflict <= s0_bi_conflict || tracker_hit || update_match[0];
    end else if (update_match[1]) begin
      s1_bi_conflict <= 1'b1;
    end
  end

  // stage 2
  always_comb begin
    // hit tree padded to 32 decoders
    logic [31:0] any;
    logic [31:0] many;
    any = '0;
    many = '0;
    any[NUM_DECODERS-1:0] = s1_hit;
    for (int step = 1; step < 32; step = step * 2) begin
      for (int node = 0; node < 32; node = node + 2 * step) begin
        many[node] = many[node] || many[node + step] || (any[node] && any[node + step]);
        any[node] = any[node] || any[node + step];
      end
    end
    single_hit = any[0] && !many[0];
  end

  hdm_lane_way u_way (
    .granularity(select_granularity),
    .ways(select_ways),
    .address(s1_address[17:8]),
    .residue_high(s1_residue_high),
    .residue_low(s1_residue_low),
    .way(way)
  );

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance && s1_valid) begin
      s2_hdr <= s1_hdr;
      s2_select <= s1_hit;
      s2_way <= way;
      s2_dec_err <= !single_hit;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance && s1_valid) begin
      s2_bi_conflict <= s1_bi_conflict || update_match[1];
    end else if (update_match[2]) begin
      s2_bi_conflict <= 1'b1;
    end
  end

  // stage 3
  assign target = select_targets[s2_way * TARGET_W +: TARGET_W];

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance && s2_valid) begin
      s3_hdr <= s2_hdr;
      s3_target <= target;
      s3_dec_err <= s2_dec_err;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance && s2_valid) begin
      s3_bi_conflict <= s2_bi_conflict || update_match[2];
    end else if (update_match[3]) begin
      s3_bi_conflict <= 1'b1;
    end
  end

  // busy and occupied as registers, equal to the OR of the stage valid bits
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      busy <= 1'b0;
      occupied <= 1'b0;
    end else if (advance) begin
      busy <= in_valid || s0_valid || s1_valid;
      occupied <= in_valid || s0_valid || s1_valid || s2_valid;
    end
  end

  assign out_valid = s3_valid;
  assign out_hdr = s3_hdr;
  assign out_target = s3_target;
  assign out_dec_err = s3_valid && s3_dec_err;
  assign out_bi_conflict = s3_valid && s3_bi_conflict;

  assign scan_out = '0;

endmodule
