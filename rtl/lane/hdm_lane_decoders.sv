// Lane copy of the HDM decoders with range compare and field select
module hdm_lane_decoders
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic dec_wr_valid,
  input  logic [DEC_INDEX_W-1:0] dec_wr_index,
  input  logic [DEC_W-1:0] dec_wr_data,
  input  logic [DEC_RANGE_W-1:0] region,
  output logic [NUM_DECODERS-1:0] hit,
  input  logic [NUM_DECODERS-1:0] field_select,
  output logic [2:0] granularity,
  output logic [3:0] ways,
  input  logic [NUM_DECODERS-1:0] target_select,
  output logic [16*TARGET_W-1:0] targets
);

  logic [NUM_DECODERS-1:0][DEC_RANGE_W-1:0] base;
  logic [NUM_DECODERS-1:0][DEC_RANGE_W-1:0] limit;
  logic [NUM_DECODERS-1:0][2:0] decoder_granularity;
  logic [NUM_DECODERS-1:0][3:0] decoder_ways;
  logic [NUM_DECODERS-1:0][16*TARGET_W-1:0] decoder_targets;
  logic [NUM_DECODERS-1:0] commit;

  // Compare as a prefix tree of greater and equal terms. The adder form that
  // synthesis infers for >= is two levels deeper and sets the s1 path.
  function automatic logic at_least(input logic [DEC_RANGE_W-1:0] value, input logic [DEC_RANGE_W-1:0] bound);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = '0;
    equal = '1;
    for (int position = 0; position < DEC_RANGE_W; position++) begin
      greater[position] = value[position] && !bound[position];
      equal[position] = value[position] == bound[position];
    end
    for (int step = 1; step < 32; step = step * 2) begin
      for (int node = 0; node < 32; node = node + 2 * step) begin
        greater[node] = greater[node + step] || (equal[node + step] && greater[node]);
        equal[node] = equal[node + step] && equal[node];
      end
    end
    return greater[0] || equal[0];
  endfunction

  for (genvar index = 0; index < NUM_DECODERS; index++) begin : g_decoder
    logic write_enable;

    assign write_enable = dec_wr_valid && (dec_wr_index == DEC_INDEX_W'(index));

    // the commit bit is the only field that reset clears
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        commit[index] <= 1'b0;
      end else if (write_enable) begin
        commit[index] <= dec_wr_data[DEC_COMMIT_BIT];
      end
    end

    always_ff @(posedge clk) begin
      if (write_enable) begin
        base[index] <= dec_wr_data[DEC_BASE_LSB +: DEC_RANGE_W];
        limit[index] <= dec_wr_data[DEC_LIMIT_LSB +: DEC_RANGE_W];
        decoder_granularity[index] <= dec_wr_data[DEC_IG_LSB +: 3];
        decoder_ways[index] <= dec_wr_data[DEC_IW_LSB +: 4];
        decoder_targets[index] <= dec_wr_data[DEC_TARGETS_LSB +: 16 * TARGET_W];
      end
    end

    // range compare
    assign hit[index] = commit[index] && at_least(region, base[index]) && at_least(limit[index], region);
  end

  // fields of the selected decoder
  always_comb begin
    granularity = '0;
    ways = '0;
    targets = '0;
    for (int index = 0; index < NUM_DECODERS; index++) begin
      granularity = granularity | ({3{field_select[index]}} & decoder_granularity[index]);
      ways = ways | ({4{field_select[index]}} & decoder_ways[index]);
      targets = targets | ({16 * TARGET_W{target_select[index]}} & decoder_targets[index]);
    end
  end

endmodule
