diff --git a/model/aut_model.py b/model/aut_model.py
index b8f08ac..3751901 100644
--- a/model/aut_model.py
+++ b/model/aut_model.py
@@ -7,6 +7,7 @@ N = 65536
 ROWS = 8192
 LANES = 8
 TILES = ROWS // LANES
+PROGRESS_BITS = 16
 
 
 # DESCRIPTOR CONSTANTS
@@ -85,6 +86,59 @@ def run_descriptor(memory, desc, fault=False):
     return outputs
 
 
+# PROGRESS
+
+def progress_after_beats(limbs):
+    """Return PROGRESS after each output beat of a descriptor, in beat order.
+
+    The count rises by one on each accepted beat and returns to 0 on the
+    descriptor's last, so it runs from 0 to limbs x 8,192 - 1.
+    """
+    total = limbs * ROWS
+    return [(beat + 1) % total for beat in range(total)]
+
+
+def progress_of_stream(limb_counts):
+    """Return PROGRESS after each output beat of descriptors run back to back.
+
+    A beat of the next descriptor on the edge after the last beat of one is
+    counted from 0 again.
+    """
+    values = []
+    for limbs in limb_counts:
+        values += progress_after_beats(limbs)
+    return values
+
+
+def check_progress(limbs):
+    problems = []
+    total = limbs * ROWS
+    values = progress_after_beats(limbs)
+    if len(values) != total:
+        problems.append("%d values for %d output beats" % (len(values), total))
+    if values[-1] != 0:
+        problems.append("PROGRESS %d after the last beat, expected 0" % values[-1])
+    if max(values) != total - 1 or max(values) >= 1 << PROGRESS_BITS:
+        problems.append("maximum %d, expected %d within %d bits" % (max(values), total - 1, PROGRESS_BITS))
+    steps = [b - a for a, b in zip([0] + values[:-1], values[:-1])]
+    if any(step != 1 for step in steps):
+        problems.append("PROGRESS does not rise by one on every beat before the last")
+    if limbs == 7:
+        rises = 0
+        falls = 0
+        for a, b in zip([0] + values[:-1], values):
+            rises |= ~a & b
+            falls |= a & ~b
+        full = (1 << PROGRESS_BITS) - 1
+        if rises & full != full or falls & full != full:
+            problems.append("bits that never rise %04x, never fall %04x" % (full & ~rises, full & ~falls))
+    stream = progress_of_stream([limbs, 1])
+    if stream[total - 1] != 0 or stream[total] != 1:
+        problems.append("back to back: %d after the last beat and %d after the next descriptor's first"
+                        % (stream[total - 1], stream[total]))
+    return problems
+
+
 # CHECKS
 
 def direct_slot(g, i):
@@ -175,6 +229,15 @@ def main():
             print("    " + problem)
         failures += bool(problems)
 
+    for limbs in range(1, 8):
+        problems = check_progress(limbs)
+        state = "ok" if not problems else "FAIL"
+        print("PROGRESS limbs=%d max=%d  %s" % (limbs, limbs * ROWS - 1, state))
+        for problem in problems:
+            print("    " + problem)
+        failures += bool(problems)
+        cases.append(("progress", limbs))
+
     print("model: %d cases, %d failed" % (len(cases), failures))
     return 1 if failures else 0
 
diff --git a/tb/erft_aut_tb.sv b/tb/erft_aut_tb.sv
index 11c04a7..adfe215 100644
--- a/tb/erft_aut_tb.sv
+++ b/tb/erft_aut_tb.sv
@@ -22,6 +22,7 @@ module erft_aut_tb;
   localparam logic [7:0] STATUS = 8'h04;
   localparam logic [7:0] ERROR = 8'h08;
   localparam logic [7:0] DONE = 8'h0C;
+  localparam logic [7:0] PROGRESS = 8'h10;
 
   // CLOCKS AND RESETS
   logic clk_core = 1'b0;
@@ -192,6 +193,7 @@ module erft_aut_tb;
   int          w_delay_q [$];
   logic [7:0]  ar_addr_q [$];
   int          ar_delay_q [$];
+  int          ar_edge_q [$];         // core edge on which the read is to be accepted, 0 for any
   logic [1:0]  b_resp_q [$];
   logic [31:0] r_data_q [$];
   logic [1:0]  r_resp_q [$];
@@ -214,6 +216,7 @@ module erft_aut_tb;
       w_delay_q.delete();
       ar_addr_q.delete();
       ar_delay_q.delete();
+      ar_edge_q.delete();
       b_seen = 0;
       r_seen = 0;
       axil_awvalid <= 1'b0;
@@ -256,18 +259,20 @@ module erft_aut_tb;
         axil_wvalid <= 1'b0;
       end
 
-      // read address
+      // read address; a read for a given edge raises arvalid on the clk_cfg
+      // edge before it
       if (axil_arvalid && axil_arready) begin
         ar_addr_q.delete(0);
         ar_delay_q.delete(0);
+        ar_edge_q.delete(0);
       end
       if (axil_arvalid && !axil_arready) begin
         axil_arvalid <= 1'b1;
-      end else if (ar_addr_q.size() > 0 && ar_delay_q[0] == 0) begin
+      end else if (ar_addr_q.size() > 0 && ar_delay_q[0] == 0 && ar_edge_q[0] <= cycle + 2) begin
         axil_arvalid <= 1'b1;
         axil_araddr <= ar_addr_q[0];
       end else begin
-        if (ar_addr_q.size() > 0)
+        if (ar_addr_q.size() > 0 && ar_delay_q[0] > 0)
           ar_delay_q[0] = ar_delay_q[0] - 1;
         axil_arvalid <= 1'b0;
       end
@@ -404,10 +409,24 @@ module erft_aut_tb;
   int          err_fresh_until [3] = '{default: 0};
   int          done_certain = 0;
   int          done_possible = 0;
-  int          done_recent_edge = -1000000;
+  int          done_from_edge [$];      // edge e of a completion not yet counted in DONE
+  int          done_due_edge [$];       // the first clk_cfg edge after e, which counts it
   logic [31:0] status_last = 32'h2;
   int          status_change_edge = 0;
 
+  // PROGRESS MODEL
+  // A read on edge c returns the count after edge c - 1, so the monitor keeps
+  // the count as it stood before the current edge.
+  int          progress_before = 0;
+  int          progress_desc_before = -1; // descriptor whose beats progress_before counts
+  int          core_assert_edge = -1000; // latest edge before an assertion of rst_core_n
+  int          reset_progress = 0;      // count after that edge
+  bit          cfg_edge_now = 1'b0;     // the current core edge is a clk_cfg edge
+  int          last_cfg_edge = 1;
+  logic [15:0] seen_one [MAX_DESCRIPTORS]; // PROGRESS bits read as 1 while the descriptor was counted
+  logic [15:0] seen_zero [MAX_DESCRIPTORS];
+  int          drain_reads = 0;         // PROGRESS reads while a pass 2 waited for the output to drain
+
   // AXI4-LITE TRACKING
   bit          aw_got = 1'b0;
   bit          w_got = 1'b0;
@@ -428,6 +447,15 @@ module erft_aut_tb;
   int          r_done_hi = 0;
   int          r_due = 0;
   int          r_last_edge = -100;
