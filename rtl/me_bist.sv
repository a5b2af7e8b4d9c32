module me_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic [12:0]       fail,
  output logic              enable,

  output logic [12:0]       a_en,
  output logic [12:0]       a_we,
  output logic [12:0][8:0]  a_addr,
  output logic [12:0][63:0] a_wdata,
  input  logic [12:0][63:0] a_rdata,

  output logic [8:0]        b_en,
  output logic [8:0]        b_we,
  output logic [8:0][8:0]   b_addr,
  output logic [8:0][31:0]  b_wdata,
  input  logic [8:0][31:0]  b_rdata
);

  // elements 0 to 5 are march c- through port a of all 13 macros: up w0,
  // up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. elements 6 to 8 then
  // test port b of the nine 2-port macros with a word that differs at every
  // address: up wb p, up rb p wb ~p, and up ra ~p, which also shows that
  // port b wrote the array that port a reads.
  localparam logic [3:0] LAST = 4'd8;

  // macros of 512 words; the others have 256
  localparam logic [12:0] DEEP     = 13'b1_1110_0000_1111;
  localparam logic [12:0] TWO_PORT = 13'b0_0001_1111_1111;

  logic       running;
  logic [1:0] drain;
  logic [3:0] element;
  logic [8:0] address;
  logic       step;

  // element decode
  logic has_read;
  logic has_write;
  logic descending;
  logic next_descending;
  logic on_b;
  logic pattern;
  logic read_ones;
  logic write_ones;
  logic read_now;
  logic write_now;
  logic advance;
  logic last_address;

  assign has_read        = element != 4'd0 && element != 4'd6;
  assign has_write       = element <= 4'd4 || element == 4'd6 || element == 4'd7;
  assign descending      = element == 4'd3 || element == 4'd4;
  assign next_descending = element == 4'd2 || element == 4'd3;
  assign on_b            = element == 4'd6 || element == 4'd7;
  assign pattern         = element >= 4'd6;
  assign read_ones       = element == 4'd2 || element == 4'd4 || element == 4'd8;
  assign write_ones      = element == 4'd1 || element == 4'd3 || element == 4'd7;
  assign read_now        = running && has_read && !step;
  assign write_now       = running && has_write && (step || !has_read);
  assign advance         = !(has_read && has_write) || step;
  assign last_address    = descending ? address == 9'd0 : address == 9'd511;

  logic [31:0] address_word;
  logic [31:0] write_word;
  logic [12:0] present;

  // every bit of the word takes both values within 256 words
  assign address_word = {address[7:0], ~address[7:0], address[7:0], ~address[7:0]} ^ {32{address[8]}};
  assign write_word   = (pattern ? address_word : '0) ^ {32{write_ones}};
  assign present      = DEEP | {13{~address[8]}};

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      running <= 1'b0;
      drain   <= '0;
      element <= '0;
      address <= '0;
      step    <= 1'b0;
    end else if (start && !busy) begin
      busy    <= 1'b1;
      done    <= 1'b0;
      running <= 1'b1;
      element <= '0;
      address <= '0;
      step    <= 1'b0;
    end else if (running) begin
      if (!advance) begin
        step <= 1'b1;
      end else begin
        step <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 9'd1 : address + 9'd1;
        end else if (element == LAST) begin
          running <= 1'b0;
          drain   <= 2'd3;
        end else begin
          element <= element + 4'd1;
          address <= next_descending ? 9'd511 : 9'd0;
        end
      end
    end else if (busy) begin
      drain <= drain - 2'd1;
      if (drain == 2'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign enable = busy;

  // macro ports
  logic [12:0] port_a_en;
  logic [8:0]  port_b_en;
  logic        port_write;
  logic [8:0]  op_address;
  logic [31:0] op_word;
  logic        op_read;
  logic        op_b;
  logic [31:0] op_expected;
  logic [31:0] expected;

  assign expected = (pattern ? address_word : '0) ^ {32{read_ones}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_en   <= '0;
      port_b_en   <= '0;
      port_write  <= 1'b0;
      op_address  <= '0;
      op_word     <= '0;
      op_read     <= 1'b0;
      op_b        <= 1'b0;
      op_expected <= '0;
    end else begin
      port_a_en   <= {13{(read_now || write_now) && !on_b}} & present & (element == LAST ? TWO_PORT : '1);
      port_b_en   <= {9{(read_now || write_now) && on_b}} & present[8:0];
      port_write  <= write_now;
      op_address  <= address;
      op_word     <= write_word;
      op_read     <= read_now;
      op_b        <= on_b;
      op_expected <= expected;
    end
  end

  for (genvar i = 0; i < 13; i++) begin : g_port_a
    assign a_en[i]    = port_a_en[i];
    assign a_we[i]    = port_write;
    assign a_addr[i]  = op_address;
    assign a_wdata[i] = {op_word, op_word};
  end

  for (genvar i = 0; i < 9; i++) begin : g_port_b
    assign b_en[i]    = port_b_en[i];
    assign b_we[i]    = port_write;
    assign b_addr[i]  = op_address;
    assign b_wdata[i] = op_word;
  end

  // read check: data returns two cycles after its address. each macro compares
  // against its own copy of the expected word, loaded as its read returns, so that
  // the word crosses the partition one cycle ahead of the compare. a single copy
  // fed all 22 compares over more than 20 buffers and set the partition's worst
  // path (run 033).
  logic [1:0][12:0]  check_a;
  logic [1:0][8:0]   check_b;
  logic [31:0]       check_word;
  logic [12:0]       load_word;
  logic [12:0][31:0] macro_word;
  logic [12:0]       mismatch_a;
  logic [8:0]        mismatch_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a    <= '0;
      check_b    <= '0;
      check_word <= '0;
    end else begin
      check_a[0] <= {13{op_read && !op_b}} & port_a_en;
      check_b[0] <= {9{op_read && op_b}} & port_b_en;
      check_word <= op_expected;
      check_a[1] <= check_a[0];
      check_b[1] <= check_b[0];
    end
  end

  assign load_word = check_a[0] | {4'd0, check_b[0]};

  for (genvar i = 0; i < 13; i++) begin : g_macro_word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_word[i] <= '0;
      end else if (load_word[i]) begin
        macro_word[i] <= check_word;
      end
    end
  end

  for (genvar i = 0; i < 13; i++) begin : g_check_a
    if (i < 9) begin : g_narrow
      assign mismatch_a[i] = check_a[1][i] && a_rdata[i][31:0] != macro_word[i];
    end else begin : g_wide
      assign mismatch_a[i] = check_a[1][i] && a_rdata[i] != {macro_word[i], macro_word[i]};
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_check_b
    assign mismatch_b[i] = check_b[1][i] && b_rdata[i] != macro_word[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !busy) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch_a | {4'd0, mismatch_b};
    end
  end

endmodule
