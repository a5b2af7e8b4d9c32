`timescale 1ns / 1ps

module four_state_tb;

  localparam string BENCH = "FOUR-STATE";
  localparam int WAKE_LIMIT = 4000;

  `include "bench_pins.svh"
  `include "state_lists.svh"

  // checks run from the third cycle of the resets on
  logic checking = 1'b0;

  // u_core has no supply until vdd_me_good rises, and none after it falls
  logic supply_off = 1'b1;

  always @(posedge vdd_me_good) begin
    if (supply_off) begin
      core_outputs_release();
      supply_off = 1'b0;
    end
  end

  always @(negedge vdd_me_good) begin
    if (checking && !supply_off) begin
      supply_off = 1'b1;
      core_outputs_unknown();
    end
  end

  always @(clk_sample) begin
    if (checking) begin
      if (unknown({ref_ready, tile_ready, mv_valid, stat_frame_done, stat_flash, stat_ref_hold, stat_active, vdd_me_req})) begin
        fail({"unknown control outputs:", named(ref_ready, "ref_ready"), named(tile_ready, "tile_ready"),
              named(mv_valid, "mv_valid"), named(stat_frame_done, "stat_frame_done"), named(stat_flash, "stat_flash"),
              named(stat_ref_hold, "stat_ref_hold"), named(stat_active, "stat_active"), named(vdd_me_req, "vdd_me_req")});
      end
      if (unknown(clamp_pass)) begin
        fail("clamp enable unknown");
      end else if (supply_off && clamp_pass !== 1'b0) begin
        fail("clamps open while VDD_ME is off");
      end else if (clamp_pass == 1'b0 && clamp_q !== '0) begin
        fail($sformatf("clamped core outputs %b while the clamps are closed", clamp_q));
      end else if (clamp_pass == 1'b1 && unknown_core_controls() != "") begin
        fail({"unknown core control outputs with the clamps open:", unknown_core_controls()});
      end
    end
  end

  always @(pclk_sample) begin
    if (checking && unknown({pready, pslverr, irq})) begin
      fail({"unknown apb outputs:", named(pready, "pready"), named(pslverr, "pslverr"), named(irq, "irq")});
    end
  end

  task automatic report_always_on(input string moment);
    bit [ALWAYS_ON_BITS-1:0] known;
    int count;
    string listed;

    known = always_on_state ~^ always_on_state;
    count = 0;
    listed = "";
    for (int i = 0; i < ALWAYS_ON_BITS; i++) begin
      if (!known[i]) begin
        if (count < 8) listed = {listed, " ", always_on_name(i)};
        count++;
      end
    end
    if (listed != "") listed = {", first", listed};
    note($sformatf("%s: %0d of %0d always-on state bits unknown%s", moment, count, ALWAYS_ON_BITS, listed));
  endtask

  task automatic report_core(input string moment);
    note($sformatf("%s: core registers %0d of %0d bits unknown, memories %0d of %0d", moment,
                   core_unknown_register_bits(), CORE_REGISTER_BITS, core_unknown_memory_bits(), CORE_MEMORY_BITS));
  endtask

  initial begin
    logic [31:0] data;

    // every flop and memory starts unknown and runs so with the clocks for a few cycles
    core_outputs_unknown();
    repeat (4) @(negedge clk);
    report_always_on("before the resets");
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    repeat (8) @(negedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    report_always_on("after the resets");
    report_core("after the resets");

    // partition off and clamped
    repeat (200) @(negedge clk);
    apb_read(ADDRESS_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h", data));
    apb_read(ADDRESS_STATUS, data);
    if (data[1:0] !== POWER_OFF) fail($sformatf("STATUS %08h after the resets, expected OFF", data));

    // partition on, out of its own reset
    apb_write(ADDRESS_CONTROL, 32'h1);
    wait_power(POWER_ON, WAKE_LIMIT);
    repeat (200) @(negedge clk);
    report_core("in ON");

    // and off again
    apb_write(ADDRESS_CONTROL, 32'h0);
    wait_power(POWER_OFF, WAKE_LIMIT);
    repeat (100) @(negedge clk);
    report_always_on("at the end");
    finish_run();
  end

endmodule
