module me_apb_regs (
  input  logic        pclk,
  input  logic        prst_n,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic        power_request,
  output logic        bist_request,
  output logic        config_write,
  output logic [6:0]  blocks_wide,
  output logic [6:0]  blocks_high,
  output logic [7:0]  threshold,
  output logic [7:0]  flash_cost,
  output logic [7:0]  flash_luma,

  input  logic [1:0]  power_state,
  input  logic        vdd_me_good,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [12:0] bist_fail,
  input  logic        core_active,
  input  logic        power_fault,
  input  logic [3:0]  events
);

  localparam logic [9:0] ID          = 10'h000;
  localparam logic [9:0] CONTROL     = 10'h001;
  localparam logic [9:0] FRAME_SIZE  = 10'h002;
  localparam logic [9:0] THRESHOLD   = 10'h003;
  localparam logic [9:0] FLASH       = 10'h004;
  localparam logic [9:0] STATUS      = 10'h005;
  localparam logic [9:0] BIST_FAIL   = 10'h006;
  localparam logic [9:0] IRQ_STATUS  = 10'h007;
  localparam logic [9:0] IRQ_ENABLE  = 10'h008;
  localparam logic [9:0] FRAME_COUNT = 10'h009;

  logic        select;
  logic        enable;
  logic        writing;
  logic [11:0] address;
  logic [31:0] write_data;
  logic        answered;
  logic [9:0]  index;
  logic        mapped;
  logic        read_only;
  logic        size_legal;
  logic        error;
  logic        respond;
  logic        write;
  logic        bist_pass;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [15:0] frame_count;
  logic [31:0] read_data;

  // port registers
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      select     <= 1'b0;
      enable     <= 1'b0;
      writing    <= 1'b0;
      address    <= '0;
      write_data <= '0;
    end else begin
      select     <= psel;
      enable     <= penable;
      writing    <= pwrite;
      address    <= paddr;
      write_data <= pwdata;
    end
  end

  // decode
  assign index      = address[11:2];
  assign mapped     = address[1:0] == 2'd0 && index <= FRAME_COUNT;
  assign read_only  = index == ID || index == STATUS || index == BIST_FAIL || index == FRAME_COUNT;
  assign size_legal = write_data[6:0] >= 7'd2 && write_data[6:0] <= 7'd120 && write_data[14:8] >= 7'd2 && write_data[14:8] <= 7'd68;
  assign error      = !mapped || (writing && (read_only || (index == FRAME_SIZE && !size_legal)));

  // a transfer is served in its first access cycle, when its setup is seen, and
  // completes in the next with pready. an access whose setup fell in the reset is
  // served once it is seen.
  assign respond = select && (!enable || (!pready && !answered));
  assign write   = respond && writing && !error;

  assign bist_pass = bist_done && bist_fail == '0;

  always_comb begin
    read_data = '0;
    case (index)
      ID:          read_data = 32'h554D_4501;
      CONTROL:     read_data[0] = power_request;
      FRAME_SIZE:  read_data = {17'd0, blocks_high, 1'b0, blocks_wide};
      THRESHOLD:   read_data[7:0] = threshold;
      FLASH:       read_data[15:0] = {flash_luma, flash_cost};
      STATUS:      read_data[7:0] = {power_fault, core_active, bist_pass, bist_done, bist_busy, vdd_me_good, power_state};
      BIST_FAIL:   read_data[12:0] = bist_fail;
      IRQ_STATUS:  read_data[3:0] = irq_status;
      IRQ_ENABLE:  read_data[3:0] = irq_enable;
      FRAME_COUNT: read_data[15:0] = frame_count;
      default:     read_data = '0;
    endcase
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pready   <= 1'b0;
      answered <= 1'b0;
      prdata   <= '0;
      pslverr  <= 1'b0;
    end else begin
      pready   <= respond;
      answered <= pready;
      prdata   <= (respond && !writing && mapped) ? read_data : '0;
      pslverr  <= respond && error;
    end
  end

  // registers
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      power_request <= 1'b0;
      bist_request  <= 1'b0;
      config_write  <= 1'b0;
      blocks_wide   <= 7'd120;
      blocks_high   <= 7'd68;
      threshold     <= 8'd4;
      flash_cost    <= 8'd16;
      flash_luma    <= 8'd4;
      irq_enable    <= '0;
    end else begin
      bist_request <= write && index == CONTROL && write_data[1];
      config_write <= write && (index == FRAME_SIZE || index == THRESHOLD || index == FLASH);
      if (write && index == CONTROL) begin
        power_request <= write_data[0];
      end
      if (write && index == FRAME_SIZE) begin
        blocks_wide <= write_data[6:0];
        blocks_high <= write_data[14:8];
      end
      if (write && index == THRESHOLD) begin
        threshold <= write_data[7:0];
      end
      if (write && index == FLASH) begin
        flash_cost <= write_data[7:0];
        flash_luma <= write_data[15:8];
      end
      if (write && index == IRQ_ENABLE) begin
        irq_enable <= write_data[3:0];
      end
    end
  end

  // an event in the cycle of its clearing write stays set
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      irq_status  <= '0;
      frame_count <= '0;
      irq         <= 1'b0;
    end else begin
      if (write && index == IRQ_STATUS) begin
        irq_status <= (irq_status & ~write_data[3:0]) | events;
      end else begin
        irq_status <= irq_status | events;
      end
      if (events[0]) begin
        frame_count <= frame_count + 16'd1;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
