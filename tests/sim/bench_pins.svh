  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME_SIZE = 12'h008;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDRESS_FLASH = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h554D_4501;
  localparam logic [1:0] POWER_OFF = 2'd0;
  localparam logic [1:0] POWER_ON = 2'd2;
  localparam logic [1:0] POWER_SLEEP = 2'd3;
  localparam int ERROR_LIMIT = 20;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic ref_valid = 1'b0;
  logic ref_ready;
  logic [31:0] ref_data = '0;
  logic ref_sof = 1'b0;
  logic tile_valid = 1'b0;
  logic tile_ready;
  logic [31:0] tile_data = '0;
  logic tile_sof = 1'b0;
  logic mv_valid;
  logic mv_ready = 1'b1;
  logic [31:0] mv_data;
  logic stat_frame_done;
  logic stat_flash;
  logic stat_ref_hold;
  logic stat_active;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic vdd_me_req;
  logic vdd_me_good;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  unadilla_me dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .ref_sof(ref_sof),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_sof(tile_sof),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_data),
    .stat_frame_done(stat_frame_done),
    .stat_flash(stat_flash),
    .stat_ref_hold(stat_ref_hold),
    .stat_active(stat_active),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .vdd_me_req(vdd_me_req),
    .vdd_me_good(vdd_me_good),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  load_switch switch_model (
    .clk(clk),
    .request(vdd_me_req),
    .good(vdd_me_good)
  );

  // clocks
  // pins are sampled 100 ps before each rising edge, when the zero-delay cell models have
  // settled. on the edge itself the kit's primitives would race the bench.
  event clk_sample;
  event pclk_sample;
  longint cycle = 0;

  initial begin
    forever begin
      #4.067 -> clk_sample;
      #0.1 clk = 1'b1;
      #4.166 clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #9.9 -> pclk_sample;
      #0.1 pclk = 1'b1;
      #10.0 pclk = 1'b0;
    end
  end

  always @(posedge clk) cycle++;

  // icarus 13 reports a concatenation of known bits as unknown in $isunknown, so the bits are counted
  function automatic bit unknown(input logic [255:0] value);
    return $countbits(value, 1'bx, 1'bz) != 0;
  endfunction

  function automatic string named(input logic value, input string name);
    if (unknown(value)) return {" ", name};
    return "";
  endfunction

  function automatic string unknown_core_controls();
    return {named(dut.u_core.ref_ready, "ref_ready"), named(dut.u_core.tile_ready, "tile_ready"),
            named(dut.u_core.mv_valid, "mv_valid"), named(dut.u_core.stat_frame_done, "stat_frame_done"),
            named(dut.u_core.stat_flash, "stat_flash"), named(dut.u_core.stat_ref_hold, "stat_ref_hold"),
            named(dut.u_core.busy, "busy"), named(dut.u_core.bist_busy, "bist_busy"),
            named(dut.u_core.bist_done, "bist_done")};
  endfunction

  // errors
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("%s FAIL cycle %0d: %s", BENCH, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("%s FAIL %0d errors, the run stops at the limit", BENCH, error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%s NOTE cycle %0d: %s", BENCH, cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("%s PASS", BENCH);
    end else begin
      $display("%s FAIL %0d errors", BENCH, error_count);
    end
    $finish;
  endtask

  // apb
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;

    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    @(pclk_sample);
    while (pready !== 1'b1 && waits < 16) begin
      waits++;
      @(pclk_sample);
    end
    if (pready !== 1'b1) fail($sformatf("apb transfer at 0x%03h not served in 16 cycles", address));
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;

    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) fail($sformatf("pslverr %b on the write of %08h to 0x%03h", error, data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) fail($sformatf("pslverr %b on the read of 0x%03h", error, address));
  endtask

  task automatic wait_power(input logic [1:0] target, input int limit);
    logic [31:0] status;
    longint start;

    start = cycle;
    forever begin
      apb_read(ADDRESS_STATUS, status);
      if (status[1:0] === target) break;
      if (cycle - start > limit) begin
        fail($sformatf("STATUS %08h, power state %0d not reached in %0d cycles", status, target, limit));
        finish_run();
      end
    end
  endtask
