`timescale 1ns/100fs
module xprop_tb;

  localparam real CORE_HALF_NS = 0.4715;
  localparam real CORE_PERIOD_NS = 0.943;
  localparam real CFG_PERIOD_NS = 1.886;

  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_desc;
  logic         din_req_valid;
  logic         din_req_ready;
  logic [15:0]  din_req_row;
  logic         din_valid;
  logic         din_ready;
  logic [511:0] din_data;
  logic         dout_valid;
  logic         dout_ready;
  logic [511:0] dout_data;
  logic [15:0]  dout_addr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [7:0]   axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [7:0]   axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  erft_aut dut (.*);

  // CLOCKS
  // One process makes both clocks, so every rising edge of clk_cfg falls on one of clk_core.
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(CORE_HALF_NS) clk_core = 1'b1;
      clk_cfg = 1'b1;
      #(CORE_HALF_NS) clk_core = 1'b0;
      #(CORE_HALF_NS) clk_core = 1'b1;
      #(CORE_HALF_NS) clk_core = 1'b0;
      clk_cfg = 1'b0;
    end
  end

  // RESETS
  // Both start unknown and assert shortly after, so the falling edge reaches the clears.
  real checks_from_ns;

  initial begin
    rst_core_n = 1'bx;
    rst_cfg_n = 1'bx;
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    checks_from_ns = $realtime + 4 * CFG_PERIOD_NS;
    #(4 * CORE_PERIOD_NS) rst_core_n = 1'b1;
    #(4 * CFG_PERIOD_NS - 4 * CORE_PERIOD_NS) rst_cfg_n = 1'b1;
  end

  // CHECKS
  integer samples = 0;
  integer unknown = 0;
  integer bresp_checked = 0;
  integer rresp_checked = 0;

  task automatic check_bit(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("xprop: %s is %b at %0.3f ns", name, value, $realtime);
      end
      unknown = unknown + 1;
    end
  endtask

  task automatic check_code(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("xprop: %s is %b at %0.3f ns", name, value, $realtime);
      end
      unknown = unknown + 1;
    end
  endtask

  always @(negedge clk_core) begin
    if (checks_from_ns > 0 && $realtime >= checks_from_ns) begin
      samples = samples + 1;
      check_bit("cmd_ready", cmd_ready);
      check_bit("din_req_valid", din_req_valid);
      check_bit("din_ready", din_ready);
      check_bit("dout_valid", dout_valid);
      check_bit("axil_awready", axil_awready);
      check_bit("axil_wready", axil_wready);
      check_bit("axil_bvalid", axil_bvalid);
      check_bit("axil_arready", axil_arready);
      check_bit("axil_rvalid", axil_rvalid);
      if (axil_bvalid === 1'b1) begin
        check_code("axil_bresp", axil_bresp);
        bresp_checked = bresp_checked + 1;
      end
      if (axil_rvalid === 1'b1) begin
        check_code("axil_rresp", axil_rresp);
        rresp_checked = rresp_checked + 1;
      end
    end
  end

  // STIMULUS
  // Payloads are unknown outside their transfers, and no control output may depend on them then.
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    @(negedge clk_cfg);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'h1;
    repeat (8) begin
      if (!(address_taken && data_taken)) begin
        @(posedge clk_cfg);
        address_taken |= axil_awready === 1'b1;
        data_taken |= axil_wready === 1'b1;
        @(negedge clk_cfg);
        if (address_taken) begin
          axil_awvalid = 1'b0;
          axil_awaddr = 'x;
        end
        if (data_taken) begin
          axil_wvalid = 1'b0;
          axil_wdata = 'x;
          axil_wstrb = 'x;
        end
      end
    end
    repeat (8) begin
      if (axil_bvalid !== 1'b1) @(negedge clk_cfg);
    end
    @(negedge clk_cfg);
  endtask

  task automatic axil_read(input logic [7:0] address);
    @(negedge clk_cfg);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    repeat (8) begin
      if (axil_arvalid) begin
        @(posedge clk_cfg);
        if (axil_arready === 1'b1) begin
          @(negedge clk_cfg);
          axil_arvalid = 1'b0;
          axil_araddr = 'x;
        end
      end
    end
    repeat (8) begin
      if (axil_rvalid !== 1'b1) @(negedge clk_cfg);
    end
    @(negedge clk_cfg);
  endtask

  task automatic command(input logic [63:0] descriptor);
    @(negedge clk_core);
    cmd_valid = 1'b1;
    cmd_desc = descriptor;
    repeat (16) begin
      if (cmd_valid) begin
        @(posedge clk_core);
        if (cmd_ready === 1'b1) begin
          @(negedge clk_core);
          cmd_valid = 1'b0;
          cmd_desc = 'x;
        end
      end
    end
  endtask

  initial begin
    cmd_valid = 1'b0;
    cmd_desc = 'x;
    din_req_ready = 1'b1;
    din_valid = 1'b0;
    din_data = 'x;
    dout_ready = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr = 'x;
    axil_wvalid = 1'b0;
    axil_wdata = 'x;
    axil_wstrb = 'x;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = 'x;
    axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    wait (rst_cfg_n === 1'b1);
    repeat (3) @(posedge clk_cfg);

    // a pass-1 descriptor for g = 3 over one limb, then one with an even g
    axil_write(8'h00, 32'h1);
    command({8'h00, 16'h0000, 16'h2000, 3'b000, 1'b0, 3'd1, 17'd3});
    command({8'h00, 16'h0000, 16'h2000, 3'b000, 1'b0, 3'd1, 17'd4});
    axil_read(8'h04);
    axil_read(8'h08);
    axil_write(8'h40, 32'h0);
    axil_read(8'h40);
    repeat (40) @(posedge clk_core);

    $display("xprop: samples %0d unknown %0d bresp %0d rresp %0d", samples, unknown, bresp_checked, rresp_checked);
    $display("xprop: done");
    $finish;
  end

  initial begin
    #2000;
    $display("xprop: watchdog");
    $finish;
  end

endmodule
