`timescale 1ns / 1ps

module scan_shifter #(
  parameter int CHAINS = 8,
  parameter int LENGTHS [CHAINS] = '{default: 1}
) (
  input  logic              clk,
  input  logic              start,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in,
  output logic              done,
  output int                errors
);

  localparam int PATTERN = 40;

  int longest;
  int arrival [CHAINS];

  // ones until the longest chain is full, then 0011 four times, then zeros with a single
  // one whose place differs from chain to chain, then ones again
  function automatic logic stream(int chain, int cycle);
    int offset;
    offset = cycle - longest - 1;
    if (offset < 0 || offset >= PATTERN) begin
      return 1'b1;
    end
    if (offset < 16) begin
      return offset % 4 >= 2;
    end
    return offset - 16 == chain + 4;
  endfunction

  // inputs change on the falling edge with blocking writes, so that the netlist's
  // combinational logic sees them before the next rising edge
  initial begin
    scan_in = '0;
    done = 1'b0;
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTHS[chain] > longest ? LENGTHS[chain] : longest;
      arrival[chain] = -1;
    end
    wait (start);

    for (int cycle = 0; cycle < 2 * longest + PATTERN + 4; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (arrival[chain] < 0 && cycle > longest && scan_out[chain] == 1'b0) begin
          arrival[chain] = cycle - longest - 1;
        end
        if (cycle >= LENGTHS[chain] && scan_out[chain] !== stream(chain, cycle - LENGTHS[chain])) begin
          errors++;
          if (errors <= 20) begin
            $display("chain %0d: cycle %0d shows %b, expected %b", chain, cycle, scan_out[chain],
                     stream(chain, cycle - LENGTHS[chain]));
          end
        end
        scan_in[chain] = stream(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, pattern out after %0d cycles", chain, LENGTHS[chain], arrival[chain]);
      if (arrival[chain] != LENGTHS[chain]) begin
        errors++;
      end
    end
    done = 1'b1;
  end

endmodule
