module me_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_cell (
      .A (d[i]),
      .B (pass),
      .X (q[i])
    );
  end

endmodule
