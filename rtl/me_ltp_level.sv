module me_ltp_level #(
  parameter int PIXELS = 4,
  parameter int WORDS  = 14,
  parameter bit ACROSS = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [7:0]              threshold,
  input  logic                    shift,
  input  logic [3:0]              index,
  input  logic                    edge_line,
  input  logic                    repeat_line,
  input  logic [PIXELS-1:0][7:0]  current,
  output logic [PIXELS-1:0][7:0]  present,
  output logic [PIXELS-1:0][7:0]  previous,
  output logic [PIXELS-1:0][15:0] code
);

  // a pair relation is {a > b + t, b > a + t}, the code field of center a with neighbor b,
  // and swapped it is the field of b with a; each pixel of the window is added to t once
  function automatic logic [1:0] relate(input logic [7:0] a, input logic [8:0] a_raised,
                                        input logic [7:0] b, input logic [8:0] b_raised);
    relate = {({1'b0, a} > b_raised), ({1'b0, b} > a_raised)};
  endfunction

  function automatic logic [1:0] swap(input logic [1:0] field);
    swap = {field[0], field[1]};
  endfunction

  // the line before the stored one is kept only as its relations to the stored line,
  // six bits a pixel instead of eight
  logic [WORDS-1:0][PIXELS-1:0][7:0] line;
  logic [PIXELS-1:0][7:0]            popped;
  logic [WORDS-3:0][PIXELS-1:0][5:0] above;
  logic [1:0]                        carry_up;
  logic [1:0]                        carry_down;
  logic [1:0]                        carry_along;

  // window: earlier and head are the previous line at words w-1 and w, recent is this line at w-1
  logic [PIXELS-1:0][7:0] recent;
  logic [PIXELS-1:0][7:0] earlier;
  logic [PIXELS-1:0][7:0] head;

  assign present  = repeat_line ? line[0] : current;
  assign recent   = line[WORDS-1];
  assign earlier  = edge_line ? recent : popped;
  assign head     = edge_line ? present : line[0];
  assign previous = head;

  // pair relations
  logic [PIXELS-1:0][8:0] earlier_raised;
  logic [PIXELS-1:0][8:0] recent_raised;
  logic [8:0]             head_raised;
  logic [8:0]             present_raised;
  logic [PIXELS-1:0][1:0] vertical;
  logic [PIXELS-1:0][1:0] rising;
  logic [PIXELS-1:0][1:0] falling;
  logic [PIXELS-1:0][1:0] along;
  logic [1:0]             edge_rising;
  logic [1:0]             edge_falling;
  logic [1:0]             edge_along;

  always_comb begin
    for (int j = 0; j < PIXELS; j++) begin
      earlier_raised[j] = {1'b0, earlier[j]} + {1'b0, threshold};
      recent_raised[j]  = {1'b0, recent[j]} + {1'b0, threshold};
    end
    head_raised    = {1'b0, head[0]} + {1'b0, threshold};
    present_raised = {1'b0, present[0]} + {1'b0, threshold};
  end

  always_comb begin
    vertical = '0;
    rising   = '0;
    falling  = '0;
    along    = '0;
    for (int j = 0; j < PIXELS; j++) begin
      vertical[j] = relate(earlier[j], earlier_raised[j], recent[j], recent_raised[j]);
    end
    for (int j = 0; j < PIXELS - 1; j++) begin
      rising[j]  = relate(earlier[j], earlier_raised[j], recent[j+1], recent_raised[j+1]);
      falling[j] = relate(earlier[j+1], earlier_raised[j+1], recent[j], recent_raised[j]);
      along[j]   = relate(earlier[j], earlier_raised[j], earlier[j+1], earlier_raised[j+1]);
    end
    edge_rising  = relate(earlier[PIXELS-1], earlier_raised[PIXELS-1], present[0], present_raised);
    edge_falling = relate(head[0], head_raised, recent[PIXELS-1], recent_raised[PIXELS-1]);
    edge_along   = relate(earlier[PIXELS-1], earlier_raised[PIXELS-1], head[0], head_raised);
  end

  // codes of the previous line and up relations of this line
  logic [PIXELS-1:0][5:0] fresh;

  always_comb begin
    logic [1:0] up_left;
    logic [1:0] up_mid;
    logic [1:0] up_right;
    logic [1:0] side_left;
    logic [1:0] side_right;
    logic [1:0] down_left;
    logic [1:0] down_mid;
    logic [1:0] down_right;
    for (int j = 0; j < PIXELS; j++) begin
      up_left    = above[0][j][1:0];
      up_mid     = above[0][j][3:2];
      up_right   = above[0][j][5:4];
      side_left  = (j == 0) ? swap(carry_along) : swap(along[(j == 0) ? 0 : j-1]);
      side_right = (j == PIXELS - 1) ? edge_along : along[j];
      down_left  = (j == 0) ? carry_down : falling[(j == 0) ? 0 : j-1];
      down_mid   = vertical[j];
      down_right = (j == PIXELS - 1) ? edge_rising : rising[j];
      if (ACROSS) begin
        code[j] = {down_right, side_right, up_right, down_mid, up_mid, down_left, side_left, up_left};
      end else begin
        code[j] = {down_right, down_mid, down_left, side_right, side_left, up_right, up_mid, up_left};
      end
      fresh[j][1:0] = (j == 0) ? swap(carry_up) : swap(rising[(j == 0) ? 0 : j-1]);
      fresh[j][3:2] = swap(vertical[j]);
      fresh[j][5:4] = (j == PIXELS - 1) ? swap(edge_falling) : swap(falling[j]);
    end
  end

  // line store, and up relations of the coded words
  logic keep_above;

  assign keep_above = shift && (index >= 4'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line        <= '0;
      popped      <= '0;
      carry_up    <= '0;
      carry_down  <= '0;
      carry_along <= '0;
    end else if (shift) begin
      line        <= {present, line[WORDS-1:1]};
      popped      <= line[0];
      carry_up    <= edge_rising;
      carry_down  <= edge_falling;
      carry_along <= edge_along;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above <= '0;
    end else if (keep_above) begin
      above <= {fresh, above[WORDS-3:1]};
    end
  end

endmodule
