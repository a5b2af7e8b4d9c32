module me_vector_field (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [6:0]       block_x,
  input  logic [6:0]       block_y,
  input  logic [6:0]       frame_wide,

  input  logic             read,
  output logic             temporal_valid,
  output logic [15:0]      temporal,
  input  logic             write,
  input  logic [5:0]       write_dx,
  input  logic [5:0]       write_dy,

  output logic [3:0]       mv_en,
  output logic [3:0]       mv_we,
  output logic [3:0][8:0]  mv_addr,
  output logic [3:0][63:0] mv_wdata,
  output logic [3:0][63:0] mv_mask,
  input  logic [3:0][63:0] mv_rdata
);

  logic [13:0] block_index;
  logic [3:0]  enable;
  logic        write_enable;
  logic [8:0]  address;
  logic [15:0] data;
  logic [3:0]  entry_mask;
  logic [1:0]  read_macro;
  logic [1:0]  read_entry;
  logic [2:0]  read_pending;

  // block b = W*by + bx has entry b%4 of word b/4, macro (b/4)/512, address (b/4)%512
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_index <= '0;
    end else begin
      block_index <= 14'(frame_wide * block_y) + 14'(block_x);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable       <= '0;
      write_enable <= 1'b0;
      address      <= '0;
      data         <= '0;
      entry_mask   <= '0;
      read_macro   <= '0;
      read_entry   <= '0;
      read_pending <= '0;
    end else begin
      enable       <= '0;
      write_enable <= 1'b0;
      read_pending <= {read_pending[1:0], read};
      if (read || write) begin
        enable[block_index[12:11]] <= 1'b1;
        write_enable <= write;
        address      <= block_index[10:2];
        data         <= {{2{write_dy[5]}}, write_dy, {2{write_dx[5]}}, write_dx};
        entry_mask   <= 4'b0001 << block_index[1:0];
      end
      if (read) begin
        read_macro <= block_index[12:11];
        read_entry <= block_index[1:0];
      end
    end
  end

  // data return two cycles after the macro cycle, three after the request
  assign temporal_valid = read_pending[2];
  assign temporal       = mv_rdata[read_macro][16 * read_entry +: 16];

  for (genvar macro = 0; macro < 4; macro++) begin : macros
    assign mv_en[macro]    = enable[macro];
    assign mv_we[macro]    = write_enable;
    assign mv_addr[macro]  = address;
    assign mv_wdata[macro] = {4{data}};
    assign mv_mask[macro]  = {{16{entry_mask[3]}}, {16{entry_mask[2]}}, {16{entry_mask[1]}}, {16{entry_mask[0]}}};
  end

endmodule
