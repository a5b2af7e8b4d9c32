module me_candidates (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [6:0]             block_x,
  input  logic [6:0]             block_y,
  input  logic [6:0]             frame_wide,
  input  logic [6:0]             frame_high,
  input  logic [6:0]             row_base_full,
  input  logic [5:0]             row_base_half,
  input  logic                   drop_temporal,

  input  logic                   temporal_valid,
  input  logic [15:0]            temporal,
  input  logic                   winner_valid,
  input  logic [1:0]             winner_pass,
  input  logic [5:0]             winner_dx,
  input  logic [5:0]             winner_dy,
  input  logic                   final_valid,
  input  logic [5:0]             final_dx,
  input  logic [5:0]             final_dy,

  output logic signed [3:0]      quarter_x_low,
  output logic signed [3:0]      quarter_x_high,
  output logic signed [3:0]      quarter_y_low,
  output logic signed [3:0]      quarter_y_high,
  output logic [2:0][5:0]        half_x,
  output logic [2:0][5:0]        half_y,
  output logic [2:0][5:0]        half_slot,
  output logic [5:0]             fine_x,
  output logic [5:0]             fine_y,
  output logic [6:0]             fine_slot
);

  localparam logic [1:0] PASS_COARSE = 2'd0;
  localparam logic [1:0] PASS_HALF   = 2'd1;

  logic              x_first;
  logic              x_second;
  logic              x_last;
  logic              x_before_last;
  logic              y_first;
  logic              y_last;
  logic signed [7:0] half_x_low;
  logic signed [7:0] half_x_high;
  logic signed [7:0] half_y_low;
  logic signed [7:0] half_y_high;
  logic signed [7:0] full_x_low;
  logic signed [7:0] full_x_high;
  logic signed [7:0] full_y_low;
  logic signed [7:0] full_y_high;
  logic [4:0]        column_remainder;
  logic [5:0]        half_base;
  logic [6:0]        full_base;
  logic [7:0]        left_x;
  logic [7:0]        left_y;
  logic [6:0]        half_sum;
  logic [7:0]        full_sum;
  logic [5:0]        spatial_x;
  logic [5:0]        spatial_y;
  logic [5:0]        temporal_x;
  logic [5:0]        temporal_y;
  logic [5:0]        coarse_x;
  logic [5:0]        coarse_y;
  logic [5:0]        refined_x;
  logic [5:0]        refined_y;

  function automatic logic [5:0] clamp(input logic signed [7:0] value, input logic signed [7:0] low, input logic signed [7:0] high);
    if (value < low) begin
      return low[5:0];
    end
    if (value > high) begin
      return high[5:0];
    end
    return value[5:0];
  endfunction

  // ring slot of the first column searched around a center, modulo 42 or 84
  function automatic logic [5:0] half_start(input logic [5:0] base, input logic [5:0] center);
    logic signed [7:0] slot;
    slot = signed'({2'b00, base}) + signed'({{2{center[5]}}, center}) - 8'sd1;
    if (slot < 0) begin
      slot = slot + 8'sd42;
    end else if (slot >= 8'sd42) begin
      slot = slot - 8'sd42;
    end
    return slot[5:0];
  endfunction

  function automatic logic [6:0] full_start(input logic [6:0] base, input logic [5:0] center);
    logic signed [8:0] slot;
    slot = signed'({2'b00, base}) + signed'({{3{center[5]}}, center}) - 9'sd1;
    if (slot < 0) begin
      slot = slot + 9'sd84;
    end else if (slot >= 9'sd84) begin
      slot = slot - 9'sd84;
    end
    return slot[6:0];
  endfunction

  // 4*bx mod 21 from the bit weights 4, 8, 16, 11, 1, 2, 4
  function automatic logic [4:0] remainder21(input logic [6:0] column);
    logic [5:0] sum;
    sum = (column[0] ? 6'd4 : 6'd0) + (column[1] ? 6'd8 : 6'd0) + (column[2] ? 6'd16 : 6'd0) + (column[3] ? 6'd11 : 6'd0)
        + (column[4] ? 6'd1 : 6'd0) + (column[5] ? 6'd2 : 6'd0) + (column[6] ? 6'd4 : 6'd0);
    if (sum >= 6'd42) begin
      sum = sum - 6'd42;
    end else if (sum >= 6'd21) begin
      sum = sum - 6'd21;
    end
    return sum[4:0];
  endfunction

  // block position, legal ranges and clamp bounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_first          <= 1'b1;
      x_second         <= 1'b0;
      x_last           <= 1'b0;
      x_before_last    <= 1'b0;
      y_first          <= 1'b1;
      y_last           <= 1'b0;
      column_remainder <= '0;
    end else begin
      x_first          <= block_x == 7'd0;
      x_second         <= block_x == 7'd1;
      x_last           <= block_x + 7'd1 == frame_wide;
      x_before_last    <= block_x + 7'd2 == frame_wide;
      y_first          <= block_y == 7'd0;
      y_last           <= block_y + 7'd1 == frame_high;
      column_remainder <= remainder21(block_x);
    end
  end

  assign quarter_x_low  = x_first ? 4'sd0 : x_second ? -4'sd4 : -4'sd6;
  assign quarter_x_high = x_last ? 4'sd0 : x_before_last ? 4'sd4 : 4'sd6;
  assign quarter_y_low  = y_first ? 4'sd0 : -4'sd4;
  assign quarter_y_high = y_last ? 4'sd0 : 4'sd4;
  assign half_x_low     = x_first ? 8'sd1 : x_second ? -8'sd7 : -8'sd11;
  assign half_x_high    = x_last ? -8'sd1 : x_before_last ? 8'sd7 : 8'sd11;
  assign half_y_low     = y_first ? 8'sd1 : -8'sd7;
  assign half_y_high    = y_last ? -8'sd1 : 8'sd7;
  assign full_x_low     = x_first ? 8'sd1 : x_second ? -8'sd15 : -8'sd23;
  assign full_x_high    = x_last ? -8'sd1 : x_before_last ? 8'sd15 : 8'sd23;
  assign full_y_low     = y_first ? 8'sd1 : -8'sd15;
  assign full_y_high    = y_last ? -8'sd1 : 8'sd15;

  // slots of column x0 in the half and full rings
  assign half_sum = {1'b0, row_base_half} + {1'b0, column_remainder, 1'b0};
  assign full_sum = {1'b0, row_base_full} + {1'b0, column_remainder, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_base <= '0;
      full_base <= '0;
    end else begin
      half_base <= half_sum >= 7'd42 ? 6'(half_sum - 7'd42) : half_sum[5:0];
      full_base <= full_sum >= 8'd84 ? 7'(full_sum - 8'd84) : full_sum[6:0];
    end
  end

  // left neighbor, the last final vector of the row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_x <= '0;
      left_y <= '0;
    end else if (final_valid) begin
      left_x <= {{2{final_dx[5]}}, final_dx};
      left_y <= {{2{final_dy[5]}}, final_dy};
    end
  end

  assign spatial_x = clamp(x_first ? 8'sd0 : signed'(left_x) >>> 1, half_x_low, half_x_high);
  assign spatial_y = clamp(x_first ? 8'sd0 : signed'(left_y) >>> 1, half_y_low, half_y_high);
  assign temporal_x = clamp(drop_temporal ? 8'sd0 : signed'(temporal[7:0]) >>> 1, half_x_low, half_x_high);
  assign temporal_y = clamp(drop_temporal ? 8'sd0 : signed'(temporal[15:8]) >>> 1, half_y_low, half_y_high);
  assign coarse_x = clamp(signed'({{2{winner_dx[5]}}, winner_dx}) <<< 1, half_x_low, half_x_high);
  assign coarse_y = clamp(signed'({{2{winner_dy[5]}}, winner_dy}) <<< 1, half_y_low, half_y_high);
  assign refined_x = clamp(signed'({{2{winner_dx[5]}}, winner_dx}) <<< 1, full_x_low, full_x_high);
  assign refined_y = clamp(signed'({{2{winner_dy[5]}}, winner_dy}) <<< 1, full_y_low, full_y_high);

  // centers: C0 from the coarse winner, C1 from the left neighbor, C2 from the previous field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_x    <= '0;
      half_y    <= '0;
      half_slot <= '0;
      fine_x    <= '0;
      fine_y    <= '0;
      fine_slot <= '0;
    end else begin
      half_x[1]    <= spatial_x;
      half_y[1]    <= spatial_y;
      half_slot[1] <= half_start(half_base, half_x[1]);
      if (temporal_valid) begin
        half_x[2]    <= temporal_x;
        half_y[2]    <= temporal_y;
        half_slot[2] <= half_start(half_base, temporal_x);
      end
      if (winner_valid && winner_pass == PASS_COARSE) begin
        half_x[0]    <= coarse_x;
        half_y[0]    <= coarse_y;
        half_slot[0] <= half_start(half_base, coarse_x);
      end
      if (winner_valid && winner_pass == PASS_HALF) begin
        fine_x    <= refined_x;
        fine_y    <= refined_y;
        fine_slot <= full_start(full_base, refined_x);
      end
    end
  end

endmodule
