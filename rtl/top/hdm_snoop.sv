// Snoop unit: tracker updates into the lanes and the boundary, and their done pulses.
// The snp_ inputs are captured plainly and drive the tracker copies, so the copies change
// at the next edge (U). Each update then waits for the write-window rows present after U
// to reach their queues: we take the window's row flags in the cycle after U and clear a
// row once its flag falls, which works because a place is never reused at the edge that
// frees it. Done pulses leave in order, and at most four updates are outstanding.
module hdm_snoop
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic snp_valid,
  output logic snp_ready,
  input  logic snp_alloc,
  input  logic [4:0] snp_entry,
  input  logic [LINE_ADDR_W-1:0] snp_line,
  output logic snp_done,

  output logic trk_wr_valid,
  output logic trk_wr_alloc,
  output logic [4:0] trk_wr_entry,
  output logic [LINE_ADDR_W-1:0] trk_wr_line,

  input  logic [WINDOW_ROWS-1:0] window_valid
);

  localparam int OUTSTANDING = 4;

  logic taken_valid;
  logic ready_before;
  logic [OUTSTANDING-1:0] pending;
  logic [OUTSTANDING-1:0] starting;
  logic [OUTSTANDING-1:0][WINDOW_ROWS-1:0] waiting;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic finish;
  logic ready_next;

  // update register, captured plainly
  always_ff @(posedge gated_clk) begin
    taken_valid <= snp_valid;
    trk_wr_alloc <= snp_alloc;
    trk_wr_entry <= snp_entry;
    trk_wr_line <= snp_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= snp_ready;
    end
  end

  assign trk_wr_valid = taken_valid & ready_before;

  // outstanding updates
  assign finish = pending[read_pointer] & ~starting[read_pointer] & ~|(waiting[read_pointer] & window_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      starting <= '0;
      waiting <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int u = 0; u < OUTSTANDING; u++) begin
        if (trk_wr_valid && write_pointer == 2'(u)) begin
          pending[u] <= 1'b1;
          starting[u] <= 1'b1;
        end else if (finish && read_pointer == 2'(u)) begin
          pending[u] <= 1'b0;
        end else begin
          starting[u] <= 1'b0;
        end
        if (starting[u]) begin
          waiting[u] <= window_valid;
        end else begin
          waiting[u] <= waiting[u] & window_valid;
        end
      end
      if (trk_wr_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (finish) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {2'b0, trk_wr_valid} - {2'b0, finish};
    end
  end

  // an update may be in the capture register and another on the pins
  assign ready_next = rst_n & ((count - {2'b0, finish} + {2'b0, trk_wr_valid} + {2'b0, snp_ready}) <= 3'd3);

  hdm_async_flop u_ready (
    .clk(clk),
    .clear_n(rst_n),
    .test_mode(test_mode),
    .d(ready_next),
    .q(snp_ready)
  );

  hdm_async_flop u_done (
    .clk(clk),
    .clear_n(rst_n),
    .test_mode(test_mode),
    .d(rst_n & finish),
    .q(snp_done)
  );

endmodule
