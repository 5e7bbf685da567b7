// Write-buffer bank: 64 lines of data in two halves plus their check words
module hdm_wb_bank
  import hdm_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [5:0] address,
  input  logic [LINE_W-1:0] write_data,
  input  logic [WB_CHECK_W-1:0] write_check,
  output logic [LINE_W-1:0] read_data,
  output logic [WB_CHECK_W-1:0] read_check
);

  fakeram7_64x256 u_data_lo (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data[255:0]),
    .rd_out(read_data[255:0])
  );

  fakeram7_64x256 u_data_hi (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data[511:256]),
    .rd_out(read_data[511:256])
  );

  fakeram7_64x21 u_check (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_check),
    .rd_out(read_check)
  );

endmodule
