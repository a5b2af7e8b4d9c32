module me_write_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT = $clog2(DEPTH + 1);

  // entries move towards entry 0 on a pop, so the head comes straight from a flop; head_valid,
  // which is count != 0, has a flop of its own because the coder's idle flag crosses the core
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT-1:0]            fill;
  logic                        taken;

  assign taken = pop && head_valid;
  assign fill  = taken ? count - COUNT'(1) : count;
  assign head  = entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry      <= '0;
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (fill == COUNT'(i))) begin
          entry[i] <= push_data;
        end else if (taken && (i < DEPTH - 1)) begin
          entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
        end
      end
      count      <= fill + COUNT'(push);
      head_valid <= push || (fill != '0);
    end
  end

endmodule
