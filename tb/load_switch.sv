`timescale 1ns / 1ps

module load_switch #(
  parameter int RISE_CYCLES = 40,
  parameter int FALL_CYCLES = 30
) (
  input  logic clk,
  input  logic request,
  output logic good
);

  int count = 0;

  initial good = 1'b0;

  // the output moves on the falling edge, away from the edge that samples it
  always @(negedge clk) begin
    if (request == good) begin
      count = 0;
    end
    else if (count + 1 >= (request ? RISE_CYCLES : FALL_CYCLES)) begin
      good = request;
      count = 0;
    end
    else begin
      count = count + 1;
    end
  end

endmodule
