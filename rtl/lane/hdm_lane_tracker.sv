// Lane copy of the back-invalidate tracker and its line compares
module hdm_lane_tracker
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic trk_wr_valid,
  input  logic trk_wr_alloc,
  input  logic [4:0] trk_wr_entry,
  input  logic [LINE_ADDR_W-1:0] trk_wr_line,
  input  logic [LINE_ADDR_W-1:0] lookup_line,
  output logic lookup_hit,
  input  logic [LINE_ADDR_W-1:0] ingress_line,
  output logic ingress_update_match,
  input  logic [3:0][LINE_ADDR_W-1:0] stage_line,
  output logic [3:0] update_match
);

  logic [TRACKER_ENTRIES-1:0][LINE_ADDR_W-1:0] entry_line;
  logic [TRACKER_ENTRIES-1:0] entry_valid;
  logic [TRACKER_ENTRIES-1:0] entry_match;
  logic allocate;

  assign allocate = trk_wr_valid && trk_wr_alloc;

  for (genvar index = 0; index < TRACKER_ENTRIES; index++) begin : g_entry
    logic selected;

    assign selected = trk_wr_valid && (trk_wr_entry == 5'(index));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[index] <= 1'b0;
      end else if (selected) begin
        entry_valid[index] <= trk_wr_alloc;
      end
    end

    // a release leaves the line as it was
    always_ff @(posedge clk) begin
      if (selected && trk_wr_alloc) begin
        entry_line[index] <= trk_wr_line;
      end
    end

    // A row captured into s1 at the update edge sees the copy as it is after that edge,
    // so the entry being rewritten is left out and a release never flags.
    assign entry_match[index] = entry_valid[index] && !selected && (entry_line[index] == lookup_line);
  end

  // rows held or moving at an allocate are flagged against its line: the row in the
  // ingress register and the rows in s0 to s3
  assign ingress_update_match = allocate && (ingress_line == trk_wr_line);

  for (genvar stage = 0; stage < 4; stage++) begin : g_update
    assign update_match[stage] = allocate && (stage_line[stage] == trk_wr_line);
  end

  assign lookup_hit = |entry_match;

endmodule
