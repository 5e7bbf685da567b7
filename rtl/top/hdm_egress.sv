// Crossbar egress: headers follow their line read (E10) and the registered read line
// (E11), then the line's parity and tag are checked into the port registers (E12). Each
// port takes its line from the band named in its slot. A mismatch marks the line poisoned
// and is counted.
module hdm_egress
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [1:0] port_valid,
  input  logic [2*QUEUE_W-1:0] port_entry,
  input  logic [2*TARGET_W-1:0] port_target,

  input  logic [2*LINE_W-1:0] band_data,
  input  logic [2*WB_CHECK_W-1:0] band_check,

  output logic xbar0_valid,
  output logic [HDR_W-1:0] xbar0_hdr,
  output logic [TARGET_W-1:0] xbar0_target,
  output logic xbar0_dec_err,
  output logic xbar0_bi_conflict,
  output logic xbar0_line_valid,
  output logic [LINE_W-1:0] xbar0_line_data,
  output logic xbar0_line_poison,
  output logic xbar1_valid,
  output logic [HDR_W-1:0] xbar1_hdr,
  output logic [TARGET_W-1:0] xbar1_target,
  output logic xbar1_dec_err,
  output logic xbar1_bi_conflict,
  output logic xbar1_line_valid,
  output logic [LINE_W-1:0] xbar1_line_data,
  output logic xbar1_line_poison,

  output logic [1:0] poison_events,
  output logic busy
);

  localparam int SLOT_LSB = HDR_W;
  localparam int DEC_ERR_BIT = HDR_W + WB_SLOT_W;
  localparam int BI_CONFLICT_BIT = DEC_ERR_BIT + 1;
  localparam int LINE_BIT = DEC_ERR_BIT + 2;

  logic [1:0] read_valid;
  logic [1:0][QUEUE_W-1:0] read_entry;
  logic [1:0][TARGET_W-1:0] read_target;
  logic [1:0] line_valid;
  logic [1:0][QUEUE_W-1:0] line_entry;
  logic [1:0][TARGET_W-1:0] line_target;

  logic [1:0] parity_bad;
  logic [1:0][LINE_W-1:0] data;
  logic [1:0][WB_CHECK_W-1:0] check;
  logic [1:0] carries_line;
  logic [1:0] mismatch;
  logic [1:0][HDR_W-1:0] out_hdr;
  logic [1:0][TARGET_W-1:0] out_target;
  logic [1:0] out_dec_err;
  logic [1:0] out_bi_conflict;
  logic [1:0] out_line_valid;
  logic [1:0][LINE_W-1:0] out_line_data;
  logic [1:0] out_line_poison;
  logic [1:0] out_valid;

  // E10 and E11
  always_ff @(posedge gated_clk) begin
    read_entry <= port_entry;
    read_target <= port_target;
    line_entry <= read_entry;
    line_target <= read_target;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      line_valid <= '0;
    end else begin
      read_valid <= port_valid;
      line_valid <= read_valid;
    end
  end

  // parity per band, then band and tag per port
  for (genvar b = 0; b < 2; b++) begin : g_band
    logic [15:0] parity;

    for (genvar d = 0; d < 16; d++) begin : g_dword
      assign parity[d] = ^band_data[b*LINE_W + d*32 +: 32];
    end

    assign parity_bad[b] = |(parity ^ band_check[b*WB_CHECK_W +: 16]);
  end

  for (genvar p = 0; p < 2; p++) begin : g_check
    logic band;

    assign band = line_entry[p][SLOT_LSB + 7];
    assign data[p] = band ? band_data[LINE_W +: LINE_W] : band_data[0 +: LINE_W];
    assign check[p] = band ? band_check[WB_CHECK_W +: WB_CHECK_W] : band_check[0 +: WB_CHECK_W];
    assign carries_line[p] = line_entry[p][LINE_BIT];
    assign mismatch[p] = carries_line[p] & (parity_bad[band] | (check[p][20:17] != line_entry[p][TAG_LSB +: 4]));
  end

  // E12 port registers
  for (genvar p = 0; p < 2; p++) begin : g_port
    always_ff @(posedge gated_clk) begin
      out_hdr[p] <= line_entry[p][HDR_W-1:0];
      out_target[p] <= line_target[p];
      out_dec_err[p] <= line_entry[p][DEC_ERR_BIT];
      out_bi_conflict[p] <= line_entry[p][BI_CONFLICT_BIT];
      out_line_valid[p] <= carries_line[p];
      out_line_data[p] <= data[p];
      out_line_poison[p] <= carries_line[p] & (check[p][16] | mismatch[p]);
    end

    hdm_async_flop u_valid (
      .clk(clk),
      .clear_n(rst_n),
      .test_mode(test_mode),
      .d(rst_n & line_valid[p]),
      .q(out_valid[p])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_events <= '0;
    end else begin
      poison_events <= {1'b0, line_valid[0] & mismatch[0]} + {1'b0, line_valid[1] & mismatch[1]};
    end
  end

  assign xbar0_valid = out_valid[0];
  assign xbar0_hdr = out_hdr[0];
  assign xbar0_target = out_target[0];
  assign xbar0_dec_err = out_dec_err[0];
  assign xbar0_bi_conflict = out_bi_conflict[0];
  assign xbar0_line_valid = out_line_valid[0];
  assign xbar0_line_data = out_line_data[0];
  assign xbar0_line_poison = out_line_poison[0];
  assign xbar1_valid = out_valid[1];
  assign xbar1_hdr = out_hdr[1];
  assign xbar1_target = out_target[1];
  assign xbar1_dec_err = out_dec_err[1];
  assign xbar1_bi_conflict = out_bi_conflict[1];
  assign xbar1_line_valid = out_line_valid[1];
  assign xbar1_line_data = out_line_data[1];
  assign xbar1_line_poison = out_line_poison[1];

  assign busy = (|read_valid) | (|line_valid) | (|out_valid);

endmodule
