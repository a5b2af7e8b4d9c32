module me_port_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic [1:0]  held,

  output logic        mv_valid,
  output logic [31:0] mv_data,
  input  logic        mv_ready,
  output logic        mv_ready_seen,

  input  logic        frame_done,
  input  logic        flash,
  input  logic        ref_hold,
  input  logic        active,
  output logic        stat_frame_done,
  output logic        stat_flash,
  output logic        stat_ref_hold,
  output logic        stat_active
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        out_free;
  logic        in_take;

  // the producers see a registered ready, so a word taken while the pin stalls waits in the skid
  // mv_ready enables the output register directly. a registered copy would come a cycle
  // after the transfer that the register must follow, and the word would be sent twice.
  assign in_ready = ~skid_valid;
  assign out_free = ~mv_valid | mv_ready;
  assign in_take  = in_valid & in_ready;

  // words taken and not yet sent at the pins
  assign held = 2'(mv_valid) + 2'(skid_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mv_valid   <= 1'b0;
      mv_data    <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else if (out_free) begin
      if (skid_valid) begin
        mv_valid   <= 1'b1;
        mv_data    <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        mv_valid <= in_take;
        if (in_take) begin
          mv_data <= in_data;
        end
      end
    end else if (in_take) begin
      skid_valid <= 1'b1;
      skid_data  <= in_data;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mv_ready_seen   <= 1'b0;
      stat_frame_done <= 1'b0;
      stat_flash      <= 1'b0;
      stat_ref_hold   <= 1'b0;
      stat_active     <= 1'b0;
    end else begin
      mv_ready_seen   <= mv_ready;
      stat_frame_done <= frame_done;
      stat_flash      <= flash;
      stat_ref_hold   <= ref_hold;
      stat_active     <= active;
    end
  end

endmodule
