module me_config_cdc (
  input  logic       pclk,
  input  logic       prst_n,
  input  logic       config_write,
  input  logic [6:0] blocks_wide,
  input  logic [6:0] blocks_high,
  input  logic [7:0] threshold,
  input  logic [7:0] flash_cost,
  input  logic [7:0] flash_luma,
  input  logic       power_request,
  input  logic       bist_request,

  input  logic       clk,
  input  logic       rst_n,
  output logic [6:0] cfg_blocks_wide,
  output logic [6:0] cfg_blocks_high,
  output logic [7:0] cfg_threshold,
  output logic [7:0] cfg_flash_cost,
  output logic [7:0] cfg_flash_luma,
  output logic       cfg_power_request,
  output logic       bist_start
);

  // pclk side
  logic started;
  logic toggle;
  logic bist_hold;
  logic bist_acknowledged;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      started   <= 1'b0;
      toggle    <= 1'b0;
      bist_hold <= 1'b0;
    end else begin
      started <= 1'b1;
      toggle  <= toggle ^ (config_write | ~started);
      if (bist_acknowledged) begin
        bist_hold <= 1'b0;
      end else if (bist_request) begin
        bist_hold <= 1'b1;
      end
    end
  end

  // clk side
  logic toggle_synced;
  logic toggle_seen;
  logic fresh;
  logic copy;
  logic bist_synced;
  logic bist_seen;

  me_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_synced)
  );

  me_sync u_power_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (power_request),
    .q     (cfg_power_request)
  );

  me_sync u_bist_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_hold),
    .q     (bist_synced)
  );

  me_sync u_bist_acknowledge_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (bist_seen),
    .q     (bist_acknowledged)
  );

  // the fields only change with a toggle that is still on its way, so they are stable when copied
  assign copy = fresh | (toggle_synced ^ toggle_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh           <= 1'b1;
      toggle_seen     <= 1'b0;
      bist_seen       <= 1'b0;
      bist_start      <= 1'b0;
      cfg_blocks_wide <= 7'd120;
      cfg_blocks_high <= 7'd68;
      cfg_threshold   <= 8'd4;
      cfg_flash_cost  <= 8'd16;
      cfg_flash_luma  <= 8'd4;
    end else begin
      fresh       <= 1'b0;
      toggle_seen <= toggle_synced;
      bist_seen   <= bist_synced;
      bist_start  <= bist_synced & ~bist_seen;
      if (copy) begin
        cfg_blocks_wide <= blocks_wide;
        cfg_blocks_high <= blocks_high;
        cfg_threshold   <= threshold;
        cfg_flash_cost  <= flash_cost;
        cfg_flash_luma  <= flash_luma;
      end
    end
  end

endmodule
