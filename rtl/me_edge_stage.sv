module me_edge_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [13:0] ref_start_size,
  input  logic [13:0] tile_start_size,
  input  logic        mv_ready_seen,
  input  logic [3:0]  vectors_owed,

  input  logic        ref_transfer,
  input  logic        ref_sof,
  input  logic        ref_to_edge,
  output logic        ref_complete,
  output logic        ref_final,
  output logic        ref_continue_ready,
  output logic        ref_start_ready,

  input  logic        tile_transfer,
  input  logic        tile_sof,
  input  logic        tile_in_flight,
  input  logic        tile_to_edge,
  input  logic        tile_owned,
  output logic        tile_last,
  output logic        tile_complete,
  output logic        tile_final,
  output logic        tile_continue_ready,
  output logic        tile_start_ready,
  output logic        tile_spaced,
  output logic        tile_vector_room,

  output logic        mv_valid,
  output logic [31:0] mv_data,
  input  logic        mv_ready,
  output logic        stat_frame_done
);

  // the counters follow every frame at the pins, whoever owns it, so that the
  // rules and the vector order hold across a change of owner. they see each word
  // one cycle after its transfer, while the next word may already be at the pins.

  // reference words: 14 a column, 16 * W columns a row, H rows
  logic        ref_synced;
  logic        ref_done;
  logic [3:0]  ref_word;
  logic [10:0] ref_column;
  logic [6:0]  ref_row;
  logic [6:0]  ref_wide_last;
  logic [6:0]  ref_high_last;
  logic        ref_start;
  logic        ref_step;
  logic        ref_column_end;
  logic        ref_row_end;
  logic        ref_frame_end;
  logic        ref_last_column;
  logic        ref_last_row;

  assign ref_start       = ref_transfer & ref_sof;
  assign ref_step        = ref_transfer & ~ref_sof & ref_synced & ~ref_done;
  assign ref_column_end  = ref_word == 4'd13;
  assign ref_last_column = ref_column == {ref_wide_last, 4'hF};
  assign ref_last_row    = ref_row == ref_high_last;
  assign ref_row_end     = ref_column_end & ref_last_column;
  assign ref_frame_end   = ref_row_end & ref_last_row;
  assign ref_complete    = ~ref_start & (ref_done | (ref_step & ref_frame_end));
  // the next word is the last of the frame
  assign ref_final       = ref_synced & ref_last_column & ref_last_row
                         & (ref_step ? ref_word == 4'd12 : ~ref_start & ~ref_done & ref_column_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_synced    <= 1'b0;
      ref_done      <= 1'b0;
      ref_word      <= '0;
      ref_column    <= '0;
      ref_row       <= '0;
      ref_wide_last <= '0;
      ref_high_last <= '0;
    end else if (ref_start) begin
      ref_synced    <= 1'b1;
      ref_done      <= 1'b0;
      ref_word      <= 4'd1;
      ref_column    <= '0;
      ref_row       <= '0;
      ref_wide_last <= ref_start_size[6:0] - 7'd1;
      ref_high_last <= ref_start_size[13:7] - 7'd1;
    end else if (ref_step) begin
      ref_done <= ref_frame_end;
      if (!ref_column_end) begin
        ref_word <= ref_word + 4'd1;
      end else begin
        ref_word <= '0;
        if (ref_row_end) begin
          ref_column <= '0;
          ref_row    <= ref_row + 7'd1;
        end else begin
          ref_column <= ref_column + 11'd1;
        end
      end
    end
  end

  // tile words: 144 a tile, W * H tiles
  logic       tile_synced;
  logic       tile_done;
  logic [7:0] tile_word;
  logic [6:0] tile_x;
  logic [6:0] tile_y;
  logic [6:0] tile_wide_last;
  logic [6:0] tile_high_last;
  logic       tile_start;
  logic       tile_step;
  logic       tile_frame_end;
  logic       tile_next_last;
  logic       tile_after_last;
  logic       tile_may_be_last;

  assign tile_start     = tile_transfer & tile_sof;
  assign tile_step      = tile_transfer & ~tile_sof & tile_synced & ~tile_done;
  assign tile_last      = tile_step & tile_word == 8'd143;
  assign tile_frame_end = tile_x == tile_wide_last & tile_y == tile_high_last;
  assign tile_complete  = ~tile_start & (tile_done | (tile_last & tile_frame_end));
  assign tile_next_last = tile_synced & ~tile_complete & (tile_step ? tile_word == 8'd142 : ~tile_start & tile_word == 8'd143);
  assign tile_final     = tile_next_last & tile_frame_end;

  // a word at the pins now may be the one before a last word
  assign tile_after_last  = tile_synced & ~tile_complete & (tile_step ? tile_word == 8'd141 : ~tile_start & tile_word == 8'd142);
  assign tile_may_be_last = tile_next_last | (tile_in_flight & tile_after_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_synced    <= 1'b0;
      tile_done      <= 1'b0;
      tile_word      <= '0;
      tile_x         <= '0;
      tile_y         <= '0;
      tile_wide_last <= '0;
      tile_high_last <= '0;
    end else if (tile_start) begin
      tile_synced    <= 1'b1;
      tile_done      <= 1'b0;
      tile_word      <= 8'd1;
      tile_x         <= '0;
      tile_y         <= '0;
      tile_wide_last <= tile_start_size[6:0] - 7'd1;
      tile_high_last <= tile_start_size[13:7] - 7'd1;
    end else if (tile_step) begin
      if (!tile_last) begin
        tile_word <= tile_word + 8'd1;
      end else begin
        tile_word <= '0;
        tile_done <= tile_frame_end;
        if (tile_x == tile_wide_last) begin
          tile_x <= '0;
          tile_y <= tile_y + 7'd1;
        end else begin
          tile_x <= tile_x + 7'd1;
        end
      end
    end
  end

  // spacing of tile last words across both owners
  logic [7:0] spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 8'd255;
    end else if (tile_last && tile_owned) begin
      spacing <= 8'd1;
    end else if (spacing != 8'd255) begin
      spacing <= spacing + 8'd1;
    end
  end

  // frames whose reference the edge stage started and whose strobe is still to come
  logic signed [2:0] strobes_owed;
  logic              strobe_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobes_owed <= '0;
    end else if (ref_start && ref_to_edge && !strobe_due) begin
      strobes_owed <= strobes_owed + 3'sd1;
    end else if (strobe_due && !(ref_start && ref_to_edge)) begin
      strobes_owed <= strobes_owed - 3'sd1;
    end
  end

  // flow control
  // spacing counts from the cycle after a last word is seen, one cycle after its transfer
  assign ref_continue_ready  = mv_ready_seen;
  assign ref_start_ready     = mv_ready_seen & strobes_owed <= 3'sd0;
  assign tile_continue_ready = mv_ready_seen & (~tile_may_be_last | (spacing >= 8'd238 & vectors_owed < 4'd3));
  assign tile_start_ready    = mv_ready_seen;
  assign tile_spaced         = ~tile_may_be_last | spacing >= 8'd238;
  assign tile_vector_room    = ~tile_may_be_last | vectors_owed < 4'd3;

  // vector timers: a tile last word at the pins in cycle t is seen in t + 1 and leaves here in t + 699
  logic [2:0]      slot_valid;
  logic [2:0]      slot_end;
  logic [2:0][9:0] slot_count;
  logic [1:0]      slot_write;
  logic [1:0]      slot_read;
  logic            vector_push;
  logic            vector_pop;
  logic            out_end;

  assign vector_push = tile_last & tile_to_edge;
  assign vector_pop  = slot_valid[slot_read] & slot_count[slot_read] == '0 & (~mv_valid | mv_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_end   <= '0;
      slot_count <= '0;
      slot_write <= '0;
      slot_read  <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (slot_count[i] != '0) begin
          slot_count[i] <= slot_count[i] - 10'd1;
        end
      end
      if (vector_push) begin
        slot_valid[slot_write] <= 1'b1;
        slot_end[slot_write]   <= tile_frame_end;
        slot_count[slot_write] <= 10'd696;
        slot_write             <= slot_write == 2'd2 ? 2'd0 : slot_write + 2'd1;
      end
      if (vector_pop) begin
        slot_valid[slot_read] <= 1'b0;
        slot_read             <= slot_read == 2'd2 ? 2'd0 : slot_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mv_valid <= 1'b0;
      out_end  <= 1'b0;
    end else if (vector_pop) begin
      mv_valid <= 1'b1;
      out_end  <= slot_end[slot_read];
    end else if (mv_ready) begin
      mv_valid <= 1'b0;
    end
  end

  assign mv_data = {1'b0, out_end, 1'b1, 29'd0};

  // frame strobe: the frame's last tile word at the pins in cycle t gives the strobe here in t + 299
  logic       strobe_pending;
  logic [8:0] strobe_count;

  assign strobe_due = strobe_pending & strobe_count == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_pending  <= 1'b0;
      strobe_count    <= '0;
      stat_frame_done <= 1'b0;
    end else begin
      stat_frame_done <= strobe_due;
      if (vector_push && tile_frame_end) begin
        strobe_pending <= 1'b1;
        strobe_count   <= 9'd296;
      end else if (strobe_due) begin
        strobe_pending <= 1'b0;
      end else if (strobe_pending) begin
        strobe_count <= strobe_count - 9'd1;
      end
    end
  end

endmodule