+  int          r_accept_edge = 0;
+  int          r_progress_desc = -1;    // descriptor of an exact PROGRESS read, else -1
+
+  // READ LOG
+  // Every answered read with the edge that accepted it, so a test can find
+  // the read that it placed on an edge.
+  int          log_edge [$];
+  logic [7:0]  log_addr [$];
+  logic [31:0] log_data [$];
 
   // EDGES OF RECENT EVENTS
   int last_error_edge = -1;
@@ -532,9 +560,18 @@ module erft_aut_tb;
           axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid))
   endtask
 
+  // An assertion after edge e and before e + 1, when the first clk_cfg edge
+  // after e is e + 2, keeps DONE from counting the descriptor completed on e.
   always @(negedge rst_core_n) begin
     if (judge) begin
       core_reset_event = 1'b1;
+      core_assert_edge = cycle;
+      reset_progress = progress_now();
+      for (int i = done_due_edge.size() - 1; i >= 0; i--)
+        if (done_from_edge[i] == cycle && done_due_edge[i] == cycle + 2) begin
+          done_from_edge.delete(i);
+          done_due_edge.delete(i);
+        end
       flush_core();
       status_update();
       #0.005;
@@ -556,7 +593,6 @@ module erft_aut_tb;
       end
       done_certain = 0;
       done_possible = 0;
-      done_recent_edge = -1000000;
       aw_got = 1'b0;
       w_got = 1'b0;
       b_expected = 1'b0;
@@ -587,11 +623,19 @@ module erft_aut_tb;
     end
   end
 
+  // A reset asserted in the time step of the falling edge reaches the ports
+  // later in that step, so the ports are sampled 1 ps after the edge, and
+  // only for a reset that was already asserted at the edge.
   always @(negedge clk_core) begin
+    bit core_low;
+    bit cfg_low;
+    core_low = !rst_core_n || core_settle < 2;
+    cfg_low = !rst_cfg_n || cfg_settle < 2;
+    #0.001;
     if (judge) begin
-      if (!rst_core_n || core_settle < 2)
+      if (core_low && (!rst_core_n || core_settle < 2))
         core_reset_checks();
-      if (!rst_cfg_n || cfg_settle < 2)
+      if (cfg_low && (!rst_cfg_n || cfg_settle < 2))
         cfg_reset_checks();
     end
   end
@@ -623,17 +667,43 @@ module erft_aut_tb;
     end
   endtask
 
+  // DONE counts a completion on its due clk_cfg edge, after the reads of that
+  // edge, which see the value before the update.
   task automatic done_event();
     int zone;
     zone = cfg_zone();
-    if (zone == 1) begin
+    if (zone == 1)
       done_possible = done_possible + 1;
-    end else if (zone == 0) begin
+    else if (zone == 0)
       done_certain = done_certain + 1;
-      done_recent_edge = cycle;
+  endtask
+
+  task automatic done_count_due();
+    while (done_due_edge.size() > 0 && done_due_edge[0] <= cycle) begin
+      done_from_edge.delete(0);
+      done_due_edge.delete(0);
+      done_event();
     end
   endtask
 
+  // PROGRESS counts the beats of the oldest descriptor not completed; beats
+  // leave in descriptor order, so that is the one at the output pointer.
+  function automatic int progress_now();
+    return out_ptr < d_count ? d_out[out_ptr] : 0;
+  endfunction
+
+  function automatic int progress_desc_now();
+    return out_ptr < d_count ? out_ptr : -1;
+  endfunction
+
+  function automatic bit is_cfg_edge(input int edge_number);
+    return (edge_number - last_cfg_edge) % 2 == 0;
+  endfunction
+
+  function automatic int first_cfg_after(input int edge_number);
+    return is_cfg_edge(edge_number) ? edge_number + 2 : edge_number + 1;
+  endfunction
+
   // REQUESTS
   task automatic request_presented();
     if (req_ptr >= d_count) begin
@@ -830,7 +900,8 @@ module erft_aut_tb;
     if (d_out[x] == d_total[x]) begin
       d_last_out_edge[x] = cycle;
       out_ptr = x + 1;
-      done_event();
+      done_from_edge.push_back(cycle);
+      done_due_edge.push_back(cfg_edge_now ? cycle + 2 : cycle + 1);
       if (d_steady[x] && stress_edge < d_first_in_edge[x] && cycle - d_first_out_edge[x] != d_total[x] - 1)
         `FAIL(("ERROR cycle %0d: descriptor %0d took %0d edges for %0d output beats without stalls", cycle,
             x, cycle - d_first_out_edge[x] + 1, d_total[x]))
@@ -905,6 +976,8 @@ module erft_aut_tb;
     d_steady[x] = 1'b0;
     d_alone[x] = 1'b0;
     d_tile_edge[x] = -1;
+    seen_one[x] = '0;
+    seen_zero[x] = '0;
     if (d_pass[x] == 0)
       for (int r = 0; r < d_total[x]; r++)
         stale[16'(d_dst[x] + r)] = x + 1;
@@ -912,8 +985,13 @@ module erft_aut_tb;
   endtask
 
   // REGISTER ACCESSES
+  // PROGRESS reads the count after the previous core edge. With rst_core_n
+  // asserted after edge k - 1, a read on edge k may return any bits of the
+  // count P after k - 1 and zeros, one on k + 1 any bits of P, of P + 1 and
+  // zeros, and later reads 0.
   task automatic read_model(input logic [7:0] addr);
     r_is_done = 1'b0;
+    r_progress_desc = -1;
     r_expect_resp = OKAY;
     r_expect_mask = 32'hFFFF_FFFF;
     r_expect_data = 32'd0;
@@ -933,14 +1011,27 @@ module erft_aut_tb;
       6'd3: begin
         r_is_done = 1'b1;
         r_done_hi = done_certain + done_possible;
-        r_done_lo = done_certain - (done_recent_edge > cycle - SETTLE ? 1 : 0);
+        r_done_lo = done_certain;
+      end
+      6'd4: begin
+        if (cycle == core_assert_edge + 1) begin
+          r_expect_mask = ~32'(reset_progress);
+        end else if (cycle == core_assert_edge + 2) begin
+          r_expect_mask = ~(32'(reset_progress) | 32'(reset_progress + 1));
+        end else begin
+          r_expect_data = 32'(progress_before);
+          r_progress_desc = progress_desc_before;
+          if (progress_before == 0 && progress_desc_before > 0 && d_pass[progress_desc_before] == 1
+              && !d_dead[progress_desc_before - 1])
+            drain_reads = drain_reads + 1;
+        end
       end
       default: r_expect_resp = SLVERR;
     endcase
   endtask
 
   task automatic write_model(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
-    if (addr[7:2] > 6'd3) begin
+    if (addr[7:2] > 6'd4) begin
       b_expect_resp = SLVERR;
       return;
     end
@@ -999,8 +1090,15 @@ module erft_aut_tb;
         else if (r_is_done && (axil_rdata < 32'(r_done_lo) || axil_rdata > 32'(r_done_hi)))
           `FAIL(("ERROR cycle %0d: DONE read %0d, expected %0d to %0d", cycle, axil_rdata, r_done_lo, r_done_hi))
         else if (!r_is_done && (axil_rdata & r_expect_mask) !== (r_expect_data & r_expect_mask))
