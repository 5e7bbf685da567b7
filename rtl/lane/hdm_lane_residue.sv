// Partial residues of the address for the modulo-3 ways
module hdm_lane_residue (
  input  logic [51:8] address,
  output logic [2:0][1:0] residue_high,
  output logic [7:0][1:0] residue_low
);

  // HPA[51:16] is reduced in three parts of 12 bits, and stage 2 adds them up
  localparam int PARTS = 3;
  localparam int PART_CHUNKS = 6;

  function automatic logic [1:0] add_mod3(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] total;
    total = {1'b0, left} + {1'b0, right};
    if (total >= 3'd3) begin
      total = total - 3'd3;
    end
    return total[1:0];
  endfunction

  function automatic logic [1:0] chunk_mod3(input logic [1:0] chunk);
    return (chunk == 2'd3) ? 2'd0 : chunk;
  endfunction

  // each part as a balanced sum of 2-bit chunks, each of weight 1 mod 3
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      logic [PART_CHUNKS-1:0][1:0] node;
      for (int chunk = 0; chunk < PART_CHUNKS; chunk++) begin
        node[chunk] = chunk_mod3(address[16 + 2 * (PART_CHUNKS * part + chunk) +: 2]);
      end
      for (int step = 1; step < PART_CHUNKS; step = step * 2) begin
        for (int chunk = 0; chunk + step < PART_CHUNKS; chunk = chunk + 2 * step) begin
          node[chunk] = add_mod3(node[chunk], node[chunk + step]);
        end
      end
      residue_high[part] = node[0];
    end
  end

  // HPA[15:k] for k from 8 to 15, entry k-8
  always_comb begin
    for (int low = 8; low < 16; low++) begin
      logic [1:0] sum;
      sum = 2'd0;
      for (int position = low; position < 16; position = position + 2) begin
        if (position == 15) begin
          sum = add_mod3(sum, {1'b0, address[15]});
        end else begin
          sum = add_mod3(sum, chunk_mod3(address[position +: 2]));
        end
      end
      residue_low[low - 8] = sum;
    end
  end

endmodule
