// Way index from granularity, ways and the address residues
module hdm_lane_way
  import hdm_pkg::*;
(
  input  logic [2:0] granularity,
  input  logic [3:0] ways,
  input  logic [17:8] address,
  input  logic [2:0][1:0] residue_high,
  input  logic [7:0][1:0] residue_low,
  output logic [3:0] way
);

  function automatic logic [1:0] add_mod3(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] total;
    total = {1'b0, left} + {1'b0, right};
    if (total >= 3'd3) begin
      total = total - 3'd3;
    end
    return total[1:0];
  endfunction

  logic [1:0] high;
  logic [8:0][1:0] residue;
  logic [3:0] field;
  logic [1:0] residue_at_0;
  logic [1:0] residue_at_1;
  logic [1:0] residue_at_2;

  // HPA[51:k] mod 3 = HPA[51:16] * 2^(16-k) + HPA[15:k], and doubling swaps 1 and 2
  always_comb begin
    high = add_mod3(add_mod3(residue_high[0], residue_high[1]), residue_high[2]);
    for (int low = 8; low < 16; low++) begin
      if ((16 - low) % 2 == 1) begin
        residue[low - 8] = add_mod3({high[0], high[1]}, residue_low[low - 8]);
      end else begin
        residue[low - 8] = add_mod3(high, residue_low[low - 8]);
      end
    end
    residue[8] = high;
  end

  // address bits and residues above the granularity
  always_comb begin
    field = '0;
    residue_at_0 = '0;
    residue_at_1 = '0;
    residue_at_2 = '0;
    for (int shift = 0; shift < 7; shift++) begin
      if (granularity == 3'(shift)) begin
        field = address[8 + shift +: 4];
        residue_at_0 = residue[shift];
        residue_at_1 = residue[shift + 1];
        residue_at_2 = residue[shift + 2];
      end
    end
  end

  // modulo-3 ways put the residue above the power-of-two bits
  always_comb begin
    case (ways)
      IW_2: way = {3'b000, field[0]};
      IW_4: way = {2'b00, field[1:0]};
      IW_8: way = {1'b0, field[2:0]};
      IW_16: way = field;
      IW_3: way = {2'b00, residue_at_0};
      IW_6: way = {1'b0, residue_at_1, field[0]};
      IW_12: way = {residue_at_2, field[1:0]};
      default: way = 4'd0;
    endcase
  end

endmodule
