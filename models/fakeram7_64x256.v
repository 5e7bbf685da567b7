// Simulation model of the kit's fakeram7_64x256 macro, written for this project
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input [5:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] mem [0:63];

  // read first: the read takes the old word on a write to the same address
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
