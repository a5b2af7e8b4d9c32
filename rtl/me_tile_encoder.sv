module me_tile_encoder #(
  parameter int SKID_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  threshold,

  input  logic        word_valid,
  input  logic [31:0] word,

  output logic        tile_wr_en,
  output logic        tile_wr_buffer,
  output logic [7:0]  tile_wr_addr,
  output logic [31:0] tile_wr_data,
  output logic [31:0] tile_wr_mask,

  output logic [15:0] luma_sum,
  output logic        idle,
  output logic [2:0]  skid_room
);

  // skid for words that arrive while the write port holds the coder back
  logic        advance;
  logic        head_valid;
  logic [31:0] head;
  logic [$clog2(SKID_DEPTH+1)-1:0] skid_count;

  me_write_queue #(
    .WIDTH (32),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (word_valid),
    .push_data  (word),
    .pop        (advance),
    .head_valid (head_valid),
    .head       (head),
    .count      (skid_count)
  );

  assign skid_room = 3'(SKID_DEPTH - 32'(skid_count));

  // position of the head word: tile row and word of the row, with the rows that owe
  // full, half and quarter codes decoded ahead so that the stall decision stays short
  logic [4:0] row;
  logic [2:0] column;
  logic       buffer;
  logic       consume;
  logic       full_row;
  logic       half_row;
  logic       quarter_row;
  logic [4:0] next_row;

  assign consume  = advance && head_valid;
  assign next_row = (row == 5'd23) ? 5'd0 : row + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row         <= '0;
      column      <= '0;
      buffer      <= 1'b0;
      full_row    <= 1'b0;
      half_row    <= 1'b0;
      quarter_row <= 1'b0;
    end else if (consume) begin
      if (column == 3'd5) begin
        column      <= '0;
        row         <= next_row;
        buffer      <= (row == 5'd23) ? !buffer : buffer;
        full_row    <= (next_row >= 5'd5) && (next_row <= 5'd20);
        half_row    <= next_row[0] && (next_row >= 5'd7) && (next_row <= 5'd21);
        quarter_row <= (next_row[1:0] == 2'd3) && (next_row >= 5'd11);
      end else begin
        column <= column + 3'd1;
      end
    end
  end

  // the threshold is taken in row 1, when no code of the previous tile is still in the coder
  logic [7:0] tile_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_threshold <= '0;
    end else if (consume && (row == 5'd1) && (column == 3'd0)) begin
      tile_threshold <= threshold;
    end
  end

  logic             coded;
  logic [3:0][15:0] full_code;
  logic             half_valid;
  logic [3:0]       half_index;
  logic [5:0]       half_tag;
  logic [1:0][15:0] half_code;
  logic             quarter_valid;
  logic [3:0]       quarter_index;
  logic [5:0]       quarter_tag;
  logic [15:0]      quarter_code;

  assign coded = column[2] || column[1];

  me_ltp #(
    .WORDS  (6),
    .ACROSS (1'b0),
    .TAG    (6)
  ) u_ltp (
    .clk           (clk),
    .rst_n         (rst_n),
    .threshold     (tile_threshold),
    .advance       (advance),
    .word_valid    (head_valid),
    .word          (head),
    .word_index    ({1'b0, column}),
    .edge_line     (1'b0),
    .repeat_line   (1'b0),
    .half_line     (row[0]),
    .quarter_line  (row[1:0] == 2'd3),
    .word_tag      ({buffer, half_row && coded, quarter_row && coded, row[3:1]}),
    .full_code     (full_code),
    .half_valid    (half_valid),
    .half_index    (half_index),
    .half_tag      (half_tag),
    .half_code     (half_code),
    .quarter_valid (quarter_valid),
    .quarter_index (quarter_index),
    .quarter_tag   (quarter_tag),
    .quarter_code  (quarter_code)
  );

  // codes that the coder hands over this cycle
  logic full_ready;
  logic half_ready;
  logic quarter_ready;
  logic quarter_pair;
  logic [1:0] quarter_column;

  assign full_ready     = head_valid && full_row && coded;
  assign half_ready     = half_valid && half_tag[4];
  assign quarter_ready  = quarter_valid && quarter_tag[3];
  assign quarter_pair   = quarter_ready && quarter_index[0];
  assign quarter_column = quarter_index[1:0] - 2'd2;

  // one tile buffer word a cycle: the coder stalls while its stages still owe writes, so
  // the codes stay on the stage outputs; only the second pair of a full word is held
  logic        second_held;
  logic [31:0] second_pair;
  logic [6:0]  second_address;
  logic        second_buffer;
  logic [15:0] quarter_even;
  logic        half_done;
  logic        quarter_done;
  logic        half_due;
  logic        quarter_due;
  logic        pick_second;
  logic        pick_quarter;
  logic        pick_half;
  logic        pick_full;

  assign half_due     = half_ready && !half_done;
  assign quarter_due  = quarter_pair && !quarter_done;
  assign pick_second  = second_held;
  assign pick_quarter = !second_held && quarter_due;
  assign pick_half    = !second_held && !quarter_due && half_due;
  assign pick_full    = !second_held && !quarter_due && !half_due && full_ready;
  assign advance      = !(quarter_due && !pick_quarter) && !(half_due && !pick_half) && !(full_ready && !pick_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_held    <= 1'b0;
      second_pair    <= '0;
      second_address <= '0;
      second_buffer  <= 1'b0;
      quarter_even   <= '0;
      half_done      <= 1'b0;
      quarter_done   <= 1'b0;
    end else begin
      if (pick_full) begin
        second_held    <= 1'b1;
        second_pair    <= {full_code[3], full_code[2]};
        second_address <= {row[3:0] - 4'd5, column[1:0] - 2'd2, 1'b1};
        second_buffer  <= buffer;
      end else if (pick_second) begin
        second_held <= 1'b0;
      end
      if (advance) begin
        half_done    <= 1'b0;
        quarter_done <= 1'b0;
        if (quarter_ready && !quarter_index[0]) begin
          quarter_even <= quarter_code;
        end
      end else begin
        half_done    <= half_done || pick_half;
        quarter_done <= quarter_done || pick_quarter;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_wr_en     <= 1'b0;
      tile_wr_buffer <= 1'b0;
      tile_wr_addr   <= '0;
      tile_wr_data   <= '0;
    end else begin
      tile_wr_en <= pick_second || pick_quarter || pick_half || pick_full;
      if (pick_second) begin
        tile_wr_buffer <= second_buffer;
        tile_wr_addr   <= {1'b0, second_address};
        tile_wr_data   <= second_pair;
      end else if (pick_quarter) begin
        tile_wr_buffer <= quarter_tag[5];
        tile_wr_addr   <= {5'b10100, quarter_tag[2:1] - 2'd2, quarter_column[1]};
        tile_wr_data   <= {quarter_code, quarter_even};
      end else if (pick_half) begin
        tile_wr_buffer <= half_tag[5];
        tile_wr_addr   <= {3'b100, half_tag[2:0] - 3'd3, half_index[1:0] - 2'd2};
        tile_wr_data   <= {half_code[1], half_code[0]};
      end else if (pick_full) begin
        tile_wr_buffer <= buffer;
        tile_wr_addr   <= {1'b0, row[3:0] - 4'd5, column[1:0] - 2'd2, 1'b0};
        tile_wr_data   <= {full_code[1], full_code[0]};
      end
    end
  end

  assign tile_wr_mask = 32'hffff_ffff;

  // sum of the 256 central pixels, one word added a cycle behind the coder
  logic [9:0] word_sum;
  logic       sum_valid;
  logic       sum_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum  <= '0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      luma_sum  <= '0;
    end else begin
      sum_valid <= consume && (row >= 5'd4) && (row <= 5'd19) && (column >= 3'd1) && (column <= 3'd4);
      sum_first <= (row == 5'd4) && (column == 3'd1);
      word_sum  <= 10'(head[7:0]) + 10'(head[15:8]) + 10'(head[23:16]) + 10'(head[31:24]);
      if (sum_valid) begin
        luma_sum <= sum_first ? 16'(word_sum) : luma_sum + 16'(word_sum);
      end
    end
  end

  assign idle = !head_valid && !half_valid && !quarter_valid && !second_held && !tile_wr_en;

endmodule
