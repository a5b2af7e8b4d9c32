module me_status_cdc #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] status,

  input  logic             pclk,
  input  logic             prst_n,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] sampled;
  logic [WIDTH-1:0] previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= status;
    end
  end

  me_sync #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (held),
    .q     (sampled)
  );

  // bits of one change can land a cycle apart, so a value is taken once two samples agree
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      previous <= '0;
      q        <= '0;
    end else begin
      previous <= sampled;
      if (sampled == previous) begin
        q <= sampled;
      end
    end
  end

endmodule
