`timescale 1ns / 1ps

module power_cycle_tb;

  localparam string BENCH = "POWER-CYCLE";
  localparam int VECTOR_LATENCY = 700;
  localparam int STATUS_LATENCY = 300;
  localparam int TILE_WORDS = 144;
  localparam int COLUMN_WORDS = 14;
  localparam int FRAMES_MAX = 8;
  localparam int WORDS_MAX = 1 << 16;
  localparam int OWED_MAX = 64;
  localparam int POWER_LIMIT = 20000;
  localparam int WAIT_LIMIT = 100000;
  localparam int CONFIG_SETTLE_CYCLES = 64;
  localparam logic [31:0] VECTOR_NO_MOTION = 32'h2000_0000;
  localparam logic [31:0] VECTOR_FRAME_END = 32'h4000_0000;

  `include "bench_pins.svh"
  `include "state_lists.svh"

  // case
  string case_folder = "tests/cases/power";
  logic [31:0] frames_memory [1 + 8 * FRAMES_MAX];
  logic [31:0] ref_memory [WORDS_MAX];
  logic [31:0] tile_memory [WORDS_MAX];
  logic [31:0] mv_memory [WORDS_MAX];
  logic [31:0] status_memory [FRAMES_MAX];
  int frame_count = 0;
  int frame_wide [FRAMES_MAX];
  int frame_high [FRAMES_MAX];
  logic [31:0] frame_threshold [FRAMES_MAX];
  logic [31:0] frame_flash [FRAMES_MAX];
  logic frame_core [FRAMES_MAX];
  int frame_ref_offset [FRAMES_MAX];
  int frame_tile_offset [FRAMES_MAX];
  int frame_mv_offset [FRAMES_MAX];

  function automatic int blocks(input int f);
    return frame_wide[f] * frame_high[f];
  endfunction

  function automatic logic [31:0] expected_vector(input int f, input int b);
    if (frame_core[f]) return mv_memory[frame_mv_offset[f] + b];
    return VECTOR_NO_MOTION | ((b == blocks(f) - 1) ? VECTOR_FRAME_END : 32'h0);
  endfunction

  function automatic int words_in(input string name, input int limit);
    int descriptor;
    int count;
    string line;

    descriptor = $fopen({case_folder, "/", name}, "r");
    if (descriptor == 0) begin
      fail($sformatf("%s/%s is missing", case_folder, name));
      return 0;
    end
    count = 0;
    while ($fgets(line, descriptor)) begin
      if (line.len() > 1) count++;
    end
    $fclose(descriptor);
    if (count < 1 || count > limit) fail($sformatf("%s/%s holds %0d words, at most %0d fit", case_folder, name, count, limit));
    return count;
  endfunction

  task automatic load_case();
    int counts [5];
    int sums [3];
    string owners;
    int base;

    if (!$value$plusargs("case=%s", case_folder)) note($sformatf("no +case given, playing %s", case_folder));
    counts[0] = words_in("frames.hex", 1 + 8 * FRAMES_MAX);
    counts[1] = words_in("ref.hex", WORDS_MAX);
    counts[2] = words_in("tile.hex", WORDS_MAX);
    counts[3] = words_in("mv.hex", WORDS_MAX);
    counts[4] = words_in("status.hex", FRAMES_MAX);
    if (error_count != 0) finish_run();
    $readmemh({case_folder, "/frames.hex"}, frames_memory, 0, counts[0] - 1);
    $readmemh({case_folder, "/ref.hex"}, ref_memory, 0, counts[1] - 1);
    $readmemh({case_folder, "/tile.hex"}, tile_memory, 0, counts[2] - 1);
    $readmemh({case_folder, "/mv.hex"}, mv_memory, 0, counts[3] - 1);
    $readmemh({case_folder, "/status.hex"}, status_memory, 0, counts[4] - 1);
    frame_count = frames_memory[0];
    if (counts[0] != 1 + 8 * frame_count || counts[4] != frame_count) begin
      fail($sformatf("frames.hex gives %0d frames in %0d words, status.hex %0d words", frame_count, counts[0], counts[4]));
      finish_run();
    end

    owners = "";
    sums = '{0, 0, 0};
    for (int f = 0; f < frame_count; f++) begin
      base = 1 + 8 * f;
      frame_wide[f] = frames_memory[base];
      frame_high[f] = frames_memory[base + 1];
      frame_threshold[f] = frames_memory[base + 2];
      frame_flash[f] = frames_memory[base + 3];
      frame_core[f] = frames_memory[base + 4][0];
      frame_ref_offset[f] = frames_memory[base + 5];
      frame_tile_offset[f] = frames_memory[base + 6];
      frame_mv_offset[f] = frames_memory[base + 7];
      owners = {owners, frame_core[f] ? "c" : "e"};
      if (frame_ref_offset[f] != sums[0] || frame_tile_offset[f] != sums[1] || frame_mv_offset[f] != sums[2]) begin
        fail($sformatf("frame %0d offsets %0d %0d %0d, expected %0d %0d %0d", f, frame_ref_offset[f], frame_tile_offset[f],
                       frame_mv_offset[f], sums[0], sums[1], sums[2]));
      end
      if (frame_wide[f] != frame_wide[0] || frame_high[f] != frame_high[0] ||
          frame_threshold[f] != frame_threshold[0] || frame_flash[f] != frame_flash[0]) begin
        fail($sformatf("frame %0d changes the frame settings, which this bench does not play", f));
      end
      for (int b = 0; b < blocks(f); b++) begin
        if (!frame_core[f] && mv_memory[frame_mv_offset[f] + b] !== expected_vector(f, b)) begin
          fail($sformatf("mv.hex holds %08h for edge-stage frame %0d block %0d", mv_memory[frame_mv_offset[f] + b], f, b));
        end
      end
      sums[0] += COLUMN_WORDS * 16 * blocks(f);
      sums[1] += TILE_WORDS * blocks(f);
      sums[2] += blocks(f);
    end
    if (counts[1] != sums[0] || counts[2] != sums[1] || counts[3] != sums[2]) begin
      fail($sformatf("case words ref %0d tile %0d mv %0d, the frames need %0d %0d %0d", counts[1], counts[2], counts[3],
                     sums[0], sums[1], sums[2]));
    end

    // the scenario wakes the core in frame 0, cuts its supply in frame 3 and wakes it for frame 4
    if (owners != "eccec") fail($sformatf("case frame owners %s, the scenario plays eccec", owners));
    if (error_count != 0) finish_run();
  endtask

  // stream drivers
  logic [FRAMES_MAX-1:0] frame_released = '0;
  int ref_frame = 0;
  int ref_index = 0;
  int tile_frame = 0;
  int tile_index = 0;
  logic ref_done = 1'b0;
  logic tile_done = 1'b0;

  task automatic drive_reference();
    @(negedge clk);
    for (int f = 0; f < frame_count; f++) begin
      while (!frame_released[f]) @(negedge clk);
      for (int j = 0; j < COLUMN_WORDS * 16 * blocks(f); j++) begin
        ref_valid = 1'b1;
        ref_data = ref_memory[frame_ref_offset[f] + j];
        ref_sof = (j == 0);
        ref_frame = f;
        ref_index = j;
        @(clk_sample);
        while (ref_ready !== 1'b1) @(clk_sample);
        @(negedge clk);
        ref_valid = 1'b0;
        ref_sof = 1'b0;
      end
    end
    ref_done = 1'b1;
  endtask

  task automatic drive_tiles();
    @(negedge clk);
    for (int f = 0; f < frame_count; f++) begin
      while (!frame_released[f]) @(negedge clk);
      for (int j = 0; j < TILE_WORDS * blocks(f); j++) begin
        tile_valid = 1'b1;
        tile_data = tile_memory[frame_tile_offset[f] + j];
        tile_sof = (j == 0);
        tile_frame = f;
        tile_index = j;
        @(clk_sample);
        while (tile_ready !== 1'b1) @(clk_sample);
        @(negedge clk);
        tile_valid = 1'b0;
        tile_sof = 1'b0;
      end
    end
    tile_done = 1'b1;
  endtask

  // owed vectors and strobes, in order
  int owed_frame [OWED_MAX];
  int owed_block [OWED_MAX];
  longint owed_cycle [OWED_MAX];
  int owed_head = 0;
  int owed_tail = 0;
  int strobe_frame [OWED_MAX];
  longint strobe_cycle [OWED_MAX];
  int strobe_head = 0;
  int strobe_tail = 0;
  int tiles_taken [FRAMES_MAX];
  int vectors_taken [FRAMES_MAX];
  logic strobe_seen [FRAMES_MAX];

  logic reference_early [FRAMES_MAX];

  task automatic take_ref_word();
    if (ref_frame > 0 && !strobe_seen[ref_frame - 1] && !reference_early[ref_frame]) begin
      fail($sformatf("reference word %0d of frame %0d taken before the stat_frame_done of frame %0d", ref_index,
                     ref_frame, ref_frame - 1));
      reference_early[ref_frame] = 1'b1;
    end
  endtask

  task automatic take_tile_word();
    int f;
    int b;

    f = tile_frame;
    if (tile_index % TILE_WORDS != TILE_WORDS - 1) return;
    b = tile_index / TILE_WORDS;
    owed_frame[owed_tail % OWED_MAX] = f;
    owed_block[owed_tail % OWED_MAX] = b;
    owed_cycle[owed_tail % OWED_MAX] = cycle;
    owed_tail++;
    tiles_taken[f]++;
    if (b == blocks(f) - 1) begin
      strobe_frame[strobe_tail % OWED_MAX] = f;
      strobe_cycle[strobe_tail % OWED_MAX] = cycle;
      strobe_tail++;
    end
  endtask

  task automatic take_vector();
    int f;
    int b;
    logic [31:0] expected;

    if (owed_head == owed_tail) begin
      fail($sformatf("vector %08h with no tile owed", mv_data));
      return;
    end
    f = owed_frame[owed_head % OWED_MAX];
    b = owed_block[owed_head % OWED_MAX];
    expected = expected_vector(f, b);
    if (mv_data !== expected) fail($sformatf("frame %0d block %0d vector %08h, expected %08h", f, b, mv_data, expected));
    if (cycle - owed_cycle[owed_head % OWED_MAX] != VECTOR_LATENCY) begin
      fail($sformatf("frame %0d block %0d vector %0d cycles after its tile", f, b, cycle - owed_cycle[owed_head % OWED_MAX]));
    end
    owed_head++;
    vectors_taken[f]++;
  endtask

  task automatic take_strobe();
    int f;
    logic [1:0] expected;

    if (strobe_head == strobe_tail) begin
      fail("stat_frame_done with no frame owed");
      return;
    end
    f = strobe_frame[strobe_head % OWED_MAX];
    expected = frame_core[f] ? status_memory[f][1:0] : 2'b00;
    if ({stat_ref_hold, stat_flash} !== expected) begin
      fail($sformatf("frame %0d stat_ref_hold %b stat_flash %b, expected %b", f, stat_ref_hold, stat_flash, expected));
    end
    if (cycle - strobe_cycle[strobe_head % OWED_MAX] != STATUS_LATENCY) begin
      fail($sformatf("frame %0d stat_frame_done %0d cycles after its last tile word", f, cycle - strobe_cycle[strobe_head % OWED_MAX]));
    end
    strobe_head++;
    strobe_seen[f] = 1'b1;
  endtask

  // checks run from the release of the resets on
  logic checking = 1'b0;
  bit [ALWAYS_ON_BITS-1:0] always_on_known = '0;
  logic clamp_seen_open = 1'b0;
  logic request_previous = 1'b0;
  int request_rises = 0;
  int request_falls = 0;

  // supply of the partition
  // VDD_ME is taken as gone from the fall of vdd_me_good, with vdd_me_req low, to its rise.
  // meanwhile every output of u_core is forced unknown and all its state is made unknown
  logic supply_off = 1'b0;
  int supply_cuts = 0;

  task automatic supply_down();
    supply_off = 1'b1;
    supply_cuts++;
    core_outputs_unknown();
    core_state_unknown();
    #0;
    if (core_unknown_register_bits() != CORE_REGISTER_BITS || core_unknown_memory_bits() != CORE_MEMORY_BITS) begin
      fail($sformatf("core state not unknown after the cut: registers %0d of %0d, memories %0d of %0d",
                     core_unknown_register_bits(), CORE_REGISTER_BITS, core_unknown_memory_bits(), CORE_MEMORY_BITS));
    end
    note($sformatf("VDD_ME off, %0d register and %0d memory bits of u_core unknown", CORE_REGISTER_BITS, CORE_MEMORY_BITS));
  endtask

  task automatic supply_up();
    core_state_release();
    core_outputs_release();
    supply_off = 1'b0;
    #0;
    note($sformatf("VDD_ME good, u_core registers %0d of %0d bits unknown", core_unknown_register_bits(), CORE_REGISTER_BITS));
  endtask

  always @(negedge vdd_me_good) begin
    if (checking && !supply_off) begin
      if (vdd_me_req !== 1'b0) fail("vdd_me_good fell with vdd_me_req high");
      supply_down();
    end
  end

  always @(posedge vdd_me_good) begin
    if (supply_off) supply_up();
  end

  // checks
  task automatic check_always_on();
    bit [ALWAYS_ON_BITS-1:0] known;
    bit [ALWAYS_ON_BITS-1:0] lost;

    known = always_on_state ~^ always_on_state;
    lost = always_on_known & ~known;
    if (lost != '0) begin
      for (int i = 0; i < ALWAYS_ON_BITS; i++) begin
        if (lost[i]) begin
          fail($sformatf("always-on state %s went unknown", always_on_name(i)));
          break;
        end
      end
    end
    always_on_known = (always_on_known | known) & ~lost;
  endtask

  task automatic check_clamps();
    if (unknown(clamp_pass)) begin
      fail("clamp enable unknown");
    end else if (supply_off && clamp_pass) begin
      fail("clamps open while VDD_ME is off");
    end else if (!clamp_pass && clamp_q !== '0) begin
      fail($sformatf("clamped core outputs %b while the clamps are closed%s", clamp_q, supply_off ? " and VDD_ME is off" : ""));
    end else if (clamp_pass && unknown_core_controls() != "") begin
      fail({"unknown core control outputs with the clamps open:", unknown_core_controls()});
    end
    if (clamp_pass === 1'b1 && !clamp_seen_open) begin
      note($sformatf("clamps open, u_core registers %0d of %0d bits unknown, memories %0d of %0d",
                     core_unknown_register_bits(), CORE_REGISTER_BITS, core_unknown_memory_bits(), CORE_MEMORY_BITS));
    end
    clamp_seen_open = clamp_pass === 1'b1;
  endtask

  always @(clk_sample) begin
    if (checking) begin
      if (unknown({ref_ready, tile_ready, mv_valid, mv_data, stat_frame_done, stat_flash, stat_ref_hold, stat_active,
                   vdd_me_req, scan_out})) begin
        fail($sformatf("unknown output: ref_ready %b tile_ready %b mv_valid %b mv_data %h stat %b%b%b%b vdd_me_req %b scan_out %b",
                       ref_ready, tile_ready, mv_valid, mv_data, stat_frame_done, stat_flash, stat_ref_hold, stat_active,
                       vdd_me_req, scan_out));
      end
      check_always_on();
      check_clamps();
      if (mv_valid && mv_ready) take_vector();
      if (stat_frame_done) take_strobe();
      if (tile_valid && tile_ready) take_tile_word();
      if (ref_valid && ref_ready) take_ref_word();
      if (vdd_me_req && !request_previous) request_rises++;
      if (!vdd_me_req && request_previous) request_falls++;
      request_previous = vdd_me_req;
    end
  end

  always @(pclk_sample) begin
    if (checking) begin
      if (unknown({prdata, pready, pslverr, irq})) begin
        fail($sformatf("unknown apb output: prdata %h pready %b pslverr %b irq %b", prdata, pready, pslverr, irq));
      end
      check_always_on();
    end
  end

  // scenario steps
  task automatic wait_tiles(input int f, input int count);
    longint start;

    start = cycle;
    while (tiles_taken[f] < count) begin
      @(clk_sample);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("timed out waiting for %0d tiles of frame %0d", count, f));
        finish_run();
      end
    end
  endtask

  task automatic wait_supply_off();
    longint start;

    start = cycle;
    while (!supply_off) begin
      @(clk_sample);
      if (cycle - start > POWER_LIMIT) begin
        fail("timed out waiting for vdd_me_good to fall");
        finish_run();
      end
    end
  endtask

  task automatic drain();
    longint start;

    start = cycle;
    while (!ref_done || !tile_done || owed_head != owed_tail || strobe_head != strobe_tail) begin
      @(clk_sample);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("run did not drain: %0d vectors and %0d strobes owed", owed_tail - owed_head, strobe_tail - strobe_head));
        finish_run();
      end
    end
    repeat (VECTOR_LATENCY + 100) @(clk_sample);
  endtask

  task automatic final_checks();
    logic [31:0] status;

    for (int f = 0; f < frame_count; f++) begin
      if (tiles_taken[f] != blocks(f) || vectors_taken[f] != blocks(f) || !strobe_seen[f]) begin
        fail($sformatf("frame %0d: %0d tiles, %0d vectors of %0d blocks, strobe %b", f, tiles_taken[f], vectors_taken[f],
                       blocks(f), strobe_seen[f]));
      end
    end
    if (request_rises != 2 || request_falls != 1) begin
      fail($sformatf("vdd_me_req rose %0d and fell %0d times, expected 2 and 1", request_rises, request_falls));
    end
    if (supply_cuts != 2) fail($sformatf("%0d supply cuts, expected 2", supply_cuts));
    apb_read(ADDRESS_STATUS, status);
    if (status[1:0] !== POWER_ON || status[7] !== 1'b0) fail($sformatf("STATUS %08h at the end, expected ON without fault", status));
    note($sformatf("%0d frames, %0d vectors checked", frame_count, owed_head));
  endtask

  initial begin
    for (int f = 0; f < FRAMES_MAX; f++) begin
      tiles_taken[f] = 0;
      vectors_taken[f] = 0;
      strobe_seen[f] = 1'b0;
      reference_early[f] = 1'b0;
    end
    load_case();
    core_outputs_unknown();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // the partition has had no supply so far, but the sequencer's reset reached its flops
    supply_down();
    checking = 1'b1;
    fork
      drive_reference();
      drive_tiles();
    join_none

    apb_write(ADDRESS_FRAME_SIZE, {17'h0, frame_high[0][6:0], 1'b0, frame_wide[0][6:0]});
    apb_write(ADDRESS_THRESHOLD, frame_threshold[0]);
    apb_write(ADDRESS_FLASH, frame_flash[0]);
    repeat (CONFIG_SETTLE_CYCLES) @(negedge clk);

    // frame 0 at the edge stage, the core wakes during it
    frame_released[0] = 1'b1;
    wait_tiles(0, 3);
    apb_write(ADDRESS_CONTROL, 32'h1);
    wait_power(POWER_ON, POWER_LIMIT);

    // frames 1 and 2 in the core, then sleep and a cut through frame 3
    frame_released[1] = 1'b1;
    frame_released[2] = 1'b1;
    wait_tiles(2, 2);
    apb_write(ADDRESS_CONTROL, 32'h0);
    frame_released[3] = 1'b1;
    wait_supply_off();
    wait_tiles(3, blocks(3));

    // wake from unknown state for the last frame
    apb_write(ADDRESS_CONTROL, 32'h1);
    wait_power(POWER_ON, POWER_LIMIT);
    frame_released[4] = 1'b1;

    drain();
    final_checks();
    finish_run();
  end

  // watchdog
  always @(clk_sample) begin
    if (cycle > 200000) begin
      fail("watchdog");
      finish_run();
    end
  end

endmodule
