// Four-state reset check: no control output of tresco_hdm is unknown once both resets have been released
`timescale 1ns / 1ps

module reset_xcheck_tb;
  import hdm_pkg::*;

  // Minimum reset lengths (Tresco-HDM design plan, Resets)
  localparam int CORE_RESET_CYCLES = 24;
  localparam int CFG_RESET_CYCLES = 4;
  localparam real CORE_PERIOD = 1.0;
  localparam real CFG_PERIOD = 10.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCH_CYCLES = 64;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;

  logic link_valid = 1'b0;
  logic link_ready;
  logic [3:0] link_hdr_valid = '0;
  logic [319:0] link_hdr = '0;
  logic [1:0] link_line_valid = '0;
  logic [1023:0] link_line_data = '0;
  logic [1:0] link_line_poison = '0;

  logic xbar0_valid;
  logic [79:0] xbar0_hdr;
  logic [2:0] xbar0_target;
  logic xbar0_dec_err;
  logic xbar0_bi_conflict;
  logic xbar0_line_valid;
  logic [511:0] xbar0_line_data;
  logic xbar0_line_poison;
  logic xbar0_credit = 1'b0;

  logic xbar1_valid;
  logic [79:0] xbar1_hdr;
  logic [2:0] xbar1_target;
  logic xbar1_dec_err;
  logic xbar1_bi_conflict;
  logic xbar1_line_valid;
  logic [511:0] xbar1_line_data;
  logic xbar1_line_poison;
  logic xbar1_credit = 1'b0;

  logic snp_valid = 1'b0;
  logic snp_ready;
  logic snp_alloc = 1'b0;
  logic [4:0] snp_entry = '0;
  logic [45:0] snp_line = '0;
  logic snp_done;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_err;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  tresco_hdm dut (.*);

  // Clocks
  // cfg_clk starts 3.3 ns late so that its edges never line up with core_clk.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Per-output sampling and report, generated from the top's port list
  logic watching = 1'b0;

`include "reset_xcheck_outputs.svh"

  always @(negedge core_clk) begin
    if (watching) begin
      sample_outputs();
    end
  end

  // Resets
  // Both are asserted between clock edges from an unknown state and held for exactly their minimum length.
  real core_release;
  real cfg_release;
  real watch_start;

  initial begin
    #2.3;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        #(CFG_RESET_CYCLES * CFG_PERIOD);
        cfg_rst_n = 1'b1;
        cfg_release = $realtime;
      end
    join
    $display("RESET core_rst_n low 2.300 to %0.3f ns (%0d core_clk cycles)", core_release, CORE_RESET_CYCLES);
    $display("RESET cfg_rst_n low 2.300 to %0.3f ns (%0d cfg_clk cycles)", cfg_release, CFG_RESET_CYCLES);

    // Two cfg_clk cycles for the cfg side's synchronizers, then a few core cycles
    #(2 * CFG_PERIOD + SETTLE_CYCLES * CORE_PERIOD);
    watch_start = $realtime;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);
    watching = 1'b0;
    #0.1;

    $display("WATCH %0d core_clk cycles from %0.3f ns", WATCH_CYCLES, watch_start);
    report_outputs();
    $finish;
  end

endmodule
