module me_status_cdc #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] status,

  input  logic             pclk,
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

  // the pclk side is not reset, so it goes on sampling through presetn and holds the
  // current status when the registers serve their first transfer after the release
  me_sync #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (held),
    .q     (sampled)
  );

  // bits of one change can land a cycle apart, so a value is taken once two samples agree
  always_ff @(posedge pclk) begin
    previous <= sampled;
    if (sampled == previous) begin
      q <= sampled;
    end
  end

endmodule
