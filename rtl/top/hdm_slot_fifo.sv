// Write-buffer slots of the rows in the lanes, in row order
module hdm_slot_fifo #(
  parameter int WIDTH = 26,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic empty
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_W{1'b0}}, push} - {{POINTER_W{1'b0}}, pop};
    end
  end

  assign head_data = store[read_pointer];
  assign empty = (count == '0);

endmodule
