module me_scheduler (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  block_start,
  input  logic [6:0]            block_x,
  input  logic [4:0]            row_base_quarter,
  input  logic [2:0][5:0]       half_y,
  input  logic [2:0][5:0]       half_slot,
  input  logic [5:0]            fine_y,
  input  logic [6:0]            fine_slot,
  input  logic                  winner_valid,
  input  logic [1:0]            winner_pass,

  output logic                  busy,
  output logic                  search_done,
  output logic                  claim_half,
  output logic                  claim_quarter,
  output logic [1:0]            pass,
  output logic [1:0]            pass_next,
  output logic                  vector_read,
  output logic                  fill,

  output logic                  quarter_rd_a_en,
  output logic [7:0]            quarter_rd_a_addr,
  output logic                  quarter_rd_b_en,
  output logic [7:0]            quarter_rd_b_addr,
  output logic [1:0]            half_rd_a_en,
  output logic [1:0][7:0]       half_rd_a_addr,
  output logic [1:0]            half_rd_b_en,
  output logic [1:0][7:0]       half_rd_b_addr,
  output logic [3:0]            full_rd_en,
  output logic [3:0][8:0]       full_rd_addr,
  output logic                  tile_rd_a_en,
  output logic [7:0]            tile_rd_a_addr,
  output logic                  tile_rd_b_en,
  output logic [7:0]            tile_rd_b_addr,

  output logic [3:0]            path_soon,
  output logic [3:0][4:0]       path_soon_word,
  output logic                  tile_a_valid,
  output logic [1:0]            tile_a_word,
  output logic                  tile_b_valid,
  output logic [1:0]            tile_b_word,
  output logic                  advance_next,

  output logic                  load,
  output logic                  shift,
  output logic                  step_next,
  output logic [1:0]            step_code_next,
  output logic [3:0]            group_enable,
  output logic [3:0]            group_first,

  output logic                  form_next,
  output logic                  form_first,
  output logic                  form_last,
  output logic [1:0]            coarse_row,
  output logic [3:0]            coarse_dy
);

  localparam logic [1:0] PASS_COARSE = 2'd0;
  localparam logic [1:0] PASS_HALF   = 2'd1;
  localparam logic [1:0] PASS_FINE   = 2'd2;

  // a plan entry is {valid, column pair, word of the row}
  typedef logic [8:0]  half_entry_t;
  typedef logic [10:0] fine_entry_t;

  // words of one candidate's half row by pair parity and rank; four at most in either macro
  function automatic logic [1:0][3:0][8:0] half_plan(input logic [5:0] slot);
    logic [1:0][3:0][8:0] plan;
    logic [1:0][2:0]      count;
    logic [4:0]           pair;
    plan  = '0;
    count = '0;
    for (int word = 0; word < 6; word++) begin
      pair = slot[5:1] + 5'(word);
      if (pair >= 5'd21) begin
        pair = pair - 5'd21;
      end
      plan[pair[0]][count[pair[0]][1:0]] = {1'b1, pair, 3'(word)};
      count[pair[0]] = count[pair[0]] + 3'd1;
    end
    return plan;
  endfunction

  // words of the full row by pair modulo 4 and rank; three at most in any macro
  function automatic logic [3:0][2:0][10:0] fine_plan(input logic [6:0] slot);
    logic [3:0][2:0][10:0] plan;
    logic [3:0][1:0]       count;
    logic [5:0]            pair;
    plan  = '0;
    count = '0;
    for (int word = 0; word < 10; word++) begin
      pair = slot[6:1] + 6'(word);
      if (pair >= 6'd42) begin
        pair = pair - 6'd42;
      end
      plan[pair[1:0]][count[pair[1:0]]] = {1'b1, pair, 4'(word)};
      count[pair[1:0]] = count[pair[1:0]] + 2'd1;
    end
    return plan;
  endfunction

  // bx mod 5 from the bit weights 1, 2, 4, 3, 1, 2, 4
  function automatic logic [2:0] remainder5(input logic [6:0] column);
    logic [4:0] sum;
    sum = 5'(column[0]) + (column[1] ? 5'd2 : 5'd0) + (column[2] ? 5'd4 : 5'd0) + (column[3] ? 5'd3 : 5'd0)
        + 5'(column[4]) + (column[5] ? 5'd2 : 5'd0) + (column[6] ? 5'd4 : 5'd0);
    if (sum >= 5'd15) begin
      sum = sum - 5'd15;
    end else if (sum >= 5'd10) begin
      sum = sum - 5'd10;
    end else if (sum >= 5'd5) begin
      sum = sum - 5'd5;
    end
    return sum[2:0];
  endfunction

  logic [2:0][1:0][3:0][8:0] half_plans;
  logic [3:0][2:0][10:0]     fine_plans;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_plans <= '0;
      fine_plans <= '0;
    end else begin
      for (int candidate = 0; candidate < 3; candidate++) begin
        half_plans[candidate] <= half_plan(half_slot[candidate]);
      end
      fine_plans <= fine_plan(fine_slot);
    end
  end

  // pass events
  logic       form;
  logic       group_done;
  logic       group_done_first;
  logic       group_done_last;
  logic [1:0] group_done_row;
  logic [3:0] group_done_dy;
  logic       half_begin;
  logic       half_start;
  logic       fine_begin;
  logic       fine_start;
  logic [1:0] fine_delay;

  assign fill = winner_valid && winner_pass == PASS_FINE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      pass        <= PASS_COARSE;
      vector_read <= 1'b0;
      fine_delay  <= '0;
    end else begin
      vector_read <= block_start;
      fine_delay  <= {fine_delay[0], winner_valid && winner_pass == PASS_HALF};
      if (block_start) begin
        busy <= 1'b1;
      end else if (search_done) begin
        busy <= 1'b0;
      end
      pass <= pass_next;
    end
  end

  always_comb begin
    pass_next = pass;
    if (block_start) begin
      pass_next = PASS_COARSE;
    end else if (half_start) begin
      pass_next = PASS_HALF;
    end else if (fine_start) begin
      pass_next = PASS_FINE;
    end
  end

  // pass starts; the half pass's C0 reads fall just after the C0 plan is ready, and the read
  // sequences begin a cycle early because they run a cycle ahead
  assign half_begin = group_done && group_done_last && pass == PASS_COARSE;
  assign half_start = form && form_last && pass == PASS_COARSE;
  assign fine_begin = fine_delay[0];
  assign fine_start = fine_delay[1];

  // coarse reads: 12 quarter rows of 8 words on ports A and B, 4 cycles a row
  logic       coarse_active;
  logic [3:0] coarse_read_row;
  logic [1:0] coarse_cycle;
  logic [3:0] coarse_pair;
  logic [3:0] coarse_first_pair;
  logic       coarse_run_active;
  logic [3:0] coarse_run_row;
  logic [1:0] coarse_run_cycle;
  logic [3:0] coarse_run_pair;
  logic       coarse_next_active;
  logic [1:0] coarse_next_cycle;
  logic [3:0] coarse_start_pair;
  logic [5:0] coarse_start_sum;
  logic [5:0] coarse_start_slot;

  function automatic logic [3:0] pair_after(input logic [3:0] pair);
    return pair == 4'd9 ? 4'd0 : pair + 4'd1;
  endfunction

  // the coarse window starts at column 4*bx - 6; the quarter ring base is a multiple of 4, so the slot is even
  assign coarse_start_sum  = 6'(row_base_quarter) + {1'b0, remainder5(block_x), 2'b00} + 6'd14;
  assign coarse_start_slot = coarse_start_sum >= 6'd40 ? coarse_start_sum - 6'd40 : coarse_start_sum >= 6'd20 ? coarse_start_sum - 6'd20 : coarse_start_sum;
  assign coarse_start_pair = coarse_start_slot[4:1];

  // the sequence without a block start; block_start, whose start pair comes late from block_x,
  // is selected last, so that the row product of the addresses stays off its path
  always_comb begin
    coarse_run_active = coarse_active;
    coarse_run_row    = coarse_read_row;
    coarse_run_cycle  = coarse_cycle;
    coarse_run_pair   = coarse_pair;
    if (coarse_active) begin
      if (coarse_cycle == 2'd3) begin
        coarse_run_active = coarse_read_row != 4'd11;
        coarse_run_row    = coarse_read_row + 4'd1;
        coarse_run_cycle  = 2'd0;
        coarse_run_pair   = coarse_first_pair;
      end else begin
        coarse_run_cycle = coarse_cycle + 2'd1;
        coarse_run_pair  = coarse_pair >= 4'd8 ? coarse_pair - 4'd8 : coarse_pair + 4'd2;
      end
    end
  end

  assign coarse_next_active = block_start || coarse_run_active;
  assign coarse_next_cycle  = block_start ? 2'd0 : coarse_run_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_active       <= 1'b0;
      coarse_read_row     <= '0;
      coarse_cycle        <= '0;
      coarse_pair         <= '0;
      coarse_first_pair   <= '0;
      quarter_rd_a_en     <= 1'b0;
      quarter_rd_a_addr   <= '0;
      quarter_rd_b_en     <= 1'b0;
      quarter_rd_b_addr   <= '0;
      claim_quarter       <= 1'b0;
    end else begin
      coarse_active     <= coarse_next_active;
      coarse_read_row   <= block_start ? 4'd0 : coarse_run_row;
      coarse_cycle      <= coarse_next_cycle;
      coarse_pair       <= block_start ? coarse_start_pair : coarse_run_pair;
      coarse_first_pair <= block_start ? coarse_start_pair : coarse_first_pair;
      quarter_rd_a_en   <= coarse_next_active;
      quarter_rd_a_addr <= block_start ? 8'(coarse_start_pair) : 8'(coarse_run_row) * 8'd10 + 8'(coarse_run_pair);
      quarter_rd_b_en   <= coarse_next_active;
      quarter_rd_b_addr <= block_start ? 8'(pair_after(coarse_start_pair)) : 8'(coarse_run_row) * 8'd10 + 8'(pair_after(coarse_run_pair));
      claim_quarter     <= coarse_next_active;
    end
  end

  // half reads: 10 rows a candidate, 6 cycles a row; C1, C2 and then C0 get two cycles each,
  // so the coarse winner is needed only four cycles after the pass starts
  logic              half_next_active;
  logic [3:0]        half_next_row;
  logic [2:0]        half_next_cycle;
  logic              half_step_active;
  logic [3:0]        half_step_row;
  logic [2:0]        half_step_cycle;
  logic [1:0]        half_candidate;
  logic [4:0]        half_ring_row;
  logic [1:0][1:0]   half_read_enable;
  logic [1:0][1:0][7:0] half_read_address;
  logic [1:0][1:0][4:0] half_read_word;

  // one cycle ahead of the reads, so addresses come from registered state
  always_comb begin
    half_step_active = half_next_active;
    half_step_row    = half_next_row;
    half_step_cycle  = half_next_cycle;
    if (half_begin) begin
      half_step_active = 1'b1;
      half_step_row    = '0;
      half_step_cycle  = '0;
    end else if (half_next_active) begin
      if (half_next_cycle == 3'd5) begin
        half_step_active = half_next_row != 4'd9;
        half_step_row    = half_next_row + 4'd1;
        half_step_cycle  = 3'd0;
      end else begin
        half_step_cycle = half_next_cycle + 3'd1;
      end
    end
  end

  assign half_candidate = half_next_cycle < 3'd2 ? 2'd1 : half_next_cycle < 3'd4 ? 2'd2 : 2'd0;
  assign half_ring_row  = 5'(6'd7 + half_y[half_candidate] + 6'(half_next_row));

  // macro m holds the pairs of parity m xor row parity; port p reads rank 2*(cycle%2) + p
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      for (int port = 0; port < 2; port++) begin
        half_entry_t entry;
        entry = half_plans[half_candidate][macro ^ int'(half_ring_row[0])][2 * int'(half_next_cycle[0]) + port];
        half_read_enable[macro][port]  = half_next_active && entry[8];
        half_read_address[macro][port] = entry[7:3] == 5'd20 ? 8'd240 + 8'(half_ring_row >> 1) : 8'(half_ring_row) * 8'd10 + 8'(entry[7:4]);
        half_read_word[macro][port]    = 5'(6 * int'(half_candidate)) + 5'(entry[2:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_next_active <= 1'b0;
      half_next_row    <= '0;
      half_next_cycle  <= '0;
      half_rd_a_en     <= '0;
      half_rd_a_addr   <= '0;
      half_rd_b_en     <= '0;
      half_rd_b_addr   <= '0;
      claim_half       <= 1'b0;
    end else begin
      half_next_active <= half_step_active;
      half_next_row    <= half_step_row;
      half_next_cycle  <= half_step_cycle;
      claim_half       <= half_read_enable[0][1] | half_read_enable[1][1];
      for (int macro = 0; macro < 2; macro++) begin
        half_rd_a_en[macro]   <= half_read_enable[macro][0];
        half_rd_a_addr[macro] <= half_read_address[macro][0];
        half_rd_b_en[macro]   <= half_read_enable[macro][1];
        half_rd_b_addr[macro] <= half_read_address[macro][1];
      end
    end
  end

  // fine reads: 18 rows, 4 cycles a row, one word a cycle from each full macro on port A;
  // search_done follows the last ring read, while the select and hand-off go on
  logic            fine_active;
  logic [4:0]      fine_read_row;
  logic [1:0]      fine_cycle;
  logic            fine_next_active;
  logic [4:0]      fine_next_row;
  logic [1:0]      fine_next_cycle;
  logic            fine_step_active;
  logic [4:0]      fine_step_row;
  logic [1:0]      fine_step_cycle;
  logic [5:0]      fine_ring_row;
  logic [3:0]      fine_read_enable;
  logic [3:0][8:0] fine_read_address;
  logic [3:0][4:0] fine_read_word;

  always_comb begin
    fine_step_active = fine_next_active;
    fine_step_row    = fine_next_row;
    fine_step_cycle  = fine_next_cycle;
    if (fine_begin) begin
      fine_step_active = 1'b1;
      fine_step_row    = '0;
      fine_step_cycle  = '0;
    end else if (fine_next_active) begin
      if (fine_next_cycle == 2'd3) begin
        fine_step_active = fine_next_row != 5'd17;
        fine_step_row    = fine_next_row + 5'd1;
        fine_step_cycle  = 2'd0;
      end else begin
        fine_step_cycle = fine_next_cycle + 2'd1;
      end
    end
  end

  assign fine_ring_row = 6'd15 + fine_y + 6'(fine_next_row);

  // macro m holds the pairs p with (p + row) mod 4 = m
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      fine_entry_t entry;
      entry = fine_plans[2'(macro) - fine_ring_row[1:0]][fine_next_cycle == 2'd3 ? 2'd0 : fine_next_cycle];
      fine_read_enable[macro]  = fine_next_active && fine_next_cycle != 2'd3 && entry[10];
      fine_read_address[macro] = entry[9:4] >= 6'd40 ? 9'd480 + 9'(entry[4]) * 9'd12 + 9'(fine_ring_row >> 2) : 9'(fine_ring_row) * 9'd10 + 9'(entry[9:6]);
      fine_read_word[macro]    = 5'(entry[3:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_next_active <= 1'b0;
      fine_next_row    <= '0;
      fine_next_cycle  <= '0;
      fine_active   <= 1'b0;
      fine_read_row <= '0;
      fine_cycle    <= '0;
      full_rd_en    <= '0;
      full_rd_addr  <= '0;
      search_done   <= 1'b0;
    end else begin
      fine_next_active <= fine_step_active;
      fine_next_row    <= fine_step_row;
      fine_next_cycle  <= fine_step_cycle;
      fine_active   <= fine_next_active;
      fine_read_row <= fine_next_row;
      fine_cycle    <= fine_next_cycle;
      full_rd_en    <= fine_read_enable;
      full_rd_addr  <= fine_read_address;
      search_done   <= fine_active && fine_read_row == 5'd17 && fine_cycle == 2'd3;
    end
  end

  // current rows: quarter block, half rows, full rows one iteration ahead
  logic       quarter_tile_active;
  logic [1:0] quarter_tile_index;
  logic       quarter_tile_next_active;
  logic [1:0] quarter_tile_next_index;
  logic [1:0] quarter_tile_row;
  logic       fine_tile_active;
  logic [3:0] fine_tile_row;
  logic [1:0] fine_tile_cycle;
  logic       fine_tile_next_active;
  logic [3:0] fine_tile_next_row;
  logic [1:0] fine_tile_next_cycle;

  assign quarter_tile_next_active = block_start || (quarter_tile_active && quarter_tile_index != 2'd3);
  assign quarter_tile_next_index  = block_start ? 2'd0 : quarter_tile_index + 2'd1;

  // quarter rows in the order 2, 3, 0, 1; the window advances after each of the first three, so lane
  // row k starts with quarter row -k mod 4
  assign quarter_tile_row = quarter_tile_next_index + 2'd2;

  always_comb begin
    fine_tile_next_active = fine_tile_active;
    fine_tile_next_row    = fine_tile_row;
    fine_tile_next_cycle  = fine_tile_cycle + 2'd1;
    if (winner_valid && winner_pass == PASS_HALF) begin
      fine_tile_next_active = 1'b1;
      fine_tile_next_row    = '0;
      fine_tile_next_cycle  = '0;
    end else if (fine_tile_active && fine_tile_cycle == 2'd3) begin
      fine_tile_next_active = fine_tile_row != 4'd15;
      fine_tile_next_row    = fine_tile_row + 4'd1;
    end
  end

  logic       tile_next_a;
  logic       tile_next_b;
  logic [7:0] tile_next_a_address;
  logic [7:0] tile_next_b_address;
  logic [1:0] tile_next_word;
  logic       tile_next_advance;

  always_comb begin
    tile_next_a         = 1'b0;
    tile_next_b         = 1'b0;
    tile_next_a_address = '0;
    tile_next_b_address = '0;
    tile_next_word      = '0;
    tile_next_advance   = 1'b0;
    if (quarter_tile_next_active) begin
      tile_next_a         = 1'b1;
      tile_next_b         = 1'b1;
      tile_next_a_address = {5'b10100, quarter_tile_row, 1'b0};
      tile_next_b_address = {5'b10100, quarter_tile_row, 1'b1};
      tile_next_advance   = quarter_tile_next_index != 2'd3;
    end else if (half_next_active && half_next_row <= 4'd7 && half_next_cycle < 3'd2) begin
      tile_next_a         = 1'b1;
      tile_next_b         = 1'b1;
      tile_next_a_address = {3'b100, half_next_row[2:0], half_next_cycle[0], 1'b0};
      tile_next_b_address = {3'b100, half_next_row[2:0], half_next_cycle[0], 1'b1};
      tile_next_word      = {1'b0, half_next_cycle[0]};
    end else if (fine_tile_next_active) begin
      tile_next_a         = 1'b1;
      tile_next_b         = 1'b1;
      tile_next_a_address = {1'b0, fine_tile_next_row, fine_tile_next_cycle, 1'b0};
      tile_next_b_address = {1'b0, fine_tile_next_row, fine_tile_next_cycle, 1'b1};
      tile_next_word      = fine_tile_next_cycle;
    end
  end

  logic [1:0] tile_issue_word;
  logic       tile_issue_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_tile_active <= 1'b0;
      quarter_tile_index  <= '0;
      fine_tile_active    <= 1'b0;
      fine_tile_row       <= '0;
      fine_tile_cycle     <= '0;
      tile_rd_a_en        <= 1'b0;
      tile_rd_a_addr      <= '0;
      tile_rd_b_en        <= 1'b0;
      tile_rd_b_addr      <= '0;
      tile_issue_word     <= '0;
      tile_issue_advance  <= 1'b0;
    end else begin
      quarter_tile_active <= quarter_tile_next_active;
      quarter_tile_index  <= quarter_tile_next_index;
      fine_tile_active    <= fine_tile_next_active;
      fine_tile_row       <= fine_tile_next_row;
      fine_tile_cycle     <= fine_tile_next_cycle;
      tile_rd_a_en        <= tile_next_a;
      tile_rd_a_addr      <= tile_next_a_address;
      tile_rd_b_en        <= tile_next_b;
      tile_rd_b_addr      <= tile_next_b_address;
      tile_issue_word     <= tile_next_word;
      tile_issue_advance  <= tile_next_advance;
    end
  end

  // tags of the reads in flight, two cycles from issue to data; staging words are told a cycle early
  logic [3:0]           issue_valid;
  logic [3:0][4:0]      issue_word;
  logic                 issue_last;
  logic [3:0]           flight_valid;
  logic [3:0][4:0]      flight_word;
  logic [1:0]           flight_last;
  logic [1:0]           flight_tile_a;
  logic [1:0]           flight_tile_b;
  logic [1:0][1:0]      flight_tile_word;
  logic                 flight_tile_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_word  <= '0;
      issue_last  <= 1'b0;
    end else begin
      issue_valid <= '0;
      issue_word  <= '0;
      issue_last  <= 1'b0;
      if (coarse_next_active) begin
        issue_valid   <= 4'b0011;
        issue_word[0] <= {2'b00, coarse_next_cycle, 1'b0};
        issue_word[1] <= {2'b00, coarse_next_cycle, 1'b1};
        issue_last    <= coarse_next_cycle == 2'd3;
      end else if (half_next_active) begin
        issue_valid <= {half_read_enable[1][1], half_read_enable[1][0], half_read_enable[0][1], half_read_enable[0][0]};
        issue_word  <= {half_read_word[1][1], half_read_word[1][0], half_read_word[0][1], half_read_word[0][0]};
        issue_last  <= half_next_cycle == 3'd5;
      end else if (fine_next_active) begin
        issue_valid <= fine_read_enable;
        issue_word  <= fine_read_word;
        issue_last  <= fine_next_cycle == 2'd2;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid        <= '0;
      flight_word         <= '0;
      flight_last         <= '0;
      flight_tile_a       <= '0;
      flight_tile_b       <= '0;
      flight_tile_word    <= '0;
      flight_tile_advance <= 1'b0;
    end else begin
      flight_valid        <= issue_valid;
      flight_word         <= issue_word;
      flight_last         <= {flight_last[0], issue_last};
      flight_tile_a       <= {flight_tile_a[0], tile_rd_a_en};
      flight_tile_b       <= {flight_tile_b[0], tile_rd_b_en};
      flight_tile_word    <= {flight_tile_word[0], tile_issue_word};
      flight_tile_advance <= tile_issue_advance;
    end
  end

  assign path_soon      = flight_valid;
  assign path_soon_word = flight_word;
  assign load           = flight_last[1];
  assign tile_a_valid   = flight_tile_a[1];
  assign tile_a_word    = flight_tile_word[1];
  assign tile_b_valid   = flight_tile_b[1];
  assign tile_b_word    = flight_tile_word[1];

  // compares: four cycles after each row load; controls are prepared one cycle ahead
  logic [4:0] compare_row;
  logic [1:0] prepare_count;
  logic [1:0] prepare_count_next;
  logic       prepare;
  logic [1:0] prepare_code;
  logic       compare_active;
  logic [1:0] compare_code;
  logic [4:0] compare_row_q;
  logic [3:0] next_enable;
  logic [3:0] next_first;

  assign prepare      = load || prepare_count != 2'd0;
  assign prepare_code = load ? 2'd0 : prepare_count;

  always_comb begin
    prepare_count_next = prepare_count;
    if (load) begin
      prepare_count_next = 2'd1;
    end else if (prepare_count != 2'd0) begin
      prepare_count_next = prepare_count + 2'd1;
    end
  end

  // the window's step and step code are prepare and its code, registered there from these
  assign step_next      = flight_last[0] || prepare_count_next != 2'd0;
  assign step_code_next = flight_last[0] ? 2'd0 : prepare_count_next;

  always_comb begin
    next_enable = '0;
    next_first  = '0;
    for (int group = 0; group < 4; group++) begin
      logic [4:0] offset;
      logic [4:0] distance;
      offset   = compare_row - 5'(group);
      distance = compare_row - 5'(offset[1:0]);
      case (pass)
        PASS_HALF: begin
          next_enable[group] = group < 3 && compare_row >= 5'(group) && offset <= 5'd7;
          next_first[group]  = group < 3 && offset == 5'd0 && prepare_code == 2'd0;
        end
        PASS_FINE: begin
          next_enable[group] = group < 3 && compare_row >= 5'(group) && offset <= 5'd15;
          next_first[group]  = group < 3 && offset == 5'd0 && prepare_code == 2'd0;
        end
        default: begin
          // lane row k takes dy index k, k+4 and k+8 in turn
          next_enable[group] = compare_row >= 5'(group) && distance <= 5'd8;
          next_first[group]  = offset[1:0] == 2'd0 && prepare_code == 2'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_row    <= '0;
      prepare_count  <= '0;
      compare_active <= 1'b0;
      compare_code   <= '0;
      compare_row_q  <= '0;
      group_enable   <= '0;
      group_first    <= '0;
    end else begin
      if (block_start || half_start || fine_start) begin
        compare_row <= '0;
      end else if (prepare && prepare_code == 2'd3) begin
        compare_row <= compare_row + 5'd1;
      end
      prepare_count  <= prepare_count_next;
      compare_active <= prepare;
      compare_code   <= prepare_code;
      compare_row_q  <= compare_row;
      group_enable   <= prepare ? next_enable : 4'd0;
      group_first    <= prepare ? next_first : 4'd0;
    end
  end

  assign shift = compare_active;

  // current rows age after each iteration, and once before the first half and fine iterations;
  // the window registers this a cycle ahead
  assign advance_next = (step_next && step_code_next == 2'd3)
                     || flight_tile_advance
                     || (half_next_active && half_next_row == 4'd0 && half_next_cycle == 3'd4)
                     || (fine_next_active && fine_next_row == 5'd0 && fine_next_cycle == 2'd3);

  // group complete, two cycles after its last compare
  assign form_next = group_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_done       <= 1'b0;
      group_done_first <= 1'b0;
      group_done_last  <= 1'b0;
      group_done_row   <= '0;
      group_done_dy    <= '0;
      form             <= 1'b0;
      form_first       <= 1'b0;
      form_last        <= 1'b0;
      coarse_row       <= '0;
      coarse_dy        <= '0;
    end else begin
      group_done       <= 1'b0;
      group_done_first <= 1'b0;
      group_done_last  <= 1'b0;
      if (compare_active && compare_code == 2'd3) begin
        case (pass)
          PASS_HALF: begin
            group_done       <= compare_row_q == 5'd9;
            group_done_first <= 1'b1;
            group_done_last  <= 1'b1;
          end
          PASS_FINE: begin
            group_done       <= compare_row_q == 5'd17;
            group_done_first <= 1'b1;
            group_done_last  <= 1'b1;
          end
          default: begin
            group_done       <= compare_row_q >= 5'd3;
            group_done_first <= compare_row_q == 5'd3;
            group_done_last  <= compare_row_q == 5'd11;
            group_done_row   <= 2'(compare_row_q - 5'd3);
            group_done_dy    <= 4'(compare_row_q - 5'd3);
          end
        endcase
      end
      form       <= group_done;
      form_first <= group_done_first;
      form_last  <= group_done_last;
      coarse_row <= group_done_row;
      coarse_dy  <= group_done_dy;
    end
  end

endmodule
