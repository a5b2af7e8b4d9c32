module me_flash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_done,
  input  logic [12:0] block_cost,
  input  logic [15:0] luma_sum,
  input  logic [7:0]  flash_cost,
  input  logic [7:0]  flash_luma,
  input  logic        first_block,
  input  logic        last_block,
  input  logic        classifier_restart,
  input  logic        tile_last_pushed,
  input  logic        tile_last_of_frame,
  output logic        flash_mark,
  output logic        stat_frame_done,
  output logic        stat_flash,
  output logic        stat_ref_hold
);

  // the strobe is registered in the cycle 297 after the push, so it is seen 298 cycles after it
  localparam logic [8:0] STROBE_DELAY = 9'd296;

  logic [25:0]        cost_sum;
  logic [29:0]        luma_total;
  logic [21:0]        cost_floor;
  logic [21:0]        luma_floor;
  logic [1:0]         frame_index;
  logic [25:0]        average_cost;
  logic [29:0]        average_luma;
  logic [29:0]        previous_luma;
  logic [3:0]         judge;
  logic               restart;
  logic signed [30:0] luma_delta;
  logic [29:0]        luma_change;
  logic [27:0]        cost_limit;
  logic [31:0]        luma_limit;
  logic signed [30:0] luma_step;
  logic signed [26:0] cost_step;
  logic               flagged;
  logic               decision;
  logic               strobe_pending;
  logic [8:0]         strobe_timer;

  // frame sums; Fc and Fy add up each block's floor fields, which is the W*H product without a
  // multiplier since every block of a frame is searched once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_sum   <= '0;
      luma_total <= '0;
      cost_floor <= '0;
      luma_floor <= '0;
    end else if (block_done) begin
      cost_sum   <= (first_block ? 26'd0 : cost_sum) + 26'(block_cost);
      luma_total <= (first_block ? 30'd0 : luma_total) + 30'(luma_sum);
      cost_floor <= (first_block ? 22'd0 : cost_floor) + 22'(flash_cost);
      luma_floor <= (first_block ? 22'd0 : luma_floor) + 22'(flash_luma);
    end
  end

  // decision after the frame's last block, one adder deep a cycle; the strobe is still far off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge       <= '0;
      restart     <= 1'b0;
      luma_delta  <= '0;
      luma_change <= '0;
      cost_limit  <= '0;
      luma_limit  <= '0;
      cost_step   <= '0;
      luma_step   <= '0;
      flagged     <= 1'b0;
    end else begin
      judge <= {judge[2:0], block_done && last_block};
      if (judge[0]) begin
        restart    <= classifier_restart || frame_index == 2'd0;
        luma_delta <= signed'({1'b0, luma_total}) - signed'({1'b0, previous_luma});
        cost_limit <= {1'b0, average_cost, 1'b0} + 28'(cost_floor);
      end
      if (judge[1]) begin
        luma_change <= luma_delta[30] ? 30'(-luma_delta) : luma_delta[29:0];
        luma_limit  <= {1'b0, average_luma, 1'b0} + {2'b00, luma_floor, 8'd0};
      end
      if (judge[2]) begin
        cost_step <= signed'({1'b0, cost_sum}) - signed'({1'b0, average_cost});
        luma_step <= signed'({1'b0, luma_change}) - signed'({1'b0, average_luma});
        flagged   <= {2'b00, cost_sum} > cost_limit && {2'b00, luma_change} > luma_limit;
      end
    end
  end

  // frame 0 sets the cost average, frame 1 the luma average, later frames may be flagged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index   <= '0;
      average_cost  <= '0;
      average_luma  <= '0;
      previous_luma <= '0;
      decision      <= 1'b0;
      flash_mark    <= 1'b0;
    end else begin
      flash_mark <= 1'b0;
      if (judge[3]) begin
        previous_luma <= luma_total;
        if (restart) begin
          frame_index  <= 2'd1;
          average_cost <= cost_sum;
          decision     <= 1'b0;
        end else if (frame_index == 2'd1) begin
          frame_index  <= 2'd2;
          average_cost <= 26'(signed'({1'b0, average_cost}) + (cost_step >>> 2));
          average_luma <= luma_change;
          decision     <= 1'b0;
        end else begin
          average_cost <= 26'(signed'({1'b0, average_cost}) + (cost_step >>> 2));
          average_luma <= 30'(signed'({1'b0, average_luma}) + (luma_step >>> 2));
          decision     <= flagged;
          flash_mark   <= flagged;
        end
      end
    end
  end

  // frame-done strobe at its fixed time after the frame's last tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_pending  <= 1'b0;
      strobe_timer    <= '0;
      stat_frame_done <= 1'b0;
      stat_flash      <= 1'b0;
    end else begin
      stat_frame_done <= 1'b0;
      stat_flash      <= 1'b0;
      if (tile_last_pushed && tile_last_of_frame) begin
        strobe_pending <= 1'b1;
        strobe_timer   <= STROBE_DELAY;
      end else if (strobe_pending && strobe_timer != 9'd0) begin
        strobe_timer <= strobe_timer - 9'd1;
      end else if (strobe_pending) begin
        strobe_pending  <= 1'b0;
        stat_frame_done <= 1'b1;
        stat_flash      <= decision;
      end
    end
  end

  assign stat_ref_hold = stat_flash;

endmodule
