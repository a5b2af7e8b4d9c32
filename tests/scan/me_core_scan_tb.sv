`timescale 1ns / 1ps

module me_core_scan_tb;

  `include "chains.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic done;
  int errors;

  always #20 clk = ~clk;

  me_core u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cfg_blocks_wide (7'd0),
    .cfg_blocks_high (7'd0),
    .cfg_threshold   (8'd0),
    .cfg_flash_cost  (8'd0),
    .cfg_flash_luma  (8'd0),
    .bist_start      (1'b0),
    .bist_busy       (),
    .bist_done       (),
    .bist_fail       (),
    .ref_valid       (1'b0),
    .ref_data        (32'd0),
    .ref_sof         (1'b0),
    .ref_ready       (),
    .tile_valid      (1'b0),
    .tile_data       (32'd0),
    .tile_sof        (1'b0),
    .tile_ready      (),
    .mv_valid        (),
    .mv_data         (),
    .mv_ready        (1'b0),
    .stat_frame_done (),
    .stat_flash      (),
    .stat_ref_hold   (),
    .busy            ()
  );

  scan_shifter #(
    .CHAINS  (CHAINS),
    .LENGTHS (CHAIN_LENGTHS)
  ) u_shifter (
    .clk      (clk),
    .start    (start),
    .scan_out (scan_out),
    .scan_in  (scan_in),
    .done     (done),
    .errors   (errors)
  );

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    start = 1'b1;
    wait (done);
    if (errors != 0) begin
      $display("SCAN me_core FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("SCAN me_core PASS");
    $finish;
  end

endmodule
