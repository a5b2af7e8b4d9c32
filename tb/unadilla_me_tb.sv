`timescale 1ps / 1ps

module unadilla_me_tb;

  localparam int VECTOR_LATENCY = 700;
  localparam int STATUS_LATENCY = 300;
  localparam int TILE_SPACING = 240;
  localparam int TILE_WORDS = 144;
  localparam int COLUMN_WORDS = 14;
  localparam int VECTORS_OWED_MAX = 3;
  localparam int FRAMES_MAX = 48;
  localparam int WORDS_MAX = 1 << 18;
  localparam int ERROR_LIMIT = 20;
  localparam int CONFIG_SETTLE_CYCLES = 64;
  localparam int POWER_WAIT_CYCLES = 20000;
  // block_start comes 6 cycles after the core is given the last word, and the passes end at 213.
  // the select forms the fine pass's keys in the cycle 215 after the last word at the pins.
  localparam int FINE_FORM_CYCLES = 215;
  localparam int READY_HOLD_CYCLES = VECTOR_LATENCY + 300;
  localparam int PCLK_PERIOD_PS = 20000;
  // presetn sweeps of the run reset_apb: reads from two cycles before the release to four after
  // it, and presetn placed after a counted frame done at these offsets for each pclk phase. the
  // phases are picked to put the clk edge after the counting edge at different distances from it.
  localparam int APB_RESET_CYCLES = 4;
  localparam int EVENT_PHASES = 3;
  localparam int EVENT_PHASE_PS [EVENT_PHASES] = '{0, 8000, 9800};
  localparam int EVENT_OFFSETS = 6;
  localparam int EVENT_OFFSET_FIRST_PS = 500;
  localparam int EVENT_OFFSET_STEP_PS = 1500;
  localparam int EVENT_FRAMES = EVENT_PHASES * (EVENT_OFFSETS + 1);
  // allowance for one step of the sequencer at the pins: a synchronizer, the stop in SLEEP or
  // a STATUS read through its crossing
  localparam int POWER_STEP_CYCLES = 32;
  // first starts swept around the ON entry, counted from the rise of vdd_me_good at the pin,
  // with the other stream's start this many cycles later
  localparam int ON_ENTRY_FIRST = 16;
  localparam int ON_ENTRY_POINTS = 7;
  localparam int START_SPLIT_CYCLES = 4;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME_SIZE = 12'h008;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDRESS_FLASH = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_BIST_FAIL = 12'h018;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h554D_4501;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0000_4478;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0004;
  localparam logic [31:0] FLASH_RESET = 32'h0000_0410;

  localparam logic [1:0] POWER_OFF = 2'd0;
  localparam logic [1:0] POWER_WAKE = 2'd1;
  localparam logic [1:0] POWER_ON = 2'd2;
  localparam logic [1:0] POWER_SLEEP = 2'd3;

  // pins
  logic clk = 1'b0;
  // both resets start released and are asserted 100 ps later, before the first clock
  // edge, so that asynchronous resets see an edge: a netlist that starts from random or
  // all-ones state is then in reset from that moment on, as the silicon is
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
  // delays are whole picoseconds, because verilator rounds a real delay to the time unit
  real clk_period_ns = 8.333;
  int clk_high_ps;
  int clk_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("NOTE no +period_ns given, clk period %0.3f ns", clk_period_ns);
    end
    clk_high_ps = int'(clk_period_ns * 1000.0) / 2;
    clk_low_ps = int'(clk_period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps) clk = 1'b1;
      #(clk_high_ps) clk = 1'b0;
    end
  end

  // a sweep against the clk phase can ask for a rising pclk edge at a set time. the low phase
  // before it is stretched to between 10 and 30 ns, which an asynchronous APB clock allows.
  longint pclk_rise_request_ps = -1;

  initial begin
    #3700;
    forever begin
      #10000 pclk = ~pclk;
      if (!pclk && pclk_rise_request_ps - longint'($time) >= 10000 && pclk_rise_request_ps - longint'($time) < 30000) begin
        #(pclk_rise_request_ps - longint'($time) - 10000);
        pclk_rise_request_ps = -1;
      end
    end
  end

  initial begin
    #100;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // case
  string test_name = "";
  string case_folder;
  int frame_count = 0;
  int frame_wide [FRAMES_MAX];
  int frame_high [FRAMES_MAX];
  logic [31:0] frame_threshold [FRAMES_MAX];
  logic [31:0] frame_flash [FRAMES_MAX];
  logic frame_core [FRAMES_MAX];
  logic frame_restart [FRAMES_MAX];
  int frame_ref_offset [FRAMES_MAX];
  int frame_tile_offset [FRAMES_MAX];
  int frame_mv_offset [FRAMES_MAX];
  logic [1:0] frame_status [FRAMES_MAX];
  // set for a frame whose owner the run leaves open, so that its first vector tells which
  logic frame_owner_open [FRAMES_MAX];

  // bit 32 marks a word that the file did not fill
  logic [32:0] frames_memory [WORDS_MAX];
  logic [32:0] ref_memory [WORDS_MAX];
  logic [32:0] tile_memory [WORDS_MAX];
  logic [32:0] mv_memory [WORDS_MAX];
  logic [32:0] status_memory [WORDS_MAX];

  // run options
  int unsigned gap_one_in = 8;
  logic stall_run = 1'b0;
  logic stall_window = 1'b0;
  logic ready_held = 1'b0;
  logic latency_checked = 1'b1;
  logic latency_figures = 1'b1;
  logic block_figure = 1'b0;
  logic block_spacing_checked = 1'b0;
  logic steady_figures = 1'b0;
  logic frame_count_checked = 1'b1;
  // BIST done is owed in IRQ_STATUS at the end of the run
  logic bist_expected = 1'b0;
  // BIST_FAIL flags that every BIST must report, set only in a run with a planted fault
  logic [12:0] bist_fail_expected = '0;
  int bist_runs = 0;
  int expected_rises = 1;
  int expected_falls = 0;
  int cut_frame_expected = -1;
  longint watchdog_cycles = 0;
  string scenario_step = "loading the case";
  logic case_loaded = 1'b0;

  // monitor state
  typedef struct {
    int frame;
    int block;
    longint cycle;
    longint stalls;
  } owed_vector_t;

  typedef struct {
    int frame;
    longint cycle;
  } owed_strobe_t;

  longint cycle = 0;
  longint stall_count = 0;
  longint stream_transfers = 0;
  owed_vector_t owed_vectors [$];
  owed_strobe_t owed_strobes [$];
  logic frame_released [FRAMES_MAX];
  logic ref_released [FRAMES_MAX];
  logic tile_released [FRAMES_MAX];
  logic frame_started [FRAMES_MAX];
  logic frame_cut [FRAMES_MAX];
  logic strobe_seen [FRAMES_MAX];
  logic ref_rule_reported [FRAMES_MAX];
  int tiles_taken [FRAMES_MAX];
  longint first_block_ps [FRAMES_MAX];
  longint last_block_ps [FRAMES_MAX];
  int tile_words_taken [FRAMES_MAX];
  int ref_words_taken [FRAMES_MAX];
  longint ref_start_cycle [FRAMES_MAX];
  longint tile_start_cycle [FRAMES_MAX];
  longint frame_good_rise [FRAMES_MAX];
  int vectors_taken [FRAMES_MAX];
  int tile_total = 0;
  int vector_total = 0;
  int strobe_total = 0;
  int strobes_before_apb_reset = 0;
  logic flash_since_apb_reset = 1'b0;
  logic last_tile_known = 1'b0;
  longint last_tile_cycle = 0;
  longint latency_min = 0;
  longint latency_max = 0;
  int latency_samples = 0;
  longint block_interval_max = 0;
  owed_vector_t block_interval_worst;
  int block_interval_samples = 0;
  int block_interval_slow = 0;
  logic previous_vector_known = 1'b0;
  owed_vector_t previous_vector;
  longint previous_vector_cycle = 0;
  logic mv_hold_pending = 1'b0;
  logic [31:0] mv_hold_data = '0;
  logic clk_reset_seen = 1'b0;
  logic clk_reset_reported = 1'b0;
  logic apb_reset_reported = 1'b0;
  logic pclk_reset_seen = 1'b0;
  logic power_followed = 1'b0;
  logic request_previous = 1'b0;
  logic good_seen_low = 1'b1;
  logic good_previous = 1'b0;
  longint good_rise_cycle = 0;
  int request_rises = 0;
  int request_falls = 0;

  // driver state
  int ref_tag_frame = 0;
  int ref_tag_index = 0;
  int tile_tag_frame = 0;
  int tile_tag_index = 0;
  logic ref_driver_done = 1'b0;
  logic tile_driver_done = 1'b0;
  logic gaps_held = 1'b0;
  logic streams_paused = 1'b0;
  int unsigned ref_seed = 32'h1234_5679;
  int unsigned tile_seed = 32'h0BAD_F00D;
  int unsigned stall_seed = 32'h2468_ACE1;

  // register shadow
  logic [31:0] written_size = FRAME_SIZE_RESET;
  logic [31:0] written_threshold = THRESHOLD_RESET;
  logic [31:0] written_flash = FLASH_RESET;
  int observed_power = 0;
  string power_trace = "OFF";

  int error_count = 0;
  logic finishing = 1'b0;

  function automatic void finish_run();
    if (finishing) return;
    finishing = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL error limit reached");
      finish_run();
    end
  endfunction

  function automatic int unsigned scramble(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int blocks(int f);
    return frame_wide[f] * frame_high[f];
  endfunction

  function automatic int ref_words(int f);
    return COLUMN_WORDS * 16 * blocks(f);
  endfunction

  function automatic logic [31:0] expected_vector(int f, int b);
    if (frame_core[f]) begin
      return mv_memory[frame_mv_offset[f] + b][31:0];
    end
    return 32'h2000_0000 | ((b == blocks(f) - 1) ? 32'h4000_0000 : 32'h0);
  endfunction

  function automatic string power_name(logic [1:0] state);
    case (state)
      POWER_OFF: return "OFF";
      POWER_WAKE: return "WAKE";
      POWER_ON: return "ON";
      default: return "SLEEP";
    endcase
  endfunction

  // case files
  task automatic load_words(input string name, ref logic [32:0] memory [WORDS_MAX], output int count);
    string path;
    int descriptor;
    path = {case_folder, "/", name};
    count = 0;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(descriptor);
    for (int i = 0; i < WORDS_MAX; i++) begin
      memory[i] = {1'b1, 32'h0};
    end
    $readmemh(path, memory);
    count = WORDS_MAX;
    for (int i = 0; i < WORDS_MAX; i++) begin
      if (memory[i][32]) begin
        count = i;
        break;
      end
    end
  endtask

  task automatic load_case();
    int frames_words;
    int ref_count;
    int tile_count;
    int mv_count;
    int status_count;
    int ref_sum;
    int tile_sum;
    int mv_sum;
    int base;

    // the power-cycle simulation plays the case power as it is, so this run has a longer case of its own
    case_folder = {"tests/cases/", (test_name == "power") ? "power_owners" : test_name};
    load_words("frames.hex", frames_memory, frames_words);
    load_words("ref.hex", ref_memory, ref_count);
    load_words("tile.hex", tile_memory, tile_count);
    load_words("mv.hex", mv_memory, mv_count);
    load_words("status.hex", status_memory, status_count);
    if (error_count != 0) return;

    frame_count = int'(frames_memory[0][31:0]);
    if (frame_count < 1 || frame_count > FRAMES_MAX || frames_words != 1 + 8 * frame_count) begin
      fail($sformatf("frames.hex holds %0d words for %0d frames", frames_words, frame_count));
      return;
    end

    ref_sum = 0;
    tile_sum = 0;
    mv_sum = 0;
    for (int f = 0; f < frame_count; f++) begin
      base = 1 + 8 * f;
      frame_wide[f] = int'(frames_memory[base][31:0]);
      frame_high[f] = int'(frames_memory[base + 1][31:0]);
      frame_threshold[f] = frames_memory[base + 2][31:0];
      frame_flash[f] = frames_memory[base + 3][31:0];
      frame_core[f] = frames_memory[base + 4][0];
      frame_restart[f] = frames_memory[base + 4][1];
      frame_ref_offset[f] = int'(frames_memory[base + 5][31:0]);
      frame_tile_offset[f] = int'(frames_memory[base + 6][31:0]);
      frame_mv_offset[f] = int'(frames_memory[base + 7][31:0]);
      frame_status[f] = status_memory[f][1:0];
      if (frame_wide[f] < 2 || frame_wide[f] > 120 || frame_high[f] < 2 || frame_high[f] > 68) begin
        fail($sformatf("frame %0d size %0dx%0d is outside the specification's range", f, frame_wide[f], frame_high[f]));
      end
      if (frame_ref_offset[f] != ref_sum || frame_tile_offset[f] != tile_sum || frame_mv_offset[f] != mv_sum) begin
        fail($sformatf("frame %0d offsets %0d %0d %0d, expected %0d %0d %0d", f,
                       frame_ref_offset[f], frame_tile_offset[f], frame_mv_offset[f], ref_sum, tile_sum, mv_sum));
      end
      if (!frame_core[f] && frame_status[f] != 2'b00) begin
        fail($sformatf("frame %0d belongs to the edge stage but status.hex expects flash bits %b", f, frame_status[f]));
      end
      ref_sum += ref_words(f);
      tile_sum += TILE_WORDS * blocks(f);
      mv_sum += blocks(f);
    end
    if (ref_count != ref_sum || tile_count != tile_sum || mv_count != mv_sum || status_count != frame_count) begin
      fail($sformatf("case word counts ref %0d tile %0d mv %0d status %0d, expected %0d %0d %0d %0d",
                     ref_count, tile_count, mv_count, status_count, ref_sum, tile_sum, mv_sum, frame_count));
    end
  endtask

  // run plan
  task automatic configure_run();
    string owners;
    string expected_owners;

    case (test_name)
      "workload": begin
        gap_one_in = 0;
        block_spacing_checked = 1'b1;
        block_figure = 1'b1;
        steady_figures = 1'b1;
        expected_owners = "cR c c c c";
      end
      "reset_clk": begin
        frame_count_checked = 1'b0;
        expected_rises = 2;
        expected_falls = 1;
        cut_frame_expected = 1;
        expected_owners = "cR c cR c";
      end
      "reset_apb": begin
        frame_count_checked = 1'b0;
        expected_rises = 2;
        expected_falls = 1;
        expected_owners = "cR c e";
        for (int f = 0; f < EVENT_FRAMES; f++) expected_owners = {expected_owners, " e"};
        expected_owners = {expected_owners, " cR"};
      end
      "backpressure": begin
        stall_run = 1'b1;
        latency_checked = 1'b0;
        latency_figures = 1'b0;
        expected_owners = "cR c c";
      end
      "geometry_small": expected_owners = "cR c c cR c c c";
      "geometry_wide": begin
        gap_one_in = 32;
        expected_owners = "cR c";
      end
      "geometry_tall": expected_owners = "cR";
      "flash": expected_owners = "cR c c c c c c c cR c c c c c c";
      "power": begin
        latency_figures = 1'b0;
        expected_rises = 2;
        expected_falls = 1;
        expected_owners = "e cR c e cR cR cR cR cR cR cR e e e cR";
        for (int point = 0; point < 3 * ON_ENTRY_POINTS; point++) expected_owners = {expected_owners, " cR"};
      end
      "bist": begin
        bist_expected = 1'b1;
        expected_rises = 2;
        expected_falls = 1;
        expected_owners = "cR cR c";
      end
      "candidates_far": expected_owners = "cR c c";
      "edges": begin
        gap_one_in = 0;
        block_spacing_checked = 1'b1;
        expected_owners = "cR c c cR cR";
      end
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        return;
      end
    endcase

    owners = "";
    for (int f = 0; f < frame_count; f++) begin
      owners = {owners, (f == 0) ? "" : " ", frame_core[f] ? "c" : "e", frame_restart[f] ? "R" : ""};
    end
    if (owners != expected_owners) begin
      fail($sformatf("case frames '%s' differ from the run's plan '%s'", owners, expected_owners));
    end

    watchdog_cycles = 40000;
    for (int f = 0; f < frame_count; f++) begin
      watchdog_cycles += 3 * (blocks(f) * TILE_SPACING + frame_high[f] * 600 + ref_words(f)) + 4000;
    end
    if (bist_expected) begin
      watchdog_cycles += 400000;
    end
  endtask

  // stream monitor
  task automatic drop_owed_work();
    for (int f = 0; f < frame_count; f++) begin
      if (frame_started[f] && (!strobe_seen[f] || vectors_taken[f] < blocks(f))) begin
        frame_cut[f] = 1'b1;
      end
    end
    owed_vectors.delete();
    owed_strobes.delete();
    last_tile_known = 1'b0;
    previous_vector_known = 1'b0;
    mv_hold_pending = 1'b0;
  endtask

  task automatic check_reset_outputs();
    if (clk_reset_reported) return;
    if (ref_ready || tile_ready || mv_valid || stat_frame_done || stat_flash || stat_ref_hold || stat_active || vdd_me_req) begin
      fail($sformatf("output high during rst_n: ref_ready %b tile_ready %b mv_valid %b stat_frame_done %b stat_flash %b stat_ref_hold %b stat_active %b vdd_me_req %b",
                     ref_ready, tile_ready, mv_valid, stat_frame_done, stat_flash, stat_ref_hold, stat_active, vdd_me_req));
      clk_reset_reported = 1'b1;
    end
  endtask

  task automatic take_vector();
    owed_vector_t entry;
    logic [31:0] expected;
    longint latency;

    if (owed_vectors.size() == 0) begin
      fail($sformatf("vector %08h sent with no tile owed", mv_data));
      return;
    end
    entry = owed_vectors.pop_front();
    if (frame_owner_open[entry.frame]) begin
      frame_core[entry.frame] = !mv_data[29];
      frame_owner_open[entry.frame] = 1'b0;
    end
    expected = expected_vector(entry.frame, entry.block);
    if (mv_data !== expected) begin
      fail($sformatf("frame %0d block %0d vector %08h, expected %08h", entry.frame, entry.block, mv_data, expected));
    end
    vectors_taken[entry.frame]++;
    vector_total++;

    latency = cycle - entry.cycle;
    if (latency_checked && entry.stalls == stall_count) begin
      if (latency != VECTOR_LATENCY) begin
        fail($sformatf("frame %0d block %0d vector %0d cycles after its tile, expected %0d",
                       entry.frame, entry.block, latency, VECTOR_LATENCY));
      end
      if (latency_samples == 0 || latency < latency_min) latency_min = latency;
      if (latency_samples == 0 || latency > latency_max) latency_max = latency;
      latency_samples++;
    end

    if (previous_vector_known && previous_vector.frame == entry.frame && previous_vector.block + 1 == entry.block) begin
      if (cycle - previous_vector_cycle > TILE_SPACING) begin
        block_interval_slow++;
        if (block_spacing_checked) begin
          $display("NOTE frame %0d block %0d (row %0d, column %0d) vector %0d cycles after the previous block's", entry.frame,
                   entry.block, entry.block / frame_wide[entry.frame], entry.block % frame_wide[entry.frame],
                   cycle - previous_vector_cycle);
        end
      end
      if (block_interval_samples == 0 || cycle - previous_vector_cycle > block_interval_max) begin
        block_interval_max = cycle - previous_vector_cycle;
        block_interval_worst = entry;
      end
      block_interval_samples++;
    end
    previous_vector_known = 1'b1;
    previous_vector = entry;
    previous_vector_cycle = cycle;
  endtask

  task automatic take_strobe();
    owed_strobe_t entry;
    logic [1:0] expected;

    if (owed_strobes.size() == 0) begin
      fail("stat_frame_done with no frame owed");
      return;
    end
    entry = owed_strobes.pop_front();
    if (cycle - entry.cycle != STATUS_LATENCY) begin
      fail($sformatf("frame %0d stat_frame_done %0d cycles after its last tile word, expected %0d",
                     entry.frame, cycle - entry.cycle, STATUS_LATENCY));
    end
    expected = frame_core[entry.frame] ? frame_status[entry.frame] : 2'b00;
    if ({stat_ref_hold, stat_flash} !== expected) begin
      fail($sformatf("frame %0d stat_flash %b stat_ref_hold %b, expected %b %b",
                     entry.frame, stat_flash, stat_ref_hold, expected[0], expected[1]));
    end
    if (stat_flash) flash_since_apb_reset = 1'b1;
    strobe_seen[entry.frame] = 1'b1;
    strobe_total++;
  endtask

  task automatic take_tile_word();
    int f;
    int b;
    owed_vector_t entry;
    owed_strobe_t strobe_entry;

    f = tile_tag_frame;
    stream_transfers++;
    if (frame_cut[f]) return;
    frame_started[f] = 1'b1;
    if (tile_tag_index == 0) tile_start_cycle[f] = cycle;
    tile_words_taken[f]++;
    if (tile_tag_index % TILE_WORDS != TILE_WORDS - 1) return;

    b = tile_tag_index / TILE_WORDS;
    if (last_tile_known && cycle - last_tile_cycle < TILE_SPACING) begin
      fail($sformatf("frame %0d block %0d last tile word %0d cycles after the previous one, at least %0d expected",
                     f, b, cycle - last_tile_cycle, TILE_SPACING));
    end
    last_tile_known = 1'b1;
    last_tile_cycle = cycle;
    if (owed_vectors.size() >= VECTORS_OWED_MAX) begin
      fail($sformatf("frame %0d block %0d last tile word taken with %0d vectors owed", f, b, owed_vectors.size()));
    end
    // from the fourth block on, both readings of stat_active (owner of the tile stream, source of the vectors) agree
    if (b >= 3 && stat_active !== frame_core[f]) begin
      fail($sformatf("frame %0d block %0d stat_active %b, the case expects %b", f, b, stat_active, frame_core[f]));
    end

    entry.frame = f;
    entry.block = b;
    entry.cycle = cycle;
    entry.stalls = stall_count;
    owed_vectors.push_back(entry);
    tiles_taken[f]++;
    tile_total++;
    if (b == 0) first_block_ps[f] = $time;
    if (b == blocks(f) - 1) begin
      last_block_ps[f] = $time;
      strobe_entry.frame = f;
      strobe_entry.cycle = cycle;
      owed_strobes.push_back(strobe_entry);
    end
  endtask

  task automatic take_ref_word();
    int f;

    f = ref_tag_frame;
    stream_transfers++;
    if (frame_cut[f]) return;
    frame_started[f] = 1'b1;
    if (ref_tag_index == 0) ref_start_cycle[f] = cycle;
    ref_words_taken[f]++;
    if (f > 0 && !frame_cut[f - 1] && !strobe_seen[f - 1] && !ref_rule_reported[f]) begin
      fail($sformatf("reference word %0d of frame %0d taken before the stat_frame_done of frame %0d", ref_tag_index, f, f - 1));
      ref_rule_reported[f] = 1'b1;
    end
  endtask

  task automatic check_power_pins();
    if (vdd_me_req && !request_previous) begin
      if (!good_seen_low) begin
        fail("vdd_me_req rose (OFF to WAKE) before vdd_me_good was seen low after its last fall");
      end
      request_rises++;
    end
    if (!vdd_me_req && request_previous) begin
      request_falls++;
      good_seen_low = 1'b0;
    end
    if (!vdd_me_good) good_seen_low = 1'b1;
    request_previous = vdd_me_req;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    // outputs and power pins are judged from the second edge in reset, since a reset
    // synchroniser that starts low passes on no edge and its registers wait for the clock
    if (!rst_n) begin
      if (!clk_reset_seen) drop_owed_work();
      else begin
        check_reset_outputs();
        if (!power_followed) request_previous = vdd_me_req;
        power_followed = 1'b1;
      end
      clk_reset_seen = 1'b1;
    end
    else begin
      clk_reset_seen = 1'b0;
      clk_reset_reported = 1'b0;
      if (mv_hold_pending && (!mv_valid || mv_data !== mv_hold_data)) begin
        fail($sformatf("mv_valid %b mv_data %08h changed before its transfer of %08h", mv_valid, mv_data, mv_hold_data));
      end
      if (mv_valid && mv_ready) take_vector();
      if (stat_frame_done) take_strobe();
      if (tile_valid && tile_ready) take_tile_word();
      if (ref_valid && ref_ready) take_ref_word();
      mv_hold_pending = mv_valid && !mv_ready;
      mv_hold_data = mv_data;
    end
    if (power_followed) check_power_pins();
    if (vdd_me_good && !good_previous) good_rise_cycle = cycle;
    good_previous = vdd_me_good;
    if (!mv_ready) stall_count++;
    if (case_loaded && watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles while %s; %0d vectors and %0d strobes owed, tile driver at frame %0d word %0d, reference driver at frame %0d word %0d",
                     test_name, watchdog_cycles, scenario_step, owed_vectors.size(), owed_strobes.size(),
                     tile_tag_frame, tile_tag_index, ref_tag_frame, ref_tag_index));
      finish_run();
    end
  end

  always @(posedge pclk) begin
    if (!presetn && pclk_reset_seen && pready && !apb_reset_reported) begin
      fail("pready high during presetn");
      apb_reset_reported = 1'b1;
    end
    if (presetn) apb_reset_reported = 1'b0;
    pclk_reset_seen = !presetn;
  end

  // stream drivers
  // inputs change on the falling edge with blocking assignments, because verilator does not
  // re-evaluate combinational logic after non-blocking writes from suspended bench processes
  task automatic drive_reference_stream();
    for (int f = 0; f < frame_count; f++) begin
      if (!ref_released[f]) begin
        @(negedge clk);
        ref_valid = 1'b0;
        ref_sof = 1'b0;
        while (!ref_released[f]) @(negedge clk);
      end
      for (int j = 0; j < ref_words(f); j++) begin
        @(negedge clk);
        if (streams_paused) begin
          ref_valid = 1'b0;
          while (streams_paused) @(negedge clk);
        end
        ref_seed = scramble(ref_seed);
        if (gap_one_in != 0 && !gaps_held && ref_seed % gap_one_in == 0) begin
          ref_valid = 1'b0;
          ref_seed = scramble(ref_seed);
          repeat (1 + ref_seed % 3) @(negedge clk);
        end
        ref_valid = 1'b1;
        ref_data = ref_memory[frame_ref_offset[f] + j][31:0];
        ref_sof = (j == 0);
        ref_tag_frame = f;
        ref_tag_index = j;
        @(posedge clk);
        while (!ref_ready) @(posedge clk);
      end
    end
    @(negedge clk);
    ref_valid = 1'b0;
    ref_sof = 1'b0;
    ref_driver_done = 1'b1;
  endtask

  task automatic drive_tile_stream();
    for (int f = 0; f < frame_count; f++) begin
      if (!tile_released[f]) begin
        @(negedge clk);
        tile_valid = 1'b0;
        tile_sof = 1'b0;
        while (!tile_released[f]) @(negedge clk);
      end
      for (int j = 0; j < TILE_WORDS * blocks(f); j++) begin
        @(negedge clk);
        if (streams_paused) begin
          tile_valid = 1'b0;
          while (streams_paused) @(negedge clk);
        end
        tile_seed = scramble(tile_seed);
        if (gap_one_in != 0 && !gaps_held && tile_seed % gap_one_in == 0) begin
          tile_valid = 1'b0;
          tile_seed = scramble(tile_seed);
          repeat (1 + tile_seed % 3) @(negedge clk);
        end
        tile_valid = 1'b1;
        tile_data = tile_memory[frame_tile_offset[f] + j][31:0];
        tile_sof = (j == 0);
        tile_tag_frame = f;
        tile_tag_index = j;
        @(posedge clk);
        while (!tile_ready) @(posedge clk);
      end
    end
    @(negedge clk);
    tile_valid = 1'b0;
    tile_sof = 1'b0;
    tile_driver_done = 1'b1;
  endtask

  task automatic drive_vector_ready();
    forever begin
      @(negedge clk);
      stall_seed = scramble(stall_seed);
      if ((stall_run || stall_window) && stall_seed % 48 == 0) begin
        mv_ready = 1'b0;
        stall_seed = scramble(stall_seed);
        repeat (1 + stall_seed % 40) @(negedge clk);
      end
      mv_ready = !ready_held;
    end
  endtask

  // apb
  // pclk cycles since presetn was released
  int pclk_since_release = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_since_release <= 0;
    end else if (pclk_since_release < 1000) begin
      pclk_since_release <= pclk_since_release + 1;
    end
  end

  // pslverr belongs to the last cycle of a transfer and is low at all other times
  always @(posedge pclk) begin
    if (presetn && pslverr && !(psel && penable && pready)) begin
      fail("pslverr high outside the last cycle of a transfer");
    end
  end

  // the setup phase is driven at once, so the caller stands on a falling pclk edge
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    logic settled;

    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    waits = 0;
    settled = pclk_since_release > 4;
    while (!pready && waits < 16) begin
      waits++;
      @(posedge pclk);
    end
    // every transfer takes one wait state, and more only while the release of presetn
    // passes the reset synchronizer
    if (!pready || (settled && waits != 1)) begin
      fail($sformatf("apb %s at 0x%03h saw %0d wait states", write ? "write" : "read", address, waits));
    end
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

    @(negedge pclk);
    apb_transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("pslverr on the write of %08h to 0x%03h", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    @(negedge pclk);
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("pslverr on the read of 0x%03h", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string label);
    logic [31:0] data;

    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", label, data, expected, mask));
    end
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] address, input logic [31:0] data, input string label);
    logic [31:0] unused;
    logic error;

    @(negedge pclk);
    apb_transfer(write, address, data, unused, error);
    if (!error) fail($sformatf("no pslverr on %s", label));
  endtask

  int falls_at_last_read = 0;

  longint irq_rise_ps = -1;

  always @(posedge irq) irq_rise_ps = $time;

  task automatic read_status(output logic [31:0] status);
    logic [1:0] state;
    int step;

    apb_read(ADDRESS_STATUS, status);
    state = status[1:0];
    if (status[7]) fail($sformatf("STATUS %08h shows a power fault", status));
    if (state == POWER_ON && !status[2]) fail($sformatf("STATUS %08h is ON with vdd_me_good low", status));
    if (observed_power < 0) begin
      power_trace = {power_trace, " ", power_name(state)};
    end
    else if (state != observed_power) begin
      step = (int'(state) - observed_power + 4) % 4;
      // a fall of vdd_me_req since the last read means the sequencer passed through OFF
      if (step == 3 && request_falls == falls_at_last_read) begin
        fail($sformatf("STATUS power state went back from %s to %s", power_name(observed_power[1:0]), power_name(state)));
      end
      power_trace = {power_trace, " ", power_name(state)};
    end
    observed_power = int'(state);
    falls_at_last_read = request_falls;
  endtask

  task automatic wait_power(input logic [1:0] target, input longint limit);
    logic [31:0] status;
    longint start;

    scenario_step = $sformatf("waiting for STATUS %s", power_name(target));
    start = cycle;
    forever begin
      read_status(status);
      if (status[1:0] == target) break;
      if (cycle - start > limit) begin
        fail($sformatf("STATUS did not reach %s within %0d cycles (now %s)", power_name(target), limit, power_name(status[1:0])));
        finish_run();
      end
    end
  endtask

  // scenario steps
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_tiles(input int f, input int count);
    longint start;

    scenario_step = $sformatf("waiting for %0d tiles of frame %0d", count, f);
    start = cycle;
    while (tiles_taken[f] < count) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("timed out waiting for %0d tiles of frame %0d", count, f));
        finish_run();
      end
    end
  endtask

  task automatic wait_vectors(input int f, input int count);
    longint start;

    scenario_step = $sformatf("waiting for %0d vectors of frame %0d", count, f);
    start = cycle;
    while (vectors_taken[f] < count) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("timed out waiting for %0d vectors of frame %0d", count, f));
        finish_run();
      end
    end
  endtask

  task automatic wait_frame_closed(input int f);
    longint start;

    scenario_step = $sformatf("waiting for the stat_frame_done of frame %0d", f);
    start = cycle;
    while (!strobe_seen[f] && !frame_cut[f]) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("timed out waiting for the stat_frame_done of frame %0d", f));
        finish_run();
      end
    end
  endtask

  // every owed vector comes due while mv_ready is held low, so that the output stage holds
  // three vectors at once. both streams pause from the last word that made the third vector
  // owed: the core takes a further last word once its oldest vector has moved to the top's
  // output register, and a fourth vector would then be owed at the pins.
  task automatic hold_vector_ready(input int f, input logic pause_streams);
    longint start;

    scenario_step = $sformatf("waiting for %0d vectors owed in frame %0d", VECTORS_OWED_MAX, f);
    start = cycle;
    while (tiles_taken[f] == 0 || owed_vectors.size() < VECTORS_OWED_MAX) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("timed out waiting for %0d vectors owed in frame %0d", VECTORS_OWED_MAX, f));
        finish_run();
      end
    end
    scenario_step = $sformatf("holding mv_ready low in frame %0d", f);
    ready_held = 1'b1;
    streams_paused = pause_streams;
    wait_clk(READY_HOLD_CYCLES);
    ready_held = 1'b0;
    streams_paused = 1'b0;
  endtask

  task automatic configure_frame(input int f);
    logic [31:0] size;

    size = {17'h0, frame_high[f][6:0], 1'b0, frame_wide[f][6:0]};
    if (size != written_size || frame_threshold[f] != written_threshold || frame_flash[f] != written_flash) begin
      // frame size must stay unchanged until the previous frame's stat_frame_done
      if (size != written_size && f > 0) wait_frame_closed(f - 1);
      if (size != written_size) apb_write(ADDRESS_FRAME_SIZE, size);
      if (frame_threshold[f] != written_threshold) apb_write(ADDRESS_THRESHOLD, frame_threshold[f]);
      if (frame_flash[f] != written_flash) apb_write(ADDRESS_FLASH, frame_flash[f]);
      written_size = size;
      written_threshold = frame_threshold[f];
      written_flash = frame_flash[f];
      wait_clk(CONFIG_SETTLE_CYCLES);
    end
  endtask

  task automatic release_frame(input int f);
    configure_frame(f);
    @(posedge clk);
    frame_released[f] = 1'b1;
    ref_released[f] = 1'b1;
    tile_released[f] = 1'b1;
    scenario_step = $sformatf("running after the release of frame %0d", f);
  endtask

  task automatic release_tiles(input int f);
    configure_frame(f);
    @(posedge clk);
    tile_released[f] = 1'b1;
    frame_released[f] = ref_released[f];
    scenario_step = $sformatf("running after the release of the tiles of frame %0d", f);
  endtask

  task automatic release_reference(input int f);
    configure_frame(f);
    @(posedge clk);
    ref_released[f] = 1'b1;
    frame_released[f] = tile_released[f];
    scenario_step = $sformatf("running after the release of the reference of frame %0d", f);
  endtask

  task automatic release_all_frames();
    for (int f = 0; f < frame_count; f++) begin
      if (!frame_released[f]) release_frame(f);
    end
  endtask

  task automatic setup_run(input logic power_on);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    apb_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(ADDRESS_CONTROL, 32'h0, 32'h3, "CONTROL after reset");
    apb_expect(ADDRESS_FRAME_SIZE, FRAME_SIZE_RESET, 32'h7F7F, "FRAME_SIZE after reset");
    apb_expect(ADDRESS_THRESHOLD, THRESHOLD_RESET, 32'hFF, "THRESHOLD after reset");
    apb_expect(ADDRESS_FLASH, FLASH_RESET, 32'hFFFF, "FLASH after reset");
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0, 32'hF, "IRQ_ENABLE after reset");
    apb_expect(ADDRESS_FRAME_COUNT, 32'h0, 32'hFFFF, "FRAME_COUNT after reset");
    apb_expect(ADDRESS_STATUS, 32'h0, 32'h83, "STATUS after reset");

    apb_expect_error(1'b0, 12'h028, 32'h0, "a read of the unmapped address 0x028");
    apb_expect_error(1'b1, 12'hFFC, 32'h1, "a write to the unmapped address 0xFFC");
    apb_expect_error(1'b1, ADDRESS_ID, 32'h0, "a write to the read-only ID");
    apb_expect_error(1'b1, ADDRESS_STATUS, 32'h0, "a write to the read-only STATUS");
    apb_expect_error(1'b1, ADDRESS_FRAME_SIZE, 32'h0000_4401, "FRAME_SIZE with 1 block wide");
    apb_expect_error(1'b1, ADDRESS_FRAME_SIZE, 32'h0000_4479, "FRAME_SIZE with 121 blocks wide");
    apb_expect_error(1'b1, ADDRESS_FRAME_SIZE, 32'h0000_0178, "FRAME_SIZE with 1 block high");
    apb_expect_error(1'b1, ADDRESS_FRAME_SIZE, 32'h0000_4578, "FRAME_SIZE with 69 blocks high");
    apb_expect(ADDRESS_FRAME_SIZE, FRAME_SIZE_RESET, 32'h7F7F, "FRAME_SIZE after rejected writes");
    apb_write(ADDRESS_FRAME_SIZE, 32'h0000_0202);
    apb_expect_error(1'b1, ADDRESS_FRAME_SIZE, 32'h0000_4400, "FRAME_SIZE with 0 blocks wide");
    apb_expect(ADDRESS_FRAME_SIZE, 32'h0000_0202, 32'h7F7F, "FRAME_SIZE after a rejected write");
    written_size = 32'h0000_0202;

    apb_write(ADDRESS_IRQ_ENABLE, 32'hF);
    if (power_on) begin
      apb_write(ADDRESS_CONTROL, 32'h1);
      wait_power(POWER_ON, POWER_WAIT_CYCLES);
    end
  endtask

  task automatic pulse_clk_reset();
    gaps_held = 1'b1;
    wait_clk(8);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if (!ref_valid && !tile_valid) fail("no stream word offered in the first cycle after rst_n");
    observed_power = -1;
    power_trace = {power_trace, " | rst_n |"};
    wait_clk(8);
    gaps_held = 1'b0;
  endtask

  task automatic pulse_apb_reset();
    logic [31:0] unused;
    logic error;

    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    // the transfer starts in the first cycle after release
    apb_transfer(1'b1, ADDRESS_IRQ_ENABLE, 32'hF, unused, error);
    if (error) fail("pslverr on the write in the first cycle after presetn");
    written_size = FRAME_SIZE_RESET;
    written_threshold = THRESHOLD_RESET;
    written_flash = FLASH_RESET;
    flash_since_apb_reset = 1'b0;
    observed_power = -1;
    power_trace = {power_trace, " | presetn |"};
    apb_expect(ADDRESS_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE written in the first cycle after presetn");
    apb_expect(ADDRESS_CONTROL, 32'h0, 32'h3, "CONTROL after presetn");
    apb_expect(ADDRESS_FRAME_SIZE, FRAME_SIZE_RESET, 32'h7F7F, "FRAME_SIZE after presetn");
    apb_expect(ADDRESS_THRESHOLD, THRESHOLD_RESET, 32'hFF, "THRESHOLD after presetn");
    apb_expect(ADDRESS_FLASH, FLASH_RESET, 32'hFFFF, "FLASH after presetn");
  endtask

  // presetn returns the registers to their reset values
  task automatic forget_apb_registers();
    written_size = FRAME_SIZE_RESET;
    written_threshold = THRESHOLD_RESET;
    written_flash = FLASH_RESET;
    flash_since_apb_reset = 1'b0;
    observed_power = -1;
  endtask

  // a read whose setup comes start pclk cycles after the release of presetn, or before it
  // while presetn is asserted when start is negative
  task automatic read_across_apb_reset(input logic [11:0] address, input int start, output logic [31:0] data);
    logic error;

    @(negedge pclk);
    presetn = 1'b0;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES + start) @(negedge pclk);
        apb_transfer(1'b0, address, 32'h0, data, error);
        if (error) fail($sformatf("pslverr on the read of 0x%03h started %0d pclk cycles from the release of presetn", address, start));
      end
    join
    forget_apb_registers();
  endtask

  // the core finishes frame 1 in SLEEP after presetn, so STATUS holds SLEEP, vdd_me_good and the
  // core owning the tile stream while every read is made
  task automatic sweep_status_reads();
    logic [31:0] status_expected;
    logic [31:0] flags_expected;
    logic [31:0] data;
    string status_misses;
    string flags_misses;

    scenario_step = "reading STATUS and BIST_FAIL across presetn";
    apb_read(ADDRESS_STATUS, status_expected);
    apb_read(ADDRESS_BIST_FAIL, flags_expected);
    if (status_expected !== 32'h0000_0047) begin
      fail($sformatf("STATUS %08h before the reads across presetn, expected 00000047", status_expected));
    end
    status_misses = "";
    flags_misses = "";
    for (int start = -2; start <= 4; start++) begin
      read_across_apb_reset(ADDRESS_STATUS, start, data);
      if (data !== status_expected) status_misses = {status_misses, $sformatf(" %0d:%08h", start, data)};
      read_across_apb_reset(ADDRESS_BIST_FAIL, start, data);
      if (data !== flags_expected) flags_misses = {flags_misses, $sformatf(" %0d:%08h", start, data)};
    end
    if (status_misses != "") begin
      fail($sformatf("STATUS reads started at pclk cycles from the release of presetn (cycle:value)%s, expected %08h",
                     status_misses, status_expected));
    end
    if (flags_misses != "") begin
      fail($sformatf("BIST_FAIL reads started at pclk cycles from the release of presetn (cycle:value)%s, expected %08h",
                     flags_misses, flags_expected));
    end
    power_trace = {power_trace, " presetn x14 |"};
    apb_expect(ADDRESS_STATUS, status_expected, 32'hFFFF_FFFF, "STATUS after the reads across presetn");
    apb_write(ADDRESS_IRQ_ENABLE, 32'hF);
  endtask

  // irq is a flop fed by the enabled IRQ_STATUS bits, so a frame done is counted at the latest on
  // the pclk edge before irq rises. pclk is given a fixed phase against the clk edge of the
  // frame's last tile word, so that every frame of a phase sees the same edges. the first frame
  // of a phase asserts presetn once irq is high and gives the time of its rise, and each further
  // frame asserts it one offset after the pclk edge before that rise, when the count is made
  // but irq has not yet risen.
  task automatic sweep_counted_events(input int first);
    int f;
    longint period_ps;
    longint edge_ps;
    longint clk_after_ps;
    longint offset_ps;
    longint target_ps;
    longint start;
    logic [31:0] unused;
    logic [31:0] count;
    logic [31:0] flags;
    logic error;
    string label;

    period_ps = clk_low_ps + clk_high_ps;
    edge_ps = 0;
    clk_after_ps = 0;
    gaps_held = 1'b1;
    wait_frame_closed(first - 1);
    wait_clk(CONFIG_SETTLE_CYCLES);
    apb_write(ADDRESS_IRQ_STATUS, 32'hF);
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS cleared before the presetn sweep");
    repeat (2) @(negedge pclk);
    if (irq) fail("irq high with IRQ_STATUS cleared before the presetn sweep");

    f = first;
    for (int phase = 0; phase < EVENT_PHASES; phase++) begin
      for (int step = -1; step < EVENT_OFFSETS; step++) begin
        release_frame(f);
        wait_tiles(f, blocks(f));
        scenario_step = $sformatf("placing presetn after the frame done of frame %0d", f);
        pclk_rise_request_ps = last_block_ps[f] + (STATUS_LATENCY - 50) * period_ps + EVENT_PHASE_PS[phase];

        if (step < 0) begin
          start = cycle;
          while (irq_rise_ps < last_block_ps[f]) begin
            @(posedge clk);
            if (cycle - start > STATUS_LATENCY + 200) begin
              fail($sformatf("irq did not rise after the frame done of frame %0d", f));
              finish_run();
            end
          end
          edge_ps = irq_rise_ps - PCLK_PERIOD_PS - last_block_ps[f];
          clk_after_ps = (period_ps - edge_ps % period_ps) % period_ps;
          $display("NOTE presetn sweep phase %0d ps: irq rises %0d ps after the last tile word, the clk edge after the pclk edge before it comes %0d ps later",
                   EVENT_PHASE_PS[phase], edge_ps + PCLK_PERIOD_PS, clk_after_ps);
          label = $sformatf("frame %0d, presetn after irq rose", f);
        end
        else begin
          offset_ps = EVENT_OFFSET_FIRST_PS + step * EVENT_OFFSET_STEP_PS;
          label = $sformatf("frame %0d, presetn %0d ps after the pclk edge before irq's rise, clk edge %0d ps after that edge",
                            f, offset_ps, clk_after_ps);
          target_ps = last_block_ps[f] + edge_ps + offset_ps;
          if (target_ps <= longint'($time)) begin
            fail($sformatf("%s: the time for presetn has passed", label));
            finish_run();
          end
          #(target_ps - longint'($time));
          if (irq || irq_rise_ps > last_block_ps[f] || !strobe_seen[f]) begin
            fail($sformatf("%s: irq rose before presetn, or no stat_frame_done came (seen %b)", label, strobe_seen[f]));
          end
        end
        presetn = 1'b0;
        if (pclk_rise_request_ps >= 0) fail($sformatf("%s: pclk was not given its phase", label));

        repeat (3) @(negedge pclk);
        presetn = 1'b1;
        apb_transfer(1'b1, ADDRESS_IRQ_ENABLE, 32'hF, unused, error);
        if (error) fail("pslverr on the write in the first cycle after presetn");
        forget_apb_registers();
        repeat (12) @(negedge pclk);
        apb_read(ADDRESS_FRAME_COUNT, count);
        apb_read(ADDRESS_IRQ_STATUS, flags);
        if (count[15:0] != 16'h0 || flags[3:0] != 4'h0 || irq) begin
          fail($sformatf("%s: FRAME_COUNT %0d, IRQ_STATUS %h and irq %b after the release, with no frame done since",
                         label, count[15:0], flags[3:0], irq));
        end

        // a repeated event is cleared, so that the next frame starts from a quiet irq
        apb_write(ADDRESS_IRQ_STATUS, 32'hF);
        repeat (2) @(negedge pclk);
        f++;
      end
    end
    power_trace = {power_trace, $sformatf(" | presetn x%0d |", EVENT_FRAMES)};
    gaps_held = 1'b0;
  endtask

  task automatic check_bist_result(input logic [31:0] status);
    logic [31:0] flags;

    bist_runs++;
    apb_read(ADDRESS_BIST_FAIL, flags);
    $display("NOTE BIST run %0d: STATUS %08h, pass %b, BIST_FAIL %04h", bist_runs, status, status[5], flags[12:0]);
    if (status[5] !== (bist_fail_expected == '0)) begin
      fail($sformatf("STATUS %08h: BIST pass %b, expected %b", status, status[5], bist_fail_expected == '0));
    end
    if (flags[12:0] !== bist_fail_expected) begin
      fail($sformatf("BIST_FAIL reads %08h, expected %08h under mask 00001fff", flags, {19'h0, bist_fail_expected}));
    end
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic busy_seen;
    longint busy_first_cycle;
    longint busy_last_cycle;
    longint transfers_first;
    longint poll_cycle [$];
    longint poll_transfers [$];
    longint start;

    wait_vectors(0, blocks(0));
    wait_frame_closed(0);
    wait_clk(16);
    apb_write(ADDRESS_CONTROL, 32'h3);
    apb_expect(ADDRESS_CONTROL, 32'h1, 32'h3, "CONTROL after bist_start");

    busy_seen = 1'b0;
    start = cycle;
    forever begin
      read_status(status);
      if (status[3] || status[4]) break;
      if (cycle - start > 2000) begin
        fail("BIST neither busy nor done after bist_start");
        finish_run();
      end
    end
    if (status[3]) begin
      busy_seen = 1'b1;
      busy_first_cycle = cycle;
      busy_last_cycle = cycle;
      transfers_first = stream_transfers;
    end

    // frame 1 is offered while BIST runs
    release_frame(1);
    start = cycle;
    while (status[3] || !status[4]) begin
      read_status(status);
      if (busy_seen && !status[3] && !status[4]) fail($sformatf("STATUS %08h shows BIST neither busy nor done after busy", status));
      if (status[3]) begin
        busy_last_cycle = cycle;
        poll_cycle.push_back(cycle);
        poll_transfers.push_back(stream_transfers);
      end
      if (cycle - start > 400000) begin
        fail("BIST did not finish");
        finish_run();
      end
    end
    check_bist_result(status);

    // status lags the core by its crossing, so the last polls before the end are not judged
    if (busy_seen) begin
      foreach (poll_cycle[i]) begin
        if (poll_cycle[i] + 32 <= busy_last_cycle && poll_transfers[i] != transfers_first) begin
          fail($sformatf("%0d stream words taken while BIST was busy", poll_transfers[i] - transfers_first));
          break;
        end
      end
      $display("NOTE BIST busy seen for %0d cycles", busy_last_cycle - busy_first_cycle);
    end
    else begin
      // the march over 512-word macros lasts thousands of cycles, far longer than a STATUS read
      fail("STATUS never showed BIST busy");
    end
  endtask

  // STATUS is read every fourth pclk cycle and the crossing moves the end of BIST against the
  // polls, so each further run starts its polls one pclk cycle later, and one of the runs reads
  // STATUS in the cycle in which busy falls and done rises
  task automatic run_bist_again(input int phase);
    logic [31:0] status;
    logic busy_seen;
    longint start;

    scenario_step = $sformatf("running BIST again with %0d pclk cycles of delay", phase);
    apb_write(ADDRESS_CONTROL, 32'h3);
    repeat (phase) @(posedge pclk);
    busy_seen = 1'b0;
    start = cycle;
    forever begin
      read_status(status);
      if (status[3]) begin
        busy_seen = 1'b1;
      end
      else if (busy_seen) begin
        if (!status[4]) fail($sformatf("STATUS %08h shows BIST neither busy nor done after busy", status));
        break;
      end
      if (cycle - start > 400000) begin
        fail(busy_seen ? "BIST did not finish" : "STATUS never showed BIST busy");
        finish_run();
      end
    end
    check_bist_result(status);
  endtask

  // the core's reset must clear BIST done, so a wake after BIST raises no BIST done event
  task automatic cycle_power_after_bist();
    apb_write(ADDRESS_IRQ_STATUS, 32'h4);
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0, 32'h4, "IRQ_STATUS after clearing BIST done");
    apb_write(ADDRESS_CONTROL, 32'h0);
    wait_power(POWER_OFF, POWER_WAIT_CYCLES);
    apb_write(ADDRESS_CONTROL, 32'h1);
    wait_power(POWER_ON, POWER_WAIT_CYCLES);
    wait_clk(CONFIG_SETTLE_CYCLES);
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0, 32'h4, "IRQ_STATUS BIST done after the core was woken again");
    apb_expect(ADDRESS_STATUS, 32'h0, 32'h38, "STATUS BIST bits after the core was woken again");
    bist_expected = 1'b0;
  endtask

  // power run steps
  function automatic longint frame_cycles(input int f);
    return 3 * (blocks(f) * TILE_SPACING + frame_high[f] * 600 + ref_words(f)) + 4000;
  endfunction

  function automatic logic frame_finished(input int f);
    return frame_cut[f] || (ref_words_taken[f] == ref_words(f) && tile_words_taken[f] == TILE_WORDS * blocks(f) &&
                            vectors_taken[f] == blocks(f) && strobe_seen[f]);
  endfunction

  // a hang or a sequencer that does not stop is cleared with rst_n, so that the steps after it
  // are still judged
  task automatic recover_with_clk_reset();
    logic request;

    request = vdd_me_req;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    observed_power = -1;
    power_trace = {power_trace, " | rst_n |"};
    wait_power(POWER_ON, POWER_WAIT_CYCLES);
    if (request) expected_falls++;
    expected_rises++;
  endtask

  task automatic wait_frame_finished(input int f);
    longint start;

    scenario_step = $sformatf("waiting for frame %0d to finish", f);
    start = cycle;
    while (!frame_finished(f)) begin
      @(posedge clk);
      if (cycle - start > frame_cycles(f)) begin
        fail($sformatf("frame %0d unfinished after %0d cycles: %0d of %0d reference words, %0d of %0d tile words, %0d vectors, stat_frame_done %b",
                       f, cycle - start, ref_words_taken[f], ref_words(f), tile_words_taken[f], TILE_WORDS * blocks(f),
                       vectors_taken[f], strobe_seen[f]));
        recover_with_clk_reset();
        return;
      end
    end
  endtask

  // both drivers have offered every word before frame f and wait for its release
  task automatic wait_streams_idle(input int f);
    longint start;

    scenario_step = $sformatf("waiting for both streams to finish frame %0d", f - 1);
    start = cycle;
    while (ref_valid || tile_valid || ref_tag_frame != f - 1 || ref_tag_index != ref_words(f - 1) - 1 ||
           tile_tag_frame != f - 1 || tile_tag_index != TILE_WORDS * blocks(f - 1) - 1) begin
      @(posedge clk);
      if (cycle - start > frame_cycles(f - 1)) begin
        fail($sformatf("the streams did not finish frame %0d", f - 1));
        finish_run();
      end
    end
  endtask

  task automatic wait_first_word(input int f, input logic reference);
    longint start;

    scenario_step = $sformatf("waiting for the %s start of frame %0d", reference ? "reference" : "tile", f);
    start = cycle;
    while ((reference ? ref_words_taken[f] : tile_words_taken[f]) == 0) begin
      @(posedge clk);
      if (cycle - start > frame_cycles(f)) begin
        fail($sformatf("the %s start of frame %0d was not taken", reference ? "reference" : "tile", f));
        finish_run();
      end
    end
  endtask

  // OFF, seen as the fall of vdd_me_req, must follow the frame once the core owes nothing, and
  // the wake must follow the load switch
  task automatic expect_off_then_on(input int f);
    logic [31:0] status;
    longint start;
    longint waited;

    scenario_step = $sformatf("waiting for OFF after frame %0d", f);
    start = cycle;
    while (vdd_me_req) begin
      @(posedge clk);
      if (cycle - start > POWER_STEP_CYCLES) begin
        waited = cycle - start;
        apb_read(ADDRESS_STATUS, status);
        fail($sformatf("vdd_me_req high %0d cycles after frame %0d owed nothing (STATUS %08h), OFF expected",
                       waited, f, status));
        recover_with_clk_reset();
        return;
      end
    end
    expected_falls++;

    scenario_step = $sformatf("waiting for WAKE after frame %0d", f);
    start = cycle;
    while (!vdd_me_req) begin
      @(posedge clk);
      if (cycle - start > switch_model.FALL_CYCLES + POWER_STEP_CYCLES) begin
        fail($sformatf("vdd_me_req low %0d cycles after OFF with power_request set, WAKE expected", cycle - start));
        finish_run();
      end
    end
    expected_rises++;
    wait_power(POWER_ON, switch_model.RISE_CYCLES + 16 + 2 * POWER_STEP_CYCLES);
  endtask

  // presetn between the two starts of a core frame: the frame still completes, and with the
  // configuration and power_request written again the sequencer passes through OFF and wakes
  // to ON with no further frame
  task automatic apb_reset_between_starts(input int f, input int width);
    logic [31:0] size;

    wait_frame_finished(f - 1);
    release_tiles(f);
    wait_first_word(f, 1'b0);

    @(negedge pclk);
    presetn = 1'b0;
    repeat (width) @(negedge pclk);
    presetn = 1'b1;
    written_size = FRAME_SIZE_RESET;
    written_threshold = THRESHOLD_RESET;
    written_flash = FLASH_RESET;
    flash_since_apb_reset = 1'b0;
    strobes_before_apb_reset = strobe_total;
    observed_power = -1;
    power_trace = {power_trace, $sformatf(" | presetn %0d |", width)};

    // the reference starts once the clk side holds the reset frame size
    wait_clk(CONFIG_SETTLE_CYCLES);
    @(posedge clk);
    ref_released[f] = 1'b1;
    frame_released[f] = 1'b1;
    wait_first_word(f, 1'b1);

    size = {17'h0, frame_high[f][6:0], 1'b0, frame_wide[f][6:0]};
    apb_write(ADDRESS_FRAME_SIZE, size);
    if (frame_threshold[f] != written_threshold) apb_write(ADDRESS_THRESHOLD, frame_threshold[f]);
    if (frame_flash[f] != written_flash) apb_write(ADDRESS_FLASH, frame_flash[f]);
    apb_write(ADDRESS_IRQ_ENABLE, 32'hF);
    apb_write(ADDRESS_CONTROL, 32'h1);
    written_size = size;
    written_threshold = frame_threshold[f];
    written_flash = frame_flash[f];

    wait_frame_finished(f);
    if (frame_cut[f]) return;
    expect_off_then_on(f);
    apb_expect(ADDRESS_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS power bit after presetn, OFF and ON");
  endtask

  // the tiles of frames a to a+2 are taken in OFF ahead of frame a's reference, and frame a+3
  // starts on the tile stream in ON. each frame keeps the owner chosen at its first start.
  task automatic tiles_ahead_of_reference(input int a);
    int ahead;

    wait_frame_finished(a - 1);
    apb_write(ADDRESS_CONTROL, 32'h0);
    wait_power(POWER_OFF, POWER_WAIT_CYCLES);
    expected_falls++;
    gaps_held = 1'b1;
    for (int f = a; f < a + 3; f++) release_tiles(f);

    // the block may hold the third tile start until the first reference start, so the
    // reference follows the second frame's tiles after a wait, not the third start
    wait_tiles(a + 1, blocks(a + 1));
    wait_clk(2 * TILE_SPACING);
    release_reference(a);
    scenario_step = $sformatf("sending the reference of frame %0d", a);
    while (ref_words_taken[a] < ref_words(a) && !frame_cut[a]) @(posedge clk);
    ahead = 0;
    for (int f = a; f < a + 3; f++) begin
      if (tile_words_taken[f] != 0 && tile_start_cycle[f] < ref_start_cycle[a]) ahead++;
    end
    $display("NOTE frames %0d to %0d: %0d tile starts taken before the reference start of frame %0d", a, a + 2, ahead, a);

    apb_write(ADDRESS_CONTROL, 32'h1);
    wait_power(POWER_ON, POWER_WAIT_CYCLES);
    expected_rises++;
    release_tiles(a + 3);
    for (int f = a + 1; f < a + 4; f++) begin
      wait_frame_closed(f - 1);
      release_reference(f);
    end
    for (int f = a; f < a + 4; f++) wait_frame_finished(f);
    gaps_held = 1'b0;
  endtask

  // frames from first on start around the ON entry, each after a wake of its own: the first
  // start swept over ON_ENTRY_POINTS cycles, with ref_sof first, tile_sof first and both in one
  // cycle. a word released at a clock edge is transferred two edges later.
  task automatic sweep_on_entry(input int first);
    int f;
    int offset;

    gaps_held = 1'b1;
    for (int order = 0; order < 3; order++) begin
      for (int point = 0; point < ON_ENTRY_POINTS; point++) begin
        f = first + order * ON_ENTRY_POINTS + point;
        offset = ON_ENTRY_FIRST + point;
        wait_frame_finished(f - 1);
        wait_streams_idle(f);
        configure_frame(f);
        apb_write(ADDRESS_CONTROL, 32'h0);
        wait_power(POWER_OFF, POWER_WAIT_CYCLES);
        expected_falls++;
        apb_write(ADDRESS_CONTROL, 32'h1);

        scenario_step = $sformatf("waiting for vdd_me_good to rise before frame %0d", f);
        while (vdd_me_good) @(posedge clk);
        while (!vdd_me_good) @(posedge clk);
        expected_rises++;
        frame_owner_open[f] = 1'b1;
        repeat (offset - 2) @(posedge clk);
        if (order != 1) ref_released[f] = 1'b1;
        if (order != 0) tile_released[f] = 1'b1;
        repeat (START_SPLIT_CYCLES) @(posedge clk);
        ref_released[f] = 1'b1;
        tile_released[f] = 1'b1;
        frame_released[f] = 1'b1;
        frame_good_rise[f] = good_rise_cycle;
        wait_frame_finished(f);
      end
    end
    gaps_held = 1'b0;
  endtask

  // the owner must be the edge stage below one offset and the core from it on, the same
  // offset whichever stream starts first
  task automatic check_on_entry_owners(input int first);
    string orders [3] = '{"ref_sof first", "tile_sof first", "both starts in one cycle"};
    string owners;
    int f;
    int offset;
    int last_edge;
    int first_core;
    int last_edge_all;
    int first_core_all;

    last_edge_all = -1;
    first_core_all = -1;
    for (int order = 0; order < 3; order++) begin
      owners = "";
      last_edge = -1;
      first_core = -1;
      for (int point = 0; point < ON_ENTRY_POINTS; point++) begin
        f = first + order * ON_ENTRY_POINTS + point;
        if (frame_cut[f] || frame_owner_open[f]) begin
          owners = {owners, $sformatf(" %0d:lost", ON_ENTRY_FIRST + point)};
          continue;
        end
        offset = int'(((ref_start_cycle[f] < tile_start_cycle[f]) ? ref_start_cycle[f] : tile_start_cycle[f]) - frame_good_rise[f]);
        // ready may keep the two starts apart, and the line then gives both
        if (order == 2 && ref_start_cycle[f] != tile_start_cycle[f]) begin
          owners = {owners, $sformatf(" %0d/%0d:%s", ref_start_cycle[f] - frame_good_rise[f], tile_start_cycle[f] - frame_good_rise[f],
                                      frame_core[f] ? "c" : "e")};
        end
        else begin
          owners = {owners, $sformatf(" %0d:%s", offset, frame_core[f] ? "c" : "e")};
        end
        if (frame_core[f] && (first_core < 0 || offset < first_core)) first_core = offset;
        if (!frame_core[f] && offset > last_edge) last_edge = offset;
      end
      $display("NOTE ON entry, %s, first start and owner:%s", orders[order], owners);
      if (first_core < 0 || last_edge < 0) begin
        fail($sformatf("ON entry with %s: no frame given to %s", orders[order], (first_core < 0) ? "the core" : "the edge stage"));
      end
      if (last_edge > last_edge_all) last_edge_all = last_edge;
      if (first_core >= 0 && (first_core_all < 0 || first_core < first_core_all)) first_core_all = first_core;
    end
    if (first_core_all >= 0 && last_edge_all >= first_core_all) begin
      fail($sformatf("ON entry: a frame whose first start came %0d cycles after vdd_me_good went to the edge stage, one at %0d to the core",
                     last_edge_all, first_core_all));
    end
  endtask

  task automatic run_scenario();
    case (test_name)
      "reset_clk": begin
        setup_run(1'b1);
        release_frame(0);
        release_frame(1);
        wait_vectors(1, 2);
        // with the eight cycles of the pulse task, the reset falls in the cycle in which the
        // select forms the fine keys of the block whose last word comes next, so that a pass
        // flag kept through the reset would fill a vector slot after the wake
        wait_tiles(1, tiles_taken[1] + 1);
        wait_clk(FINE_FORM_CYCLES - 8);
        pulse_clk_reset();
        wait_power(POWER_ON, POWER_WAIT_CYCLES);
        release_all_frames();
      end
      "reset_apb": begin
        setup_run(1'b1);
        release_frame(0);
        release_frame(1);
        wait_tiles(1, 4);
        pulse_apb_reset();
        sweep_status_reads();
        // the edge stage needs the frame size of frame 2, so it is written before frame 2
        release_frame(2);
        wait_power(POWER_OFF, POWER_WAIT_CYCLES);
        sweep_counted_events(3);
        apb_write(ADDRESS_CONTROL, 32'h1);
        wait_power(POWER_ON, POWER_WAIT_CYCLES);
        release_all_frames();
      end
      "power": begin
        setup_run(1'b0);
        release_frame(0);
        wait_tiles(0, 3);
        apb_write(ADDRESS_CONTROL, 32'h1);
        wait_power(POWER_ON, POWER_WAIT_CYCLES);
        release_frame(1);
        release_frame(2);
        wait_tiles(2, 2);
        apb_write(ADDRESS_CONTROL, 32'h0);
        wait_power(POWER_SLEEP, POWER_WAIT_CYCLES);
        if (!vdd_me_req || !vdd_me_good) fail("vdd_me_req or vdd_me_good low in SLEEP");
        // a request again before OFF must still take the sequencer through OFF and a low vdd_me_good
        apb_write(ADDRESS_CONTROL, 32'h1);
        release_frame(3);
        scenario_step = "waiting for the first tile word of frame 3";
        while (tile_words_taken[3] == 0) @(posedge clk);
        stall_window = 1'b1;
        wait_vectors(3, blocks(3));
        stall_window = 1'b0;
        scenario_step = "waiting for vdd_me_req to fall";
        while (request_falls == 0) @(posedge clk);
        wait_power(POWER_ON, POWER_WAIT_CYCLES);
        release_frame(4);

        for (int width = 1; width <= 6; width++) apb_reset_between_starts(4 + width, width);
        tiles_ahead_of_reference(11);
        sweep_on_entry(15);
        wait_frame_finished(frame_count - 1);
        check_on_entry_owners(15);
      end
      // a hold with the streams paused, then one with both streams running
      "backpressure": begin
        setup_run(1'b1);
        release_all_frames();
        hold_vector_ready(1, 1'b1);
        hold_vector_ready(2, 1'b0);
      end
      "bist": begin
        setup_run(1'b1);
        release_frame(0);
        run_bist();
        release_all_frames();
        wait_vectors(frame_count - 1, blocks(frame_count - 1));
        wait_frame_closed(frame_count - 1);
        wait_clk(16);
        for (int phase = 0; phase < 6; phase++) run_bist_again(phase);
        cycle_power_after_bist();
      end
      default: begin
        setup_run(1'b1);
        release_all_frames();
      end
    endcase
  endtask

  task automatic drain_run();
    longint start;

    scenario_step = "draining the run";
    start = cycle;
    while (!ref_driver_done || !tile_driver_done || owed_vectors.size() != 0 || owed_strobes.size() != 0) begin
      @(posedge clk);
      if (cycle - start > watchdog_cycles) begin
        fail($sformatf("run did not drain: ref %b tile %b, %0d vectors and %0d strobes owed",
                       ref_driver_done, tile_driver_done, owed_vectors.size(), owed_strobes.size()));
        finish_run();
      end
    end
    wait_clk(VECTOR_LATENCY + 100);
  endtask

  task automatic check_interrupts();
    logic [31:0] expected;
    logic [31:0] data;

    expected = {28'h0, 1'b1, bist_expected, flash_since_apb_reset, 1'b1};
    apb_expect(ADDRESS_IRQ_STATUS, expected, 32'hF, "IRQ_STATUS at the end of the run");
    if (!irq) fail("irq low with enabled IRQ_STATUS bits set");
    apb_write(ADDRESS_IRQ_STATUS, 32'h0);
    apb_expect(ADDRESS_IRQ_STATUS, expected, 32'hF, "IRQ_STATUS after writing zeros");
    apb_write(ADDRESS_IRQ_STATUS, 32'h1);
    apb_expect(ADDRESS_IRQ_STATUS, expected & 32'hE, 32'hF, "IRQ_STATUS after clearing bit 0");
    apb_write(ADDRESS_IRQ_STATUS, 32'hF);
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after clearing all bits");
    repeat (4) @(posedge pclk);
    if (irq) fail("irq high with IRQ_STATUS cleared");
    apb_read(ADDRESS_IRQ_ENABLE, data);
    if (data[3:0] != 4'hF) fail($sformatf("IRQ_ENABLE reads %08h at the end of the run", data));
  endtask

  task automatic final_checks();
    logic [31:0] status;
    logic [31:0] data;
    int cut_frames;

    cut_frames = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_cut[f]) begin
        cut_frames++;
        if (f != cut_frame_expected) fail($sformatf("frame %0d was cut by a reset", f));
        continue;
      end
      if (tiles_taken[f] != blocks(f)) fail($sformatf("frame %0d: %0d tiles taken of %0d", f, tiles_taken[f], blocks(f)));
      if (vectors_taken[f] != tiles_taken[f]) fail($sformatf("frame %0d: %0d vectors for %0d tiles", f, vectors_taken[f], tiles_taken[f]));
      if (!strobe_seen[f]) fail($sformatf("frame %0d: no stat_frame_done", f));
    end
    if (cut_frame_expected >= 0 && cut_frames == 0) fail("the clk reset cut no frame");
    if (request_rises != expected_rises || request_falls != expected_falls) begin
      fail($sformatf("vdd_me_req rose %0d and fell %0d times, expected %0d and %0d",
                     request_rises, request_falls, expected_rises, expected_falls));
    end

    read_status(status);
    if (status[1:0] != POWER_ON) fail($sformatf("STATUS %08h at the end of the run, expected ON", status));
    if (frame_count_checked) begin
      apb_read(ADDRESS_FRAME_COUNT, data);
      // FRAME_COUNT counts from the last presetn
      if (data[15:0] != 16'(strobe_total - strobes_before_apb_reset)) begin
        fail($sformatf("FRAME_COUNT %0d, %0d frames done", data[15:0], strobe_total - strobes_before_apb_reset));
      end
    end
    check_interrupts();

    $display("NOTE run %s: %0d frames, %0d tiles, %0d vectors, %0d strobes, %0d cycles", test_name,
             frame_count, tile_total, vector_total, strobe_total, cycle);
    $display("NOTE power states seen: %s", power_trace);
    if (latency_figures) begin
      if (latency_samples == 0) begin
        fail("no vector latency measured");
      end
      else begin
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      end
    end
    if (block_spacing_checked) begin
      if (block_interval_samples == 0) begin
        fail("no interval between the vectors of consecutive blocks measured");
      end
      else begin
        if (block_figure) $display("FIGURE block_cycles %0d", block_interval_max);
        else $display("NOTE block_cycles %0d over %0d intervals", block_interval_max, block_interval_samples);
        if (block_interval_max > TILE_SPACING) begin
          fail($sformatf("block_cycles %0d over %0d, before frame %0d block %0d (%0d of %0d intervals over)",
                         block_interval_max, TILE_SPACING, block_interval_worst.frame, block_interval_worst.block,
                         block_interval_slow, block_interval_samples));
        end
      end
    end

    // the window runs from the first block of frame 0 to that of the last frame, whole frame
    // periods of full-rate traffic, so that it leaves out the wake before and the drain after
    if (steady_figures) begin
      if (frame_count < 3 || first_block_ps[0] < 0 || first_block_ps[frame_count - 1] < 0) begin
        fail("no steady window of at least two frames");
      end
      else begin
        $display("NOTE steady window: frames 0 to %0d, %0d ns", frame_count - 2,
                 (first_block_ps[frame_count - 1] - first_block_ps[0]) / 1000);
        $display("FIGURE steady_begin_ns %0d", (first_block_ps[0] + 999) / 1000);
        $display("FIGURE steady_end_ns %0d", first_block_ps[frame_count - 1] / 1000);
      end
    end
  endtask

  initial begin
    for (int f = 0; f < FRAMES_MAX; f++) begin
      frame_released[f] = 1'b0;
      ref_released[f] = 1'b0;
      tile_released[f] = 1'b0;
      frame_owner_open[f] = 1'b0;
      frame_started[f] = 1'b0;
      frame_cut[f] = 1'b0;
      strobe_seen[f] = 1'b0;
      ref_rule_reported[f] = 1'b0;
      tiles_taken[f] = 0;
      first_block_ps[f] = -1;
      last_block_ps[f] = -1;
      tile_words_taken[f] = 0;
      ref_words_taken[f] = 0;
      vectors_taken[f] = 0;
    end
    void'($value$plusargs("bist_fail=%h", bist_fail_expected));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    else begin
      $display("NOTE run %s, clk period %0.3f ns", test_name, clk_period_ns);
      load_case();
    end
    if (error_count == 0) configure_run();

    if (error_count != 0) begin
      finish_run();
    end
    else begin
      case_loaded = 1'b1;
      fork
        drive_reference_stream();
        drive_tile_stream();
        drive_vector_ready();
      join_none
      run_scenario();
      drain_run();
      final_checks();
      finish_run();
    end
  end

endmodule
