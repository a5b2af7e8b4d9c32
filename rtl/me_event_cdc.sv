module me_event_cdc #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] trigger,

  input  logic             pclk,
  output logic [WIDTH-1:0] pulse
);

  // four-phase handshake per event, so a reset on either side sends no false event. the
  // pclk side is not reset: it completes the handshake of an event in flight while presetn
  // is asserted, and the registers, held in reset, drop the event
  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] request;
  logic [WIDTH-1:0] launch;
  logic [WIDTH-1:0] acknowledge;
  logic [WIDTH-1:0] acknowledge_synced;
  logic [WIDTH-1:0] request_synced;

  me_sync #(
    .WIDTH (WIDTH)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  assign launch = pending & ~request & ~acknowledge_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      request <= '0;
    end else begin
      pending <= trigger | (pending & ~launch);
      request <= launch | (request & ~acknowledge_synced);
    end
  end

  me_sync #(
    .WIDTH (WIDTH)
  ) u_request_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge pclk) begin
    acknowledge <= request_synced;
  end

  assign pulse = request_synced & ~acknowledge;

endmodule