-          `FAIL(("ERROR cycle %0d: read of %02h gave %08h, expected %08h under mask %08h", cycle,
-              r_addr_seen, axil_rdata, r_expect_data, r_expect_mask))
+          `FAIL(("ERROR cycle %0d: read of %02h accepted on edge %0d gave %08h, expected %08h under mask %08h", cycle,
+              r_addr_seen, r_accept_edge, axil_rdata, r_expect_data, r_expect_mask))
+        else if (r_progress_desc >= 0) begin
+          seen_one[r_progress_desc] = seen_one[r_progress_desc] | axil_rdata[15:0];
+          seen_zero[r_progress_desc] = seen_zero[r_progress_desc] | ~axil_rdata[15:0];
+        end
+        log_edge.push_back(r_accept_edge);
+        log_addr.push_back(r_addr_seen);
+        log_data.push_back(axil_rdata);
         r_expected = 1'b0;
         r_last_edge = cycle;
       end
@@ -1025,6 +1123,7 @@ module erft_aut_tb;
         `FAIL(("ERROR cycle %0d: read accepted while a read response is waiting", cycle))
       read_model(axil_araddr);
       r_addr_seen = axil_araddr;
+      r_accept_edge = cycle;
       r_expected = 1'b1;
       r_due = cycle + 4;
       last_ar_edge = cycle;
@@ -1116,6 +1215,11 @@ module erft_aut_tb;
     bit core_reset_now;
     bit cfg_reset_now;
     cfg_edge = clk_cfg;
+    cfg_edge_now = cfg_edge;
+    if (cfg_edge)
+      last_cfg_edge = cycle;
+    progress_before = progress_now();
+    progress_desc_before = progress_desc_now();
 
     core_reset_now = !rst_core_n || core_settle < 2;
     if (!rst_core_n) begin
@@ -1162,6 +1266,7 @@ module erft_aut_tb;
           cfg_reset_checks();
         else
           cfg_checks();
+        done_count_due();
       end
     end
 
@@ -1283,6 +1388,30 @@ module erft_aut_tb;
     end
   endtask
 
+  task automatic wait_accepted(input int x, input int limit);
+    int start;
+    start = cycle;
+    while (d_count <= x) begin
+      if (cycle - start > limit) begin
+        `FAIL(("ERROR cycle %0d: descriptor %0d not accepted after %0d cycles", cycle, x, limit))
+        finish_run();
+      end
+      tick();
+    end
+  endtask
+
+  task automatic wait_outputs(input int x, input int count, input int limit);
+    int start;
+    start = cycle;
+    while (d_count <= x || d_out[x] < count) begin
+      if (cycle - start > limit) begin
+        `FAIL(("ERROR cycle %0d: descriptor %0d did not reach output beat %0d", cycle, x, count))
+        finish_run();
+      end
+      tick();
+    end
+  endtask
+
   task automatic wait_done(input int x, input int limit);
     int start;
     start = cycle;
@@ -1308,6 +1437,7 @@ module erft_aut_tb;
   task automatic post_read(input logic [7:0] addr, input int delay = 0);
     ar_addr_q.push_back(addr);
     ar_delay_q.push_back(delay);
+    ar_edge_q.push_back(0);
   endtask
 
   task automatic wait_responses(input int writes, input int reads);
@@ -1356,6 +1486,114 @@ module erft_aut_tb;
     tick(2 * SETTLE);
   endtask
 
+  // READS ON CHOSEN EDGES
+  // The master raises arvalid on the clk_cfg edge before the one asked for,
+  // so the read must be posted before that edge.
+  task automatic post_read_at(input logic [7:0] addr, input int edge_number);
+    if (!is_cfg_edge(edge_number) || edge_number < cycle + 3)
+      `FAIL(("ERROR cycle %0d: test wanted a read on edge %0d, not a clk_cfg edge at least three edges ahead", cycle, edge_number))
+    ar_addr_q.push_back(addr);
+    ar_delay_q.push_back(0);
+    ar_edge_q.push_back(edge_number);
+  endtask
+
+  task automatic wait_reads();
+    int start;
+    start = cycle;
+    while (ar_addr_q.size() > 0 || axil_arvalid || r_expected) begin
+      if (cycle - start > 2000) begin
+        `FAIL(("ERROR cycle %0d: posted reads not answered", cycle))
+        finish_run();
+      end
+      tick();
+    end
+  endtask
+
+  // The answer of the read of a register accepted on an edge; 0 when there
+  // was none, which fails the set-up.
+  function automatic bit logged_read(input logic [7:0] addr, input int edge_number, output logic [31:0] data);
+    data = 32'hDEAD_BEEF;
+    for (int i = log_edge.size() - 1; i >= 0; i--)
+      if (log_edge[i] == edge_number) begin
+        data = log_data[i];
+        return log_addr[i][7:2] == addr[7:2];
+      end
+    return 1'b0;
+  endfunction
+
+  task automatic expect_read_at(input logic [7:0] addr, input int edge_number, input logic [31:0] value, input string what);
+    logic [31:0] data;
+    if (!logged_read(addr, edge_number, data))
+      `FAIL(("ERROR cycle %0d: set-up: no read of %02h accepted on edge %0d (%s)", cycle, addr, edge_number, what))
+    else if (data !== value)
+      `FAIL(("ERROR cycle %0d: %s: read of %02h on edge %0d gave %08h, expected %08h", cycle, what, addr, edge_number, data, value))
+  endtask
+
+  // BACKGROUND READS
+  // While polling is set, a process reads one register over and over with
+  // gaps of zero to three clk_cfg edges from its own generator, so that the
+  // reads fall on every phase of the traffic. Nothing else may read meanwhile.
+  bit          polling = 1'b0;
+  logic [63:0] poll_state = 64'd0;
+  int          poll_reads = 0;
+
+  function automatic int poll_below(input int limit);
+    if (poll_state == 64'd0)
+      poll_state = seed ^ 64'hA5A5_0F0F_3C3C_9696;
+    poll_state = poll_state ^ (poll_state << 13);
+    poll_state = poll_state ^ (poll_state >> 7);
+    poll_state = poll_state ^ (poll_state << 17);
+    return int'(poll_state[62:32] % 31'(limit));
+  endfunction
+
+  task automatic poll(input logic [7:0] addr);
+    while (polling) begin
+      post_read(addr, poll_below(4));
+      wait_reads();
+      poll_reads = poll_reads + 1;
+    end
+  endtask
+
+  // OUTPUT HOLDS
+  // dout_ready is held low once exactly count beats of descriptor x have been
+  // accepted, with its next beat on dout. A one-edge pulse of dout_ready
+  // moves a hold that came early by one beat.
+  task automatic hold_output(input int x, input int count, input int limit);
+    int start;
+    start = cycle;
+    while (d_count <= x || d_out[x] < count - 1) begin
+      if (cycle - start > limit) begin
+        `FAIL(("ERROR cycle %0d: descriptor %0d did not reach output beat %0d", cycle, x, count - 1))
+        finish_run();
+      end
+      tick();
+    end
+    pad_dout_mode = 1;
+    tick(2);
+    while (d_out[x] < count || !dout_valid) begin
+      if (cycle - start > limit) begin
+        `FAIL(("ERROR cycle %0d: descriptor %0d: no hold after %0d output beats", cycle, x, count))
+        finish_run();
+      end
+      if (dout_valid) begin
+        pad_dout_mode = 0;
+        tick();
+        pad_dout_mode = 1;
+        tick(2);
+      end else begin
+        tick();
+      end
+    end
+    if (d_out[x] != count || expect_desc.size() == 0 || expect_desc[0] != x)
+      `FAIL(("ERROR cycle %0d: set-up: descriptor %0d held at %0d output beats, wanted %0d", cycle, x, d_out[x], count))
+  endtask
+
+  // dout_ready rises for edge e, so the held beat leaves on e.
+  task automatic release_output(input int e);
+    at_edge(e - 2, 0.05);
+    pad_dout_mode = 0;
+  endtask
+
   // RESETS
   task automatic pulse_core_reset(input int edges, input int offset_ps);
     @(posedge clk_core);
