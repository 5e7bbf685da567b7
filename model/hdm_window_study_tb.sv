// Write-window sizing on the sustained workload
module hdm_window_study_tb;

  import hdm_ref_model::*;

  localparam int WARM_UP = 200;
  localparam int MEASURE = 5000;
  localparam int CREDIT_DELAY = 4;

  task automatic study(int rows, bit room_registered);
    window_model model;
    int headers;
    int lines;

    model = new(rows, room_registered, CREDIT_DELAY);
    model.run(WARM_UP, MEASURE, headers, lines);
    if (room_registered) begin
      $display("window %0d rows, room registered: %0d headers and %0d lines per kcycle, latest queue write %0d cycles after transfer",
               rows, headers, lines, 6 + model.max_write_wait);
    end else begin
      $display("window %0d rows, place reused at the freeing edge: %0d headers and %0d lines per kcycle, latest queue write %0d cycles after transfer",
               rows, headers, lines, 6 + model.max_write_wait);
    end
  endtask

  initial begin
    study(2, 1'b1);
    study(2, 1'b0);
    study(3, 1'b1);
    study(3, 1'b0);
    study(4, 1'b1);
    $finish;
  end

endmodule
