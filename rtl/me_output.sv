module me_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_last_pushed,
  input  logic        fill,
  input  logic [5:0]  fill_dx,
  input  logic [5:0]  fill_dy,
  input  logic [12:0] fill_cost,
  input  logic        fill_frame_end,
  input  logic        flash_mark,
  output logic        mv_valid,
  output logic [31:0] mv_data,
  input  logic        mv_ready,
  output logic [1:0]  vectors_owed
);

  // due in the cycle 697 after the push, so mv_valid rises 698 cycles after it
  localparam logic [9:0] RELEASE_DELAY = 10'd696;

  logic [2:0]        allocated;
  logic [2:0]        filled;
  logic [2:0][9:0]   timer;
  logic [2:0][31:0]  word;
  logic [1:0]        head;
  logic [1:0]        tail;
  logic [1:0]        fill_pointer;
  logic [1:0]        last_filled;
  logic              release_head;
  logic              transfer;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return slot == 2'd2 ? 2'd0 : slot + 2'd1;
  endfunction

  assign transfer     = mv_valid && mv_ready;
  assign release_head = (!mv_valid || mv_ready) && allocated[head] && filled[head] && timer[head] == 10'd0;

  // slots, allocated in push order and filled by the search in the same order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated    <= '0;
      filled       <= '0;
      timer        <= '0;
      word         <= '0;
      head         <= '0;
      tail         <= '0;
      fill_pointer <= '0;
      last_filled  <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (allocated[slot] && timer[slot] != 10'd0) begin
          timer[slot] <= timer[slot] - 10'd1;
        end
      end
      if (release_head) begin
        allocated[head] <= 1'b0;
        head            <= next_slot(head);
      end
      if (tile_last_pushed) begin
        allocated[tail] <= 1'b1;
        filled[tail]    <= 1'b0;
        timer[tail]     <= RELEASE_DELAY;
        tail            <= next_slot(tail);
      end
      if (fill) begin
        filled[fill_pointer] <= 1'b1;
        word[fill_pointer]   <= {1'b0, fill_frame_end, 1'b0, fill_cost, {2{fill_dy[5]}}, fill_dy, {2{fill_dx[5]}}, fill_dx};
        last_filled          <= fill_pointer;
        fill_pointer         <= next_slot(fill_pointer);
      end
      if (flash_mark) begin
        word[last_filled][31] <= 1'b1;
      end
    end
  end

  // output register towards the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mv_valid <= 1'b0;
      mv_data  <= '0;
    end else if (release_head) begin
      mv_valid <= 1'b1;
      mv_data  <= word[head];
    end else if (transfer) begin
      mv_valid <= 1'b0;
    end
  end

  // owed from the push until the transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vectors_owed <= '0;
    end else if (tile_last_pushed && !transfer) begin
      vectors_owed <= vectors_owed + 2'd1;
    end else if (transfer && !tile_last_pushed) begin
      vectors_owed <= vectors_owed - 2'd1;
    end
  end

endmodule
