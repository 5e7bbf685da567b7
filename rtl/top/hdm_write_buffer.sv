// Write buffer: line 0 in the north band (banks 0 and 1), line 1 in the south band
module hdm_write_buffer
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic north_clk,
  input  logic south_clk,
  input  logic rst_n,

  input  logic row_moves,
  input  logic [1:0] line_write,
  input  logic [2*LINE_W-1:0] line_data,
  input  logic [1:0] line_poison,
  input  logic [7:0] line_tag,
  output logic [2*WB_SLOT_W-1:0] write_slot,

  input  logic [1:0] read_valid,
  input  logic [1:0] read_bank,
  input  logic [11:0] read_index,
  output logic [1:0] read_pending,
  output logic [2*LINE_W-1:0] read_data,
  output logic [2*WB_CHECK_W-1:0] read_check,

  output logic buffer_room,
  output logic [8:0] free_lines
);

  logic [1:0] room;
  logic [1:0][7:0] band_free;

  hdm_wb_band #(
    .BAND(1'b0)
  ) u_north (
    .clk(clk),
    .band_clk(north_clk),
    .rst_n(rst_n),
    .write(row_moves & line_write[0]),
    .write_data(line_data[LINE_W-1:0]),
    .write_poison(line_poison[0]),
    .write_tag(line_tag[3:0]),
    .write_slot(write_slot[WB_SLOT_W-1:0]),
    .read_valid(read_valid[0]),
    .read_bank(read_bank[0]),
    .read_index(read_index[5:0]),
    .read_pending(read_pending[0]),
    .line_data(read_data[LINE_W-1:0]),
    .line_check(read_check[WB_CHECK_W-1:0]),
    .room(room[0]),
    .free_lines(band_free[0])
  );

  hdm_wb_band #(
    .BAND(1'b1)
  ) u_south (
    .clk(clk),
    .band_clk(south_clk),
    .rst_n(rst_n),
    .write(row_moves & line_write[1]),
    .write_data(line_data[2*LINE_W-1:LINE_W]),
    .write_poison(line_poison[1]),
    .write_tag(line_tag[7:4]),
    .write_slot(write_slot[2*WB_SLOT_W-1:WB_SLOT_W]),
    .read_valid(read_valid[1]),
    .read_bank(read_bank[1]),
    .read_index(read_index[11:6]),
    .read_pending(read_pending[1]),
    .line_data(read_data[2*LINE_W-1:LINE_W]),
    .line_check(read_check[2*WB_CHECK_W-1:WB_CHECK_W]),
    .room(room[1]),
    .free_lines(band_free[1])
  );

  assign buffer_room = &room;
  assign free_lines = {1'b0, band_free[0]} + {1'b0, band_free[1]};

endmodule
