// Target queue storage: 32 entries of 92 bits in two register-file macros
module hdm_queue_ram
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic read,
  input  logic [4:0] read_address,
  output logic [QUEUE_W-1:0] read_data,
  input  logic write,
  input  logic [4:0] write_address,
  input  logic [QUEUE_W-1:0] write_data
);

  localparam int HALF_W = QUEUE_W / 2;

  fakeregfile_32x46 u_ram_lo (
    .rclk(clk),
    .ren_in(read),
    .raddr_in(read_address),
    .rdata_out(read_data[HALF_W-1:0]),
    .wclk(clk),
    .wen_in(write),
    .waddr_in(write_address),
    .wdata_in(write_data[HALF_W-1:0]),
    .wmask_in({HALF_W{1'b1}})
  );

  fakeregfile_32x46 u_ram_hi (
    .rclk(clk),
    .ren_in(read),
    .raddr_in(read_address),
    .rdata_out(read_data[QUEUE_W-1:HALF_W]),
    .wclk(clk),
    .wen_in(write),
    .waddr_in(write_address),
    .wdata_in(write_data[QUEUE_W-1:HALF_W]),
    .wmask_in({HALF_W{1'b1}})
  );

endmodule
