// Target queue: register-file storage behind a head register that the drain reads.
// The macro's own read register holds the entry after the head, so a pop refills the
// head from it and starts the next read at the same edge, one pop a cycle. A write into
// an empty queue goes straight to the head register.
module hdm_queue
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,

  input  logic write,
  input  logic [QUEUE_W-1:0] write_data,
  input  logic pop,

  output logic head_valid,
  output logic [QUEUE_W-1:0] head_entry,
  output logic busy
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);

  logic next_valid;
  logic [QUEUE_W-1:0] next_entry;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] stored;
  logic stored_any;
  logic [POINTER_W:0] stored_up;
  logic [POINTER_W:0] stored_down;
  logic [POINTER_W-1:0] write_pointer_up;
  logic [POINTER_W-1:0] read_pointer_up;

  // Every case of write and pop is worked out from the registers first, so the two late
  // inputs only steer the last multiplexers.
  logic [3:0] case_head_valid;
  logic [3:0] case_next_valid;
  logic [3:0] case_next_to_head;
  logic [3:0] case_write_to_head;
  logic [3:0] case_ram_read;
  logic [3:0] case_ram_write;
  logic [3:0][POINTER_W:0] case_stored;
  logic [1:0] event_index;
  logic next_to_head;
  logic write_to_head;
  logic ram_read;
  logic ram_write;

  assign stored_any = (stored != '0);
  assign stored_up = stored + 1'b1;
  assign stored_down = stored - 1'b1;
  assign write_pointer_up = write_pointer + 1'b1;
  assign read_pointer_up = read_pointer + 1'b1;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic written;
      logic popped;
      logic head_open;
      written = c[1];
      popped = c[0];
      head_open = ~head_valid | popped;
      case_next_to_head[c] = head_open & next_valid;
      case_write_to_head[c] = head_open & ~next_valid & ~stored_any & written;
      case_ram_read[c] = stored_any & (~next_valid | case_next_to_head[c]);
      case_ram_write[c] = written & ~case_write_to_head[c];
      case_head_valid[c] = ~head_open | next_valid | case_write_to_head[c];
      case_next_valid[c] = case_ram_read[c] | (next_valid & ~case_next_to_head[c]);
      if (case_ram_write[c] && !case_ram_read[c]) begin
        case_stored[c] = stored_up;
      end else if (case_ram_read[c] && !case_ram_write[c]) begin
        case_stored[c] = stored_down;
      end else begin
        case_stored[c] = stored;
      end
    end
  end

  assign event_index = {write, pop};
  assign next_to_head = case_next_to_head[event_index];
  assign write_to_head = case_write_to_head[event_index];
  assign ram_read = case_ram_read[event_index];
  assign ram_write = case_ram_write[event_index];

  hdm_queue_ram u_ram (
    .clk(clk),
    .read(ram_read),
    .read_address(read_pointer),
    .read_data(next_entry),
    .write(ram_write),
    .write_address(write_pointer),
    .write_data(write_data)
  );

  always_ff @(posedge gated_clk) begin
    if (next_to_head) begin
      head_entry <= next_entry;
    end else if (write_to_head) begin
      head_entry <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      head_valid <= case_head_valid[event_index];
      next_valid <= case_next_valid[event_index];
      if (ram_write) begin
        write_pointer <= write_pointer_up;
      end
      if (ram_read) begin
        read_pointer <= read_pointer_up;
      end
      stored <= case_stored[event_index];
    end
  end

  assign busy = head_valid | next_valid | stored_any;

endmodule
