module me_admission #(
  parameter int ENCODE_TAIL = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [6:0]  cfg_blocks_wide,
  input  logic [6:0]  cfg_blocks_high,
  input  logic [7:0]  cfg_threshold,
  input  logic [7:0]  cfg_flash_cost,
  input  logic [7:0]  cfg_flash_luma,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        mv_ready,

  input  logic        ref_valid,
  input  logic        ref_sof,
  output logic        ref_ready,
  input  logic        tile_valid,
  input  logic        tile_sof,
  output logic        tile_ready,

  output logic        ref_take,
  output logic        ref_first,
  output logic        tile_take,
  output logic [6:0]  snap_wide,
  output logic [7:0]  snap_threshold,

  input  logic        ref_idle,
  input  logic        ref_flush_done,
  input  logic [11:0] ref_written,
  input  logic        ref_older_written,
  input  logic [4:0]  half_room,
  input  logic [4:0]  quarter_room,
  input  logic        tile_idle,
  input  logic [2:0]  skid_room,
  input  logic [15:0] tile_luma,

  input  logic        search_done,
  input  logic [1:0]  vectors_owed,
  input  logic        frame_strobe,
  input  logic        frame_flash,

  output logic        block_start,
  output logic [6:0]  block_x,
  output logic [6:0]  block_y,
  output logic [6:0]  frame_wide,
  output logic [6:0]  frame_high,
  output logic        block_buffer,
  output logic [6:0]  row_base_full,
  output logic [5:0]  row_base_half,
  output logic [4:0]  row_base_quarter,
  output logic        first_block,
  output logic        last_block,
  output logic        drop_temporal,
  output logic        classifier_restart,
  output logic [15:0] luma_sum,
  output logic [7:0]  flash_cost,
  output logic [7:0]  flash_luma,
  output logic        tile_last_pushed,
  output logic        tile_last_of_frame,
  output logic        busy
);

  // frame starts: the first sof of either stream takes the snapshot, the other joins
  logic       ref_open;
  logic       tile_open;
  logic       ref_new;
  logic       tile_new;
  logic       join_ref;
  logic       join_tile;
  logic       frame_start;
  logic [6:0] snap_high;
  logic [7:0] snap_flash_cost;
  logic [7:0] snap_flash_luma;
  logic       snap_restart;
  logic       restart_pending;
  logic       bist_done_last;
  logic [1:0] strobes_owed;
  logic       flash_last;
  logic       frame_active;

  assign ref_new     = ref_valid && !ref_open && ref_sof;
  assign tile_new    = tile_valid && !tile_open && tile_sof;
  assign frame_start = (ref_new && !join_ref) || (tile_new && !join_tile);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_ref        <= 1'b0;
      join_tile       <= 1'b0;
      snap_wide       <= '0;
      snap_high       <= '0;
      snap_threshold  <= '0;
      snap_flash_cost <= '0;
      snap_flash_luma <= '0;
      snap_restart    <= 1'b0;
      restart_pending <= 1'b1;
      bist_done_last  <= 1'b0;
      strobes_owed    <= '0;
      flash_last      <= 1'b0;
    end else begin
      bist_done_last <= bist_done;
      if (frame_start) begin
        snap_wide       <= cfg_blocks_wide;
        snap_high       <= cfg_blocks_high;
        snap_threshold  <= cfg_threshold;
        snap_flash_cost <= cfg_flash_cost;
        snap_flash_luma <= cfg_flash_luma;
        snap_restart    <= restart_pending || (cfg_blocks_wide != snap_wide) || (cfg_blocks_high != snap_high);
      end
      if (bist_done && !bist_done_last) begin
        restart_pending <= 1'b1;
      end else if (frame_start) begin
        restart_pending <= 1'b0;
      end
      if (ref_new) begin
        join_ref <= 1'b0;
      end else if (tile_new && !join_tile) begin
        join_ref <= 1'b1;
      end
      if (tile_new) begin
        join_tile <= 1'b0;
      end else if (ref_new && !join_ref) begin
        join_tile <= 1'b1;
      end
      strobes_owed <= strobes_owed + 2'(frame_start) - 2'(frame_strobe);
      if (frame_strobe) begin
        flash_last <= frame_flash;
      end
    end
  end

  logic [10:0] last_column;
  logic [10:0] row_pixels;

  assign last_column = {snap_wide - 7'd1, 4'hf};
  assign row_pixels  = {snap_wide, 4'h0};

  // reference stream position of the next word
  logic        [10:0] ref_column;
  logic        [3:0]  ref_index;
  logic        [6:0]  ref_row;
  logic signed [12:0] ref_limit;
  logic        [2:0]  ref_rows;
  logic               ref_ready_last;

  assign ref_take  = ref_valid && (ref_open || ref_sof);
  assign ref_first = !ref_open || ((ref_column == 11'd0) && (ref_index == 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_open   <= 1'b0;
      ref_column <= '0;
      ref_index  <= '0;
      ref_row    <= '0;
      ref_limit  <= '0;
      ref_rows   <= '0;
    end else begin
      if (search_done) begin
        ref_limit <= ref_limit + 13'sd16;
      end
      if (ref_take) begin
        if (ref_first) begin
          ref_rows <= ref_rows + 3'd1;
        end
        if (!ref_open) begin
          ref_open  <= 1'b1;
          ref_index <= 4'd1;
          ref_row   <= '0;
          ref_limit <= 13'sd60;
        end else if (ref_index != 4'd13) begin
          ref_index <= ref_index + 4'd1;
        end else begin
          ref_index <= '0;
          if (ref_column != last_column) begin
            ref_column <= ref_column + 11'd1;
          end else begin
            ref_column <= '0;
            if (ref_row == snap_high - 7'd1) begin
              ref_open <= 1'b0;
            end else begin
              ref_row   <= ref_row + 7'd1;
              ref_limit <= ref_limit + (search_done ? 13'sd16 : 13'sd0) - $signed({2'b00, row_pixels});
            end
          end
        end
      end
    end
  end

  // ready is a flop registered again in the top, so a grant brings its word three cycles
  // later while the two grants before it may or may not bring theirs; any word it can bring
  // (offsets 0 to 3 from the next position) must be allowed and fit in the queues.
  // column Wp-1 stands for its four copies.
  function automatic logic signed [12:0] reach(input logic [10:0] column);
    reach = (column == last_column) ? $signed({2'b00, last_column}) + 13'sd4 : $signed({2'b00, column});
  endfunction

  logic [1:0] ref_flight;
  logic       strobe_clear;
  logic       here_open;
  logic       next_open;
  logic [3:0] ref_allowed;
  logic [3:0] ref_half;
  logic [3:0] ref_quarter;

  assign ref_flight   = 2'(ref_ready) + 2'(ref_ready_last);
  assign strobe_clear = (strobes_owed == (join_ref ? 2'd1 : 2'd0));
  assign here_open    = !ref_open || (reach(ref_column) <= ref_limit);
  assign next_open    = (ref_column != last_column) && (reach(ref_column + 11'd1) <= ref_limit);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [4:0]  index;
      logic        wrap;
      logic [10:0] column;
      index  = 5'(ref_index) + 5'(k);
      wrap   = ref_open && (index >= 5'd14);
      index  = wrap ? index - 5'd14 : index;
      column = !ref_open ? 11'd0 : wrap ? ref_column + 11'd1 : ref_column;
      if ((k == 0) && ref_first) begin
        ref_allowed[k] = ref_open ? (ref_flush_done && (ref_limit >= 13'sd0)) : (ref_idle && strobe_clear);
      end else begin
        ref_allowed[k] = wrap ? next_open : here_open;
      end
      ref_half[k]    = column[0] && (column >= 11'd3) && (index >= 5'd2);
      ref_quarter[k] = (column[1:0] == 2'd3) && (column >= 11'd7) && (index >= 5'd2);
    end
  end

  // the grant is worked out for both values of ref_take, which comes late from the port
  logic [1:0] ref_ready_for;

  always_comb begin
    for (int take = 0; take < 2; take++) begin
      logic [2:0] top;
      logic       grant;
      logic [4:0] half_need;
      logic [4:0] quarter_need;
      top          = 3'(take) + 3'(ref_flight);
      grant        = 1'b1;
      half_need    = '0;
      quarter_need = '0;
      for (int k = 0; k < 4; k++) begin
        if (3'(k) <= top) begin
          half_need    = half_need + 5'(ref_half[k]);
          quarter_need = quarter_need + 5'(ref_quarter[k]);
          if ((k >= take) && !ref_allowed[k]) begin
            grant = 1'b0;
          end
        end
      end
      ref_ready_for[take] = mv_ready && !bist_busy && grant && (half_need <= half_room) && (quarter_need <= quarter_room);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ready      <= 1'b0;
      ref_ready_last <= 1'b0;
    end else begin
      ref_ready      <= ref_ready_for[ref_take];
      ref_ready_last <= ref_ready;
    end
  end

  // tile stream position of the next word
  logic [7:0] tile_word;
  logic [6:0] tile_bx;
  logic [6:0] tile_by;
  logic       tile_buffer;
  logic [2:0] tile_rows;
  logic       tile_ready_last;
  logic       tile_push;
  logic [7:0] since_push;

  assign tile_take          = tile_valid && (tile_open || tile_sof);
  assign tile_push          = tile_valid && tile_open && (tile_word == 8'd143);
  assign tile_last_pushed   = tile_push;
  assign tile_last_of_frame = (tile_bx == snap_wide - 7'd1) && (tile_by == snap_high - 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_open   <= 1'b0;
      tile_word   <= '0;
      tile_bx     <= '0;
      tile_by     <= '0;
      tile_buffer <= 1'b0;
      tile_rows   <= '0;
      since_push  <= 8'hff;
    end else begin
      if (tile_push) begin
        since_push <= 8'd1;
      end else if (since_push != 8'hff) begin
        since_push <= since_push + 8'd1;
      end
      if (tile_take) begin
        if ((tile_word == 8'd0) && (tile_bx == 7'd0)) begin
          tile_rows <= tile_rows + 3'd1;
        end
        if (!tile_open) begin
          tile_open <= 1'b1;
          tile_word <= 8'd1;
        end else if (tile_word != 8'd143) begin
          tile_word <= tile_word + 8'd1;
        end else begin
          tile_word   <= '0;
          tile_buffer <= !tile_buffer;
          if (tile_bx != snap_wide - 7'd1) begin
            tile_bx <= tile_bx + 7'd1;
          end else begin
            tile_bx <= '0;
            if (tile_by != snap_high - 7'd1) begin
              tile_by <= tile_by + 7'd1;
            end else begin
              tile_by   <= '0;
              tile_open <= 1'b0;
            end
          end
        end
      end
    end
  end

  // last-word rule: reference columns written, spacing, vectors owed, coder empty; a
  // granted last word arrives three cycles later, hence 237 for the 240-cycle spacing
  logic [2:0]  row_lead;
  logic [11:0] need;
  logic        columns_written;
  logic        last_allowed;
  logic [1:0]  buffer_busy;
  logic        searched_buffer;

  assign row_lead        = ref_rows - tile_rows;
  assign need            = (tile_bx + 7'd2 >= snap_wide) ? 12'(last_column) + 12'd5 : {1'b0, tile_bx, 4'd0} + 12'd44;
  assign columns_written = (row_lead != 3'd0) ? (!row_lead[2] && ref_older_written) : (ref_written >= need);
  assign last_allowed    = columns_written && (since_push >= 8'd237) && (vectors_owed != 2'd3) && tile_idle;

  logic [3:0] tile_allowed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [8:0] index;
      index = 9'(tile_word) + 9'(k);
      if (index >= 9'd144) begin
        tile_allowed[k] = !buffer_busy[!tile_buffer];
      end else begin
        tile_allowed[k] = !buffer_busy[tile_buffer] && ((index != 9'd143) || last_allowed);
      end
    end
  end

  // the grant is worked out for both values of tile_take, like the reference grant
  logic [1:0] tile_grant;
  logic [1:0] tile_flight;

  assign tile_flight = 2'(tile_ready) + 2'(tile_ready_last);

  always_comb begin
    for (int take = 0; take < 2; take++) begin
      logic [2:0] top;
      top              = 3'(take) + 3'(tile_flight);
      tile_grant[take] = (top + 3'd1 <= skid_room);
      for (int k = 0; k < 4; k++) begin
        if ((3'(k) <= top) && (k >= take) && !tile_allowed[k]) begin
          tile_grant[take] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_ready      <= 1'b0;
      tile_ready_last <= 1'b0;
    end else begin
      tile_ready      <= mv_ready && !bist_busy && tile_grant[tile_take];
      tile_ready_last <= tile_ready;
    end
  end

  // ring slots of column 0 of the tile row
  logic [6:0] run_full;
  logic [4:0] run_quarter;
  logic [6:0] base_full;
  logic [4:0] base_quarter;
  logic [6:0] step_full;
  logic [4:0] step_quarter;

  assign step_full    = (run_full >= 7'd68) ? run_full - 7'd68 : run_full + 7'd16;
  assign step_quarter = (run_quarter >= 5'd16) ? run_quarter - 5'd16 : run_quarter + 5'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_full     <= '0;
      run_quarter  <= '0;
      base_full    <= '0;
      base_quarter <= '0;
    end else if (tile_push) begin
      run_full    <= step_full;
      run_quarter <= step_quarter;
      if (tile_bx == snap_wide - 7'd1) begin
        base_full    <= step_full;
        base_quarter <= step_quarter;
      end
    end
  end

  // block hand-off at a fixed tail after the last word; the coder is empty when that word
  // is granted, and its last quarter codes reach the tile buffer five cycles after it
  logic       stage_first;
  logic       stage_last;
  logic       stage_buffer;
  logic [6:0] stage_x;
  logic [6:0] stage_y;
  logic [6:0] stage_full;
  logic [4:0] stage_quarter;
  logic       tail_run;
  logic [4:0] tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first   <= 1'b0;
      stage_last    <= 1'b0;
      stage_buffer  <= 1'b0;
      stage_x       <= '0;
      stage_y       <= '0;
      stage_full    <= '0;
      stage_quarter <= '0;
      tail_run      <= 1'b0;
      tail          <= '0;
    end else if (tile_push) begin
      stage_first   <= (tile_bx == 7'd0) && (tile_by == 7'd0);
      stage_last    <= tile_last_of_frame;
      stage_buffer  <= tile_buffer;
      stage_x       <= tile_bx;
      stage_y       <= tile_by;
      stage_full    <= base_full;
      stage_quarter <= base_quarter;
      tail_run      <= 1'b1;
      tail          <= 5'd1;
    end else if (tail_run) begin
      tail     <= tail + 5'd1;
      tail_run <= (tail != 5'(ENCODE_TAIL - 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start        <= 1'b0;
      block_x            <= '0;
      block_y            <= '0;
      frame_wide         <= '0;
      frame_high         <= '0;
      block_buffer       <= 1'b0;
      row_base_full      <= '0;
      row_base_half      <= '0;
      row_base_quarter   <= '0;
      first_block        <= 1'b0;
      last_block         <= 1'b0;
      drop_temporal      <= 1'b0;
      classifier_restart <= 1'b0;
      luma_sum           <= '0;
      flash_cost         <= '0;
      flash_luma         <= '0;
    end else begin
      block_start <= tail_run && (tail == 5'(ENCODE_TAIL - 1));
      if (tail_run && (tail == 5'(ENCODE_TAIL - 1))) begin
        block_x          <= stage_x;
        block_y          <= stage_y;
        block_buffer     <= stage_buffer;
        row_base_full    <= stage_full;
        row_base_half    <= stage_full[6:1];
        row_base_quarter <= stage_quarter;
        first_block      <= stage_first;
        last_block       <= stage_last;
        luma_sum         <= tile_luma;
        if (stage_first) begin
          frame_wide         <= snap_wide;
          frame_high         <= snap_high;
          flash_cost         <= snap_flash_cost;
          flash_luma         <= snap_flash_luma;
          classifier_restart <= snap_restart;
          drop_temporal      <= snap_restart || flash_last;
        end
      end
    end
  end

  // tile buffers: busy from block_start to search_done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy     <= '0;
      searched_buffer <= 1'b0;
    end else begin
      if (search_done) begin
        buffer_busy[searched_buffer] <= 1'b0;
      end
      if (block_start) begin
        buffer_busy[block_buffer] <= 1'b1;
        searched_buffer           <= block_buffer;
      end
    end
  end

  // frame in progress in the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
    end else if (tile_push && tile_last_of_frame) begin
      frame_active <= 1'b0;
    end
  end

  assign busy = frame_active || tail_run || block_start;

endmodule
