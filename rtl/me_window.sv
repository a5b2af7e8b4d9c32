module me_window #(
  parameter int ROWS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   pass_next,

  input  logic [31:0]                  quarter_a_data,
  input  logic [31:0]                  quarter_b_data,
  input  logic [1:0][31:0]             half_a_data,
  input  logic [1:0][31:0]             half_b_data,
  input  logic [3:0][31:0]             full_data,
  input  logic [3:0]                   path_soon,
  input  logic [3:0][4:0]              path_soon_word,

  input  logic [31:0]                  tile_a_data,
  input  logic [31:0]                  tile_b_data,
  input  logic                         tile_a_valid,
  input  logic                         tile_b_valid,
  input  logic [1:0]                   tile_a_word,
  input  logic [1:0]                   tile_b_word,
  input  logic                         advance_next,

  input  logic [2:0]                   half_odd,
  input  logic                         fine_odd,
  output logic [ROWS-1:0][17:0][15:0]  load_codes,

  input  logic                         step_next,
  input  logic [1:0]                   step_code_next,
  output logic [ROWS-1:0][5:0][15:0]   row_bus
);

  localparam logic [1:0] PASS_COARSE = 2'd0;
  localparam logic [1:0] PASS_HALF   = 2'd1;
  localparam logic [1:0] PASS_FINE   = 2'd2;

  logic [1:0]             pass;
  logic                   advance;
  logic                   step;
  logic [1:0]             step_code;
  logic [3:0][31:0]       path_data;
  logic [17:0][31:0]      staging;
  logic [17:0][31:0]      staging_next;
  logic [3:0][7:0][31:0]  current;
  logic [7:0][31:0]       incoming;
  logic                   shared_odd;
  logic [17:0][15:0]      shared_codes;
  logic [2:0][17:0][15:0] half_codes;
  logic [17:0]            stage_hit;
  logic [17:0][1:0]       stage_source;

  // controls registered here from the scheduler's next values, so that their fanout starts at a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass      <= PASS_COARSE;
      advance   <= 1'b0;
      step      <= 1'b0;
      step_code <= '0;
    end else begin
      pass      <= pass_next;
      advance   <= advance_next;
      step      <= step_next;
      step_code <= step_code_next;
    end
  end

  // read paths: quarter ports A and B, half ports by macro, full macros
  always_comb begin
    case (pass)
      PASS_COARSE: begin
        path_data[0] = quarter_a_data;
        path_data[1] = quarter_b_data;
        path_data[2] = quarter_a_data;
        path_data[3] = quarter_b_data;
      end
      PASS_HALF: begin
        path_data[0] = half_a_data[0];
        path_data[1] = half_b_data[0];
        path_data[2] = half_a_data[1];
        path_data[3] = half_b_data[1];
      end
      default: begin
        path_data = full_data;
      end
    endcase
  end

  // reference staging; each word's source path is decoded a cycle before its data arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_hit    <= '0;
      stage_source <= '0;
    end else begin
      for (int word = 0; word < 18; word++) begin
        stage_hit[word]    <= 1'b0;
        stage_source[word] <= '0;
        for (int path = 0; path < 4; path++) begin
          if (path_soon[path] && path_soon_word[path] == 5'(word)) begin
            stage_hit[word]    <= 1'b1;
            stage_source[word] <= 2'(path);
          end
        end
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 18; word++) begin
      staging_next[word] = stage_hit[word] ? path_data[stage_source[word]] : staging[word];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= staging_next;
    end
  end

  // aligned rows, taken in the cycle the last word arrives; codes past a row's end are don't-care
  assign shared_odd = pass == PASS_FINE && fine_odd;

  always_comb begin
    for (int code = 0; code < 18; code++) begin
      shared_codes[code] = shared_odd ? staging_next[(code + 1) / 2][16 * ((code + 1) % 2) +: 16] : staging_next[code / 2][16 * (code % 2) +: 16];
    end
    for (int candidate = 0; candidate < 3; candidate++) begin
      half_codes[candidate] = shared_codes;
      for (int code = 0; code < 10; code++) begin
        half_codes[candidate][code] = half_odd[candidate] ? staging_next[6 * candidate + (code + 1) / 2][16 * ((code + 1) % 2) +: 16]
                                                          : staging_next[6 * candidate + code / 2][16 * (code % 2) +: 16];
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      load_codes[row] = pass == PASS_HALF && row < 3 ? half_codes[row % 3] : shared_codes;
    end
  end

  // current rows by age: slot g serves lane group g, slot 3 fills with the next row
  always_comb begin
    incoming = current[3];
    if (tile_a_valid) begin
      incoming[{tile_a_word, 1'b0}] = tile_a_data;
    end
    if (tile_b_valid) begin
      incoming[{tile_b_word, 1'b1}] = tile_b_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if (advance) begin
      current <= {current[2:0], incoming};
    end else begin
      current[3] <= incoming;
    end
  end

  // row buses, a cycle ahead: lane row r gets code j of its row (coarse), codes j and 4 + j of rows
  // r to r + 2 mod 3 (half) or codes 4s + j of its row (fine); code c sits in word c/2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_bus <= '0;
    end else if (step) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int index = 0; index < 6; index++) begin
          if (pass == PASS_HALF && row < 3) begin
            row_bus[row][index] <= current[(row + index / 2) % 3][{1'b0, index[0], step_code[1]}][16 * step_code[0] +: 16];
          end else if (pass == PASS_FINE && index < 4) begin
            row_bus[row][index] <= current[row % 4][{index[1:0], step_code[1]}][16 * step_code[0] +: 16];
          end else begin
            row_bus[row][index] <= current[row % 4][{2'b00, step_code[1]}][16 * step_code[0] +: 16];
          end
        end
      end
    end
  end

endmodule
