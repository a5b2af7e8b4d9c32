module me_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] reference,
  input  logic [15:0] current,
  input  logic        enable,
  input  logic        first,
  output logic [10:0] cost
);

  logic [15:0]     difference;
  logic [7:0][1:0] sum2;
  logic [3:0][2:0] sum4;
  logic [1:0][3:0] sum8;
  logic [4:0]      distance;
  logic [4:0]      distance_q;
  logic            pending;
  logic            pending_first;

  assign difference = reference ^ current;

  // popcount tree
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sum2[i] = {1'b0, difference[2*i]} + {1'b0, difference[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    distance = {1'b0, sum8[0]} + {1'b0, sum8[1]};
  end

  // the distance is registered before it is added, so the cost lags the compare by one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_q    <= '0;
      pending       <= 1'b0;
      pending_first <= 1'b0;
      cost          <= '0;
    end else begin
      pending <= enable;
      if (enable) begin
        distance_q    <= distance;
        pending_first <= first;
      end
      if (pending) begin
        cost <= pending_first ? {6'd0, distance_q} : cost + {6'd0, distance_q};
      end
    end
  end

endmodule
