// Reset synchronizer: asserted asynchronously, released after two clock edges
module hdm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic meta;
  logic held;

  // test_mode blocks the asynchronous clear so that scan controls every flop
  assign clear_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  assign rst_n_out = held;

endmodule
