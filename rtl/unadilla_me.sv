module unadilla_me (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        ref_valid,
  input  logic [31:0] ref_data,
  input  logic        ref_sof,
  output logic        ref_ready,
  input  logic        tile_valid,
  input  logic [31:0] tile_data,
  input  logic        tile_sof,
  output logic        tile_ready,
  output logic        mv_valid,
  output logic [31:0] mv_data,
  input  logic        mv_ready,
  output logic        stat_frame_done,
  output logic        stat_flash,
  output logic        stat_ref_hold,
  output logic        stat_active,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        vdd_me_req,
  input  logic        vdd_me_good,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam logic [1:0] ON = 2'd2;

  // resets
  logic clk_rst_n;
  logic pclk_rst_n;

  me_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_n)
  );

  me_reset_sync u_pclk_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (pclk_rst_n)
  );

  // registers
  logic        power_request;
  logic        bist_request;
  logic        config_write;
  logic [6:0]  blocks_wide;
  logic [6:0]  blocks_high;
  logic [7:0]  threshold;
  logic [7:0]  flash_cost;
  logic [7:0]  flash_luma;
  logic [19:0] status;
  logic [19:0] status_synced;
  logic [3:0]  events;
  logic [3:0]  events_synced;

  me_apb_regs u_apb (
    .pclk          (pclk),
    .prst_n        (pclk_rst_n),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .power_request (power_request),
    .bist_request  (bist_request),
    .config_write  (config_write),
    .blocks_wide   (blocks_wide),
    .blocks_high   (blocks_high),
    .threshold     (threshold),
    .flash_cost    (flash_cost),
    .flash_luma    (flash_luma),
    .power_state   (status_synced[1:0]),
    .vdd_me_good   (status_synced[2]),
    .bist_busy     (status_synced[3]),
    .bist_done     (status_synced[4]),
    .core_active   (status_synced[5]),
    .power_fault   (status_synced[6]),
    .bist_fail     (status_synced[19:7]),
    .events        (events_synced)
  );

  // crossings
  logic [6:0] cfg_blocks_wide;
  logic [6:0] cfg_blocks_high;
  logic [7:0] cfg_threshold;
  logic [7:0] cfg_flash_cost;
  logic [7:0] cfg_flash_luma;
  logic       cfg_power_request;
  logic       bist_pulse;

  me_config_cdc u_config_cdc (
    .pclk              (pclk),
    .prst_n            (pclk_rst_n),
    .config_write      (config_write),
    .blocks_wide       (blocks_wide),
    .blocks_high       (blocks_high),
    .threshold         (threshold),
    .flash_cost        (flash_cost),
    .flash_luma        (flash_luma),
    .power_request     (power_request),
    .bist_request      (bist_request),
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .cfg_blocks_wide   (cfg_blocks_wide),
    .cfg_blocks_high   (cfg_blocks_high),
    .cfg_threshold     (cfg_threshold),
    .cfg_flash_cost    (cfg_flash_cost),
    .cfg_flash_luma    (cfg_flash_luma),
    .cfg_power_request (cfg_power_request),
    .bist_start        (bist_pulse)
  );

  me_status_cdc #(
    .WIDTH (20)
  ) u_status_cdc (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .status (status),
    .pclk   (pclk),
    .q      (status_synced)
  );

  me_event_cdc #(
    .WIDTH (4)
  ) u_event_cdc (
    .clk     (clk),
    .rst_n   (clk_rst_n),
    .trigger (events),
    .pclk    (pclk),
    .pulse   (events_synced)
  );

  // power sequencer and partition clock
  logic [1:0] power_state;
  logic       good;
  logic       power_fault;
  logic       reached;
  logic       clock_enable;
  logic       core_rst_n;
  logic       clamp_pass;
  logic       core_running;
  logic       core_frames_next;
  logic       core_clk;
  logic       streams_passed;
  logic       core_busy;

  me_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .test_mode        (test_mode),
    .power_request    (cfg_power_request),
    .vdd_me_good      (vdd_me_good),
    .core_busy        (core_busy),
    .streams_passed   (streams_passed),
    .state            (power_state),
    .good             (good),
    .power_fault      (power_fault),
    .reached          (reached),
    .vdd_me_req       (vdd_me_req),
    .clock_enable     (clock_enable),
    .core_rst_n       (core_rst_n),
    .clamp_pass       (clamp_pass),
    .core_running     (core_running),
    .core_frames_next (core_frames_next)
  );

  me_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (core_clk)
  );

  // input ports
  logic        ref_ready_next;
  logic        ref_in_flight;
  logic        ref_word_valid;
  logic        ref_transfer;
  logic [31:0] ref_word;
  logic        ref_word_sof;
  logic        ref_to_core;
  logic        ref_to_edge;
  logic        tile_ready_next;
  logic        tile_in_flight;
  logic        tile_word_valid;
  logic        tile_transfer;
  logic [31:0] tile_word;
  logic        tile_word_sof;
  logic        tile_to_core;
  logic        tile_to_edge;
  logic        tile_owned;

  me_port_in u_ref_in (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .pin_valid (ref_valid),
    .pin_data  (ref_data),
    .pin_sof   (ref_sof),
    .pin_ready (ref_ready),
    .ready     (ref_ready_next),
    .in_flight (ref_in_flight),
    .valid     (ref_word_valid),
    .transfer  (ref_transfer),
    .data      (ref_word),
    .sof       (ref_word_sof)
  );

  me_port_in u_tile_in (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .pin_valid (tile_valid),
    .pin_data  (tile_data),
    .pin_sof   (tile_sof),
    .pin_ready (tile_ready),
    .ready     (tile_ready_next),
    .in_flight (tile_in_flight),
    .valid     (tile_word_valid),
    .transfer  (tile_transfer),
    .data      (tile_word),
    .sof       (tile_word_sof)
  );

  // core outputs, clamped
  logic [7:0]  core_scan_out;
  logic        core_bist_busy;
  logic        core_bist_done;
  logic [12:0] core_bist_fail;
  logic        core_ref_ready;
  logic        core_tile_ready;
  logic        core_mv_valid;
  logic [31:0] core_mv_data;
  logic        core_stat_frame_done;
  logic        core_stat_flash;
  logic        core_stat_ref_hold;
  logic [61:0] core_outputs;
  logic [61:0] core_outputs_clamped;

  me_clamp #(
    .WIDTH (62)
  ) u_clamp (
    .pass (clamp_pass),
    .d    (core_outputs),
    .q    (core_outputs_clamped)
  );

  assign {core_scan_out, core_bist_busy, core_bist_done, core_bist_fail, core_ref_ready, core_tile_ready,
          core_mv_valid, core_mv_data, core_stat_frame_done, core_stat_flash, core_stat_ref_hold,
          core_busy} = core_outputs_clamped;

  // ownership and vector merge
  logic        ref_complete;
  logic        ref_final;
  logic        ref_granted;
  logic        edge_ref_continue;
  logic        edge_ref_start;
  logic        tile_last;
  logic        tile_complete;
  logic        tile_final;
  logic        tile_granted;
  logic        edge_tile_continue;
  logic        edge_tile_start;
  logic        tile_spaced;
  logic        core_mv_ready;
  logic        edge_mv_valid;
  logic [31:0] edge_mv_data;
  logic        edge_mv_ready;
  logic        merged_valid;
  logic [31:0] merged_data;
  logic        merged_ready;
  logic [3:0]  vectors_owed;
  logic [1:0]  vectors_held;
  logic [3:0]  vectors_at_pins;
  logic        core_active;
  logic        frame_open;
  logic [13:0] ref_start_size;
  logic [13:0] tile_start_size;

  me_ownership u_ownership (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .core_running       (core_running),
    .core_frames_next   (core_frames_next),
    .cfg_blocks_wide    (cfg_blocks_wide),
    .cfg_blocks_high    (cfg_blocks_high),
    .ref_valid          (ref_word_valid),
    .ref_transfer       (ref_transfer),
    .ref_sof            (ref_word_sof),
    .ref_in_flight      (ref_in_flight),
    .ref_complete       (ref_complete),
    .ref_final          (ref_final),
    .core_ref_ready     (core_ref_ready),
    .edge_ref_continue  (edge_ref_continue),
    .edge_ref_start     (edge_ref_start),
    .ref_to_core        (ref_to_core),
    .ref_to_edge        (ref_to_edge),
    .ref_ready          (ref_granted),
    .ref_start_size     (ref_start_size),
    .tile_valid         (tile_word_valid),
    .tile_transfer      (tile_transfer),
    .tile_sof           (tile_word_sof),
    .tile_in_flight     (tile_in_flight),
    .tile_last          (tile_last),
    .tile_complete      (tile_complete),
    .tile_final         (tile_final),
    .core_tile_ready    (core_tile_ready),
    .edge_tile_continue (edge_tile_continue),
    .edge_tile_start    (edge_tile_start),
    .tile_spaced        (tile_spaced),
    .tile_to_core       (tile_to_core),
    .tile_to_edge       (tile_to_edge),
    .tile_owned         (tile_owned),
    .tile_ready         (tile_granted),
    .tile_start_size    (tile_start_size),
    .core_mv_valid      (core_mv_valid),
    .core_mv_data       (core_mv_data),
    .core_mv_ready      (core_mv_ready),
    .edge_mv_valid      (edge_mv_valid),
    .edge_mv_data       (edge_mv_data),
    .edge_mv_ready      (edge_mv_ready),
    .mv_valid           (merged_valid),
    .mv_data            (merged_data),
    .mv_ready           (merged_ready),
    .vectors_owed       (vectors_owed),
    .core_active        (core_active),
    .streams_passed     (streams_passed),
    .frame_open         (frame_open)
  );

  // edge stage
  logic mv_ready_seen;
  logic edge_stat_frame_done;
  logic tile_vector_room;

  // a vector is owed at the pins from its tile's last word until its transfer at mv_ready;
  // the merge hands it to the output ports, which may hold two while mv_ready is low
  assign vectors_at_pins = vectors_owed + 4'(vectors_held);

  me_edge_stage u_edge (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .ref_start_size      (ref_start_size),
    .tile_start_size     (tile_start_size),
    .mv_ready_seen       (mv_ready_seen),
    .vectors_owed        (vectors_at_pins),
    .ref_transfer        (ref_transfer),
    .ref_sof             (ref_word_sof),
    .ref_to_edge         (ref_to_edge),
    .ref_complete        (ref_complete),
    .ref_final           (ref_final),
    .ref_continue_ready  (edge_ref_continue),
    .ref_start_ready     (edge_ref_start),
    .tile_transfer       (tile_transfer),
    .tile_sof            (tile_word_sof),
    .tile_in_flight      (tile_in_flight),
    .tile_to_edge        (tile_to_edge),
    .tile_owned          (tile_owned),
    .tile_last           (tile_last),
    .tile_complete       (tile_complete),
    .tile_final          (tile_final),
    .tile_continue_ready (edge_tile_continue),
    .tile_start_ready    (edge_tile_start),
    .tile_spaced         (tile_spaced),
    .tile_vector_room    (tile_vector_room),
    .mv_valid            (edge_mv_valid),
    .mv_data             (edge_mv_data),
    .mv_ready            (edge_mv_ready),
    .stat_frame_done     (edge_stat_frame_done)
  );

  // output ports
  me_port_out u_out (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .in_valid        (merged_valid),
    .in_data         (merged_data),
    .in_ready        (merged_ready),
    .held            (vectors_held),
    .mv_valid        (mv_valid),
    .mv_data         (mv_data),
    .mv_ready        (mv_ready),
    .mv_ready_seen   (mv_ready_seen),
    .frame_done      (core_stat_frame_done | edge_stat_frame_done),
    .flash           (core_stat_frame_done & core_stat_flash),
    .ref_hold        (core_stat_frame_done & core_stat_ref_hold),
    .active          (core_active),
    .stat_frame_done (stat_frame_done),
    .stat_flash      (stat_flash),
    .stat_ref_hold   (stat_ref_hold),
    .stat_active     (stat_active)
  );

  // bist start only in ON with no frame in progress
  // a request holds both streams for four cycles, so that no word is in flight when the
  // start is decided and none reaches the core before its ready falls with bist_busy
  logic bist_armed;
  logic bist_start;
  logic bist_started;
  logic bist_done_seen;
  logic stream_hold;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      bist_armed     <= 1'b0;
      bist_start     <= 1'b0;
      bist_started   <= 1'b0;
      bist_done_seen <= 1'b0;
    end else begin
      bist_armed     <= bist_pulse;
      bist_start     <= bist_armed & power_state == ON & core_running & ~frame_open & ~core_busy;
      bist_started   <= bist_start;
      bist_done_seen <= core_bist_done;
    end
  end

  assign stream_hold     = bist_pulse | bist_armed | bist_start | bist_started;
  // both streams stall while mv_ready is low, whoever owns them, and a tile's last word is
  // taken only while fewer than three vectors are owed at the pins. the partition's own
  // rule counts its vectors only until the output ports take them, so without this it
  // took a fourth last word during a long stall with a vector waiting at the pins.
  assign ref_ready_next  = ref_granted & ~stream_hold & mv_ready_seen;
  assign tile_ready_next = tile_granted & ~stream_hold & mv_ready_seen & tile_vector_room;

  // status and events for the registers
  assign status = {core_bist_fail, power_fault, core_active, core_bist_done, core_bist_busy, good, power_state};
  assign events = {reached, core_bist_done & ~bist_done_seen, stat_frame_done & stat_flash, stat_frame_done};

  // partition
  logic [7:0]  core_scan_out_raw;
  logic        core_bist_busy_raw;
  logic        core_bist_done_raw;
  logic [12:0] core_bist_fail_raw;
  logic        core_ref_ready_raw;
  logic        core_tile_ready_raw;
  logic        core_mv_valid_raw;
  logic [31:0] core_mv_data_raw;
  logic        core_stat_frame_done_raw;
  logic        core_stat_flash_raw;
  logic        core_stat_ref_hold_raw;
  logic        core_busy_raw;

  me_core u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (core_scan_out_raw),
    .cfg_blocks_wide (cfg_blocks_wide),
    .cfg_blocks_high (cfg_blocks_high),
    .cfg_threshold   (cfg_threshold),
    .cfg_flash_cost  (cfg_flash_cost),
    .cfg_flash_luma  (cfg_flash_luma),
    .bist_start      (bist_start),
    .bist_busy       (core_bist_busy_raw),
    .bist_done       (core_bist_done_raw),
    .bist_fail       (core_bist_fail_raw),
    .ref_valid       (ref_to_core),
    .ref_data        (ref_word),
    .ref_sof         (ref_word_sof),
    .ref_ready       (core_ref_ready_raw),
    .tile_valid      (tile_to_core),
    .tile_data       (tile_word),
    .tile_sof        (tile_word_sof),
    .tile_ready      (core_tile_ready_raw),
    .mv_valid        (core_mv_valid_raw),
    .mv_data         (core_mv_data_raw),
    .mv_ready        (core_mv_ready),
    .stat_frame_done (core_stat_frame_done_raw),
    .stat_flash      (core_stat_flash_raw),
    .stat_ref_hold   (core_stat_ref_hold_raw),
    .busy            (core_busy_raw)
  );

  assign core_outputs = {core_scan_out_raw, core_bist_busy_raw, core_bist_done_raw, core_bist_fail_raw,
                         core_ref_ready_raw, core_tile_ready_raw, core_mv_valid_raw, core_mv_data_raw,
                         core_stat_frame_done_raw, core_stat_flash_raw, core_stat_ref_hold_raw, core_busy_raw};

  // scan: the top's own chains are stitched by the flow
  assign scan_out = {2'b00, core_scan_out};

endmodule
