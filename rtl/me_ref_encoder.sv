module me_ref_encoder #(
  parameter int HALF_DEPTH    = 24,
  parameter int QUARTER_DEPTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [6:0]       frame_wide,
  input  logic [7:0]       threshold,

  input  logic             word_valid,
  input  logic             word_first,
  input  logic [31:0]      word,

  input  logic             claim_half,
  input  logic             claim_quarter,

  output logic [3:0]       full_wr_en,
  output logic [3:0][8:0]  full_wr_addr,
  output logic [3:0][31:0] full_wr_data,
  output logic [3:0][31:0] full_wr_mask,
  output logic [1:0]       half_wr_req,
  output logic [1:0][7:0]  half_wr_addr,
  output logic [1:0][31:0] half_wr_data,
  output logic [1:0][31:0] half_wr_mask,
  output logic             quarter_wr_req,
  output logic [7:0]       quarter_wr_addr,
  output logic [31:0]      quarter_wr_data,
  output logic [31:0]      quarter_wr_mask,

  output logic             idle,
  output logic             flush_done,
  output logic [11:0]      written,
  output logic             older_written,
  output logic [4:0]       half_room,
  output logic [4:0]       quarter_room
);

  logic [10:0] last_column;

  assign last_column = {frame_wide - 7'd1, 4'hf};

  // stage 0: the word being coded, real or a copy of the last column
  logic        s0_valid;
  logic [31:0] s0_word;
  logic [10:0] s0_line;
  logic [3:0]  s0_index;
  logic        s0_repeat;
  logic        s0_edge;
  logic        s0_full;
  logic        s0_half_write;
  logic        s0_quarter_write;
  logic [10:0] step_line;
  logic [3:0]  step_index;
  logic        step_full;
  logic        step_half_write;
  logic        step_quarter_write;
  logic        restart;
  logic        row_done;
  logic        flushing;
  logic        flush_issue;
  logic        flush_entry;

  assign step_index = (s0_index == 4'd13) ? 4'd0 : s0_index + 4'd1;
  assign step_line  = (s0_index == 4'd13) ? s0_line + 11'd1 : s0_line;

  // line roles of the next line are decided before word_valid, which comes late from the port;
  // a restarted line is line 0, which has none of them
  assign step_full          = (step_line != 11'd0) && (step_line <= last_column + 11'd1);
  assign step_half_write    = step_line[0] && (step_line >= 11'd3) && (step_line <= last_column + 11'd2);
  assign step_quarter_write = (step_line[1:0] == 2'd3) && (step_line >= 11'd7);
  assign restart            = word_valid && word_first;
  assign row_done           = !word_first && (step_line == last_column) && (step_index == 4'd13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid         <= 1'b0;
      s0_word          <= '0;
      s0_line          <= '0;
      s0_index         <= '0;
      s0_repeat        <= 1'b0;
      s0_edge          <= 1'b0;
      s0_full          <= 1'b0;
      s0_half_write    <= 1'b0;
      s0_quarter_write <= 1'b0;
    end else begin
      s0_valid <= word_valid || flush_issue;
      if (word_valid) begin
        s0_word <= word;
      end
      if (word_valid) begin
        s0_line          <= restart ? 11'd0 : step_line;
        s0_index         <= restart ? 4'd0 : step_index;
        s0_repeat        <= 1'b0;
        s0_edge          <= word_first || (s0_edge && (s0_index != 4'd13));
        s0_full          <= !restart && step_full;
        s0_half_write    <= !restart && step_half_write;
        s0_quarter_write <= !restart && step_quarter_write;
      end else if (flush_issue) begin
        s0_line          <= last_column + 11'd4;
        s0_index         <= step_index;
        s0_repeat        <= 1'b1;
        s0_edge          <= 1'b0;
        s0_full          <= 1'b1;
        s0_half_write    <= 1'b1;
        s0_quarter_write <= 1'b1;
      end
    end
  end

  // row-end flush: the four copies of the last column (raw columns Wp to Wp+3) are equal, so
  // one line of them, counted as column Wp+3, writes the full, half and quarter codes that
  // the four lines would, paced by the queues
  logic [4:0] half_owed;
  logic [4:0] quarter_owed;

  assign flush_entry = (step_index >= 4'd2);
  assign flush_issue = flushing && !word_valid
                    && (half_owed + 5'(flush_entry) <= 5'(HALF_DEPTH))
                    && (quarter_owed + 5'(flush_entry) <= 5'(QUARTER_DEPTH));
  assign flush_done  = !flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else if (word_valid && row_done) begin
      flushing <= 1'b1;
    end else if (flush_issue && (step_index == 4'd13)) begin
      flushing <= 1'b0;
    end
  end

  // line roles
  logic s0_half;
  logic s0_quarter;
  logic s0_coded;
  logic full_write;

  assign s0_half       = s0_line[0] || s0_edge;
  assign s0_quarter    = (s0_line[1:0] == 2'd3) || s0_edge;
  assign s0_coded      = (s0_index >= 4'd2);
  assign full_write    = s0_valid && s0_coded && s0_full;

  logic [3:0][15:0] full_code;
  logic             half_valid;
  logic [3:0]       half_index;
  logic [1:0]       half_tag;
  logic [1:0][15:0] half_code;
  logic             quarter_valid;
  logic [3:0]       quarter_index;
  logic [1:0]       quarter_tag;
  logic [15:0]      quarter_code;

  me_ltp #(
    .WORDS  (14),
    .ACROSS (1'b1),
    .TAG    (2)
  ) u_ltp (
    .clk           (clk),
    .rst_n         (rst_n),
    .threshold     (threshold),
    .advance       (1'b1),
    .word_valid    (s0_valid),
    .word          (s0_word),
    .word_index    (s0_index),
    .edge_line     (s0_edge),
    .repeat_line   (s0_repeat),
    .half_line     (s0_half),
    .quarter_line  (s0_quarter),
    .word_tag      ({s0_quarter_write, s0_half_write}),
    .full_code     (full_code),
    .half_valid    (half_valid),
    .half_index    (half_index),
    .half_tag      (half_tag),
    .half_code     (half_code),
    .quarter_valid (quarter_valid),
    .quarter_index (quarter_index),
    .quarter_tag   (quarter_tag),
    .quarter_code  (quarter_code)
  );

  // full rings: code of window row 4c+i goes to macro (p+i)%4, one write per macro
  logic [6:0]       full_slot;
  logic [5:0]       full_pair;
  logic [3:0]       full_group;
  logic [3:0][15:0] full_code_q;
  logic             full_odd;
  logic             full_low;
  logic [8:0]       full_base;
  logic [3:0][1:0]  full_row;

  assign full_pair  = full_slot[6:1];
  assign full_group = s0_index - 4'd2;
  assign full_low   = (full_pair < 6'd40);
  assign full_base  = full_low ? 9'(full_group) * 9'd40 + 9'(full_pair[5:2])
                               : 9'd480 + (full_pair[0] ? 9'd12 : 9'd0) + 9'(full_group);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      full_row[m] = 2'(m) - full_pair[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_slot    <= '0;
      full_wr_en   <= '0;
      full_wr_addr <= '0;
      full_code_q  <= '0;
      full_odd     <= 1'b0;
    end else begin
      full_wr_en <= {4{full_write}};
      if (full_write) begin
        full_odd <= full_slot[0];
        for (int m = 0; m < 4; m++) begin
          full_code_q[m]  <= full_code[full_row[m]];
          full_wr_addr[m] <= full_base + (full_low ? 9'(full_row[m]) * 9'd10 : 9'd0);
        end
        if (s0_index == 4'd13) begin
          full_slot <= (full_slot == 7'd83) ? 7'd0 : full_slot + 7'd1;
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      full_wr_data[m] = {full_code_q[m], full_code_q[m]};
      full_wr_mask[m] = full_odd ? 32'hffff_0000 : 32'h0000_ffff;
    end
  end

  // queue depths follow the search schedule. a row end falls in the coarse pass, which holds
  // the quarter port for 48 cycles, and the quarter queue then takes the codes of the last
  // column and of the flush line, 24 entries. the half pass can hold the half ports for all
  // of its 60 cycles while the stream brings up to 28 half entries, and 24 entries keep the
  // stream's loss within the spare cycles of a row start

  // half queue: one entry is the two codes of a word, one for each macro; row group and
  // slot of the head are counted on the way out, twelve entries a column
  logic                  half_push;
  logic                  half_pop;
  logic                  half_head_valid;
  logic [31:0]           half_head;
  logic [3:0]            half_head_group;
  logic [5:0]            half_head_slot;
  logic [4:0]            half_head_pair;
  logic [$clog2(HALF_DEPTH+1)-1:0] half_count;

  assign half_push      = half_valid && half_tag[0] && (half_index >= 4'd2);
  assign half_pop       = half_head_valid && !claim_half;
  assign half_head_pair = half_head_slot[5:1];

  me_write_queue #(
    .WIDTH (32),
    .DEPTH (HALF_DEPTH)
  ) u_half_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (half_push),
    .push_data  ({half_code[1], half_code[0]}),
    .pop        (half_pop),
    .head_valid (half_head_valid),
    .head       (half_head),
    .count      (half_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_head_group <= '0;
      half_head_slot  <= '0;
    end else if (half_pop) begin
      if (half_head_group == 4'd11) begin
        half_head_group <= '0;
        half_head_slot  <= (half_head_slot == 6'd41) ? 6'd0 : half_head_slot + 6'd1;
      end else begin
        half_head_group <= half_head_group + 4'd1;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic        row;
      logic [15:0] code;
      row  = 1'(m) ^ half_head_pair[0];
      code = row ? half_head[31:16] : half_head[15:0];
      half_wr_req[m]  = half_head_valid;
      half_wr_data[m] = {code, code};
      half_wr_mask[m] = half_head_slot[0] ? 32'hffff_0000 : 32'h0000_ffff;
      if (half_head_pair < 5'd20) begin
        half_wr_addr[m] = 8'(half_head_group) * 8'd20 + (row ? 8'd10 : 8'd0) + 8'(half_head_pair[4:1]);
      end else begin
        half_wr_addr[m] = 8'd240 + 8'(half_head_group);
      end
    end
  end

  // quarter queue, counted on the way out like the half queue
  logic        quarter_push;
  logic        quarter_pop;
  logic        quarter_head_valid;
  logic [15:0] quarter_head;
  logic [3:0]  quarter_head_group;
  logic [4:0]  quarter_head_slot;
  logic [$clog2(QUARTER_DEPTH+1)-1:0] quarter_count;

  assign quarter_push = quarter_valid && quarter_tag[1] && (quarter_index >= 4'd2);
  assign quarter_pop  = quarter_head_valid && !claim_quarter;

  me_write_queue #(
    .WIDTH (16),
    .DEPTH (QUARTER_DEPTH)
  ) u_quarter_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (quarter_push),
    .push_data  (quarter_code),
    .pop        (quarter_pop),
    .head_valid (quarter_head_valid),
    .head       (quarter_head),
    .count      (quarter_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_head_group <= '0;
      quarter_head_slot  <= '0;
    end else if (quarter_pop) begin
      if (quarter_head_group == 4'd11) begin
        quarter_head_group <= '0;
        quarter_head_slot  <= (quarter_head_slot == 5'd19) ? 5'd0 : quarter_head_slot + 5'd1;
      end else begin
        quarter_head_group <= quarter_head_group + 4'd1;
      end
    end
  end

  assign quarter_wr_req  = quarter_head_valid;
  assign quarter_wr_addr = 8'(quarter_head_group) * 8'd10 + 8'(quarter_head_slot[4:1]);
  assign quarter_wr_data = {quarter_head, quarter_head};
  assign quarter_wr_mask = quarter_head_slot[0] ? 32'hffff_0000 : 32'h0000_ffff;

  // queue credit: entries owed by words in flight and in the queues
  logic s0_half_entry;
  logic s0_quarter_entry;
  logic s1_quarter_entry;

  assign s0_half_entry    = s0_valid && s0_half_write && s0_coded;
  assign s0_quarter_entry = s0_valid && s0_quarter_write && s0_coded;
  assign s1_quarter_entry = half_valid && half_tag[1] && (half_index >= 4'd2);
  assign half_owed        = 5'(half_count) + 5'(s0_half_entry) + 5'(half_push);
  assign quarter_owed     = 5'(quarter_count) + 5'(s0_quarter_entry) + 5'(s1_quarter_entry) + 5'(quarter_push);
  assign half_room        = 5'(HALF_DEPTH) - half_owed;
  assign quarter_room     = 5'(QUARTER_DEPTH) - quarter_owed;

  // written columns of the row: a column counts once its last word is coded and the
  // last queued codes of every column up to it have been written. a row can start while
  // the queues still hold the end of the row before, so marks queued before the start
  // are counted apart and do not advance the new row
  logic [11:0] coded;
  logic [1:0]  half_marks;
  logic [1:0]  quarter_marks;
  logic [1:0]  half_older;
  logic [1:0]  quarter_older;
  logic [1:0]  half_marks_next;
  logic [1:0]  quarter_marks_next;
  logic [11:0] half_next;
  logic [11:0] quarter_next;
  logic        half_mark_in;
  logic        half_mark_out;
  logic        quarter_mark_in;
  logic        quarter_mark_out;

  assign half_mark_in     = s0_half_entry && (s0_index == 4'd13);
  assign half_mark_out    = half_pop && (half_head_group == 4'd11);
  assign quarter_mark_in  = s0_quarter_entry && (s0_index == 4'd13);
  assign quarter_mark_out = quarter_pop && (quarter_head_group == 4'd11);

  assign half_marks_next    = half_marks + 2'(half_mark_in) - 2'(half_mark_out);
  assign quarter_marks_next = quarter_marks + 2'(quarter_mark_in) - 2'(quarter_mark_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coded         <= '0;
      half_marks    <= '0;
      quarter_marks <= '0;
      half_next     <= 12'd3;
      quarter_next  <= 12'd7;
      half_older    <= '0;
      quarter_older <= '0;
      older_written <= 1'b1;
    end else begin
      half_marks    <= half_marks_next;
      quarter_marks <= quarter_marks_next;
      if (restart) begin
        coded         <= '0;
        half_next     <= 12'd3;
        quarter_next  <= 12'd7;
        half_older    <= half_marks_next;
        quarter_older <= quarter_marks_next;
        older_written <= (half_marks_next == '0) && (quarter_marks_next == '0);
      end else begin
        if (s0_valid && (s0_index == 4'd13)) begin
          coded <= 12'(s0_line) + 12'd1;
        end
        if (half_mark_out && (half_older != '0)) begin
          half_older <= half_older - 2'd1;
        end else if (half_mark_out) begin
          half_next <= half_next + 12'd2;
        end
        if (quarter_mark_out && (quarter_older != '0)) begin
          quarter_older <= quarter_older - 2'd1;
        end else if (quarter_mark_out) begin
          quarter_next <= quarter_next + 12'd4;
        end
        older_written <= ((half_older == '0) || ((half_older == 2'd1) && half_mark_out))
                      && ((quarter_older == '0) || ((quarter_older == 2'd1) && quarter_mark_out));
      end
    end
  end

  always_comb begin
    written = coded;
    if ((half_marks != half_older) && (half_next < written)) begin
      written = half_next;
    end
    if ((quarter_marks != quarter_older) && (quarter_next < written)) begin
      written = quarter_next;
    end
  end

  assign idle = !s0_valid && !half_valid && !quarter_valid && !flushing
             && (half_count == '0) && (quarter_count == '0);

endmodule
