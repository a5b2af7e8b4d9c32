module me_intake (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [6:0]       cfg_blocks_wide,
  input  logic [6:0]       cfg_blocks_high,
  input  logic [7:0]       cfg_threshold,
  input  logic [7:0]       cfg_flash_cost,
  input  logic [7:0]       cfg_flash_luma,
  input  logic             bist_busy,
  input  logic             bist_done,

  input  logic             ref_valid,
  input  logic [31:0]      ref_data,
  input  logic             ref_sof,
  output logic             ref_ready,
  input  logic             tile_valid,
  input  logic [31:0]      tile_data,
  input  logic             tile_sof,
  output logic             tile_ready,
  input  logic             mv_ready,

  output logic             block_start,
  output logic [6:0]       block_x,
  output logic [6:0]       block_y,
  output logic [6:0]       frame_wide,
  output logic [6:0]       frame_high,
  output logic             block_buffer,
  output logic [6:0]       row_base_full,
  output logic [5:0]       row_base_half,
  output logic [4:0]       row_base_quarter,
  output logic             first_block,
  output logic             last_block,
  output logic             drop_temporal,
  output logic             classifier_restart,
  output logic [15:0]      luma_sum,
  output logic [7:0]       flash_cost,
  output logic [7:0]       flash_luma,
  output logic             tile_last_pushed,
  output logic             tile_last_of_frame,

  input  logic             search_done,
  input  logic [1:0]       vectors_owed,
  input  logic             frame_strobe,
  input  logic             frame_flash,
  input  logic             claim_half,
  input  logic             claim_quarter,

  output logic [3:0]       full_wr_en,
  output logic [3:0][8:0]  full_wr_addr,
  output logic [3:0][31:0] full_wr_data,
  output logic [3:0][31:0] full_wr_mask,
  output logic [1:0]       half_wr_req,
  output logic [1:0][7:0]  half_wr_addr,
  output logic [1:0][31:0] half_wr_data,
  output logic [1:0][31:0] half_wr_mask,
  output logic             quarter_wr_req,
  output logic [7:0]       quarter_wr_addr,
  output logic [31:0]      quarter_wr_data,
  output logic [31:0]      quarter_wr_mask,
  output logic             tile_wr_en,
  output logic             tile_wr_buffer,
  output logic [7:0]       tile_wr_addr,
  output logic [31:0]      tile_wr_data,
  output logic [31:0]      tile_wr_mask,

  output logic             busy
);

  logic        ref_take;
  logic        ref_first;
  logic        tile_take;
  logic [6:0]  snap_wide;
  logic [7:0]  snap_threshold;
  logic        ref_idle;
  logic        ref_flush_done;
  logic [11:0] ref_written;
  logic        ref_older_written;
  logic [4:0]  half_room;
  logic [4:0]  quarter_room;
  logic        tile_idle;
  logic [2:0]  skid_room;
  logic [15:0] tile_luma;
  logic        admission_busy;

  me_admission u_admission (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_blocks_wide    (cfg_blocks_wide),
    .cfg_blocks_high    (cfg_blocks_high),
    .cfg_threshold      (cfg_threshold),
    .cfg_flash_cost     (cfg_flash_cost),
    .cfg_flash_luma     (cfg_flash_luma),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .mv_ready           (mv_ready),
    .ref_valid          (ref_valid),
    .ref_sof            (ref_sof),
    .ref_ready          (ref_ready),
    .tile_valid         (tile_valid),
    .tile_sof           (tile_sof),
    .tile_ready         (tile_ready),
    .ref_take           (ref_take),
    .ref_first          (ref_first),
    .tile_take          (tile_take),
    .snap_wide          (snap_wide),
    .snap_threshold     (snap_threshold),
    .ref_idle           (ref_idle),
    .ref_flush_done     (ref_flush_done),
    .ref_written        (ref_written),
    .ref_older_written  (ref_older_written),
    .half_room          (half_room),
    .quarter_room       (quarter_room),
    .tile_idle          (tile_idle),
    .skid_room          (skid_room),
    .tile_luma          (tile_luma),
    .search_done        (search_done),
    .vectors_owed       (vectors_owed),
    .frame_strobe       (frame_strobe),
    .frame_flash        (frame_flash),
    .block_start        (block_start),
    .block_x            (block_x),
    .block_y            (block_y),
    .frame_wide         (frame_wide),
    .frame_high         (frame_high),
    .block_buffer       (block_buffer),
    .row_base_full      (row_base_full),
    .row_base_half      (row_base_half),
    .row_base_quarter   (row_base_quarter),
    .first_block        (first_block),
    .last_block         (last_block),
    .drop_temporal      (drop_temporal),
    .classifier_restart (classifier_restart),
    .luma_sum           (luma_sum),
    .flash_cost         (flash_cost),
    .flash_luma         (flash_luma),
    .tile_last_pushed   (tile_last_pushed),
    .tile_last_of_frame (tile_last_of_frame),
    .busy               (admission_busy)
  );

  me_ref_encoder u_ref_encoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_wide      (snap_wide),
    .threshold       (snap_threshold),
    .word_valid      (ref_take),
    .word_first      (ref_first),
    .word            (ref_data),
    .claim_half      (claim_half),
    .claim_quarter   (claim_quarter),
    .full_wr_en      (full_wr_en),
    .full_wr_addr    (full_wr_addr),
    .full_wr_data    (full_wr_data),
    .full_wr_mask    (full_wr_mask),
    .half_wr_req     (half_wr_req),
    .half_wr_addr    (half_wr_addr),
    .half_wr_data    (half_wr_data),
    .half_wr_mask    (half_wr_mask),
    .quarter_wr_req  (quarter_wr_req),
    .quarter_wr_addr (quarter_wr_addr),
    .quarter_wr_data (quarter_wr_data),
    .quarter_wr_mask (quarter_wr_mask),
    .idle            (ref_idle),
    .flush_done      (ref_flush_done),
    .written         (ref_written),
    .older_written   (ref_older_written),
    .half_room       (half_room),
    .quarter_room    (quarter_room)
  );

  me_tile_encoder u_tile_encoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .threshold      (snap_threshold),
    .word_valid     (tile_take),
    .word           (tile_data),
    .tile_wr_en     (tile_wr_en),
    .tile_wr_buffer (tile_wr_buffer),
    .tile_wr_addr   (tile_wr_addr),
    .tile_wr_data   (tile_wr_data),
    .tile_wr_mask   (tile_wr_mask),
    .luma_sum       (tile_luma),
    .idle           (tile_idle),
    .skid_room      (skid_room)
  );

  assign busy = admission_busy || !ref_idle || !tile_idle;

endmodule
