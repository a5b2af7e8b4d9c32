`timescale 1ns / 1ps

module unadilla_me_scan_tb;

  `include "chains.svh"

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic vdd_me_req;
  logic vdd_me_good;
  logic done;
  int errors;
  int request_drops = 0;

  // both clocks shift at 40 ns, in phase
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  unadilla_me u_top (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (rst_n),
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
    .stat_active     (),
    .paddr           (12'd0),
    .psel            (1'b0),
    .penable         (1'b0),
    .pwrite          (1'b0),
    .pwdata          (32'd0),
    .prdata          (),
    .pready          (),
    .pslverr         (),
    .irq             (),
    .vdd_me_req      (vdd_me_req),
    .vdd_me_good     (vdd_me_good),
    .test_mode       (test_mode),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  load_switch u_switch (
    .clk     (clk),
    .request (vdd_me_req),
    .good    (vdd_me_good)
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

  // the partition stays powered throughout test_mode
  always @(negedge clk) begin
    if (test_mode && vdd_me_req !== 1'b1) begin
      request_drops++;
      if (request_drops == 1) begin
        $display("vdd_me_req low in test_mode at %0t", $time);
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    start = 1'b1;
    wait (done);
    @(negedge clk);
    $display("vdd_me_req low in %0d test_mode cycles", request_drops);
    if (errors != 0 || request_drops != 0) begin
      $display("SCAN unadilla_me FAIL: %0d shift errors, %0d cycles without vdd_me_req", errors, request_drops);
      $fatal(1);
    end
    $display("SCAN unadilla_me PASS");
    $finish;
  end

endmodule
