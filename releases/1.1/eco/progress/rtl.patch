diff --git a/rtl/aut_out_stage.sv b/rtl/aut_out_stage.sv
index 031bcb7..8ce43d7 100644
--- a/rtl/aut_out_stage.sv
+++ b/rtl/aut_out_stage.sv
@@ -13,7 +13,8 @@ module aut_out_stage (
   output logic [511:0] dout_data,
   output logic [15:0]  dout_addr,
   output logic         descriptor_done,  // the cycle after a last beat's transfer
-  output logic         done_event        // two cycles from that transfer
+  output logic         done_event,       // two cycles from that transfer
+  output logic [15:0]  progress_count    // beats of the oldest incomplete descriptor
 );
 
   localparam int LANES = 8;
@@ -143,4 +144,15 @@ module aut_out_stage (
     end
   end
 
+  // PROGRESS
+  // The count stays on the free-running clock, since the output gate may be closed on the edge
+  // that takes the first beat after a stall.
+  always_ff @(posedge clk) begin
+    if (!rst_n || last_transfer) begin
+      progress_count <= 16'd0;
+    end else if (transfer) begin
+      progress_count <= progress_count + 16'd1;
+    end
+  end
+
 endmodule
diff --git a/rtl/aut_regs.sv b/rtl/aut_regs.sv
index b9474b7..a1ba318 100644
--- a/rtl/aut_regs.sv
+++ b/rtl/aut_regs.sv
@@ -24,7 +24,8 @@ module aut_regs (
   input  logic        core_in_reset,
   input  logic [2:0]  queue_level,
   input  logic [2:0]  error_event,
-  input  logic        done_event
+  input  logic        done_event,
+  input  logic [15:0] progress_count
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -34,6 +35,7 @@ module aut_regs (
   localparam logic [7:2] ADDR_STATUS = 6'h01;
   localparam logic [7:2] ADDR_ERROR = 6'h02;
   localparam logic [7:2] ADDR_DONE = 6'h03;
+  localparam logic [7:2] ADDR_PROGRESS = 6'h04;
 
   // CORE RESET SYNCHRONIZER
   logic core_reset;
@@ -80,7 +82,7 @@ module aut_regs (
   assign write_addr = aw_held ? aw_addr_held : axil_awaddr[7:2];
   assign write_data = w_held ? w_data_held : axil_wdata[2:0];
   assign write_strobe = w_held ? w_strobe_held : axil_wstrb[0];
-  assign write_mapped = write_addr[7:4] == 4'h0;
+  assign write_mapped = (write_addr[7:4] == 4'h0) | (write_addr == ADDR_PROGRESS);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -155,7 +157,7 @@ module aut_regs (
   assign ar_take = axil_arvalid & axil_arready;
   assign r_valid_next = ar_take | (r_valid_reg & ~axil_rready);
   assign read_addr = axil_araddr[7:2];
-  assign read_mapped = read_addr[7:4] == 4'h0;
+  assign read_mapped = (read_addr[7:4] == 4'h0) | (read_addr == ADDR_PROGRESS);
 
   always_comb begin
     read_value = 32'd0;
@@ -164,6 +166,7 @@ module aut_regs (
       ADDR_STATUS: read_value[6:0] = {queue_level, 2'b00, core_reset, core_busy};
       ADDR_ERROR: read_value[2:0] = error_flags;
       ADDR_DONE: read_value = done_count;
+      ADDR_PROGRESS: read_value[15:0] = progress_count;
       default: read_value = 32'd0;
     endcase
   end
diff --git a/rtl/erft_aut.sv b/rtl/erft_aut.sv
index 6669b17..286902e 100644
--- a/rtl/erft_aut.sv
+++ b/rtl/erft_aut.sv
@@ -184,6 +184,7 @@ module erft_aut #(
   logic [64*LANES-1:0] capture_data;
   logic [64*LANES-1:0] exit_data;
   logic                done_event;
+  logic [15:0]         progress_count;
 
   aut_benes u_entry (
     .clk(clk_core),
@@ -234,7 +235,8 @@ module erft_aut #(
     .dout_data(dout_data),
     .dout_addr(dout_addr),
     .descriptor_done(descriptor_done),
-    .done_event(done_event)
+    .done_event(done_event),
+    .progress_count(progress_count)
   );
 
   // REGISTER FILE
@@ -263,7 +265,8 @@ module erft_aut #(
     .core_in_reset(~rst_core_sync_n),
     .queue_level(queue_level),
     .error_event(error_event),
-    .done_event(done_event)
+    .done_event(done_event),
+    .progress_count(progress_count)
   );
 
   // The chains are stitched by the flow.
