// Port handshake flop with asynchronous clear
module hdm_async_flop (
  input  logic clk,
  input  logic clear_n,
  input  logic test_mode,
  input  logic d,
  output logic q
);

  logic gated_clear_n;

  // test_mode blocks the clear so that the flop shifts like any other
  assign gated_clear_n = clear_n | test_mode;

  always_ff @(posedge clk or negedge gated_clear_n) begin
    if (!gated_clear_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
