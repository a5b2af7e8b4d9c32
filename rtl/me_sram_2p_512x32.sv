module me_sram_2p_512x32 (
  input  logic        clk,

  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_mask,
  output logic [31:0] a_rdata,

  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_mask,
  output logic [31:0] b_rdata,

  input  logic        bist_en,
  input  logic        bist_a_en,
  input  logic        bist_a_we,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_wdata,
  input  logic        bist_b_en,
  input  logic        bist_b_we,
  input  logic [8:0]  bist_b_addr,
  input  logic [31:0] bist_b_wdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_we),
    .A_REN       (~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_en),
    .A_BIST_WEN  (bist_a_we),
    .A_BIST_REN  (~bist_a_we),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_we),
    .B_REN       (~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_en),
    .B_BIST_WEN  (bist_b_we),
    .B_BIST_REN  (~bist_b_we),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

  // capture at the macro pins; the slow-corner access time leaves no room for logic here
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

endmodule
