// PROGRESS count and its register decode, as a patch on release 1.1's netlist.
module aut_progress_patch (
  input  logic        clk_core,
  input  logic        dout_valid,
  input  logic        dout_ready,
  input  logic        core_in_reset,         // D of the core reset's clk_cfg synchronizer
  input  logic        descriptor_done_next,  // D of u_out_stage.descriptor_done
  input  logic        axil_arvalid,
  input  logic        axil_arready,
  input  logic [7:2]  axil_araddr,
  input  logic        axil_awvalid,
  input  logic        axil_awready,
  input  logic [7:2]  axil_awaddr,
  input  logic        axil_wvalid,
  input  logic        axil_wready,
  input  logic        aw_held_n,             // QN of u_regs.aw_held
  input  logic        w_held_n,              // QN of u_regs.w_held
  input  logic [7:2]  aw_addr_held_n,        // QN of u_regs.aw_addr_held
  input  logic [15:0] rdata_next,            // D of u_regs.axil_rdata[15:0] in release 1.1
  input  logic        rresp_next,            // D of u_regs.axil_rresp[1] in release 1.1
  input  logic        bresp_next,            // D of u_regs.axil_bresp[1] in release 1.1
  output logic [15:0] rdata_next_patched,
  output logic        rresp_next_patched,
  output logic        bresp_next_patched
);

  localparam logic [7:2] ADDR_PROGRESS = 6'h04;

  // COUNT
  // descriptor_done_next is high exactly when the last beat of a descriptor leaves outside reset.
  logic [15:0] progress_count;
  logic        transfer;

  assign transfer = dout_valid & dout_ready;

  always_ff @(posedge clk_core) begin
    if (core_in_reset || descriptor_done_next) begin
      progress_count <= 16'd0;
    end else if (transfer) begin
      progress_count <= progress_count + 16'd1;
    end
  end

  // READ
  // Release 1.1 loads 0 and SLVERR for a read of 0x10, so the patch only ORs the count in and
  // clears the error bit. axil_arready is low in the cfg reset.
  logic read_progress;

  assign read_progress = axil_arvalid & axil_arready & (axil_araddr == ADDR_PROGRESS);
  assign rdata_next_patched = rdata_next | ({16{read_progress}} & progress_count);
  assign rresp_next_patched = rresp_next & ~read_progress;

  // WRITE
  // A write to 0x10 answers OKAY. In the cfg reset release 1.1 loads OKAY whatever the write.
  logic       write_now;
  logic [7:2] write_addr;

  assign write_now = (~aw_held_n | (axil_awvalid & axil_awready)) & (~w_held_n | (axil_wvalid & axil_wready));
  assign write_addr = ~aw_held_n ? ~aw_addr_held_n : axil_awaddr;
  assign bresp_next_patched = bresp_next & ~(write_now & (write_addr == ADDR_PROGRESS));

endmodule
