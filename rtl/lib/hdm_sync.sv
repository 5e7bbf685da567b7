// Two-flop synchronizer
module hdm_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