@@ -1445,6 +1683,116 @@ module erft_aut_tb;
     expect_reg(DONE, 32'h0);
   endtask
 
+  // DESCRIPTOR ENDS
+  // PROGRESS reads limbs x 8,192 - 1 up to edge e of a descriptor's last
+  // beat, and on the first clk_cfg edge after e reads 0, or 1 when that edge
+  // is e + 2 and a beat of the next descriptor left on e + 1. DONE counts the
+  // descriptor from the clk_cfg edge after that one. A pass 2 behind it keeps
+  // PROGRESS at 0 while it waits for the output to drain.
+  task automatic check_end(input int x, input int e, input logic [7:0] addr, input int read_edge,
+                           input logic [31:0] done_before);
+    int first;
+    int next;
+    first = first_cfg_after(e);
+    next = x + 1;
+    if (addr == DONE) begin
+      expect_read_at(DONE, read_edge, read_edge > first ? done_before + 1 : done_before, "DONE around a completion");
+    end else if (read_edge <= e) begin
+      expect_read_at(PROGRESS, read_edge, 32'(d_total[x] - 1), "PROGRESS up to the last beat");
+    end else if (read_edge == first) begin
+      expect_read_at(PROGRESS, read_edge, read_edge == e + 2 && next < d_count && d_first_out_edge[next] == e + 1,
+          "PROGRESS on the first clk_cfg edge after the last beat");
+    end else if (next < d_count && d_pass[next] == 1) begin
+      if (d_first_out_edge[next] >= 0 && d_first_out_edge[next] < read_edge)
+        `FAIL(("ERROR cycle %0d: set-up: pass-2 descriptor %0d had an output beat on edge %0d, before the read on %0d", cycle,
+            next, d_first_out_edge[next], read_edge))
+      expect_read_at(PROGRESS, read_edge, 32'd0, "PROGRESS while a pass 2 waits");
+    end
+  endtask
+
+  // The last beat of descriptor x is held on dout, so the count holds, and
+  // then leaves on edge e, the first edge of dout_ready high: on a clk_cfg
+  // edge for kinds 0 to 3 and between two for kinds 4 to 7. Each kind reads
+  // one register at an offset from e and the other four edges later.
+  //   kind  e        first read        second read
+  //   0     on       PROGRESS e        DONE e + 4
+  //   1     on       DONE e            PROGRESS e + 4
+  //   2     on       PROGRESS e + 2    DONE e + 6
+  //   3     on       DONE e + 2        PROGRESS e + 6
+  //   4     between  PROGRESS e + 1    DONE e + 5
+  //   5     between  DONE e + 1        PROGRESS e + 5
+  //   6     between  PROGRESS e - 1    DONE e + 3
+  //   7     between  DONE e - 1        PROGRESS e + 3
+  task automatic end_window(input int x, input int kind);
+    int          e;
+    int          offset;
+    int          edges [2];
+    logic [7:0]  addrs [2];
+    logic [31:0] held;
+    logic [31:0] done_before;
+    wait_accepted(x, 20000);
+    hold_output(x, d_total[x] - 1, 2 * d_total[x] + 20000);
+    for (int k = 0; k < 2; k++) begin
+      tick(24);
+      axi_read(PROGRESS, held);
+      if (held !== 32'(d_total[x] - 1))
+        `FAIL(("ERROR cycle %0d: PROGRESS read %08h with the last beat of descriptor %0d held, expected %08h", cycle,
+            held, x, d_total[x] - 1))
+    end
+    axi_read(DONE, done_before);
+    tick_cfg();
+    offset = kind < 2 ? 0 : kind < 4 ? 2 : kind < 6 ? 1 : -1;
+    e = cycle + 10 + (kind >= 4 ? 1 : 0);
+    addrs[0] = kind % 2 == 0 ? PROGRESS : DONE;
+    addrs[1] = kind % 2 == 0 ? DONE : PROGRESS;
+    edges[0] = e + offset;
+    edges[1] = e + offset + 4;
+    post_read_at(addrs[0], edges[0]);
+    post_read_at(addrs[1], edges[1]);
+    release_output(e);
+    wait_reads();
+    tick(2);
+    if (d_last_out_edge[x] != e)
+      `FAIL(("ERROR cycle %0d: set-up: last beat of descriptor %0d left on edge %0d, wanted %0d", cycle, x, d_last_out_edge[x], e))
+    $display("descriptor %0d: last beat released on edge %0d (kind %0d), next output beat on edge %0d", x, e, kind,
+        x + 1 < d_count ? d_first_out_edge[x + 1] : -1);
+    for (int r = 0; r < 2; r++)
+      check_end(x, e, addrs[r], edges[r], done_before);
+  endtask
+
+  // Descriptor x runs without stalls, so its last beat leaves on a known edge
+  // e. PROGRESS is read on the first clk_cfg edge after e and DONE four edges
+  // later; reads of PROGRESS fill the time before.
+  task automatic steady_end(input int x);
+    int          e;
+    int          first;
+    logic [31:0] done_before;
+    wait_accepted(x, 20000);
+    polling = 1'b1;
+    fork
+      begin
+        wait_outputs(x, d_total[x] - 96, 2 * d_total[x] + 20000);
+        polling = 1'b0;
+      end
+      poll(PROGRESS);
+    join
+    axi_read(DONE, done_before);
+    tick_cfg();
+    e = cycle + d_total[x] - d_out[x];
+    first = first_cfg_after(e);
+    post_read_at(PROGRESS, first);
+    post_read_at(DONE, first + 4);
+    wait_done(x, 200);
+    wait_reads();
+    if (d_last_out_edge[x] != e)
+      `FAIL(("ERROR cycle %0d: set-up: last beat of descriptor %0d left on edge %0d, expected %0d without stalls", cycle,
+          x, d_last_out_edge[x], e))
+    $display("descriptor %0d: last beat on edge %0d, next output beat on edge %0d", x, e,
+        x + 1 < d_count ? d_first_out_edge[x + 1] : -1);
+    check_end(x, e, PROGRESS, first, done_before);
+    check_end(x, e, DONE, first + 4, done_before);
+  endtask
+
   // TEST: WORKLOAD
   task automatic test_workload();
     int          g;
@@ -1471,14 +1819,36 @@ module erft_aut_tb;
     expect_reg(ERROR, 32'h0);
   endtask
 
+  // A read of PROGRESS accepted on an edge that also accepts a beat of x
+  // returns the beats accepted before that edge.
+  task automatic read_on_beat(input int x);
+    int c;
+    int earlier;
+    tick_cfg();
+    c = cycle + 4;
+    post_read_at(PROGRESS, c);
+    at_edge(c - 1, 0.05);
+    earlier = d_out[x];
+    at_edge(c, 0.05);
+    if (d_out[x] != earlier + 1)
+      `FAIL(("ERROR cycle %0d: set-up: no output beat of descriptor %0d on edge %0d", cycle, x, c))
+    wait_reads();
+    expect_read_at(PROGRESS, c, 32'(earlier), "PROGRESS on the edge of an output beat");
+  endtask
+
   // TEST: GALOIS ELEMENTS
   // Bases off the region grid and wrapping past row FFFF check the row
-  // arithmetic modulo 2^16.
+  // arithmetic modulo 2^16. PROGRESS is read all through each pair, on the
+  // edge of an output beat, at the end of each pass and while pass 2 waits
+  // for the output of pass 1 to drain.
   task automatic test_elements();
     int g [5];
     int src [5];
     int mid [5];
     int dst [5];
+    int first;
+    int second;
+    logic [15:0] salt;
     g = '{1, 65535, 65537, 131071, 0};
     g[4] = random_g();
     src = '{'h0000, 'h6000, 'hE7F8, 'h5432, 'hF000};
@@ -1488,14 +1858,31 @@ module erft_aut_tb;
     set_enable(1'b1);
     for (int k = 0; k < 5; k++) begin
       $display("g %0d: source %04h, intermediate %04h, output %04h", g[k], src[k], mid[k], dst[k]);
-      run_pair(g[k], 1, src[k], mid[k], dst[k], 40000);
+      salt = 16'(random_below(65536));
+      fill(salt, src[k], ROWS);
+      first = submit(make_desc(g[k], 1, 0, src[k], mid[k]));
+      second = submit(make_desc(g[k], 1, 1, mid[k], dst[k]));
+      wait_outputs(first, 1000 + 1500 * k, 20000);
+      for (int r = 0; r < 3; r++)
+        read_on_beat(first);
+      steady_end(first);
+      steady_end(second);
+      wait_idle(40000);
+      check_automorphism(g[k], 1, src[k], dst[k], salt);
     end
     tick(2 * SETTLE);
     expect_reg(DONE, 32'd10);
     expect_reg(ERROR, 32'h0);
+    expect_reg(PROGRESS, 32'h0);
+    $display("%0d reads of PROGRESS in traffic, %0d while a pass 2 waited for the output to drain", poll_reads, drain_reads);
+    if (drain_reads < 5)
+      `FAIL(("ERROR cycle %0d: set-up: %0d reads of PROGRESS while a pass 2 waited, expected 5 or more", cycle, drain_reads))
   endtask
 
   // TEST: STALLS
+  // PROGRESS is read all through the stalls, and with the output held, where
+  // the count holds. Last, the last beat of each of nine descriptors is held
+  // and released on a chosen edge, with reads placed around it.
   task automatic test_stalls();
     int          g;
     int          last;
@@ -1503,6 +1890,7 @@ module erft_aut_tb;
     int          start;
     int          held;
     int          pair [2];
+    int          x;
     logic [15:0] salt;
     bring_up();
     set_enable(1'b1);
@@ -1512,7 +1900,7 @@ module erft_aut_tb;
     g = random_g();
     salt = 16'(random_below(65536));
     fill(salt, region(0), ROWS);
-    void'(submit(make_desc(g, 1, 0, region(0), region(2))));
+    x = submit(make_desc(g, 1, 0, region(0), region(2)));
     void'(submit(make_desc(g, 1, 1, region(2), region(4))));
     last = 0;
     quiet = 0;
@@ -1537,12 +1925,20 @@ module erft_aut_tb;
     if (!dout_valid)
       `FAIL(("ERROR cycle %0d: no output beat offered with the tile buffer full", cycle))
     expect_reg(STATUS, 32'h11);
+    expect_reg(PROGRESS, 32'(d_out[x]));
 
     // toggling output, input gaps
     pad_dout_mode = 2;
     pad_gap = 30;
     pad_req_percent = 70;
-    wait_idle(80000);
+    polling = 1'b1;
+    fork
+      begin
+        wait_idle(80000);
+        polling = 1'b0;
+      end
+      poll(PROGRESS);
+    join
     check_automorphism(g, 1, region(0), region(4), salt);
 
     // request bursts on a two-limb chain
@@ -1557,7 +1953,14 @@ module erft_aut_tb;
     void'(submit(make_desc(g, 2, 0, region(0), region(2))));
     void'(submit(make_desc(g, 2, 1, region(2), region(4))));
     void'(submit(make_desc(random_g(), 1, 0, region(6), region(7))));
-    wait_idle(200000);
+    polling = 1'b1;
+    fork
+      begin
+        wait_idle(200000);
+        polling = 1'b0;
+      end
+      poll(PROGRESS);
+    join
     check_automorphism(g, 2, region(0), region(4), salt);
 
     // output bursts alone
@@ -1565,7 +1968,14 @@ module erft_aut_tb;
     pad_gap = 0;
     pad_req_percent = 100;
     pad_latency = 2;
-    run_pair(random_g(), 1, region(1), region(3), region(5), 80000);
+    polling = 1'b1;
+    fork
+      begin
+        run_pair(random_g(), 1, region(1), region(3), region(5), 80000);
+        polling = 1'b0;
+      end
+      poll(PROGRESS);
+    join
 
     // slow scratchpad, several tiles of requests ahead of their beats
     for (int k = 0; k < 2; k++) begin
@@ -1586,6 +1996,9 @@ module erft_aut_tb;
       if (held < BUFFER_ROWS - 7 || held > BUFFER_ROWS + 8)
         `FAIL(("ERROR cycle %0d: %0d rows requested with dout_ready low at latency %0d, expected %0d to %0d", cycle,
             held, pad_latency, BUFFER_ROWS - 7, BUFFER_ROWS + 8))
+      expect_reg(PROGRESS, 32'(d_out[pair[0]]));
+      tick(40);
+      expect_reg(PROGRESS, 32'(d_out[pair[0]]));
       pad_dout_mode = 4;
       wait_idle(120000);
       check_automorphism(g, 1, region(1), region(5), salt);
@@ -1607,6 +2020,7 @@ module erft_aut_tb;
       `FAIL(("ERROR cycle %0d: set-up: descriptors %0d and %0d not both in the tile buffer", cycle, pair[0], pair[1]))
     expect_reg(STATUS, 32'h11);
     expect_reg(DONE, 32'd11);
+    expect_reg(PROGRESS, 32'(d_out[pair[0]]));
     pad_dout_mode = 0;
     wait_idle(40000);
     check_automorphism(g, 1, region(3), region(5), salt);
@@ -1636,6 +2050,24 @@ module erft_aut_tb;
     check_automorphism(g, 1, region(6), region(2), salt);
     tick(2 * SETTLE);
     expect_reg(DONE, 32'd16);
+
+    // descriptor ends: each kind of end_window with a pass 1 behind the
+    // descriptor for even kinds and a pass 2 reading its output for odd ones,
+    // then kind 2 with nothing behind. Passes 1 read region 7.
+    fill(16'(random_below(65536)), region(7), ROWS);
+    x = submit(make_desc(random_g(), 1, 0, region(7), region(0)));
+    for (int k = 0; k < 9; k++) begin
+      if (k < 8 && k % 2 == 0)
+        void'(submit(make_desc(random_g(), 1, 0, region(7), region(k / 2 + 1))));
+      else if (k < 8)
+        void'(submit(make_desc(g, 1, 1, region(k / 2 + 1), region(6))));
+      end_window(x, k < 8 ? k : 2);
+      x = x + 1;
+    end
+    wait_idle(20000);
+    tick(2 * SETTLE);
+    expect_reg(DONE, 32'd25);
+    expect_reg(PROGRESS, 32'h0);
   endtask
 
   // TEST: DESCRIPTOR ERRORS
@@ -1695,6 +2127,7 @@ module erft_aut_tb;
     expect_reg(ERROR, 32'h7);
     expect_reg(DONE, 32'd3);
     expect_reg(STATUS, 32'h0);
+    expect_reg(PROGRESS, 32'h0);
 
     // write one to clear
     axi_write(ERROR, 32'h1);
@@ -1733,13 +2166,25 @@ module erft_aut_tb;
   endtask
 
   // TEST: SEVEN LIMBS
+  // PROGRESS is read all through the seven-limb pair and the chain, at the
+  // end of each descriptor of the chain, and all through a third seven-limb
+  // descriptor, which must show every bit of the count as 1 and as 0.
   task automatic test_limbs7();
     int          g [4];
+    int          first;
     int          second;
+    int          x [3];
     logic [15:0] salt;
     bring_up();
     set_enable(1'b1);
-    run_pair(random_g(), 7, 'h2000, 'h0000, 'hE000, 130000);
+    polling = 1'b1;
+    fork
+      begin
+        run_pair(random_g(), 7, 'h2000, 'h0000, 'hE000, 130000);
+        polling = 1'b0;
+      end
+      poll(PROGRESS);
+    join
     tick(2 * SETTLE);
     expect_reg(DONE, 32'd2);
 
@@ -1749,16 +2194,48 @@ module erft_aut_tb;
       g[k] = random_g();
     salt = 16'(random_below(65536));
     fill(salt, region(0), 3 * ROWS);
-    void'(submit(make_desc(g[0], 2, 0, region(0), region(4))));
+    first = submit(make_desc(g[0], 2, 0, region(0), region(4)));
     second = submit(make_desc(g[0], 2, 1, region(4), region(6)));
-    void'(submit(make_desc(g[1], 1, 0, region(2), region(3))));
-    void'(submit(make_desc(g[2], 3, 0, region(0), region(5))));
-    void'(submit(make_desc(g[3], 1, 0, region(1), region(4))));
-    wait_done(second, 40000);
+    x[0] = submit(make_desc(g[1], 1, 0, region(2), region(3)));
+    x[1] = submit(make_desc(g[2], 3, 0, region(0), region(5)));
+    x[2] = submit(make_desc(g[3], 1, 0, region(1), region(4)));
+    steady_end(first);
+    steady_end(second);
     check_automorphism(g[0], 2, region(0), region(6), salt);
+    steady_end(x[0]);
+    steady_end(x[1]);
     wait_idle(50000);
     tick(2 * SETTLE);
     expect_reg(DONE, 32'd7);
+    expect_reg(PROGRESS, 32'h0);
+
+    // A one-edge stall of the output in each limb moves the phase of the
+    // reads against the beats, which leave one to an edge otherwise. The
+    // last beat is held and read on its own edge at limbs x 8,192 - 1.
+    fill(16'(random_below(65536)), 'h2000, 7 * ROWS);
+    x[0] = submit(make_desc(random_g(), 7, 0, 'h2000, 'h0000));
+    polling = 1'b1;
+    fork
+      begin
+        for (int limb = 0; limb < 7; limb++) begin
+          wait_outputs(x[0], ROWS * limb + 1000 + 1000 * limb, 3 * ROWS);
+          pad_dout_mode = 1;
+          tick();
+          pad_dout_mode = 0;
+        end
+        wait_outputs(x[0], 7 * ROWS - 300, 3 * ROWS);
+        polling = 1'b0;
+      end
+      poll(PROGRESS);
+    join
+    end_window(x[0], 0);
+    $display("descriptor %0d: %0d reads of PROGRESS in all, bits read as 1: %04h, as 0: %04h", x[0], poll_reads,
+        seen_one[x[0]], seen_zero[x[0]]);
+    if (seen_one[x[0]] !== 16'hFFFF || seen_zero[x[0]] !== 16'hFFFF)
+      `FAIL(("ERROR cycle %0d: set-up: PROGRESS bits not all read as 1 and as 0 across seven limbs", cycle))
+    wait_idle(20000);
+    tick(2 * SETTLE);
+    expect_reg(DONE, 32'd8);
   endtask
 
   // TEST: COMMAND QUEUE AND ENABLE
@@ -1785,6 +2262,7 @@ module erft_aut_tb;
     if (d_count != 4)
       `FAIL(("ERROR cycle %0d: %0d descriptors accepted, expected 4", cycle, d_count))
     expect_reg(STATUS, 32'h41);
+    expect_reg(PROGRESS, 32'h0);
     x[5] = submit(make_desc(g[2], 1, 1, region(6), region(7)));
     tick(100);
     if (d_count != 4 || !cmd_valid)
@@ -1877,6 +2355,7 @@ module erft_aut_tb;
     if (d_out[x[0]] == d_total[x[0]] || d_count != started)
       `FAIL(("ERROR cycle %0d: set-up: descriptor %0d finished or the queue not empty", cycle, x[0]))
     expect_reg(STATUS, 32'h1);
+    expect_reg(PROGRESS, 32'(d_out[x[0]]));
     x[2] = submit(make_desc(g, 1, 1, region(3), region(4)));
     tick(100);
     expect_reg(STATUS, 32'h11);
@@ -1933,17 +2412,28 @@ module erft_aut_tb;
     logic [31:0] data;
     int          writes;
     int          reads;
+    int          x;
     bring_up();
 
     // every word address
     for (int a = 0; a < 256; a += 4)
       axi_read(8'(a + random_below(4)), data);
 
-    // unmapped writes
+    // writes above DONE: PROGRESS at 10 answers OKAY, the others SLVERR
     for (int a = 16; a < 256; a += 20)
       axi_write(8'(a), 32'hFFFF_FFFF, 4'hF);
     expect_reg(CTRL, 32'h0);
     expect_reg(ERROR, 32'h0);
+    expect_reg(PROGRESS, 32'h0);
+    for (int a = 16; a < 24; a++) begin
+      writes = b_resp_q.size() + 1;
+      axi_write(8'(a), 32'hFFFF_FFFF, 4'hF);
+      if (b_resp_q.size() < writes || b_resp_q[writes - 1] !== (a < 20 ? OKAY : SLVERR))
+        `FAIL(("ERROR cycle %0d: write of %02h answered %0d, expected %0d", cycle, a,
+            b_resp_q.size() < writes ? -1 : b_resp_q[writes - 1], a < 20 ? OKAY : SLVERR))
+    end
+    for (int a = 16; a < 20; a++)
+      expect_reg(8'(a), 32'h0);
 
     // byte strobes and ignored address bits
     axi_write(CTRL, 32'h1, 4'hE);
@@ -2016,11 +2506,27 @@ module erft_aut_tb;
     if (b_resp_q[writes - 2] !== OKAY || b_resp_q[writes - 1] !== SLVERR)
       `FAIL(("ERROR cycle %0d: write responses out of order", cycle))
 
-    // STATUS and DONE around one descriptor
+    // STATUS and DONE around one descriptor, whose output is held for a
+    // while at a count with bits set in both bytes: PROGRESS must read it at
+    // each of its byte addresses, must not show at the addresses that differ
+    // from 10 in one bit, and must keep it through writes of any data
     fill(16'h4444, region(0), ROWS);
-    void'(submit(make_desc(3, 1, 0, region(0), region(1))));
+    x = submit(make_desc(3, 1, 0, region(0), region(1)));
     tick(200);
     expect_reg(STATUS, 32'h1);
+    hold_output(x, 16'h0A5C, 9000);
+    for (int a = 0; a < 4; a++)
+      expect_reg(8'(PROGRESS + a), 32'h0A5C);
+    for (int bit_number = 2; bit_number < 8; bit_number++)
+      axi_read(PROGRESS ^ 8'(1 << bit_number), data);
+    for (int k = 0; k < 4; k++) begin
+      writes = b_resp_q.size() + 1;
+      axi_write(8'(PROGRESS + k), k % 2 == 0 ? 32'h0 : 32'hFFFF_FFFF, 4'hF >> k);
+      if (b_resp_q.size() < writes || b_resp_q[writes - 1] !== OKAY)
+        `FAIL(("ERROR cycle %0d: write of PROGRESS not answered OKAY", cycle))
+      expect_reg(PROGRESS, 32'h0A5C);
+    end
+    pad_dout_mode = 0;
     wait_idle(9000);
     tick(2 * SETTLE);
     expect_reg(STATUS, 32'h0);
@@ -2040,13 +2546,27 @@ module erft_aut_tb;
     expect_reg(ERROR, 32'h7);
     wait_idle(20000);
     done_decode();
+    done_wide();
+  endtask
+
+  // The command source must be empty, so that the dropped descriptors reach
+  // the unit at once.
+  task automatic set_errors(input int flags);
+    clear_errors();
+    if (flags[0])
+      void'(submit(make_desc(4, 1, 0, 0, 0)));
+    if (flags[1])
+      void'(submit(make_desc(5, 0, 0, 0, 0)));
+    if (flags[2])
+      void'(submit(make_desc(5, 1, 0, 0, 0) | (64'd1 << 21)));
+    tick(4 * SETTLE);
   endtask
 
   // DONE steps through counts 4 to 11, and ERROR is set to a pattern unlike
   // the count's low bits, so a read that the decode sends to a neighbour or
   // merges with one gives a wrong word. Each count is read at all four byte
-  // addresses of DONE, beside reads of ERROR, STATUS and CTRL and of unmapped
-  // words that share DONE's low address bits.
+  // addresses of DONE, beside reads of ERROR, STATUS, CTRL and PROGRESS and of
+  // unmapped words that share DONE's low address bits.
   task automatic done_decode();
     logic [7:0] around [8];
     around = '{8'h1C, 8'h2C, 8'h4C, 8'h8C, 8'hCC, 8'hFC, 8'h10, 8'h3F};
@@ -2057,14 +2577,7 @@ module erft_aut_tb;
       x = submit(make_desc(random_g(), 1, 0, region(count), region(count + 3)));
       wait_done(x, 9000);
       flags = ~count & 7;
-      clear_errors();
-      if (flags[0])
-        void'(submit(make_desc(4, 1, 0, 0, 0)));
-      if (flags[1])
-        void'(submit(make_desc(5, 0, 0, 0, 0)));
-      if (flags[2])
-        void'(submit(make_desc(5, 1, 0, 0, 0) | (64'd1 << 21)));
-      tick(4 * SETTLE);
+      set_errors(flags);
       for (int a = 0; a < 16; a++)
         axi_read(8'(a), data);
       for (int k = 0; k < 8; k++)
@@ -2075,6 +2588,60 @@ module erft_aut_tb;
     end
   endtask
 
+  // Every byte address from 00 to 13 is read, each answer checked by the
+  // register model, and ERROR and DONE are compared with the flags and the
+  // count that the test expects.
+  task automatic read_words(input int count, input int flags);
+    logic [31:0] data;
+    for (int a = 0; a < 20; a++)
+      axi_read(8'(a), data);
+    for (int a = 0; a < 4; a++) begin
+      expect_reg(ERROR + 8'(a), 32'(flags));
+      expect_reg(DONE + 8'(a), 32'(count));
+    end
+  endtask
+
+  // DONE is carried past 128 by one-limb pass-1 descriptors with g = 1 that
+  // run back to back, the cheapest that complete. All words are read at 128
+  // with ERROR clear and set, at 129 while the next descriptor runs, and at
+  // DONE_FINAL, whose set bits lie on both sides of bit 7.
+  localparam int DONE_FINAL = 8'h8B;
+
+  task automatic done_wide();
+    int first;
+    int x;
+
+    // up to 128
+    clear_errors();
+    first = planned;
+    while (planned < 128)
+      void'(submit(make_desc(1, 1, 0, region(0), region(1))));
+    wait_idle(9000 * (planned - first));
+    tick(2 * SETTLE);
+    read_words(128, 0);
+    set_errors(7);
+    read_words(128, 7);
+
+    // past 128, one flag cleared during the run
+    first = planned;
+    x = submit(make_desc(1, 1, 0, region(0), region(1)));
+    while (planned < DONE_FINAL)
+      void'(submit(make_desc(1, 1, 0, region(0), region(1))));
+    wait_done(x, 9000 * (planned - first));
+    tick(2 * SETTLE);
+    axi_write(ERROR, 32'h2);
+    tick(2 * SETTLE);
+    if (out_ptr != x + 1 || d_out[out_ptr] == 0)
+      `FAIL(("ERROR cycle %0d: set-up: %0d descriptors out and the next idle before the read at 129", cycle, out_ptr))
+    read_words(129, 5);
+    wait_idle(9000 * (planned - first));
+    tick(2 * SETTLE);
+    read_words(DONE_FINAL, 5);
+    clear_errors();
+    read_words(DONE_FINAL, 0);
+    $display("DONE read at 128, 129 and %0d across the words from 00 to 13", DONE_FINAL);
+  endtask
+
   // TEST: CORE RESET
   task automatic core_reset_now(input int edges);
     rst_core_n = 1'b0;
@@ -2135,17 +2702,52 @@ module erft_aut_tb;
       `FAIL(("ERROR cycle %0d: held command accepted on edge %0d, the first edge out of reset is %0d", cycle,
           d_accept_edge[x[3]], core_leave_edge + 1))
 
-    // minimum length from random starts
+    // minimum length from random starts, with a read of PROGRESS close to
+    // the assertion
     for (int k = 0; k < 3; k++) begin
       tick(20 + random_below(2500));
       if (random_below(2) == 1)
         post_read(DONE);
+      post_read(PROGRESS, k % 2);
       pulse_core_reset(4, random_offset_ps());
       tick(3);
       x[3] = submit(make_desc(random_g(), 1 + random_below(2), 0, region(random_below(8)), region(random_below(8))));
     end
     tick(2000);
 
+    // PROGRESS read d edges after edge k, the first after the assertion,
+    // which falls just after edge k - 1 or just before k. On k it may return
+    // any bits of the count P after k - 1 and zeros, on k + 1 also those of
+    // P + 1, and from k + 2 it must read 0.
+    for (int j = 0; j < 8; j++) begin
+      int          d;
+      int          k_edge;
+      int          count;
+      logic [31:0] allowed;
+      logic [31:0] data;
+      wait_idle(20000);
+      x[3] = submit(make_desc(random_g(), 1, 0, region(0), region(2)));
+      wait_outputs(x[3], 1500 + 700 * j, 20000);
+      tick_cfg();
+      d = j % 4;
+      k_edge = cycle + 6 + d % 2;
+      post_read_at(PROGRESS, k_edge + d);
+      at_edge(k_edge - 1, j < 4 ? 0.01 : period_ns - 0.01);
+      count = d_out[x[3]];
+      core_reset_now(4);
+      wait_reads();
+      allowed = d == 0 ? 32'(count) : d == 1 ? 32'(count) | 32'(count + 1) : 32'd0;
+      if (!logged_read(PROGRESS, k_edge + d, data))
+        `FAIL(("ERROR cycle %0d: set-up: no read of PROGRESS on edge %0d", cycle, k_edge + d))
+      else if ((data & ~allowed) != 0)
+        `FAIL(("ERROR cycle %0d: PROGRESS read %08h %0d edges after the first edge after rst_core_n fell, count %0d before", cycle,
+            data, d, count))
+      else
+        $display("PROGRESS read %08h on edge k + %0d of a core reset, count %0d after edge k - 1", data, d, count);
+      tick(3);
+      expect_reg(PROGRESS, 32'h0);
+    end
+
     // minimum length at descriptor edges
     for (int trigger = 0; trigger < 5; trigger++) begin
       int first;
@@ -2270,17 +2872,39 @@ module erft_aut_tb;
       wait_started(x[3], 40);
     end
 
-    // completion just before the reset
-    for (int delay = 0; delay < 2; delay++) begin
+    // completion just before the reset: the last beat leaves on edge e, on a
+    // clk_cfg edge for k = 0 and 1, and rst_core_n falls after e or after
+    // e + 1. Only the fall after e with the next clk_cfg edge at e + 2 keeps
+    // the descriptor out of DONE. PROGRESS reads 0 on that clk_cfg edge.
+    for (int k = 0; k < 4; k++) begin
+      bit          on_cfg;
+      int          delay;
+      int          first;
+      logic [31:0] data;
+      on_cfg = k < 2;
+      delay = k % 2;
+      if (k > 0)
+        x[3] = submit(make_desc(random_g(), 1, 0, region(6), region(7)));
+      hold_output(x[3], ROWS - 1, 20000);
+      tick(24);
       axi_read(DONE, counted);
-      wait_done(x[3], 9000);
-      if (delay == 1)
-        at_edge(cycle + 1, 0.02);
+      tick_cfg();
+      e = cycle + 10 + (on_cfg ? 0 : 1);
+      first = first_cfg_after(e);
+      post_read_at(PROGRESS, first);
+      release_output(e);
+      at_edge(e + delay, 0.02);
       core_reset_now(4);
+      wait_reads();
+      if (d_last_out_edge[x[3]] != e)
+        `FAIL(("ERROR cycle %0d: set-up: last beat of descriptor %0d left on edge %0d, wanted %0d", cycle, x[3], d_last_out_edge[x[3]], e))
+      if (!logged_read(PROGRESS, first, data))
+        `FAIL(("ERROR cycle %0d: set-up: no read of PROGRESS on edge %0d", cycle, first))
+      else if (data !== 32'h0)
+        `FAIL(("ERROR cycle %0d: PROGRESS read %08h on the first clk_cfg edge after a last beat and a core reset", cycle, data))
       tick(2 * SETTLE);
-      expect_reg(DONE, counted + 1);
-      if (delay == 0)
-        x[3] = submit(make_desc(random_g(), 1, 0, region(6), region(7)));
+      expect_reg(DONE, on_cfg && delay == 0 ? counted : counted + 1);
+      expect_reg(PROGRESS, 32'h0);
     end
     tick(2 * SETTLE);
     expect_reg(STATUS, 32'h0);
@@ -2474,6 +3098,39 @@ module erft_aut_tb;
       tick(2 * SETTLE);
       expect_reg(DONE, 32'd0);
     end
+
+    // rst_cfg_n leaves PROGRESS: with the output held at a count, the first
+    // read after the reset returns it. Then a cfg reset in traffic, with
+    // PROGRESS read all through.
+    set_enable(1'b1);
+    x[3] = submit(make_desc(random_g(), 1, 0, region(2), region(3)));
+    hold_output(x[3], 16'h1357, 20000);
+    expect_reg(PROGRESS, 32'h1357);
+    pulse_cfg_reset(8, random_offset_ps());
+    reads = r_data_q.size() + 1;
+    post_read(PROGRESS);
+    wait_responses(0, reads);
+    if (last_ar_edge != cfg_leave_edge + 2)
+      `FAIL(("ERROR cycle %0d: read after the reset taken on edge %0d, the first edge out of reset is %0d", cycle,
+          last_ar_edge, cfg_leave_edge + 2))
+    if (r_data_q[reads - 1] !== 32'h1357)
+      `FAIL(("ERROR cycle %0d: PROGRESS read %08h after rst_cfg_n, expected 00001357", cycle, r_data_q[reads - 1]))
+    pad_dout_mode = 0;
+    x[3] = submit(make_desc(random_g(), 1, 0, region(4), region(5)));
+    set_enable(1'b1);
+    polling = 1'b1;
+    fork
+      begin
+        wait_outputs(x[3], 3000, 20000);
+        pulse_cfg_reset(8, random_offset_ps());
+        tick(4);
+        wait_idle(20000);
+        polling = 1'b0;
+      end
+      poll(PROGRESS);
+    join
+    expect_reg(PROGRESS, 32'h0);
+    expect_reg(DONE, 32'd1);
   endtask
 
   // SCAN MODE RESETS
@@ -2621,6 +3278,7 @@ module erft_aut_tb;
     expect_reg(ERROR, 32'h0);
     expect_reg(DONE, 32'd0);
     expect_reg(STATUS, 32'h11);
+    expect_reg(PROGRESS, 32'h0);
     set_enable(1'b1);
     wait_started(x[2], 40);
 
@@ -2760,6 +3418,7 @@ module erft_aut_tb;
       end else if (action < 65) begin
         logic [31:0] data;
         axi_read(8'(random_below(256)), data);
+        axi_read(PROGRESS, data);
       end else if (action < 70) begin
         axi_write(ERROR, 32'(random_below(8)), 4'(random_below(16)));
       end else if (action < 75) begin
@@ -2803,9 +3462,9 @@ module erft_aut_tb;
       "elements":    max_cycles = 120000;
       "stalls":      max_cycles = 400000;
       "errors":      max_cycles = 60000;
-      "limbs7":      max_cycles = 220000;
+      "limbs7":      max_cycles = 300000;
       "queue":       max_cycles = 140000;
-      "axi":         max_cycles = 120000;
+      "axi":         max_cycles = 1250000;
       "reset_core":  max_cycles = 200000;
       "reset_cfg":   max_cycles = 100000;
       "reset_both":  max_cycles = 100000;
