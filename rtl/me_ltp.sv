module me_ltp #(
  parameter int WORDS  = 14,
  parameter bit ACROSS = 1'b0,
  parameter int TAG    = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        threshold,
  input  logic              advance,

  input  logic              word_valid,
  input  logic [31:0]       word,
  input  logic [3:0]        word_index,
  input  logic              edge_line,
  input  logic              repeat_line,
  input  logic              half_line,
  input  logic              quarter_line,
  input  logic [TAG-1:0]    word_tag,

  output logic [3:0][15:0]  full_code,

  output logic              half_valid,
  output logic [3:0]        half_index,
  output logic [TAG-1:0]    half_tag,
  output logic [1:0][15:0]  half_code,

  output logic              quarter_valid,
  output logic [3:0]        quarter_index,
  output logic [TAG-1:0]    quarter_tag,
  output logic [15:0]       quarter_code
);

  // full resolution
  logic [3:0][7:0] full_present;
  logic [3:0][7:0] full_previous;

  me_ltp_level #(
    .PIXELS (4),
    .WORDS  (WORDS),
    .ACROSS (ACROSS)
  ) u_full (
    .clk         (clk),
    .rst_n       (rst_n),
    .threshold   (threshold),
    .shift       (advance && word_valid),
    .index       (word_index),
    .edge_line   (edge_line),
    .repeat_line (repeat_line),
    .current     (word),
    .present     (full_present),
    .previous    (full_previous),
    .code        (full_code)
  );

  // 2x2 decimation to half resolution
  logic [1:0][7:0] half_pixel;

  always_comb begin
    logic [9:0] sum;
    for (int j = 0; j < 2; j++) begin
      sum = 10'(full_previous[2*j]) + 10'(full_previous[2*j+1]) + 10'(full_present[2*j]) + 10'(full_present[2*j+1]);
      half_pixel[j] = sum[9:2];
    end
  end

  // half stage
  logic [1:0][7:0] half_word;
  logic            half_edge;
  logic            half_repeat;
  logic            half_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid   <= 1'b0;
      half_word    <= '0;
      half_index   <= '0;
      half_edge    <= 1'b0;
      half_repeat  <= 1'b0;
      half_quarter <= 1'b0;
      half_tag     <= '0;
    end else if (advance) begin
      half_valid <= word_valid && half_line;
      if (word_valid && half_line) begin
        half_word    <= half_pixel;
        half_index   <= word_index;
        half_edge    <= edge_line;
        half_repeat  <= repeat_line;
        half_quarter <= quarter_line;
        half_tag     <= word_tag;
      end
    end
  end

  logic [1:0][7:0] half_present;
  logic [1:0][7:0] half_previous;

  me_ltp_level #(
    .PIXELS (2),
    .WORDS  (WORDS),
    .ACROSS (ACROSS)
  ) u_half (
    .clk         (clk),
    .rst_n       (rst_n),
    .threshold   (threshold),
    .shift       (advance && half_valid),
    .index       (half_index),
    .edge_line   (half_edge),
    .repeat_line (1'b0),
    .current     (half_word),
    .present     (half_present),
    .previous    (half_previous),
    .code        (half_code)
  );

  // 2x2 decimation to quarter resolution; a repeated line stands for two equal half
  // columns, so its half column is paired with itself
  logic [1:0][7:0] quarter_left;
  logic [7:0]      quarter_pixel;

  assign quarter_left = half_repeat ? half_present : half_previous;

  always_comb begin
    logic [9:0] sum;
    sum = 10'(quarter_left[0]) + 10'(quarter_left[1]) + 10'(half_present[0]) + 10'(half_present[1]);
    quarter_pixel = sum[9:2];
  end

  // quarter stage
  logic [0:0][7:0] quarter_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
      quarter_word  <= '0;
      quarter_index <= '0;
      quarter_tag   <= '0;
    end else if (advance) begin
      quarter_valid <= half_valid && half_quarter;
      if (half_valid && half_quarter) begin
        quarter_word  <= quarter_pixel;
        quarter_index <= half_index;
        quarter_tag   <= half_tag;
      end
    end
  end

  // the quarter line left of the frame is never coded, so it needs no edge handling
  logic [0:0][7:0]  quarter_present;
  logic [0:0][7:0]  quarter_previous;
  logic [0:0][15:0] quarter_codes;

  me_ltp_level #(
    .PIXELS (1),
    .WORDS  (WORDS),
    .ACROSS (ACROSS)
  ) u_quarter (
    .clk         (clk),
    .rst_n       (rst_n),
    .threshold   (threshold),
    .shift       (advance && quarter_valid),
    .index       (quarter_index),
    .edge_line   (1'b0),
    .repeat_line (1'b0),
    .current     (quarter_word),
    .present     (quarter_present),
    .previous    (quarter_previous),
    .code        (quarter_codes)
  );

  assign quarter_code = quarter_codes[0];

endmodule
