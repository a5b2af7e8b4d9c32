module me_core #(
  parameter int LANES = 72
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [6:0]  cfg_blocks_wide,
  input  logic [6:0]  cfg_blocks_high,
  input  logic [7:0]  cfg_threshold,
  input  logic [7:0]  cfg_flash_cost,
  input  logic [7:0]  cfg_flash_luma,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [12:0] bist_fail,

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
  output logic        busy
);

  // block hand-off from intake to search
  logic        block_start;
  logic [6:0]  block_x;
  logic [6:0]  block_y;
  logic [6:0]  frame_wide;
  logic [6:0]  frame_high;
  logic        block_buffer;
  logic [6:0]  row_base_full;
  logic [5:0]  row_base_half;
  logic [4:0]  row_base_quarter;
  logic        first_block;
  logic        last_block;
  logic        drop_temporal;
  logic        classifier_restart;
  logic [15:0] luma_sum;
  logic [7:0]  flash_cost;
  logic [7:0]  flash_luma;
  logic        tile_last_pushed;
  logic        tile_last_of_frame;
  logic        intake_busy;

  // search status back to intake
  logic        search_done;
  logic [1:0]  vectors_owed;
  logic        frame_strobe;
  logic        frame_flash;
  logic        search_busy;
  logic        claim_half;
  logic        claim_quarter;

  // intake memory ports
  logic [3:0]       full_wr_en;
  logic [3:0][8:0]  full_wr_addr;
  logic [3:0][31:0] full_wr_data;
  logic [3:0][31:0] full_wr_mask;
  logic [1:0]       half_wr_req;
  logic [1:0][7:0]  half_wr_addr;
  logic [1:0][31:0] half_wr_data;
  logic [1:0][31:0] half_wr_mask;
  logic             quarter_wr_req;
  logic [7:0]       quarter_wr_addr;
  logic [31:0]      quarter_wr_data;
  logic [31:0]      quarter_wr_mask;
  logic             tile_wr_en;
  logic             tile_wr_buffer;
  logic [7:0]       tile_wr_addr;
  logic [31:0]      tile_wr_data;
  logic [31:0]      tile_wr_mask;

  // search memory ports
  logic [3:0]       full_rd_en;
  logic [3:0][8:0]  full_rd_addr;
  logic [3:0][31:0] full_rd_data;
  logic [1:0]       half_rd_a_en;
  logic [1:0][7:0]  half_rd_a_addr;
  logic [1:0][31:0] half_rd_a_data;
  logic [1:0]       half_rd_b_en;
  logic [1:0][7:0]  half_rd_b_addr;
  logic [1:0][31:0] half_rd_b_data;
  logic             quarter_rd_a_en;
  logic [7:0]       quarter_rd_a_addr;
  logic [31:0]      quarter_rd_a_data;
  logic             quarter_rd_b_en;
  logic [7:0]       quarter_rd_b_addr;
  logic [31:0]      quarter_rd_b_data;
  logic             tile_rd_a_en;
  logic [7:0]       tile_rd_a_addr;
  logic [31:0]      tile_rd_a_data;
  logic             tile_rd_b_en;
  logic [7:0]       tile_rd_b_addr;
  logic [31:0]      tile_rd_b_data;
  logic [3:0]       mv_en;
  logic [3:0]       mv_we;
  logic [3:0][8:0]  mv_addr;
  logic [3:0][63:0] mv_wdata;
  logic [3:0][63:0] mv_mask;
  logic [3:0][63:0] mv_rdata;

  // bist ports
  logic              bist_enable;
  logic [12:0]       bist_a_en;
  logic [12:0]       bist_a_we;
  logic [12:0][8:0]  bist_a_addr;
  logic [12:0][63:0] bist_a_wdata;
  logic [8:0]        bist_b_en;
  logic [8:0]        bist_b_we;
  logic [8:0][8:0]   bist_b_addr;
  logic [8:0][31:0]  bist_b_wdata;
  logic [12:0][63:0] bist_a_rdata;
  logic [8:0][31:0]  bist_b_rdata;

  // unit resets
  // the partition reset reaches some ten thousand registers, so each unit
  // releases it from a synchronizer of its own, which leaves a full cycle for
  // the unit's reset tree
  logic intake_rst_n;
  logic search_rst_n;
  logic bist_rst_n;

  me_reset_sync u_intake_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (intake_rst_n)
  );

  me_reset_sync u_search_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (search_rst_n)
  );

  me_reset_sync u_bist_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (bist_rst_n)
  );

  me_intake u_intake (
    .clk                (clk),
    .rst_n              (intake_rst_n),
    .cfg_blocks_wide    (cfg_blocks_wide),
    .cfg_blocks_high    (cfg_blocks_high),
    .cfg_threshold      (cfg_threshold),
    .cfg_flash_cost     (cfg_flash_cost),
    .cfg_flash_luma     (cfg_flash_luma),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_sof            (ref_sof),
    .ref_ready          (ref_ready),
    .tile_valid         (tile_valid),
    .tile_data          (tile_data),
    .tile_sof           (tile_sof),
    .tile_ready         (tile_ready),
    .mv_ready           (mv_ready),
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
    .search_done        (search_done),
    .vectors_owed       (vectors_owed),
    .frame_strobe       (frame_strobe),
    .frame_flash        (frame_flash),
    .claim_half         (claim_half),
    .claim_quarter      (claim_quarter),
    .full_wr_en         (full_wr_en),
    .full_wr_addr       (full_wr_addr),
    .full_wr_data       (full_wr_data),
    .full_wr_mask       (full_wr_mask),
    .half_wr_req        (half_wr_req),
    .half_wr_addr       (half_wr_addr),
    .half_wr_data       (half_wr_data),
    .half_wr_mask       (half_wr_mask),
    .quarter_wr_req     (quarter_wr_req),
    .quarter_wr_addr    (quarter_wr_addr),
    .quarter_wr_data    (quarter_wr_data),
    .quarter_wr_mask    (quarter_wr_mask),
    .tile_wr_en         (tile_wr_en),
    .tile_wr_buffer     (tile_wr_buffer),
    .tile_wr_addr       (tile_wr_addr),
    .tile_wr_data       (tile_wr_data),
    .tile_wr_mask       (tile_wr_mask),
    .busy               (intake_busy)
  );

  me_search #(
    .LANES (LANES)
  ) u_search (
    .clk                (clk),
    .rst_n              (search_rst_n),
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
    .search_done        (search_done),
    .vectors_owed       (vectors_owed),
    .frame_strobe       (frame_strobe),
    .frame_flash        (frame_flash),
    .claim_half         (claim_half),
    .claim_quarter      (claim_quarter),
    .busy               (search_busy),
    .full_rd_en         (full_rd_en),
    .full_rd_addr       (full_rd_addr),
    .full_rd_data       (full_rd_data),
    .half_rd_a_en       (half_rd_a_en),
    .half_rd_a_addr     (half_rd_a_addr),
    .half_rd_a_data     (half_rd_a_data),
    .half_rd_b_en       (half_rd_b_en),
    .half_rd_b_addr     (half_rd_b_addr),
    .half_rd_b_data     (half_rd_b_data),
    .quarter_rd_a_en    (quarter_rd_a_en),
    .quarter_rd_a_addr  (quarter_rd_a_addr),
    .quarter_rd_a_data  (quarter_rd_a_data),
    .quarter_rd_b_en    (quarter_rd_b_en),
    .quarter_rd_b_addr  (quarter_rd_b_addr),
    .quarter_rd_b_data  (quarter_rd_b_data),
    .tile_rd_a_en       (tile_rd_a_en),
    .tile_rd_a_addr     (tile_rd_a_addr),
    .tile_rd_a_data     (tile_rd_a_data),
    .tile_rd_b_en       (tile_rd_b_en),
    .tile_rd_b_addr     (tile_rd_b_addr),
    .tile_rd_b_data     (tile_rd_b_data),
    .mv_en              (mv_en),
    .mv_we              (mv_we),
    .mv_addr            (mv_addr),
    .mv_wdata           (mv_wdata),
    .mv_mask            (mv_mask),
    .mv_rdata           (mv_rdata),
    .mv_valid           (mv_valid),
    .mv_data            (mv_data),
    .mv_ready           (mv_ready),
    .stat_frame_done    (stat_frame_done),
    .stat_flash         (stat_flash),
    .stat_ref_hold      (stat_ref_hold)
  );

  me_bist u_bist (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .enable       (bist_enable),
    .a_en         (bist_a_en),
    .a_we         (bist_a_we),
    .a_addr       (bist_a_addr),
    .a_wdata      (bist_a_wdata),
    .a_rdata      (bist_a_rdata),
    .b_en         (bist_b_en),
    .b_we         (bist_b_we),
    .b_addr       (bist_b_addr),
    .b_wdata      (bist_b_wdata),
    .b_rdata      (bist_b_rdata)
  );

  // a vector still owed covers the frame strobe too, which comes 400 cycles before the last vector
  assign busy = intake_busy | search_busy | bist_busy | (vectors_owed != 2'd0);

  // full-resolution rings: port A reads, port B writes
  logic [3:0][31:0] full_b_rdata;

  me_sram_2p_512x32 u_ref_full0 (
    .clk          (clk),
    .a_en         (full_rd_en[0]),
    .a_we         (1'b0),
    .a_addr       (full_rd_addr[0]),
    .a_wdata      (32'd0),
    .a_mask       (32'd0),
    .a_rdata      (full_rd_data[0]),
    .b_en         (full_wr_en[0]),
    .b_we         (1'b1),
    .b_addr       (full_wr_addr[0]),
    .b_wdata      (full_wr_data[0]),
    .b_mask       (full_wr_mask[0]),
    .b_rdata      (full_b_rdata[0]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[0]),
    .bist_a_we    (bist_a_we[0]),
    .bist_a_addr  (bist_a_addr[0]),
    .bist_a_wdata (bist_a_wdata[0][31:0]),
    .bist_b_en    (bist_b_en[0]),
    .bist_b_we    (bist_b_we[0]),
    .bist_b_addr  (bist_b_addr[0]),
    .bist_b_wdata (bist_b_wdata[0])
  );

  me_sram_2p_512x32 u_ref_full1 (
    .clk          (clk),
    .a_en         (full_rd_en[1]),
    .a_we         (1'b0),
    .a_addr       (full_rd_addr[1]),
    .a_wdata      (32'd0),
    .a_mask       (32'd0),
    .a_rdata      (full_rd_data[1]),
    .b_en         (full_wr_en[1]),
    .b_we         (1'b1),
    .b_addr       (full_wr_addr[1]),
    .b_wdata      (full_wr_data[1]),
    .b_mask       (full_wr_mask[1]),
    .b_rdata      (full_b_rdata[1]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[1]),
    .bist_a_we    (bist_a_we[1]),
    .bist_a_addr  (bist_a_addr[1]),
    .bist_a_wdata (bist_a_wdata[1][31:0]),
    .bist_b_en    (bist_b_en[1]),
    .bist_b_we    (bist_b_we[1]),
    .bist_b_addr  (bist_b_addr[1]),
    .bist_b_wdata (bist_b_wdata[1])
  );

  me_sram_2p_512x32 u_ref_full2 (
    .clk          (clk),
    .a_en         (full_rd_en[2]),
    .a_we         (1'b0),
    .a_addr       (full_rd_addr[2]),
    .a_wdata      (32'd0),
    .a_mask       (32'd0),
    .a_rdata      (full_rd_data[2]),
    .b_en         (full_wr_en[2]),
    .b_we         (1'b1),
    .b_addr       (full_wr_addr[2]),
    .b_wdata      (full_wr_data[2]),
    .b_mask       (full_wr_mask[2]),
    .b_rdata      (full_b_rdata[2]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[2]),
    .bist_a_we    (bist_a_we[2]),
    .bist_a_addr  (bist_a_addr[2]),
    .bist_a_wdata (bist_a_wdata[2][31:0]),
    .bist_b_en    (bist_b_en[2]),
    .bist_b_we    (bist_b_we[2]),
    .bist_b_addr  (bist_b_addr[2]),
    .bist_b_wdata (bist_b_wdata[2])
  );

  me_sram_2p_512x32 u_ref_full3 (
    .clk          (clk),
    .a_en         (full_rd_en[3]),
    .a_we         (1'b0),
    .a_addr       (full_rd_addr[3]),
    .a_wdata      (32'd0),
    .a_mask       (32'd0),
    .a_rdata      (full_rd_data[3]),
    .b_en         (full_wr_en[3]),
    .b_we         (1'b1),
    .b_addr       (full_wr_addr[3]),
    .b_wdata      (full_wr_data[3]),
    .b_mask       (full_wr_mask[3]),
    .b_rdata      (full_b_rdata[3]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[3]),
    .bist_a_we    (bist_a_we[3]),
    .bist_a_addr  (bist_a_addr[3]),
    .bist_a_wdata (bist_a_wdata[3][31:0]),
    .bist_b_en    (bist_b_en[3]),
    .bist_b_we    (bist_b_we[3]),
    .bist_b_addr  (bist_b_addr[3]),
    .bist_b_wdata (bist_b_wdata[3])
  );

  // half and quarter rings: port B is lent to the search while it claims it
  me_sram_2p_256x32 u_ref_half0 (
    .clk          (clk),
    .a_en         (half_rd_a_en[0]),
    .a_we         (1'b0),
    .a_addr       (half_rd_a_addr[0]),
    .a_wdata      (32'd0),
    .a_mask       (32'd0),
    .a_rdata      (half_rd_a_data[0]),
    .b_en         (claim_half ? half_rd_b_en[0] : half_wr_req[0]),
    .b_we         (~claim_half),
    .b_addr       (claim_half ? half_rd_b_addr[0] : half_wr_addr[0]),
    .b_wdata      (half_wr_data[0]),
    .b_mask       (half_wr_mask[0]),
    .b_rdata      (half_rd_b_data[0]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[4]),
    .bist_a_we    (bist_a_we[4]),
    .bist_a_addr  (bist_a_addr[4][7:0]),
    .bist_a_wdata (bist_a_wdata[4][31:0]),
    .bist_b_en    (bist_b_en[4]),
    .bist_b_we    (bist_b_we[4]),
    .bist_b_addr  (bist_b_addr[4][7:0]),
    .bist_b_wdata (bist_b_wdata[4])
  );

  me_sram_2p_256x32 u_ref_half1 (
    .clk          (clk),
    .a_en         (half_rd_a_en[1]),
    .a_we         (1'b0),
    .a_addr       (half_rd_a_addr[1]),
    .a_wdata      (32'd0),
    .a_mask       (32'd0),
    .a_rdata      (half_rd_a_data[1]),
    .b_en         (claim_half ? half_rd_b_en[1] : half_wr_req[1]),
    .b_we         (~claim_half),
    .b_addr       (claim_half ? half_rd_b_addr[1] : half_wr_addr[1]),
    .b_wdata      (half_wr_data[1]),
    .b_mask       (half_wr_mask[1]),
    .b_rdata      (half_rd_b_data[1]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[5]),
    .bist_a_we    (bist_a_we[5]),
    .bist_a_addr  (bist_a_addr[5][7:0]),
    .bist_a_wdata (bist_a_wdata[5][31:0]),
    .bist_b_en    (bist_b_en[5]),
    .bist_b_we    (bist_b_we[5]),
    .bist_b_addr  (bist_b_addr[5][7:0]),
    .bist_b_wdata (bist_b_wdata[5])
  );

  me_sram_2p_256x32 u_ref_quarter (
    .clk          (clk),
    .a_en         (quarter_rd_a_en),
    .a_we         (1'b0),
    .a_addr       (quarter_rd_a_addr),
    .a_wdata      (32'd0),
    .a_mask       (32'd0),
    .a_rdata      (quarter_rd_a_data),
    .b_en         (claim_quarter ? quarter_rd_b_en : quarter_wr_req),
    .b_we         (~claim_quarter),
    .b_addr       (claim_quarter ? quarter_rd_b_addr : quarter_wr_addr),
    .b_wdata      (quarter_wr_data),
    .b_mask       (quarter_wr_mask),
    .b_rdata      (quarter_rd_b_data),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[6]),
    .bist_a_we    (bist_a_we[6]),
    .bist_a_addr  (bist_a_addr[6][7:0]),
    .bist_a_wdata (bist_a_wdata[6][31:0]),
    .bist_b_en    (bist_b_en[6]),
    .bist_b_we    (bist_b_we[6]),
    .bist_b_addr  (bist_b_addr[6][7:0]),
    .bist_b_wdata (bist_b_wdata[6])
  );

  // tile buffers: the searched one belongs to the search, the other to the tile encoder
  logic [1:0]       tile_searched;
  logic [1:0]       tile_filled;
  logic [1:0][31:0] tile_a_rdata;
  logic [1:0][31:0] tile_b_rdata;

  assign tile_searched[0] = search_busy & ~block_buffer;
  assign tile_searched[1] = search_busy & block_buffer;
  assign tile_filled[0]   = tile_wr_en & ~tile_wr_buffer;
  assign tile_filled[1]   = tile_wr_en & tile_wr_buffer;

  me_sram_2p_256x32 u_tile0 (
    .clk          (clk),
    .a_en         (tile_searched[0] & tile_rd_a_en),
    .a_we         (1'b0),
    .a_addr       (tile_rd_a_addr),
    .a_wdata      (32'd0),
    .a_mask       (32'd0),
    .a_rdata      (tile_a_rdata[0]),
    .b_en         (tile_searched[0] ? tile_rd_b_en : tile_filled[0]),
    .b_we         (~tile_searched[0]),
    .b_addr       (tile_searched[0] ? tile_rd_b_addr : tile_wr_addr),
    .b_wdata      (tile_wr_data),
    .b_mask       (tile_wr_mask),
    .b_rdata      (tile_b_rdata[0]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[7]),
    .bist_a_we    (bist_a_we[7]),
    .bist_a_addr  (bist_a_addr[7][7:0]),
    .bist_a_wdata (bist_a_wdata[7][31:0]),
    .bist_b_en    (bist_b_en[7]),
    .bist_b_we    (bist_b_we[7]),
    .bist_b_addr  (bist_b_addr[7][7:0]),
    .bist_b_wdata (bist_b_wdata[7])
  );

  me_sram_2p_256x32 u_tile1 (
    .clk          (clk),
    .a_en         (tile_searched[1] & tile_rd_a_en),
    .a_we         (1'b0),
    .a_addr       (tile_rd_a_addr),
    .a_wdata      (32'd0),
    .a_mask       (32'd0),
    .a_rdata      (tile_a_rdata[1]),
    .b_en         (tile_searched[1] ? tile_rd_b_en : tile_filled[1]),
    .b_we         (~tile_searched[1]),
    .b_addr       (tile_searched[1] ? tile_rd_b_addr : tile_wr_addr),
    .b_wdata      (tile_wr_data),
    .b_mask       (tile_wr_mask),
    .b_rdata      (tile_b_rdata[1]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[8]),
    .bist_a_we    (bist_a_we[8]),
    .bist_a_addr  (bist_a_addr[8][7:0]),
    .bist_a_wdata (bist_a_wdata[8][31:0]),
    .bist_b_en    (bist_b_en[8]),
    .bist_b_we    (bist_b_we[8]),
    .bist_b_addr  (bist_b_addr[8][7:0]),
    .bist_b_wdata (bist_b_wdata[8])
  );

  assign tile_rd_a_data = block_buffer ? tile_a_rdata[1] : tile_a_rdata[0];
  assign tile_rd_b_data = block_buffer ? tile_b_rdata[1] : tile_b_rdata[0];

  // previous vector field
  me_sram_1p_512x64 u_mv0 (
    .clk          (clk),
    .en           (mv_en[0]),
    .we           (mv_we[0]),
    .addr         (mv_addr[0]),
    .wdata        (mv_wdata[0]),
    .mask         (mv_mask[0]),
    .rdata        (mv_rdata[0]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[9]),
    .bist_a_we    (bist_a_we[9]),
    .bist_a_addr  (bist_a_addr[9]),
    .bist_a_wdata (bist_a_wdata[9])
  );

  me_sram_1p_512x64 u_mv1 (
    .clk          (clk),
    .en           (mv_en[1]),
    .we           (mv_we[1]),
    .addr         (mv_addr[1]),
    .wdata        (mv_wdata[1]),
    .mask         (mv_mask[1]),
    .rdata        (mv_rdata[1]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[10]),
    .bist_a_we    (bist_a_we[10]),
    .bist_a_addr  (bist_a_addr[10]),
    .bist_a_wdata (bist_a_wdata[10])
  );

  me_sram_1p_512x64 u_mv2 (
    .clk          (clk),
    .en           (mv_en[2]),
    .we           (mv_we[2]),
    .addr         (mv_addr[2]),
    .wdata        (mv_wdata[2]),
    .mask         (mv_mask[2]),
    .rdata        (mv_rdata[2]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[11]),
    .bist_a_we    (bist_a_we[11]),
    .bist_a_addr  (bist_a_addr[11]),
    .bist_a_wdata (bist_a_wdata[11])
  );

  me_sram_1p_512x64 u_mv3 (
    .clk          (clk),
    .en           (mv_en[3]),
    .we           (mv_we[3]),
    .addr         (mv_addr[3]),
    .wdata        (mv_wdata[3]),
    .mask         (mv_mask[3]),
    .rdata        (mv_rdata[3]),
    .bist_en      (bist_enable),
    .bist_a_en    (bist_a_en[12]),
    .bist_a_we    (bist_a_we[12]),
    .bist_a_addr  (bist_a_addr[12]),
    .bist_a_wdata (bist_a_wdata[12])
  );

  // bist read-back
  assign bist_a_rdata[0]  = {32'd0, full_rd_data[0]};
  assign bist_a_rdata[1]  = {32'd0, full_rd_data[1]};
  assign bist_a_rdata[2]  = {32'd0, full_rd_data[2]};
  assign bist_a_rdata[3]  = {32'd0, full_rd_data[3]};
  assign bist_a_rdata[4]  = {32'd0, half_rd_a_data[0]};
  assign bist_a_rdata[5]  = {32'd0, half_rd_a_data[1]};
  assign bist_a_rdata[6]  = {32'd0, quarter_rd_a_data};
  assign bist_a_rdata[7]  = {32'd0, tile_a_rdata[0]};
  assign bist_a_rdata[8]  = {32'd0, tile_a_rdata[1]};
  assign bist_a_rdata[9]  = mv_rdata[0];
  assign bist_a_rdata[10] = mv_rdata[1];
  assign bist_a_rdata[11] = mv_rdata[2];
  assign bist_a_rdata[12] = mv_rdata[3];
  assign bist_b_rdata[0]  = full_b_rdata[0];
  assign bist_b_rdata[1]  = full_b_rdata[1];
  assign bist_b_rdata[2]  = full_b_rdata[2];
  assign bist_b_rdata[3]  = full_b_rdata[3];
  assign bist_b_rdata[4]  = half_rd_b_data[0];
  assign bist_b_rdata[5]  = half_rd_b_data[1];
  assign bist_b_rdata[6]  = quarter_rd_b_data;
  assign bist_b_rdata[7]  = tile_b_rdata[0];
  assign bist_b_rdata[8]  = tile_b_rdata[1];

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
