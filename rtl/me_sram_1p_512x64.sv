module me_sram_1p_512x64 (
  input  logic        clk,

  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_a_en,
  input  logic        bist_a_we,
  input  logic [8:0]  bist_a_addr,
  input  logic [63:0] bist_a_wdata
);

  logic [63:0] dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_en),
    .A_BIST_WEN  (bist_a_we),
    .A_BIST_REN  (~bist_a_we),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // capture at the macro pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
