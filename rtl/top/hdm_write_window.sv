// Write window: granted rows waiting for their queues' single write ports.
// Each granted row takes a free place out of four. Every cycle each target writes its
// oldest waiting header, taking rows by age and slots in order within a row, and a row's
// place is freed when its last header is written. Places can free out of order, so we
// keep the ages in a matrix. The room flag is registered and counts the places after the
// edge, so a place is never reused at the edge that frees it. Targets are kept one-hot to
// shorten the selection ahead of the queue write ports.
module hdm_write_window
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,

  input  logic [NUM_LANES-1:0] grant,
  input  logic [NUM_LANES*TARGET_W-1:0] head_target,
  input  logic [NUM_LANES*QUEUE_W-1:0] head_entry,

  output logic [NUM_TARGETS-1:0] queue_write,
  output logic [NUM_TARGETS*QUEUE_W-1:0] queue_data,
  output logic room,
  output logic [WINDOW_ROWS-1:0] row_valid,
  output logic busy
);

  localparam int ENTRIES = WINDOW_ROWS * NUM_LANES;

  // entry e is slot e % NUM_LANES of row e / NUM_LANES
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES*NUM_TARGETS-1:0] target;
  logic [ENTRIES*QUEUE_W-1:0] entry;
  logic [WINDOW_ROWS*WINDOW_ROWS-1:0] older;

  logic [NUM_TARGETS*ENTRIES-1:0] candidate;
  logic [NUM_TARGETS*WINDOW_ROWS-1:0] row_has;
  logic [NUM_TARGETS*WINDOW_ROWS-1:0] blocked;
  logic [NUM_TARGETS*ENTRIES-1:0] chosen;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] waiting_left;
  logic [WINDOW_ROWS-1:0] row_left;
  logic [WINDOW_ROWS-1:0] place_free;
  logic [WINDOW_ROWS-1:0] place_new;
  logic [WINDOW_ROWS-1:0] row_valid_next;
  logic allocate;

  // oldest waiting header per target
  always_comb begin
    for (int t = 0; t < NUM_TARGETS; t++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        candidate[t*ENTRIES + e] = waiting[e] & target[e*NUM_TARGETS + t];
      end
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        row_has[t*WINDOW_ROWS + r] = |candidate[t*ENTRIES + r*NUM_LANES +: NUM_LANES];
      end
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        blocked[t*WINDOW_ROWS + r] = 1'b0;
        for (int j = 0; j < WINDOW_ROWS; j++) begin
          if (j != r) begin
            blocked[t*WINDOW_ROWS + r] = blocked[t*WINDOW_ROWS + r] | (older[j*WINDOW_ROWS + r] & row_has[t*WINDOW_ROWS + j]);
          end
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        chosen[t*ENTRIES + e] = candidate[t*ENTRIES + e] & ~blocked[t*WINDOW_ROWS + e/NUM_LANES];
        for (int i = e - e % NUM_LANES; i < e; i++) begin
          chosen[t*ENTRIES + e] = chosen[t*ENTRIES + e] & ~candidate[t*ENTRIES + i];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TARGETS; t++) begin
      queue_write[t] = |chosen[t*ENTRIES +: ENTRIES];
      queue_data[t*QUEUE_W +: QUEUE_W] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        queue_data[t*QUEUE_W +: QUEUE_W] = queue_data[t*QUEUE_W +: QUEUE_W] | ({QUEUE_W{chosen[t*ENTRIES + e]}} & entry[e*QUEUE_W +: QUEUE_W]);
      end
    end
  end

  // places left after the writes, and the new row
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      written[e] = 1'b0;
      for (int t = 0; t < NUM_TARGETS; t++) begin
        written[e] = written[e] | chosen[t*ENTRIES + e];
      end
    end
    waiting_left = waiting & ~written;
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      row_left[r] = |waiting_left[r*NUM_LANES +: NUM_LANES];
    end
    allocate = |grant;
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      place_free[r] = ~row_valid[r];
      for (int j = 0; j < r; j++) begin
        place_free[r] = place_free[r] & row_valid[j];
      end
      place_new[r] = allocate & place_free[r];
    end
    row_valid_next = row_left | place_new;
  end

  // The free place takes the head row whether or not it is granted, which keeps the grant
  // off the load enables of the entry registers.
  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      if (place_free[r]) begin
        for (int k = 0; k < NUM_LANES; k++) begin
          target[(r*NUM_LANES + k)*NUM_TARGETS +: NUM_TARGETS] <= NUM_TARGETS'(1) << head_target[k*TARGET_W +: TARGET_W];
          entry[(r*NUM_LANES + k)*QUEUE_W +: QUEUE_W] <= head_entry[k*QUEUE_W +: QUEUE_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
      waiting <= '0;
      older <= '0;
      room <= 1'b1;
    end else begin
      row_valid <= row_valid_next;
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        if (place_new[r]) begin
          waiting[r*NUM_LANES +: NUM_LANES] <= grant;
        end else begin
          waiting[r*NUM_LANES +: NUM_LANES] <= waiting_left[r*NUM_LANES +: NUM_LANES];
        end
        if (place_new[r]) begin
          for (int j = 0; j < WINDOW_ROWS; j++) begin
            older[r*WINDOW_ROWS + j] <= 1'b0;
            older[j*WINDOW_ROWS + r] <= row_left[j];
          end
        end
      end
      room <= ~&row_valid_next;
    end
  end

  assign busy = |row_valid;

endmodule
