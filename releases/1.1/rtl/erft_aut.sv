// Galois automorphism unit for RNS limbs of 65,536 residues.
module erft_aut #(
  parameter int LANES = 8
) (
  input  logic                clk_core,
  input  logic                clk_cfg,
  input  logic                rst_core_n,
  input  logic                rst_cfg_n,

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [63:0]         cmd_desc,

  output logic                din_req_valid,
  input  logic                din_req_ready,
  output logic [15:0]         din_req_row,
  input  logic                din_valid,
  output logic                din_ready,
  input  logic [64*LANES-1:0] din_data,

  output logic                dout_valid,
  input  logic                dout_ready,
  output logic [64*LANES-1:0] dout_data,
  output logic [15:0]         dout_addr,

  input  logic                axil_awvalid,
  output logic                axil_awready,
  input  logic [7:0]          axil_awaddr,
  input  logic                axil_wvalid,
  output logic                axil_wready,
  input  logic [31:0]         axil_wdata,
  input  logic [3:0]          axil_wstrb,
  output logic                axil_bvalid,
  input  logic                axil_bready,
  output logic [1:0]          axil_bresp,
  input  logic                axil_arvalid,
  output logic                axil_arready,
  input  logic [7:0]          axil_araddr,
  output logic                axil_rvalid,
  input  logic                axil_rready,
  output logic [31:0]         axil_rdata,
  output logic [1:0]          axil_rresp,

  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // RESETS AND ENABLE
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  logic ctrl_enable;
  logic enable;

  aut_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_core_sync_n)
  );

  aut_reset_sync u_rst_cfg (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_cfg_sync_n)
  );

  aut_bit_sync u_enable_sync (
    .clk(clk_core),
    .d(ctrl_enable),
    .q(enable)
  );

  // COMMAND QUEUE
  logic        head_valid;
  logic [63:0] head_desc;
  logic        start;
  logic [2:0]  queue_level;
  logic [2:0]  error_event;

  aut_cmd_queue u_cmd_queue (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_desc(cmd_desc),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_pop(start),
    .queue_level(queue_level),
    .error_event(error_event)
  );

  // REQUESTS
  logic tile_freed;
  logic descriptor_done;
  logic core_busy;

  aut_request u_request (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .enable(enable),
    .head_valid(head_valid),
    .head_pass(head_desc[20]),
    .head_limbs(head_desc[19:17]),
    .head_src_base(head_desc[55:40]),
    .start(start),
    .tile_freed(tile_freed),
    .descriptor_done(descriptor_done),
    .din_req_valid(din_req_valid),
    .din_req_ready(din_req_ready),
    .din_req_row(din_req_row),
    .din_valid(din_valid),
    .din_ready(din_ready),
    .core_busy(core_busy)
  );

  // ROUTES AND ROWS
  logic        din_accept;
  logic [4:0]  entry_code;
  logic        entry_valid;
  logic        write_valid;
  logic        tile_written;
  logic        advance;
  logic        read_issue;
  logic [3:0]  read_slot;
  logic [2:0]  read_column;
  logic [4:0]  exit_code;
  logic        beat_valid;
  logic        beat_last;
  logic [15:0] beat_row;

  assign din_accept = din_valid & din_ready;

  aut_route u_route (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .start(start),
    .start_g(head_desc[16:0]),
    .start_pass(head_desc[20]),
    .start_limbs(head_desc[19:17]),
    .start_dst_base(head_desc[39:24]),
    .din_accept(din_accept),
    .entry_code(entry_code),
    .entry_valid(entry_valid),
    .write_valid(write_valid),
    .tile_written(tile_written),
    .advance(advance),
    .read_issue(read_issue),
    .read_slot(read_slot),
    .read_column(read_column),
    .tile_freed(tile_freed),
    .exit_code(exit_code),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_row(beat_row)
  );

  // INPUT REGISTER
  logic [64*LANES-1:0] input_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    logic        input_clk;
    logic [63:0] word;

    aut_clock_gate u_gate (
      .clk(clk_core),
      .enable(din_accept),
      .scan_en(scan_en),
      .gated_clk(input_clk)
    );

    always_ff @(posedge input_clk) begin
      word <= din_data[64*lane +: 64];
    end

    assign input_data[64*lane +: 64] = word;
  end

  // DATAPATH
  logic [64*LANES-1:0] entry_data;
  logic [64*LANES-1:0] capture_data;
  logic [64*LANES-1:0] exit_data;
  logic                done_event;

  aut_benes u_entry (
    .clk(clk_core),
    .scan_en(scan_en),
    .load_enable(din_accept),
    .middle_enable(entry_valid),
    .code(entry_code),
    .data_in(input_data),
    .data_out(entry_data)
  );

  aut_tile_buffer u_tile_buffer (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .write_valid(write_valid),
    .write_data(entry_data),
    .tile_written(tile_written),
    .advance(advance),
    .read_issue(read_issue),
    .read_slot(read_slot),
    .read_column(read_column),
    .read_data(capture_data)
  );

  aut_benes u_exit (
    .clk(clk_core),
    .scan_en(scan_en),
    .load_enable(advance),
    .middle_enable(advance),
    .code(exit_code),
    .data_in(capture_data),
    .data_out(exit_data)
  );

  aut_out_stage u_out_stage (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_row(beat_row),
    .beat_data(exit_data),
    .advance(advance),
    .dout_valid(dout_valid),
    .dout_ready(dout_ready),
    .dout_data(dout_data),
    .dout_addr(dout_addr),
    .descriptor_done(descriptor_done),
    .done_event(done_event)
  );

  // REGISTER FILE
  aut_regs u_regs (
    .clk(clk_cfg),
    .rst_n(rst_cfg_sync_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .ctrl_enable(ctrl_enable),
    .core_busy(core_busy),
    .core_in_reset(~rst_core_sync_n),
    .queue_level(queue_level),
    .error_event(error_event),
    .done_event(done_event)
  );

  // The chains are stitched by the flow.
  assign scan_out = 8'h00;

endmodule
