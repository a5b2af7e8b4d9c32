module bist_ports (
  input logic clk
);

  localparam int MACROS = 13;
  localparam int TWO_PORT_MACROS = 9;
  localparam logic [MACROS-1:0] DEEP = 13'b1_1110_0000_1111;

  function automatic string macro_name(input int macro);
    case (macro)
      0: return "u_ref_full0";
      1: return "u_ref_full1";
      2: return "u_ref_full2";
      3: return "u_ref_full3";
      4: return "u_ref_half0";
      5: return "u_ref_half1";
      6: return "u_ref_quarter";
      7: return "u_tile0";
      8: return "u_tile1";
      9: return "u_mv0";
      10: return "u_mv1";
      11: return "u_mv2";
      default: return "u_mv3";
    endcase
  endfunction

  // bist pins of each macro
  logic [MACROS-1:0] a_enable;
  logic [MACROS-1:0] a_select;
  logic [MACROS-1:0] a_write;
  logic [MACROS-1:0] a_read;
  logic [MACROS-1:0][8:0] a_address;
  logic [TWO_PORT_MACROS-1:0] b_enable;
  logic [TWO_PORT_MACROS-1:0] b_select;
  logic [TWO_PORT_MACROS-1:0] b_write;
  logic [TWO_PORT_MACROS-1:0] b_read;
  logic [TWO_PORT_MACROS-1:0][8:0] b_address;

  assign {a_enable[0], a_select[0], a_write[0], a_read[0], a_address[0]} = {\u_ref_full0.u_macro .A_BIST_EN, \u_ref_full0.u_macro .A_BIST_MEN, \u_ref_full0.u_macro .A_BIST_WEN, \u_ref_full0.u_macro .A_BIST_REN, \u_ref_full0.u_macro .A_BIST_ADDR};
  assign {a_enable[1], a_select[1], a_write[1], a_read[1], a_address[1]} = {\u_ref_full1.u_macro .A_BIST_EN, \u_ref_full1.u_macro .A_BIST_MEN, \u_ref_full1.u_macro .A_BIST_WEN, \u_ref_full1.u_macro .A_BIST_REN, \u_ref_full1.u_macro .A_BIST_ADDR};
  assign {a_enable[2], a_select[2], a_write[2], a_read[2], a_address[2]} = {\u_ref_full2.u_macro .A_BIST_EN, \u_ref_full2.u_macro .A_BIST_MEN, \u_ref_full2.u_macro .A_BIST_WEN, \u_ref_full2.u_macro .A_BIST_REN, \u_ref_full2.u_macro .A_BIST_ADDR};
  assign {a_enable[3], a_select[3], a_write[3], a_read[3], a_address[3]} = {\u_ref_full3.u_macro .A_BIST_EN, \u_ref_full3.u_macro .A_BIST_MEN, \u_ref_full3.u_macro .A_BIST_WEN, \u_ref_full3.u_macro .A_BIST_REN, \u_ref_full3.u_macro .A_BIST_ADDR};
  assign {a_enable[4], a_select[4], a_write[4], a_read[4], a_address[4]} = {\u_ref_half0.u_macro .A_BIST_EN, \u_ref_half0.u_macro .A_BIST_MEN, \u_ref_half0.u_macro .A_BIST_WEN, \u_ref_half0.u_macro .A_BIST_REN, 1'b0, \u_ref_half0.u_macro .A_BIST_ADDR};
  assign {a_enable[5], a_select[5], a_write[5], a_read[5], a_address[5]} = {\u_ref_half1.u_macro .A_BIST_EN, \u_ref_half1.u_macro .A_BIST_MEN, \u_ref_half1.u_macro .A_BIST_WEN, \u_ref_half1.u_macro .A_BIST_REN, 1'b0, \u_ref_half1.u_macro .A_BIST_ADDR};
  assign {a_enable[6], a_select[6], a_write[6], a_read[6], a_address[6]} = {\u_ref_quarter.u_macro .A_BIST_EN, \u_ref_quarter.u_macro .A_BIST_MEN, \u_ref_quarter.u_macro .A_BIST_WEN, \u_ref_quarter.u_macro .A_BIST_REN, 1'b0, \u_ref_quarter.u_macro .A_BIST_ADDR};
  assign {a_enable[7], a_select[7], a_write[7], a_read[7], a_address[7]} = {\u_tile0.u_macro .A_BIST_EN, \u_tile0.u_macro .A_BIST_MEN, \u_tile0.u_macro .A_BIST_WEN, \u_tile0.u_macro .A_BIST_REN, 1'b0, \u_tile0.u_macro .A_BIST_ADDR};
  assign {a_enable[8], a_select[8], a_write[8], a_read[8], a_address[8]} = {\u_tile1.u_macro .A_BIST_EN, \u_tile1.u_macro .A_BIST_MEN, \u_tile1.u_macro .A_BIST_WEN, \u_tile1.u_macro .A_BIST_REN, 1'b0, \u_tile1.u_macro .A_BIST_ADDR};
  assign {a_enable[9], a_select[9], a_write[9], a_read[9], a_address[9]} = {\u_mv0.u_macro .A_BIST_EN, \u_mv0.u_macro .A_BIST_MEN, \u_mv0.u_macro .A_BIST_WEN, \u_mv0.u_macro .A_BIST_REN, \u_mv0.u_macro .A_BIST_ADDR};
  assign {a_enable[10], a_select[10], a_write[10], a_read[10], a_address[10]} = {\u_mv1.u_macro .A_BIST_EN, \u_mv1.u_macro .A_BIST_MEN, \u_mv1.u_macro .A_BIST_WEN, \u_mv1.u_macro .A_BIST_REN, \u_mv1.u_macro .A_BIST_ADDR};
  assign {a_enable[11], a_select[11], a_write[11], a_read[11], a_address[11]} = {\u_mv2.u_macro .A_BIST_EN, \u_mv2.u_macro .A_BIST_MEN, \u_mv2.u_macro .A_BIST_WEN, \u_mv2.u_macro .A_BIST_REN, \u_mv2.u_macro .A_BIST_ADDR};
  assign {a_enable[12], a_select[12], a_write[12], a_read[12], a_address[12]} = {\u_mv3.u_macro .A_BIST_EN, \u_mv3.u_macro .A_BIST_MEN, \u_mv3.u_macro .A_BIST_WEN, \u_mv3.u_macro .A_BIST_REN, \u_mv3.u_macro .A_BIST_ADDR};

  assign {b_enable[0], b_select[0], b_write[0], b_read[0], b_address[0]} = {\u_ref_full0.u_macro .B_BIST_EN, \u_ref_full0.u_macro .B_BIST_MEN, \u_ref_full0.u_macro .B_BIST_WEN, \u_ref_full0.u_macro .B_BIST_REN, \u_ref_full0.u_macro .B_BIST_ADDR};
  assign {b_enable[1], b_select[1], b_write[1], b_read[1], b_address[1]} = {\u_ref_full1.u_macro .B_BIST_EN, \u_ref_full1.u_macro .B_BIST_MEN, \u_ref_full1.u_macro .B_BIST_WEN, \u_ref_full1.u_macro .B_BIST_REN, \u_ref_full1.u_macro .B_BIST_ADDR};
  assign {b_enable[2], b_select[2], b_write[2], b_read[2], b_address[2]} = {\u_ref_full2.u_macro .B_BIST_EN, \u_ref_full2.u_macro .B_BIST_MEN, \u_ref_full2.u_macro .B_BIST_WEN, \u_ref_full2.u_macro .B_BIST_REN, \u_ref_full2.u_macro .B_BIST_ADDR};
  assign {b_enable[3], b_select[3], b_write[3], b_read[3], b_address[3]} = {\u_ref_full3.u_macro .B_BIST_EN, \u_ref_full3.u_macro .B_BIST_MEN, \u_ref_full3.u_macro .B_BIST_WEN, \u_ref_full3.u_macro .B_BIST_REN, \u_ref_full3.u_macro .B_BIST_ADDR};
  assign {b_enable[4], b_select[4], b_write[4], b_read[4], b_address[4]} = {\u_ref_half0.u_macro .B_BIST_EN, \u_ref_half0.u_macro .B_BIST_MEN, \u_ref_half0.u_macro .B_BIST_WEN, \u_ref_half0.u_macro .B_BIST_REN, 1'b0, \u_ref_half0.u_macro .B_BIST_ADDR};
  assign {b_enable[5], b_select[5], b_write[5], b_read[5], b_address[5]} = {\u_ref_half1.u_macro .B_BIST_EN, \u_ref_half1.u_macro .B_BIST_MEN, \u_ref_half1.u_macro .B_BIST_WEN, \u_ref_half1.u_macro .B_BIST_REN, 1'b0, \u_ref_half1.u_macro .B_BIST_ADDR};
  assign {b_enable[6], b_select[6], b_write[6], b_read[6], b_address[6]} = {\u_ref_quarter.u_macro .B_BIST_EN, \u_ref_quarter.u_macro .B_BIST_MEN, \u_ref_quarter.u_macro .B_BIST_WEN, \u_ref_quarter.u_macro .B_BIST_REN, 1'b0, \u_ref_quarter.u_macro .B_BIST_ADDR};
  assign {b_enable[7], b_select[7], b_write[7], b_read[7], b_address[7]} = {\u_tile0.u_macro .B_BIST_EN, \u_tile0.u_macro .B_BIST_MEN, \u_tile0.u_macro .B_BIST_WEN, \u_tile0.u_macro .B_BIST_REN, 1'b0, \u_tile0.u_macro .B_BIST_ADDR};
  assign {b_enable[8], b_select[8], b_write[8], b_read[8], b_address[8]} = {\u_tile1.u_macro .B_BIST_EN, \u_tile1.u_macro .B_BIST_MEN, \u_tile1.u_macro .B_BIST_WEN, \u_tile1.u_macro .B_BIST_REN, 1'b0, \u_tile1.u_macro .B_BIST_ADDR};

  // access counts of the run in progress
  int a_writes [MACROS];
  int a_reads [MACROS];
  int b_writes [MACROS];
  int b_reads [MACROS];
  logic [511:0] a_written [MACROS];
  logic [511:0] a_checked [MACROS];
  logic [511:0] b_written [MACROS];
  logic [511:0] b_checked [MACROS];
  int a_writes_total [MACROS];
  int a_reads_total [MACROS];
  int b_writes_total [MACROS];
  int b_reads_total [MACROS];
  int runs [MACROS];
  logic [MACROS-1:0] running = '0;
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BIST PORTS FAIL %s", message);
  endfunction

  function automatic void clear(input int macro);
    a_writes[macro] = 0;
    a_reads[macro] = 0;
    b_writes[macro] = 0;
    b_reads[macro] = 0;
    a_written[macro] = '0;
    a_checked[macro] = '0;
    b_written[macro] = '0;
    b_checked[macro] = '0;
  endfunction

  // march c- on port a is five writes and five reads of each word, element 8 reads each word
  // of a 2-port macro once more on port a after port b wrote it twice and read it once
  function automatic void judge(input int macro);
    int words;
    logic two_port;
    logic [511:0] all;
    string where;

    words = DEEP[macro] ? 512 : 256;
    two_port = macro < TWO_PORT_MACROS;
    all = DEEP[macro] ? {512{1'b1}} : {256'h0, {256{1'b1}}};
    where = $sformatf("%s run %0d", macro_name(macro), runs[macro]);
    if (a_writes[macro] != 5 * words) fail($sformatf("%s: %0d writes on port a, expected %0d", where, a_writes[macro], 5 * words));
    if (a_reads[macro] != (two_port ? 6 : 5) * words) fail($sformatf("%s: %0d reads on port a, expected %0d", where, a_reads[macro], (two_port ? 6 : 5) * words));
    if (a_written[macro] != all || a_checked[macro] != all) fail($sformatf("%s: a word of port a not both written and read", where));
    if (two_port) begin
      if (b_writes[macro] != 2 * words) fail($sformatf("%s: %0d writes on port b, expected %0d", where, b_writes[macro], 2 * words));
      if (b_reads[macro] != words) fail($sformatf("%s: %0d reads on port b, expected %0d", where, b_reads[macro], words));
      if (b_written[macro] != all || b_checked[macro] != all) fail($sformatf("%s: a word of port b not both written and read", where));
    end
    a_writes_total[macro] += a_writes[macro];
    a_reads_total[macro] += a_reads[macro];
    b_writes_total[macro] += b_writes[macro];
    b_reads_total[macro] += b_reads[macro];
  endfunction

  // planted fault
  int stuck_macro = -1;
  int stuck_address = 0;
  int stuck_bit = 0;
  logic stuck_value = 1'b0;
  int stuck_flips = 0;

  function automatic logic [63:0] stuck(input logic [63:0] word);
    if (word[stuck_bit] !== stuck_value) stuck_flips++;
    word[stuck_bit] = stuck_value;
    return word;
  endfunction

  initial begin
    string name;
    int value;

    for (int m = 0; m < MACROS; m++) begin
      clear(m);
      a_writes_total[m] = 0;
      a_reads_total[m] = 0;
      b_writes_total[m] = 0;
      b_reads_total[m] = 0;
      runs[m] = 0;
    end
    if ($value$plusargs("stuck_macro=%s", name)) begin
      for (int m = 0; m < MACROS; m++) if (macro_name(m) == name) stuck_macro = m;
      void'($value$plusargs("stuck_address=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      if ($value$plusargs("stuck_value=%d", value)) stuck_value = value[0];
      if (stuck_macro < 0) fail($sformatf("no macro %s for the planted fault", name));
      else if (stuck_address < 0 || stuck_address >= (DEEP[stuck_macro] ? 512 : 256)) fail($sformatf("no word %0d in %s", stuck_address, name));
      else if (stuck_bit < 0 || stuck_bit >= (stuck_macro < TWO_PORT_MACROS ? 32 : 64)) fail($sformatf("no bit %0d in %s", stuck_bit, name));
      else $display("NOTE BIST ports: %s word %0d bit %0d stuck at %b while BIST runs", name, stuck_address, stuck_bit, stuck_value);
    end
  end

  // the fault is held only while BIST drives the macro, so the frames between the BIST runs are
  // still checked against the model. it is written after each falling edge, between the march's
  // writes on one rising edge and its reads on the next.
  always @(negedge clk) begin
    if (stuck_macro >= 0 && a_enable[stuck_macro]) begin
      case (stuck_macro)
        0: \u_ref_full0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address] = stuck(\u_ref_full0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address]);
        1: \u_ref_full1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address] = stuck(\u_ref_full1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address]);
        2: \u_ref_full2.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address] = stuck(\u_ref_full2.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address]);
        3: \u_ref_full3.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address] = stuck(\u_ref_full3.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address]);
        4: \u_ref_half0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address] = stuck(\u_ref_half0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address]);
        5: \u_ref_half1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address] = stuck(\u_ref_half1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address]);
        6: \u_ref_quarter.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address] = stuck(\u_ref_quarter.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address]);
        7: \u_tile0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address] = stuck(\u_tile0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address]);
        8: \u_tile1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address] = stuck(\u_tile1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address]);
        9: \u_mv0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address] = stuck(\u_mv0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address]);
        10: \u_mv1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address] = stuck(\u_mv1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address]);
        11: \u_mv2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address] = stuck(\u_mv2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address]);
        default: \u_mv3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address] = stuck(\u_mv3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address]);
      endcase
    end
  end

  // accesses, sampled between clock edges
  always @(negedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (a_enable[m] === 1'b1) begin
        running[m] = 1'b1;
        if (a_select[m] && a_write[m]) begin
          a_writes[m]++;
          a_written[m][a_address[m]] = 1'b1;
        end
        else if (a_select[m] && a_read[m]) begin
          a_reads[m]++;
          a_checked[m][a_address[m]] = 1'b1;
        end
        if (m < TWO_PORT_MACROS && b_select[m] && b_write[m]) begin
          b_writes[m]++;
          b_written[m][b_address[m]] = 1'b1;
        end
        else if (m < TWO_PORT_MACROS && b_select[m] && b_read[m]) begin
          b_reads[m]++;
          b_checked[m][b_address[m]] = 1'b1;
        end
        if (m < TWO_PORT_MACROS && b_enable[m] !== 1'b1) fail($sformatf("%s: port a in BIST, port b not", macro_name(m)));
      end
      else if (running[m]) begin
        running[m] = 1'b0;
        runs[m]++;
        judge(m);
        clear(m);
      end
    end
  end

  final begin
    for (int m = 0; m < MACROS; m++) begin
      if (running[m]) fail($sformatf("%s: BIST still running at the end", macro_name(m)));
      if (runs[m] == 0 || runs[m] != runs[0]) fail($sformatf("%s: %0d BIST runs, %s had %0d", macro_name(m), runs[m], macro_name(0), runs[0]));
      if (m < TWO_PORT_MACROS) begin
        $display("NOTE BIST ports %s: %0d runs, port a %0d writes and %0d reads, port b %0d writes and %0d reads",
                 macro_name(m), runs[m], a_writes_total[m], a_reads_total[m], b_writes_total[m], b_reads_total[m]);
      end
      else begin
        $display("NOTE BIST ports %s: %0d runs, port a %0d writes and %0d reads", macro_name(m), runs[m], a_writes_total[m], a_reads_total[m]);
      end
    end
    if (stuck_macro >= 0) begin
      $display("NOTE BIST ports: the planted fault changed the stored bit %0d times", stuck_flips);
      if (stuck_flips == 0) fail("the planted fault never changed the stored bit");
    end
    if (error_count == 0) $display("BIST PORTS PASS %0d runs of %0d macros", runs[0], MACROS);
    else $display("BIST PORTS FAIL %0d errors", error_count);
  end

endmodule

bind me_core bist_ports u_bist_ports (.clk(clk));
