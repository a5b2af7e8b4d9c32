module me_port_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pin_valid,
  input  logic [31:0] pin_data,
  input  logic        pin_sof,
  output logic        pin_ready,

  input  logic        ready,
  output logic        in_flight,

  output logic        valid,
  output logic        transfer,
  output logic [31:0] data,
  output logic        sof
);

  logic presented;

  // the pins go straight into registers, so a transfer is known one cycle after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid     <= 1'b0;
      data      <= '0;
      sof       <= 1'b0;
      presented <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      valid     <= pin_valid;
      data      <= pin_data;
      sof       <= pin_sof;
      presented <= pin_ready;
      pin_ready <= ready;
    end
  end

  assign transfer  = valid & presented;
  assign in_flight = pin_ready;

endmodule
