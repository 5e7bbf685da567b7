// Free lines of one write-buffer bank, with the next line picked a cycle ahead
module hdm_free_list (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic free_valid,
  input  logic [5:0] free_index,
  output logic [5:0] next_index,
  output logic [6:0] free_count
);

  logic [63:0] free_map;
  logic next_valid;
  logic [63:0] freed;
  logic [7:0] group_any;
  logic [7:0] group_first;
  logic [63:0] member_first;
  logic [63:0] pick_onehot;
  logic [5:0] pick_index;
  logic pick_found;
  logic refill;

  // lowest free line, found per group of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free_map[g*8 +: 8];
    end
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_any[g];
      for (int h = 0; h < g; h++) begin
        group_first[g] = group_first[g] & ~group_any[h];
      end
    end
    for (int g = 0; g < 8; g++) begin
      for (int i = 0; i < 8; i++) begin
        member_first[g*8 + i] = free_map[g*8 + i];
        for (int j = 0; j < i; j++) begin
          member_first[g*8 + i] = member_first[g*8 + i] & ~free_map[g*8 + j];
        end
      end
    end
    pick_index = '0;
    for (int g = 0; g < 8; g++) begin
      for (int i = 0; i < 8; i++) begin
        pick_onehot[g*8 + i] = group_first[g] & member_first[g*8 + i];
        if (pick_onehot[g*8 + i]) begin
          pick_index = pick_index | 6'(g*8 + i);
        end
      end
    end
    pick_found = |group_any;
  end

  assign freed = {63'd0, free_valid} << free_index;
  assign refill = take | ~next_valid;

  // The search covers only the registered map to keep the freed index off its path, so a
  // freed line goes straight to the prefetch register when the map is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {{63{1'b1}}, 1'b0};
      next_index <= '0;
      next_valid <= 1'b1;
      free_count <= 7'd64;
    end else begin
      if (refill && pick_found) begin
        free_map <= (free_map & ~pick_onehot) | freed;
        next_index <= pick_index;
        next_valid <= 1'b1;
      end else if (refill) begin
        next_index <= free_index;
        next_valid <= free_valid;
      end else begin
        free_map <= free_map | freed;
      end
      free_count <= free_count - {6'd0, take} + {6'd0, free_valid};
    end
  end

endmodule
