module me_select (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [1:0]                      pass_next,
  input  logic                            form_next,
  input  logic                            form_first,
  input  logic                            form_last,
  input  logic [1:0]                      coarse_row,
  input  logic [3:0]                      coarse_dy,
  input  logic [3:0][12:0][10:0]          coarse_cost,
  input  logic [2:0][2:0][1:0][2:0][10:0] half_cost,
  input  logic [2:0][3:0][2:0][10:0]      fine_cost,
  input  logic signed [3:0]               quarter_x_low,
  input  logic signed [3:0]               quarter_x_high,
  input  logic signed [3:0]               quarter_y_low,
  input  logic signed [3:0]               quarter_y_high,
  input  logic [2:0][5:0]                 half_x,
  input  logic [2:0][5:0]                 half_y,
  input  logic [5:0]                      fine_x,
  input  logic [5:0]                      fine_y,
  output logic [5:0]                      result_dx,
  output logic [5:0]                      result_dy,
  output logic [12:0]                     result_cost,
  output logic                            done,
  output logic [1:0]                      done_pass
);

  localparam logic [1:0] PASS_COARSE = 2'd0;
  localparam logic [1:0] PASS_HALF   = 2'd1;
  localparam logic [1:0] PASS_FINE   = 2'd2;
  localparam logic [31:0] WORST      = '1;

  // a key orders by cost, |dx|+|dy|, dy, dx; bit 31 marks an illegal position
  function automatic logic [31:0] make_key(input logic illegal, input logic [12:0] cost, input logic [5:0] dx, input logic [5:0] dy);
    logic [5:0] magnitude_x;
    logic [5:0] magnitude_y;
    magnitude_x = dx[5] ? -dx : dx;
    magnitude_y = dy[5] ? -dy : dy;
    // an illegal position may have read ring words that were never written, so its
    // key is a constant and no unknown cost reaches the comparators
    return illegal ? WORST : {1'b0, cost, magnitude_x + magnitude_y, ~dy[5], dy[4:0], ~dx[5], dx[4:0]};
  endfunction

  function automatic logic [31:0] lesser(input logic [31:0] left, input logic [31:0] right);
    return right < left ? right : left;
  endfunction

  // least of four with all six comparisons side by side, one comparator delay deep; the first of equal keys wins
  function automatic logic [31:0] least4(input logic [3:0][31:0] keys);
    logic below10;
    logic below20;
    logic below30;
    logic below21;
    logic below31;
    logic below32;
    logic [3:0] winner;
    below10   = keys[1] < keys[0];
    below20   = keys[2] < keys[0];
    below30   = keys[3] < keys[0];
    below21   = keys[2] < keys[1];
    below31   = keys[3] < keys[1];
    below32   = keys[3] < keys[2];
    winner[0] = !below10 && !below20 && !below30;
    winner[1] = below10 && !below21 && !below31;
    winner[2] = below20 && below21 && !below32;
    winner[3] = below30 && below31 && below32;
    return ({32{winner[0]}} & keys[0]) | ({32{winner[1]}} & keys[1]) | ({32{winner[2]}} & keys[2]) | ({32{winner[3]}} & keys[3]);
  endfunction

  logic signed [5:0] coarse_y;
  logic signed [5:0] y_low;
  logic signed [5:0] y_high;
  logic              legal_y;
  logic [12:0]       legal_x;
  logic              form_coarse;
  logic              form_half;
  logic              form_fine;
  logic [12:0][31:0] coarse_key;
  logic [26:0][12:0] half_total;
  logic [26:0][12:0] half_sum;
  logic [26:0][31:0] half_key;
  logic [8:0][31:0]  fine_entry;
  logic [8:0][31:0]  fine_key;
  logic              fine_ready;
  logic              half_lower;
  logic              half_upper;
  logic [15:0][31:0] leaf;
  logic              tree_valid;
  logic              tree_last;
  logic              tree_upper;
  logic [1:0]        tree_pass;
  logic [3:0][31:0]  quarter_key;
  logic              quarter_valid;
  logic              quarter_last;
  logic              quarter_upper;
  logic [1:0]        quarter_pass;
  logic [31:0]       branch_key;
  logic              branch_valid;
  logic              branch_upper;
  logic [31:0]       result;

  // coarse positions outside the legal range never win
  assign coarse_y = {2'b00, coarse_dy} - 6'sd4;
  assign y_low    = {{2{quarter_y_low[3]}}, quarter_y_low};
  assign y_high   = {{2{quarter_y_high[3]}}, quarter_y_high};
  assign legal_y  = coarse_y >= y_low && coarse_y <= y_high;

  for (genvar offset_x = 0; offset_x < 13; offset_x++) begin : coarse_columns
    localparam logic signed [3:0] DX = 4'(offset_x - 6);
    assign legal_x[offset_x] = DX >= quarter_x_low && DX <= quarter_x_high;
  end

  // keys of the three passes
  always_comb begin
    for (int offset_x = 0; offset_x < 13; offset_x++) begin
      coarse_key[offset_x] = make_key(
        !legal_x[offset_x] || !legal_y,
        13'(coarse_cost[coarse_row][offset_x]),
        6'(offset_x - 6),
        coarse_y);
    end
    for (int candidate = 0; candidate < 3; candidate++) begin
      for (int offset_y = 0; offset_y < 3; offset_y++) begin
        for (int offset_x = 0; offset_x < 3; offset_x++) begin
          half_total[9 * candidate + 3 * offset_y + offset_x] = 13'(half_cost[candidate][offset_y][0][offset_x])
            + 13'(half_cost[candidate][offset_y][1][offset_x]);
          half_key[9 * candidate + 3 * offset_y + offset_x] = make_key(
            1'b0,
            half_sum[9 * candidate + 3 * offset_y + offset_x],
            half_x[candidate] + 6'(offset_x - 1),
            half_y[candidate] + 6'(offset_y - 1));
        end
      end
    end
    for (int offset_y = 0; offset_y < 3; offset_y++) begin
      for (int offset_x = 0; offset_x < 3; offset_x++) begin
        fine_entry[3 * offset_y + offset_x] = make_key(
          1'b0,
          13'(fine_cost[offset_y][0][offset_x]) + 13'(fine_cost[offset_y][1][offset_x])
            + 13'(fine_cost[offset_y][2][offset_x]) + 13'(fine_cost[offset_y][3][offset_x]),
          fine_x + 6'(offset_x - 1),
          fine_y + 6'(offset_y - 1));
      end
    end
  end

  // the form cycle's pass, decoded from the scheduler's next values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_coarse <= 1'b0;
      form_half   <= 1'b0;
      form_fine   <= 1'b0;
    end else begin
      form_coarse <= form_next && pass_next == PASS_COARSE;
      form_half   <= form_next && pass_next == PASS_HALF;
      form_fine   <= form_next && pass_next == PASS_FINE;
    end
  end

  // fine keys and half sums are registered first, and the half keys then enter the tree in two
  // groups on consecutive cycles; coarse keys go straight in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_key   <= {9{WORST}};
      fine_ready <= 1'b0;
      half_sum   <= '0;
      half_lower <= 1'b0;
      half_upper <= 1'b0;
    end else begin
      fine_ready <= form_fine;
      half_lower <= form_half;
      half_upper <= half_lower;
      if (form_fine) begin
        fine_key <= fine_entry;
      end
      if (form_half) begin
        half_sum <= half_total;
      end
    end
  end

  // 16 leaves a cycle; the coarse pass keeps its running best in leaf 15
  always_comb begin
    leaf       = {16{WORST}};
    tree_valid = 1'b1;
    tree_last  = 1'b1;
    tree_upper = 1'b0;
    tree_pass  = PASS_HALF;
    if (form_coarse) begin
      leaf[12:0] = coarse_key;
      leaf[15]   = form_first ? WORST : result;
      tree_last  = form_last;
      tree_pass  = PASS_COARSE;
    end else if (half_lower) begin
      leaf = half_key[15:0];
    end else if (half_upper) begin
      leaf[10:0] = half_key[26:16];
      tree_upper = 1'b1;
    end else if (fine_ready) begin
      leaf[8:0] = fine_key;
      tree_pass = PASS_FINE;
    end else begin
      tree_valid = 1'b0;
    end
  end

  // first stage: 16 leaves to 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_key   <= {4{WORST}};
      quarter_valid <= 1'b0;
      quarter_last  <= 1'b0;
      quarter_upper <= 1'b0;
      quarter_pass  <= PASS_COARSE;
    end else begin
      quarter_valid <= tree_valid;
      if (tree_valid) begin
        for (int i = 0; i < 4; i++) begin
          quarter_key[i] <= least4(leaf[4*i +: 4]);
        end
        quarter_last  <= tree_last;
        quarter_upper <= tree_upper;
        quarter_pass  <= tree_pass;
      end
    end
  end

  // second stage: 4 to 1; a third joins the two half groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_key   <= WORST;
      branch_valid <= 1'b0;
      branch_upper <= 1'b0;
      result       <= WORST;
      done         <= 1'b0;
      done_pass    <= PASS_COARSE;
    end else begin
      branch_valid <= quarter_valid && quarter_pass == PASS_HALF;
      done         <= 1'b0;
      if (quarter_valid) begin
        branch_key   <= least4(quarter_key);
        branch_upper <= quarter_upper;
        if (quarter_pass != PASS_HALF) begin
          result    <= least4(quarter_key);
          done      <= quarter_last;
          done_pass <= quarter_pass;
        end
      end
      if (branch_valid) begin
        result    <= branch_upper ? lesser(result, branch_key) : branch_key;
        done      <= branch_upper;
        done_pass <= PASS_HALF;
      end
    end
  end

  assign result_dx   = {~result[5], result[4:0]};
  assign result_dy   = {~result[11], result[10:6]};
  assign result_cost = result[30:18];

endmodule
