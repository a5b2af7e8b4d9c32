module me_lane_row #(
  parameter int ROW = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 pass,
  input  logic                       load,
  input  logic                       shift,
  input  logic [17:0][15:0]          load_codes,
  input  logic [5:0][15:0]           row_bus,
  input  logic [3:0]                 group_enable,
  input  logic [3:0]                 group_first,
  output logic [12:0][10:0]          coarse_cost,
  output logic [2:0][1:0][2:0][10:0] half_cost,
  output logic [3:0][2:0][10:0]      fine_cost
);

  localparam logic [1:0] PASS_COARSE = 2'd0;
  localparam logic [1:0] PASS_HALF   = 2'd1;
  localparam logic [1:0] PASS_FINE   = 2'd2;

  localparam int OWN_GROUP  = ROW % 4;
  localparam bit COARSE_ROW = ROW < 4;
  localparam bit SEARCH_ROW = ROW < 3;

  // lane of coarse dx index n (dx = n - 6); the order keeps most lanes at one row-register position in every pass
  localparam int COARSE_LANE [13] = '{0, 1, 2, 10, 3, 4, 5, 11, 6, 7, 8, 12, 9};

  function automatic int coarse_position(input int lane);
    for (int n = 0; n < 13; n++) begin
      if (COARSE_LANE[n] == lane) begin
        return n;
      end
    end
    return 0;
  endfunction

  logic [17:0][15:0] codes;
  logic [17:0][10:0] cost;
  logic [1:0]        row_pass;

  // local pass for the operand selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pass <= PASS_COARSE;
    end else begin
      row_pass <= pass;
    end
  end

  // row register, shifted by one code a compare cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codes <= '0;
    end else if (load) begin
      codes <= load_codes;
    end else if (shift) begin
      codes <= {16'd0, codes[17:1]};
    end
  end

  // lanes 0-5 are the half pass's own dy offset and fine quarters 0-1, lanes 6-11 the next dy offset
  // and fine quarters 2-3, lanes 12-17 the last dy offset; each lane reads one fixed code of the row bus
  for (genvar lane = 0; lane < 18; lane++) begin : lanes
    localparam int  HALF_GROUP      = (ROW + lane / 6) % 3;
    localparam int  HALF_POSITION   = lane % 3 + 4 * ((lane % 6) / 3);
    localparam int  FINE_POSITION   = lane % 3 + 4 * ((lane / 3) % 4);
    localparam int  COARSE_POSITION = coarse_position(lane);
    localparam int  BUS_INDEX       = 2 * (lane / 6) + (lane % 6) / 3;
    localparam bit  COARSE_USED     = COARSE_ROW && lane < 13;
    localparam bit  HALF_USED       = SEARCH_ROW;
    localparam bit  FINE_USED       = SEARCH_ROW && lane < 12;

    logic [15:0] coarse_reference;
    logic [15:0] half_reference;
    logic [15:0] fine_reference;
    logic [15:0] reference;
    logic        enable;
    logic        first;

    // a pass that leaves the lane idle takes another pass's position, so no selection is built for it
    assign half_reference   = HALF_USED ? codes[HALF_POSITION] : codes[COARSE_POSITION];
    assign fine_reference   = FINE_USED ? codes[FINE_POSITION] : half_reference;
    assign coarse_reference = COARSE_USED ? codes[COARSE_POSITION] : half_reference;

    always_comb begin
      case (row_pass)
        PASS_HALF: begin
          reference = half_reference;
          enable    = HALF_USED && group_enable[HALF_GROUP];
          first     = group_first[HALF_GROUP];
        end
        PASS_FINE: begin
          reference = fine_reference;
          enable    = FINE_USED && group_enable[OWN_GROUP];
          first     = group_first[OWN_GROUP];
        end
        default: begin
          reference = coarse_reference;
          enable    = COARSE_USED && group_enable[OWN_GROUP];
          first     = group_first[OWN_GROUP];
        end
      endcase
    end

    me_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .reference (reference),
      .current   (row_bus[BUS_INDEX]),
      .enable    (enable),
      .first     (first),
      .cost      (cost[lane])
    );
  end

  // costs by pass: coarse by dx index, half by (dy offset, row half, dx offset), fine by (quarter, dx offset)
  for (genvar n = 0; n < 13; n++) begin : coarse_view
    assign coarse_cost[n] = cost[COARSE_LANE[n]];
  end

  for (genvar group = 0; group < 3; group++) begin : half_view
    for (genvar index = 0; index < 2; index++) begin : halves
      for (genvar offset = 0; offset < 3; offset++) begin : offsets
        assign half_cost[group][index][offset] = cost[6 * ((group - ROW % 3 + 3) % 3) + 3 * index + offset];
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : fine_view
    for (genvar offset = 0; offset < 3; offset++) begin : offsets
      assign fine_cost[index][offset] = cost[3 * index + offset];
    end
  end

endmodule
