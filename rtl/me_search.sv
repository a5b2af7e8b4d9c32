module me_search #(
  parameter int LANES = 72
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             block_start,
  input  logic [6:0]       block_x,
  input  logic [6:0]       block_y,
  input  logic [6:0]       frame_wide,
  input  logic [6:0]       frame_high,
  input  logic             block_buffer,
  input  logic [6:0]       row_base_full,
  input  logic [5:0]       row_base_half,
  input  logic [4:0]       row_base_quarter,
  input  logic             first_block,
  input  logic             last_block,
  input  logic             drop_temporal,
  input  logic             classifier_restart,
  input  logic [15:0]      luma_sum,
  input  logic [7:0]       flash_cost,
  input  logic [7:0]       flash_luma,
  input  logic             tile_last_pushed,
  input  logic             tile_last_of_frame,

  output logic             search_done,
  output logic [1:0]       vectors_owed,
  output logic             frame_strobe,
  output logic             frame_flash,
  output logic             claim_half,
  output logic             claim_quarter,
  output logic             busy,

  output logic [3:0]       full_rd_en,
  output logic [3:0][8:0]  full_rd_addr,
  input  logic [3:0][31:0] full_rd_data,
  output logic [1:0]       half_rd_a_en,
  output logic [1:0][7:0]  half_rd_a_addr,
  input  logic [1:0][31:0] half_rd_a_data,
  output logic [1:0]       half_rd_b_en,
  output logic [1:0][7:0]  half_rd_b_addr,
  input  logic [1:0][31:0] half_rd_b_data,
  output logic             quarter_rd_a_en,
  output logic [7:0]       quarter_rd_a_addr,
  input  logic [31:0]      quarter_rd_a_data,
  output logic             quarter_rd_b_en,
  output logic [7:0]       quarter_rd_b_addr,
  input  logic [31:0]      quarter_rd_b_data,
  output logic             tile_rd_a_en,
  output logic [7:0]       tile_rd_a_addr,
  input  logic [31:0]      tile_rd_a_data,
  output logic             tile_rd_b_en,
  output logic [7:0]       tile_rd_b_addr,
  input  logic [31:0]      tile_rd_b_data,
  output logic [3:0]       mv_en,
  output logic [3:0]       mv_we,
  output logic [3:0][8:0]  mv_addr,
  output logic [3:0][63:0] mv_wdata,
  output logic [3:0][63:0] mv_mask,
  input  logic [3:0][63:0] mv_rdata,

  output logic             mv_valid,
  output logic [31:0]      mv_data,
  input  logic             mv_ready,
  output logic             stat_frame_done,
  output logic             stat_flash,
  output logic             stat_ref_hold
);

  localparam int ROWS = LANES / 18;

  logic [1:0]                  pass;
  logic [1:0]                  pass_next;
  logic                        vector_read;
  logic                        fill;
  logic [3:0]                  path_soon;
  logic [3:0][4:0]             path_soon_word;
  logic                        tile_a_valid;
  logic [1:0]                  tile_a_word;
  logic                        tile_b_valid;
  logic [1:0]                  tile_b_word;
  logic                        advance_next;
  logic                        load;
  logic                        shift;
  logic                        step_next;
  logic [1:0]                  step_code_next;
  logic [3:0]                  group_enable;
  logic [3:0]                  group_first;
  logic                        form_next;
  logic                        form_first;
  logic                        form_last;
  logic [1:0]                  coarse_row;
  logic [3:0]                  coarse_dy;
  logic [ROWS-1:0][17:0][15:0] load_codes;
  logic [ROWS-1:0][5:0][15:0]  row_bus;
  logic [ROWS-1:0][12:0][10:0]          coarse_cost;
  logic [ROWS-1:0][2:0][1:0][2:0][10:0] half_cost;
  logic [ROWS-1:0][3:0][2:0][10:0]      fine_cost;
  logic [5:0]                  winner_dx;
  logic [5:0]                  winner_dy;
  logic [12:0]                 winner_cost;
  logic                        winner_valid;
  logic [1:0]                  winner_pass;
  logic signed [3:0]           quarter_x_low;
  logic signed [3:0]           quarter_x_high;
  logic signed [3:0]           quarter_y_low;
  logic signed [3:0]           quarter_y_high;
  logic [2:0][5:0]             half_x;
  logic [2:0][5:0]             half_y;
  logic [2:0][5:0]             half_slot;
  logic [5:0]                  fine_x;
  logic [5:0]                  fine_y;
  logic [6:0]                  fine_slot;
  logic [2:0]                  half_odd;
  logic                        temporal_valid;
  logic [15:0]                 temporal;
  logic                        flash_mark;

  me_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .block_start       (block_start),
    .block_x           (block_x),
    .row_base_quarter  (row_base_quarter),
    .half_y            (half_y),
    .half_slot         (half_slot),
    .fine_y            (fine_y),
    .fine_slot         (fine_slot),
    .winner_valid      (winner_valid),
    .winner_pass       (winner_pass),
    .busy              (busy),
    .search_done       (search_done),
    .claim_half        (claim_half),
    .claim_quarter     (claim_quarter),
    .pass              (pass),
    .pass_next         (pass_next),
    .vector_read       (vector_read),
    .fill              (fill),
    .quarter_rd_a_en   (quarter_rd_a_en),
    .quarter_rd_a_addr (quarter_rd_a_addr),
    .quarter_rd_b_en   (quarter_rd_b_en),
    .quarter_rd_b_addr (quarter_rd_b_addr),
    .half_rd_a_en      (half_rd_a_en),
    .half_rd_a_addr    (half_rd_a_addr),
    .half_rd_b_en      (half_rd_b_en),
    .half_rd_b_addr    (half_rd_b_addr),
    .full_rd_en        (full_rd_en),
    .full_rd_addr      (full_rd_addr),
    .tile_rd_a_en      (tile_rd_a_en),
    .tile_rd_a_addr    (tile_rd_a_addr),
    .tile_rd_b_en      (tile_rd_b_en),
    .tile_rd_b_addr    (tile_rd_b_addr),
    .path_soon         (path_soon),
    .path_soon_word    (path_soon_word),
    .tile_a_valid      (tile_a_valid),
    .tile_a_word       (tile_a_word),
    .tile_b_valid      (tile_b_valid),
    .tile_b_word       (tile_b_word),
    .advance_next      (advance_next),
    .load              (load),
    .shift             (shift),
    .step_next         (step_next),
    .step_code_next    (step_code_next),
    .group_enable      (group_enable),
    .group_first       (group_first),
    .form_next         (form_next),
    .form_first        (form_first),
    .form_last         (form_last),
    .coarse_row        (coarse_row),
    .coarse_dy         (coarse_dy)
  );

  assign half_odd = {half_slot[2][0], half_slot[1][0], half_slot[0][0]};

  me_window #(
    .ROWS (ROWS)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_next      (pass_next),
    .quarter_a_data (quarter_rd_a_data),
    .quarter_b_data (quarter_rd_b_data),
    .half_a_data    (half_rd_a_data),
    .half_b_data    (half_rd_b_data),
    .full_data      (full_rd_data),
    .path_soon      (path_soon),
    .path_soon_word (path_soon_word),
    .tile_a_data    (tile_rd_a_data),
    .tile_b_data    (tile_rd_b_data),
    .tile_a_valid   (tile_a_valid),
    .tile_b_valid   (tile_b_valid),
    .tile_a_word    (tile_a_word),
    .tile_b_word    (tile_b_word),
    .advance_next   (advance_next),
    .half_odd       (half_odd),
    .fine_odd       (fine_slot[0]),
    .load_codes     (load_codes),
    .step_next      (step_next),
    .step_code_next (step_code_next),
    .row_bus        (row_bus)
  );

  for (genvar row = 0; row < ROWS; row++) begin : lane_rows
    me_lane_row #(
      .ROW (row)
    ) u_lane_row (
      .clk          (clk),
      .rst_n        (rst_n),
      .pass         (pass),
      .load         (load),
      .shift        (shift),
      .load_codes   (load_codes[row]),
      .row_bus      (row_bus[row]),
      .group_enable (group_enable),
      .group_first  (group_first),
      .coarse_cost  (coarse_cost[row]),
      .half_cost    (half_cost[row]),
      .fine_cost    (fine_cost[row])
    );
  end

  me_select u_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_next      (pass_next),
    .form_next      (form_next),
    .form_first     (form_first),
    .form_last      (form_last),
    .coarse_row     (coarse_row),
    .coarse_dy      (coarse_dy),
    .coarse_cost    (coarse_cost[3:0]),
    .half_cost      (half_cost[2:0]),
    .fine_cost      (fine_cost[2:0]),
    .quarter_x_low  (quarter_x_low),
    .quarter_x_high (quarter_x_high),
    .quarter_y_low  (quarter_y_low),
    .quarter_y_high (quarter_y_high),
    .half_x         (half_x),
    .half_y         (half_y),
    .fine_x         (fine_x),
    .fine_y         (fine_y),
    .result_dx      (winner_dx),
    .result_dy      (winner_dy),
    .result_cost    (winner_cost),
    .done           (winner_valid),
    .done_pass      (winner_pass)
  );

  me_candidates u_candidates (
    .clk            (clk),
    .rst_n          (rst_n),
    .block_x        (block_x),
    .block_y        (block_y),
    .frame_wide     (frame_wide),
    .frame_high     (frame_high),
    .row_base_full  (row_base_full),
    .row_base_half  (row_base_half),
    .drop_temporal  (drop_temporal),
    .temporal_valid (temporal_valid),
    .temporal       (temporal),
    .winner_valid   (winner_valid),
    .winner_pass    (winner_pass),
    .winner_dx      (winner_dx),
    .winner_dy      (winner_dy),
    .final_valid    (fill),
    .final_dx       (winner_dx),
    .final_dy       (winner_dy),
    .quarter_x_low  (quarter_x_low),
    .quarter_x_high (quarter_x_high),
    .quarter_y_low  (quarter_y_low),
    .quarter_y_high (quarter_y_high),
    .half_x         (half_x),
    .half_y         (half_y),
    .half_slot      (half_slot),
    .fine_x         (fine_x),
    .fine_y         (fine_y),
    .fine_slot      (fine_slot)
  );

  me_vector_field u_vector_field (
    .clk            (clk),
    .rst_n          (rst_n),
    .block_x        (block_x),
    .block_y        (block_y),
    .frame_wide     (frame_wide),
    .read           (vector_read),
    .temporal_valid (temporal_valid),
    .temporal       (temporal),
    .write          (fill),
    .write_dx       (winner_dx),
    .write_dy       (winner_dy),
    .mv_en          (mv_en),
    .mv_we          (mv_we),
    .mv_addr        (mv_addr),
    .mv_wdata       (mv_wdata),
    .mv_mask        (mv_mask),
    .mv_rdata       (mv_rdata)
  );

  me_output u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .tile_last_pushed (tile_last_pushed),
    .fill             (fill),
    .fill_dx          (winner_dx),
    .fill_dy          (winner_dy),
    .fill_cost        (winner_cost),
    .fill_frame_end   (last_block),
    .flash_mark       (flash_mark),
    .mv_valid         (mv_valid),
    .mv_data          (mv_data),
    .mv_ready         (mv_ready),
    .vectors_owed     (vectors_owed)
  );

  me_flash u_flash (
    .clk                (clk),
    .rst_n              (rst_n),
    .block_done         (fill),
    .block_cost         (winner_cost),
    .luma_sum           (luma_sum),
    .flash_cost         (flash_cost),
    .flash_luma         (flash_luma),
    .first_block        (first_block),
    .last_block         (last_block),
    .classifier_restart (classifier_restart),
    .tile_last_pushed   (tile_last_pushed),
    .tile_last_of_frame (tile_last_of_frame),
    .flash_mark         (flash_mark),
    .stat_frame_done    (stat_frame_done),
    .stat_flash         (stat_flash),
    .stat_ref_hold      (stat_ref_hold)
  );

  assign frame_strobe = stat_frame_done;
  assign frame_flash  = stat_flash;

endmodule
