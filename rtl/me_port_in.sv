module me_port_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pin_valid,
  input  logic [31:0] pin_data,
  input  logic        pin_sof,
  output logic        pin_ready,

  input  logic        ready,
  input  logic        to_core,
  output logic        transfer,

  output logic        core_valid,
  output logic [31:0] core_data,
  output logic        core_sof
);

  logic core_take;

  assign transfer  = pin_valid & pin_ready;
  assign core_take = transfer & to_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ready  <= 1'b0;
      core_valid <= 1'b0;
      core_data  <= '0;
      core_sof   <= 1'b0;
    end else begin
      pin_ready  <= ready;
      core_valid <= core_take;
      if (core_take) begin
        core_data <= pin_data;
        core_sof  <= pin_sof;
      end
    end
  end

endmodule
