// AXI4-Lite register file on clk_cfg.
module aut_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        ctrl_enable,
  input  logic        core_busy,
  input  logic        core_in_reset,
  input  logic [2:0]  queue_level,
  input  logic [2:0]  error_event,
  input  logic        done_event,
  input  logic [15:0] progress_count
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [7:2] ADDR_CTRL = 6'h00;
  localparam logic [7:2] ADDR_STATUS = 6'h01;
  localparam logic [7:2] ADDR_ERROR = 6'h02;
  localparam logic [7:2] ADDR_DONE = 6'h03;
  localparam logic [7:2] ADDR_PROGRESS = 6'h04;

  // CORE RESET SYNCHRONIZER
  logic core_reset;

  aut_bit_sync u_core_reset_sync (
    .clk(clk),
    .d(core_in_reset),
    .q(core_reset)
  );

  // WRITE CHANNELS
  logic       aw_ready_reg;
  logic       w_ready_reg;
  logic       b_valid_reg;
  logic       aw_held;
  logic       w_held;
  logic [7:2] aw_addr_held;
  logic [2:0] w_data_held;   // bits with a register behind them
  logic       w_strobe_held;

  logic       aw_take;
  logic       w_take;
  logic       aw_present;
  logic       w_present;
  logic       write_now;
  logic       aw_held_next;
  logic       w_held_next;
  logic       b_valid_next;

  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign aw_present = aw_held | aw_take;
  assign w_present = w_held | w_take;
  assign write_now = aw_present & w_present;
  assign aw_held_next = aw_present & ~write_now;
  assign w_held_next = w_present & ~write_now;
  assign b_valid_next = write_now | (b_valid_reg & ~axil_bready);

  logic [7:2] write_addr;
  logic [2:0] write_data;
  logic       write_strobe;
  logic       write_mapped;

  assign write_addr = aw_held ? aw_addr_held : axil_awaddr[7:2];
  assign write_data = w_held ? w_data_held : axil_wdata[2:0];
  assign write_strobe = w_held ? w_strobe_held : axil_wstrb[0];
  assign write_mapped = (write_addr[7:4] == 4'h0) | (write_addr == ADDR_PROGRESS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready_reg <= 1'b1;
      w_ready_reg <= 1'b1;
      b_valid_reg <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      aw_addr_held <= '0;
      w_data_held <= '0;
      w_strobe_held <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else begin
      aw_ready_reg <= ~aw_held_next & ~b_valid_next;
      w_ready_reg <= ~w_held_next & ~b_valid_next;
      b_valid_reg <= b_valid_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      if (aw_take) begin
        aw_addr_held <= axil_awaddr[7:2];
      end
      if (w_take) begin
        w_data_held <= axil_wdata[2:0];
        w_strobe_held <= axil_wstrb[0];
      end
      if (write_now) begin
        axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  assign axil_awready = aw_ready_reg & rst_n;
  assign axil_wready = w_ready_reg & rst_n;
  assign axil_bvalid = b_valid_reg & rst_n;

  // REGISTERS
  logic        enable;
  logic [2:0]  error_flags;   // reserved_bits, zero_limbs, even_g
  logic [31:0] done_count;
  logic        ctrl_write;
  logic [2:0]  error_clear;

  assign ctrl_write = write_now & write_strobe & (write_addr == ADDR_CTRL);
  assign error_clear = {3{write_now & write_strobe & (write_addr == ADDR_ERROR)}} & write_data;

  // a flag set on the edge that clears it stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      error_flags <= 3'b000;
      done_count <= 32'd0;
    end else begin
      if (ctrl_write) begin
        enable <= write_data[0];
      end
      error_flags <= error_event | (error_flags & ~error_clear);
      done_count <= done_count + {31'd0, done_event};
    end
  end

  assign ctrl_enable = enable & rst_n;

  // READ CHANNEL
  logic        ar_ready_reg;
  logic        r_valid_reg;
  logic        ar_take;
  logic        r_valid_next;
  logic [7:2]  read_addr;
  logic [31:0] read_value;
  logic        read_mapped;

  assign ar_take = axil_arvalid & axil_arready;
  assign r_valid_next = ar_take | (r_valid_reg & ~axil_rready);
  assign read_addr = axil_araddr[7:2];
  assign read_mapped = (read_addr[7:4] == 4'h0) | (read_addr == ADDR_PROGRESS);

  always_comb begin
    read_value = 32'd0;
    case (read_addr)
      ADDR_CTRL: read_value[0] = enable;
      ADDR_STATUS: read_value[6:0] = {queue_level, 2'b00, core_reset, core_busy};
      ADDR_ERROR: read_value[2:0] = error_flags;
      ADDR_DONE: read_value = done_count;
      ADDR_PROGRESS: read_value[15:0] = progress_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_ready_reg <= 1'b1;
      r_valid_reg <= 1'b0;
      axil_rdata <= 32'd0;
      axil_rresp <= RESP_OKAY;
    end else begin
      ar_ready_reg <= ~r_valid_next;
      r_valid_reg <= r_valid_next;
      if (ar_take) begin
        axil_rdata <= read_value;
        axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  assign axil_arready = ar_ready_reg & rst_n;
  assign axil_rvalid = r_valid_reg & rst_n;

endmodule
