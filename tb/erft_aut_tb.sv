`timescale 1ns/1ps

`define FAIL(arguments) begin $display arguments; failed(); end

module erft_aut_tb;

  localparam int ROWS = 8192;
  localparam int QUEUE_DEPTH = 4;
  localparam int LATENCY_LIMIT = 17;
  localparam int LIMB_CYCLES_LIMIT = 16418;
  localparam int BUFFER_ROWS = 128;
  localparam int SETTLE = 6;            // core edges for a value to cross between the domains
  localparam int ENABLE_SETTLE = 8;     // core edges from an enable change to a request that it allows
  localparam int ENABLE_REACH = 4;      // first core edge after a CTRL write whose start sees the new enable
  localparam int MAX_DESCRIPTORS = 512;
  localparam int SCAN_WINDOW = 80;      // core edges of scan_mode in mid-traffic

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] ERROR = 8'h08;
  localparam logic [7:0] DONE = 8'h0C;
  localparam logic [7:0] PROGRESS = 8'h10;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  real  period_ns = 0.943;
  int   cycle = 0;                      // number of the latest clk_core rising edge

  // PORTS
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_desc = 64'd0;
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
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [7:0]   axil_awaddr = 8'd0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = 32'd0;
  logic [3:0]   axil_wstrb = 4'd0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [7:0]   axil_araddr = 8'd0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [7:0]   scan_out;
  logic         scan_mode = 1'b0;

  erft_aut dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_desc      (cmd_desc),
    .din_req_valid (din_req_valid),
    .din_req_ready (din_req_ready),
    .din_req_row   (din_req_row),
    .din_valid     (din_valid),
    .din_ready     (din_ready),
    .din_data      (din_data),
    .dout_valid    (dout_valid),
    .dout_ready    (dout_ready),
    .dout_data     (dout_data),
    .dout_addr     (dout_addr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // SCRATCHPAD
  int          pad_latency = 2;
  int          pad_gap = 0;
  int          pad_req_percent = 100;
  int          pad_dout_mode = 0;
  int          pad_dout_percent = 100;
  logic [63:0] seed = 64'd1;

  aut_scratchpad pad (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .req_valid    (din_req_valid),
    .req_ready    (din_req_ready),
    .req_row      (din_req_row),
    .din_valid    (din_valid),
    .din_ready    (din_ready),
    .din_data     (din_data),
    .dout_valid   (dout_valid),
    .dout_ready   (dout_ready),
    .dout_data    (dout_data),
    .dout_addr    (dout_addr),
    .latency      (pad_latency),
    .gap_percent  (pad_gap),
    .req_percent  (pad_req_percent),
    .dout_mode    (pad_dout_mode),
    .dout_percent (pad_dout_percent),
    .seed         (seed ^ 64'h5DEECE66D)
  );

  // CLOCK GENERATOR
  // clk_cfg toggles on every clk_core rise, so its rising edges fall on every
  // other core edge. It changes before clk_core in the same time step, so the
  // core-side monitor can tell a shared edge by reading clk_cfg.
  initial begin
    int period_ps;
    int high_ps;
    real plus_period;
    if ($value$plusargs("period_ns=%f", plus_period))
      period_ns = plus_period;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      cycle = cycle + 1;
      clk_cfg = !clk_cfg;
      clk_core = 1'b1;
      #(high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  // COMMAND SOURCE
  // Entries wait for their not-before edge, so a test can place a transfer on
  // a chosen edge. The source is outside the core domain and keeps cmd_valid
  // through a core reset.
  logic [63:0] cmd_pending [$];
  int          cmd_not_before [$];
  int          cmd_sent = 0;

  always @(posedge clk_core) begin
    if (cmd_valid && cmd_ready) begin
      cmd_pending.delete(0);
      cmd_not_before.delete(0);
      cmd_sent = cmd_sent + 1;
    end
    if (cmd_valid && !cmd_ready) begin
      cmd_valid <= 1'b1;
    end else if (cmd_pending.size() > 0 && cmd_not_before[0] <= cycle + 1) begin
      cmd_valid <= 1'b1;
      cmd_desc <= cmd_pending[0];
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  // AXI4-LITE MASTER
  // One queue per channel. A head waits its delay in clk_cfg edges before its
  // valid rises. b_hold and r_hold give the edges of ready low once a response
  // shows, and -1 holds ready at b_release or r_release.
  logic [7:0]  aw_addr_q [$];
  int          aw_delay_q [$];
  logic [31:0] w_data_q [$];
  logic [3:0]  w_strb_q [$];
  int          w_delay_q [$];
  logic [7:0]  ar_addr_q [$];
  int          ar_delay_q [$];
  int          ar_edge_q [$];         // core edge on which the read is to be accepted, 0 for any
  logic [1:0]  b_resp_q [$];
  logic [31:0] r_data_q [$];
  logic [1:0]  r_resp_q [$];
  int          b_hold = 0;
  int          r_hold = 0;
  bit          b_release = 1'b0;
  bit          r_release = 1'b0;
  int          b_seen = 0;
  int          r_seen = 0;
  int          axi_aborts = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      if (axil_awvalid || axil_wvalid || axil_arvalid || aw_addr_q.size() > 0 || w_data_q.size() > 0 || ar_addr_q.size() > 0)
        axi_aborts = axi_aborts + 1;
      aw_addr_q.delete();
      aw_delay_q.delete();
      w_data_q.delete();
      w_strb_q.delete();
      w_delay_q.delete();
      ar_addr_q.delete();
      ar_delay_q.delete();
      ar_edge_q.delete();
      b_seen = 0;
      r_seen = 0;
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
      axil_bready <= 1'b0;
      axil_rready <= 1'b0;
    end else begin
      // write address
      if (axil_awvalid && axil_awready) begin
        aw_addr_q.delete(0);
        aw_delay_q.delete(0);
      end
      if (axil_awvalid && !axil_awready) begin
        axil_awvalid <= 1'b1;
      end else if (aw_addr_q.size() > 0 && aw_delay_q[0] == 0) begin
        axil_awvalid <= 1'b1;
        axil_awaddr <= aw_addr_q[0];
      end else begin
        if (aw_addr_q.size() > 0)
          aw_delay_q[0] = aw_delay_q[0] - 1;
        axil_awvalid <= 1'b0;
      end

      // write data
      if (axil_wvalid && axil_wready) begin
        w_data_q.delete(0);
        w_strb_q.delete(0);
        w_delay_q.delete(0);
      end
      if (axil_wvalid && !axil_wready) begin
        axil_wvalid <= 1'b1;
      end else if (w_data_q.size() > 0 && w_delay_q[0] == 0) begin
        axil_wvalid <= 1'b1;
        axil_wdata <= w_data_q[0];
        axil_wstrb <= w_strb_q[0];
      end else begin
        if (w_data_q.size() > 0)
          w_delay_q[0] = w_delay_q[0] - 1;
        axil_wvalid <= 1'b0;
      end

      // read address; a read for a given edge raises arvalid on the clk_cfg
      // edge before it
      if (axil_arvalid && axil_arready) begin
        ar_addr_q.delete(0);
        ar_delay_q.delete(0);
        ar_edge_q.delete(0);
      end
      if (axil_arvalid && !axil_arready) begin
        axil_arvalid <= 1'b1;
      end else if (ar_addr_q.size() > 0 && ar_delay_q[0] == 0 && ar_edge_q[0] <= cycle + 2) begin
        axil_arvalid <= 1'b1;
        axil_araddr <= ar_addr_q[0];
      end else begin
        if (ar_addr_q.size() > 0 && ar_delay_q[0] > 0)
          ar_delay_q[0] = ar_delay_q[0] - 1;
        axil_arvalid <= 1'b0;
      end

      // write response
      if (axil_bvalid && axil_bready)
        b_resp_q.push_back(axil_bresp);
      if (b_hold < 0) begin
        axil_bready <= b_release;
      end else if (b_hold == 0) begin
        axil_bready <= 1'b1;
      end else if (axil_bvalid && !axil_bready) begin
        b_seen = b_seen + 1;
        axil_bready <= b_seen >= b_hold;
      end else begin
        b_seen = 0;
        axil_bready <= 1'b0;
      end

      // read response
      if (axil_rvalid && axil_rready) begin
        r_data_q.push_back(axil_rdata);
        r_resp_q.push_back(axil_rresp);
      end
      if (r_hold < 0) begin
        axil_rready <= r_release;
      end else if (r_hold == 0) begin
        axil_rready <= 1'b1;
      end else if (axil_rvalid && !axil_rready) begin
        r_seen = r_seen + 1;
        axil_rready <= r_seen >= r_hold;
      end else begin
        r_seen = 0;
        axil_rready <= 1'b0;
      end
    end
  end

  // RUN STATE
  int    errors = 0;
  bit    judge = 1'b0;                  // set once both resets have been asserted
  int    max_cycles = 400000;
  string test = "workload";

  // DESCRIPTOR RECORDS
  // Records are kept in acceptance order. The request, input and output
  // pointers walk them, so every beat is tied to its descriptor and place.
  int d_g [MAX_DESCRIPTORS];
  int d_a [MAX_DESCRIPTORS];
  int d_pass [MAX_DESCRIPTORS];         // 0 for pass 1, 1 for pass 2
  int d_limbs [MAX_DESCRIPTORS];
  int d_src [MAX_DESCRIPTORS];
  int d_dst [MAX_DESCRIPTORS];
  int d_total [MAX_DESCRIPTORS];
  int d_q [MAX_DESCRIPTORS][8];
  int d_m [MAX_DESCRIPTORS][8];
  int d_req [MAX_DESCRIPTORS];
  int d_in [MAX_DESCRIPTORS];
  int d_out [MAX_DESCRIPTORS];
  bit d_dead [MAX_DESCRIPTORS];
  int d_accept_edge [MAX_DESCRIPTORS];
  int d_start_edge [MAX_DESCRIPTORS];
  int d_last_req_edge [MAX_DESCRIPTORS];
  int d_first_in_edge [MAX_DESCRIPTORS];
  int d_last_in_edge [MAX_DESCRIPTORS];
  int d_first_out_edge [MAX_DESCRIPTORS];
  int d_last_out_edge [MAX_DESCRIPTORS];
  bit d_steady [MAX_DESCRIPTORS];       // started with no stall and no backlog ahead of it
  bit d_alone [MAX_DESCRIPTORS];        // first input beat found every earlier beat out
  int d_tile_edge [MAX_DESCRIPTORS];    // edge of the eighth input beat
  int d_count = 0;                      // valid descriptors accepted
  int started = 0;                      // descriptors whose first request has shown
  int req_ptr = 0;
  int in_ptr = 0;
  int out_ptr = 0;
  int req_total = 0;
  int in_total = 0;
  int out_total = 0;
  int held_rows = 0;                    // rows requested and not yet out

  // EXPECTED OUTPUT
  logic [511:0] tile [8];
  logic [511:0] expect_data [$];
  logic [15:0]  expect_addr [$];
  int           expect_desc [$];
  int           expect_first_in [$];    // edge of the first input beat of the beat's tile
  int           tile_first_edge = 0;
  int           stale [65536];          // descriptor number plus one of a pending pass-1 write
  int           latency_min = 1000000;
  int           latency_max = 0;
  int           latency_count = 0;
  int           stress_edge = 0;        // latest edge with a stall or gap from the testbench
  int           dout_low_edge = 0;      // latest edge with dout_ready low

  // SCAN MODE WINDOW
  // scan_mode rises after edge scan_rise_edge and falls after scan_fall_edge.
  int           scan_rise_edge = -1;
  int           scan_fall_edge = -1;
  int           scan_inside = 0;        // beats whose tile came and went under scan_mode
  int           scan_across = 0;        // beats whose tile saw an edge of the window

  // RESET TRACKING
  int core_settle = 0;                  // edges since release, up to 2
  int cfg_settle = 0;
  int core_leave_edge = 0;
  int cfg_leave_edge = 0;
  bit core_scan_release = 1'b0;         // released in scan mode, next core edge not yet seen
  bit cfg_scan_release = 1'b0;
  int cfg_scan_edge = -1;               // first clk_cfg edge after a release in scan mode
  bit core_reset_event = 1'b0;
  bit cfg_reset_event = 1'b0;

  // PREVIOUS SAMPLES
  bit           prev_dout_stall = 1'b0;
  logic [511:0] prev_dout_data = '0;
  logic [15:0]  prev_dout_addr = '0;
  bit           prev_req_stall = 1'b0;
  logic [15:0]  prev_req_row = '0;
  bit           prev_b_stall = 1'b0;
  logic [1:0]   prev_bresp = '0;
  bit           prev_r_stall = 1'b0;
  logic [31:0]  prev_rdata = '0;
  logic [1:0]   prev_rresp = '0;
  int           cmd_ready_late = 0;

  // REGISTER MODEL
  bit          en_sw = 1'b0;
  int          en_change_edge = 0;
  int          start_due = -1;          // edge by which a ready head must start after an enable set
  int          start_due_head = 0;
  bit          err_val [3] = '{default: 1'b0};
  bit          err_unsure [3] = '{default: 1'b0};
  int          err_event_edge [3] = '{default: -1000};
  int          err_fresh_until [3] = '{default: 0};
  int          done_certain = 0;
  int          done_possible = 0;
  int          done_from_edge [$];      // edge e of a completion not yet counted in DONE
  int          done_due_edge [$];       // the first clk_cfg edge after e, which counts it
  logic [31:0] status_last = 32'h2;
  int          status_change_edge = 0;

  // PROGRESS MODEL
  // A read on edge c returns the count after edge c - 1, so the monitor keeps
  // the count as it stood before the current edge.
  int          progress_before = 0;
  int          progress_desc_before = -1; // descriptor whose beats progress_before counts
  int          core_assert_edge = -1000; // latest edge before an assertion of rst_core_n
  int          reset_progress = 0;      // count after that edge
  bit          cfg_edge_now = 1'b0;     // the current core edge is a clk_cfg edge
  int          last_cfg_edge = 1;
  logic [15:0] seen_one [MAX_DESCRIPTORS]; // PROGRESS bits read as 1 while the descriptor was counted
  logic [15:0] seen_zero [MAX_DESCRIPTORS];
  int          drain_reads = 0;         // PROGRESS reads while a pass 2 waited for the output to drain

  // AXI4-LITE TRACKING
  bit          aw_got = 1'b0;
  bit          w_got = 1'b0;
  logic [7:0]  aw_addr_seen = '0;
  logic [31:0] w_data_seen = '0;
  logic [3:0]  w_strb_seen = '0;
  bit          b_expected = 1'b0;
  logic [1:0]  b_expect_resp = OKAY;
  int          b_due = 0;
  int          b_last_edge = -100;
  bit          r_expected = 1'b0;
  logic [31:0] r_expect_data = '0;
  logic [31:0] r_expect_mask = '0;
  logic [1:0]  r_expect_resp = OKAY;
  logic [7:0]  r_addr_seen = '0;
  bit          r_is_done = 1'b0;
  int          r_done_lo = 0;
  int          r_done_hi = 0;
  int          r_due = 0;
  int          r_last_edge = -100;
  int          r_accept_edge = 0;
  int          r_progress_desc = -1;    // descriptor of an exact PROGRESS read, else -1

  // READ LOG
  // Every answered read with the edge that accepted it, so a test can find
  // the read that it placed on an edge.
  int          log_edge [$];
  logic [7:0]  log_addr [$];
  logic [31:0] log_data [$];

  // EDGES OF RECENT EVENTS
  int last_error_edge = -1;
  int last_aw_edge = -1;
  int last_w_edge = -1;
  int last_ar_edge = -1;
  int write_edge = -1;

  // FAILURES
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed", errors);
    end
    $finish;
  endtask

  task automatic failed();
    errors = errors + 1;
    if (errors >= 5)
      finish_run();
  endtask

  // MODEL HELPERS
  function automatic logic [63:0] residue(input logic [15:0] salt, input int row, input int lane);
    logic [31:0] mix;
    mix = (32'(row) * 32'h9E3779B1) ^ (32'(lane) * 32'h85EBCA77) ^ {salt, ~salt};
    return {salt, 16'(row), 3'(lane), mix[28:0]};
  endfunction

  function automatic logic [63:0] make_desc(input int g, input int limbs, input int pass, input int src, input int dst);
    return {8'd0, 16'(src), 16'(dst), 3'd0, 1'(pass), 3'(limbs), 17'(g)};
  endfunction

  function automatic bit enable_off(input int edge_number);
    return !en_sw && edge_number - en_change_edge > ENABLE_SETTLE;
  endfunction

  // A start on an edge puts its first request on din_req_row after that
  // edge, so it is seen one edge later.
  function automatic bit start_stopped(input int start_edge);
    return !en_sw && start_edge >= en_change_edge + ENABLE_REACH;
  endfunction

  // A head that was free to go well before an enable set must start by the
  // edge that the set reaches.
  function automatic bit head_ready();
    int head;
    int quiet;
    head = started;
    quiet = cycle - SETTLE;
    if (head >= d_count || !rst_core_n || core_settle < 2 || core_leave_edge > quiet || d_accept_edge[head] > quiet
        || held_rows > BUFFER_ROWS - 8)
      return 1'b0;
    if (head == 0 || d_dead[head - 1])
      return 1'b1;
    if (d_req[head - 1] != d_total[head - 1] || d_last_req_edge[head - 1] > quiet)
      return 1'b0;
    return d_pass[head] == 0 || (out_ptr >= head && d_last_out_edge[head - 1] <= quiet);
  endfunction

  // 0 records a core event, 2 drops it inside a cfg reset, 1 is the
  // boundary where either is allowed
  function automatic int cfg_zone();
    if (!rst_cfg_n)
      return 2;
    if (cfg_settle < 2 || cycle <= cfg_leave_edge + 3)
      return 1;
    return 0;
  endfunction

  // CORE RESET
  task automatic flush_core();
    for (int x = out_ptr; x < d_count; x++)
      d_dead[x] = 1'b1;
    start_due = -1;
    started = d_count;
    req_ptr = d_count;
    in_ptr = d_count;
    out_ptr = d_count;
    req_total = in_total;
    held_rows = 0;
    expect_data.delete();
    expect_addr.delete();
    expect_desc.delete();
    expect_first_in.delete();
    for (int row = 0; row < 65536; row++)
      stale[row] = 0;
  endtask

  task automatic core_reset_checks();
    if (cmd_ready || din_req_valid || din_ready || dout_valid)
      `FAIL(("ERROR cycle %0d: core port active in reset: cmd_ready %0b din_req_valid %0b din_ready %0b dout_valid %0b", cycle,
          cmd_ready, din_req_valid, din_ready, dout_valid))
  endtask

  task automatic cfg_reset_checks();
    if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
      `FAIL(("ERROR cycle %0d: AXI4-Lite port active in reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b", cycle,
          axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid))
  endtask

  // An assertion after edge e and before e + 1, when the first clk_cfg edge
  // after e is e + 2, keeps DONE from counting the descriptor completed on e.
  always @(negedge rst_core_n) begin
    if (judge) begin
      core_reset_event = 1'b1;
      core_assert_edge = cycle;
      reset_progress = progress_now();
      for (int i = done_due_edge.size() - 1; i >= 0; i--)
        if (done_from_edge[i] == cycle && done_due_edge[i] == cycle + 2) begin
          done_from_edge.delete(i);
          done_due_edge.delete(i);
        end
      flush_core();
      status_update();
      #0.005;
      core_reset_checks();
    end
  end

  // CFG RESET
  always @(negedge rst_cfg_n) begin
    if (judge) begin
      cfg_reset_event = 1'b1;
      en_sw = 1'b0;
      en_change_edge = cycle;
      start_due = -1;
      for (int f = 0; f < 3; f++) begin
        err_val[f] = 1'b0;
        err_unsure[f] = 1'b0;
        err_fresh_until[f] = 0;
      end
      done_certain = 0;
      done_possible = 0;
      aw_got = 1'b0;
      w_got = 1'b0;
      b_expected = 1'b0;
      r_expected = 1'b0;
      prev_b_stall = 1'b0;
      prev_r_stall = 1'b0;
      #0.005;
      cfg_reset_checks();
    end
  end

  // SCAN MODE RELEASE
  // scan_mode bypasses the reset synchronizers, so a domain leaves reset at
  // the release itself and can transfer on the next edge of its clock.
  always @(posedge rst_core_n) begin
    if (judge && scan_mode) begin
      core_settle = 2;
      core_leave_edge = cycle;
      core_scan_release = 1'b1;
    end
  end

  always @(posedge rst_cfg_n) begin
    if (judge && scan_mode) begin
      cfg_settle = 2;
      cfg_leave_edge = cycle;
      cfg_scan_release = 1'b1;
    end
  end

  // A reset asserted in the time step of the falling edge reaches the ports
  // later in that step, so the ports are sampled 1 ps after the edge, and
  // only for a reset that was already asserted at the edge.
  always @(negedge clk_core) begin
    bit core_low;
    bit cfg_low;
    core_low = !rst_core_n || core_settle < 2;
    cfg_low = !rst_cfg_n || cfg_settle < 2;
    #0.001;
    if (judge) begin
      if (core_low && (!rst_core_n || core_settle < 2))
        core_reset_checks();
      if (cfg_low && (!rst_cfg_n || cfg_settle < 2))
        cfg_reset_checks();
    end
  end

  // STATUS MODEL
  task automatic status_update();
    logic [31:0] now;
    if (!rst_core_n || core_settle < 2)
      now = 32'h2;
    else
      now = {25'd0, 3'(d_count - started), 3'd0, 1'(out_ptr < d_count)};
    if (now !== status_last) begin
      status_last = now;
      status_change_edge = cycle;
    end
  endtask

  task automatic error_event(input int flag);
    int zone;
    zone = cfg_zone();
    if (zone == 2)
      return;
    err_event_edge[flag] = cycle;
    if (zone == 1) begin
      err_unsure[flag] = 1'b1;
    end else if (!err_val[flag]) begin
      err_val[flag] = 1'b1;
      err_fresh_until[flag] = cycle + SETTLE;
    end
  endtask

  // DONE counts a completion on its due clk_cfg edge, after the reads of that
  // edge, which see the value before the update.
  task automatic done_event();
    int zone;
    zone = cfg_zone();
    if (zone == 1)
      done_possible = done_possible + 1;
    else if (zone == 0)
      done_certain = done_certain + 1;
  endtask

  task automatic done_count_due();
    while (done_due_edge.size() > 0 && done_due_edge[0] <= cycle) begin
      done_from_edge.delete(0);
      done_due_edge.delete(0);
      done_event();
    end
  endtask

  // PROGRESS counts the beats of the oldest descriptor not completed; beats
  // leave in descriptor order, so that is the one at the output pointer.
  function automatic int progress_now();
    return out_ptr < d_count ? d_out[out_ptr] : 0;
  endfunction

  function automatic int progress_desc_now();
    return out_ptr < d_count ? out_ptr : -1;
  endfunction

  function automatic bit is_cfg_edge(input int edge_number);
    return (edge_number - last_cfg_edge) % 2 == 0;
  endfunction

  function automatic int first_cfg_after(input int edge_number);
    return is_cfg_edge(edge_number) ? edge_number + 2 : edge_number + 1;
  endfunction

  // REQUESTS
  task automatic request_presented();
    if (req_ptr >= d_count) begin
      `FAIL(("ERROR cycle %0d: row %04h requested with no descriptor started", cycle, din_req_row))
      return;
    end
    if (d_req[req_ptr] == 0 && started == req_ptr) begin
      d_start_edge[req_ptr] = cycle;
      started = started + 1;
      if (start_stopped(cycle - 1))
        `FAIL(("ERROR cycle %0d: descriptor %0d started on edge %0d with the enable cleared on edge %0d", cycle,
            req_ptr, cycle - 1, en_change_edge))
    end
  endtask

  task automatic request_taken();
    int x;
    int j;
    int n;
    int source;
    logic [15:0] want;
    x = req_ptr;
    if (x >= d_count)
      return;
    j = d_req[x];
    n = j % ROWS;
    source = d_pass[x] == 1 ? n : (((n & 7) << 10) | (n >> 3));
    want = 16'(d_src[x] + ROWS * (j / ROWS) + source);
    if (din_req_row !== want)
      `FAIL(("ERROR cycle %0d: descriptor %0d request %0d: row %04h, expected %04h", cycle, x, j, din_req_row, want))
    if (stale[din_req_row] != 0 && stale[din_req_row] < x + 1)
      `FAIL(("ERROR cycle %0d: descriptor %0d requested row %04h before descriptor %0d wrote it", cycle, x, din_req_row, stale[din_req_row] - 1))
    if (d_pass[x] == 1 && out_ptr < x)
      `FAIL(("ERROR cycle %0d: pass-2 descriptor %0d requested a row while descriptor %0d had %0d of %0d output beats", cycle,
          x, out_ptr, d_out[out_ptr], d_total[out_ptr]))
    d_req[x] = j + 1;
    req_total = req_total + 1;
    held_rows = held_rows + 1;
    if (d_req[x] == d_total[x]) begin
      d_last_req_edge[x] = cycle;
      req_ptr = x + 1;
    end
  endtask

  // INPUT BEATS
  // A pass-1 descriptor that was queued in time and runs under a steady
  // enable must follow the previous one without a gap, on both sides.
  function automatic bit follows_at_once(input int x);
    int p;
    if (x == 0 || d_pass[x] == 1 || d_dead[x - 1])
      return 1'b0;
    p = x - 1;
    return d_accept_edge[x] + 16 < d_last_req_edge[p] && d_steady[p] && stress_edge < d_first_in_edge[p]
           && en_sw && en_change_edge + ENABLE_REACH <= d_last_req_edge[p];
  endfunction

  task automatic expect_tile(input int x, input int number);
    int limb;
    int column;
    limb = number / (ROWS / 8);
    column = number % (ROWS / 8);
    for (int beat = 0; beat < 8; beat++) begin
      logic [511:0] lanes;
      int row;
      if (d_pass[x] == 0) begin
        int big;
        int h;
        big = (d_a[x] * column + d_q[x][beat]) % ROWS;
        h = big / 1024;
        row = 8 * (big % 1024) + beat;
        for (int t = 0; t < 8; t++)
          lanes[64 * ((d_a[x] * t + h) % 8) +: 64] = tile[t][64 * beat +: 64];
      end else begin
        row = column + 1024 * beat;
        for (int t = 0; t < 8; t++)
          lanes[64 * d_m[x][t] +: 64] = tile[t][64 * beat +: 64];
      end
      expect_addr.push_back(16'(d_dst[x] + ROWS * limb + row));
      expect_data.push_back(lanes);
      expect_desc.push_back(x);
      expect_first_in.push_back(tile_first_edge);
    end
  endtask

  task automatic beat_taken(input int outstanding);
    int x;
    int j;
    x = in_ptr;
    if (outstanding <= 0 || x >= d_count) begin
      `FAIL(("ERROR cycle %0d: din transfer with no request outstanding", cycle))
      return;
    end
    j = d_in[x];
    if (j == 0) begin
      d_first_in_edge[x] = cycle;
      d_steady[x] = stress_edge < cycle && in_total - out_total <= LATENCY_LIMIT;
      d_alone[x] = in_total == out_total;
      if (follows_at_once(x) && cycle != d_last_in_edge[x - 1] + 1)
        `FAIL(("ERROR cycle %0d: descriptor %0d first input beat %0d edges after the last of descriptor %0d", cycle,
            x, cycle - d_last_in_edge[x - 1], x - 1))
    end
    if (j % 8 == 0)
      tile_first_edge = cycle;
    tile[j % 8] = din_data;
    if (j % 8 == 7)
      expect_tile(x, j / 8);
    if (j == 7)
      d_tile_edge[x] = cycle;
    d_in[x] = j + 1;
    in_total = in_total + 1;
    if (d_in[x] == d_total[x]) begin
      d_last_in_edge[x] = cycle;
      in_ptr = x + 1;
      if (d_steady[x] && stress_edge < d_first_in_edge[x] && cycle - d_first_in_edge[x] != d_total[x] - 1)
        `FAIL(("ERROR cycle %0d: descriptor %0d took %0d edges for %0d input beats without stalls", cycle,
            x, cycle - d_first_in_edge[x] + 1, d_total[x]))
    end
  endtask

  // OUTPUT BEATS
  // 0 for a beat clear of the scan window, 1 for one whose tile entered and
  // left inside it, 2 for one whose tile saw an edge of it. Every lane of a
  // beat in class 1 went into the tile buffer and out again with the SRAM
  // enables held off, so none may hold the model's residue.
  function automatic int scan_class(input int first_in);
    if (scan_rise_edge < 0 || cycle <= scan_rise_edge || first_in > scan_fall_edge)
      return 0;
    if (first_in > scan_rise_edge + 1 && cycle < scan_fall_edge - 1)
      return 1;
    return 2;
  endfunction

  task automatic output_taken();
    logic [15:0]  addr;
    logic [511:0] data;
    int           x;
    int           window;
    if (expect_addr.size() == 0) begin
      `FAIL(("ERROR cycle %0d: output beat to row %04h with none expected", cycle, dout_addr))
      return;
    end
    addr = expect_addr.pop_front();
    data = expect_data.pop_front();
    x = expect_desc.pop_front();
    window = scan_class(expect_first_in.pop_front());
    if (dout_addr !== addr) begin
      `FAIL(("ERROR cycle %0d: descriptor %0d output %0d: row %04h, expected %04h", cycle, x, d_out[x], dout_addr, addr))
    end else if (window == 1) begin
      scan_inside = scan_inside + 1;
      for (int lane = 0; lane < 8; lane++)
        if (dout_data[64 * lane +: 64] === data[64 * lane +: 64]) begin
          `FAIL(("ERROR cycle %0d: descriptor %0d output %0d row %04h lane %0d passed the tile buffer under scan_mode intact", cycle,
              x, d_out[x], addr, lane))
          break;
        end
    end else if (window == 2) begin
      scan_across = scan_across + 1;
    end else if (dout_data !== data) begin
      for (int lane = 0; lane < 8; lane++)
        if (dout_data[64 * lane +: 64] !== data[64 * lane +: 64]) begin
          `FAIL(("ERROR cycle %0d: descriptor %0d output %0d row %04h lane %0d: %016h, expected %016h", cycle,
              x, d_out[x], addr, lane, dout_data[64 * lane +: 64], data[64 * lane +: 64]))
          break;
        end
    end
    if (stale[addr] == x + 1)
      stale[addr] = 0;

    if (d_out[x] == 0) begin
      int latency;
      d_first_out_edge[x] = cycle;
      latency = cycle - d_first_in_edge[x];

      // The limit holds with no earlier tile in the buffer and dout_ready
      // high throughout. A gap inside the first tile delays it by its own
      // length, so the first tile must arrive on eight consecutive edges.
      if ((d_steady[x] && stress_edge < d_first_in_edge[x])
          || (d_alone[x] && d_tile_edge[x] == d_first_in_edge[x] + 7 && dout_low_edge < d_first_in_edge[x])) begin
        latency_count = latency_count + 1;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > LATENCY_LIMIT)
          `FAIL(("ERROR cycle %0d: descriptor %0d first output %0d edges after its first input", cycle, x, latency))
      end
      if (follows_at_once(x) && cycle != d_last_out_edge[x - 1] + 1)
        `FAIL(("ERROR cycle %0d: descriptor %0d first output beat %0d edges after the last of descriptor %0d", cycle,
            x, cycle - d_last_out_edge[x - 1], x - 1))
    end
    d_out[x] = d_out[x] + 1;
    out_total = out_total + 1;
    held_rows = held_rows - 1;
    if (d_out[x] == d_total[x]) begin
      d_last_out_edge[x] = cycle;
      out_ptr = x + 1;
      done_from_edge.push_back(cycle);
      done_due_edge.push_back(cfg_edge_now ? cycle + 2 : cycle + 1);
      if (d_steady[x] && stress_edge < d_first_in_edge[x] && cycle - d_first_out_edge[x] != d_total[x] - 1)
        `FAIL(("ERROR cycle %0d: descriptor %0d took %0d edges for %0d output beats without stalls", cycle,
            x, cycle - d_first_out_edge[x] + 1, d_total[x]))
    end
  endtask

  // COMMANDS
  task automatic command_taken();
    int          waiting;
    logic [63:0] desc;
    bit          even;
    bit          zero;
    bit          reserved;
    int          x;
    int          head;
    int          base;
    desc = cmd_desc;
    even = !desc[0];
    zero = desc[19:17] == 3'd0;
    reserved = desc[23:21] != 3'd0 || desc[63:56] != 8'd0;
    if (even || zero || reserved) begin
      if (even)
        error_event(0);
      if (zero)
        error_event(1);
      if (reserved)
        error_event(2);
      last_error_edge = cycle;
      return;
    end

    // A fifth descriptor may enter only once the head could have started.
    waiting = d_count - started;
    if (waiting >= QUEUE_DEPTH) begin
      bit could_start;
      head = started;
      could_start = head < d_count && (head == 0 || d_dead[head - 1] || d_req[head - 1] == d_total[head - 1])
                    && (d_pass[head] == 0 || out_ptr >= head) && !enable_off(cycle);
      if (waiting > QUEUE_DEPTH || !could_start)
        `FAIL(("ERROR cycle %0d: descriptor accepted with %0d waiting in a queue of %0d (head %0d, enable %0b since edge %0d)", cycle,
            waiting, QUEUE_DEPTH, head, en_sw, en_change_edge))
    end

    if (d_count == MAX_DESCRIPTORS) begin
      `FAIL(("ERROR cycle %0d: more descriptors than the testbench records", cycle))
      finish_run();
    end
    x = d_count;
    d_g[x] = int'(desc[16:0]);
    d_a[x] = d_g[x] % 65536;
    d_limbs[x] = int'(desc[19:17]);
    d_pass[x] = int'(desc[20]);
    d_dst[x] = int'(desc[39:24]);
    d_src[x] = int'(desc[55:40]);
    d_total[x] = ROWS * d_limbs[x];
    base = ((d_g[x] - 1) / 2) % 65536;
    for (int l = 0; l < 8; l++) begin
      d_q[x][l] = ((d_a[x] * l + base) >> 3) % ROWS;
      d_m[x][l] = (d_a[x] * l + base) % 8;
    end
    d_req[x] = 0;
    d_in[x] = 0;
    d_out[x] = 0;
    d_dead[x] = 1'b0;
    d_accept_edge[x] = cycle;
    d_start_edge[x] = -1;
    d_last_req_edge[x] = -1;
    d_first_in_edge[x] = -1;
    d_last_in_edge[x] = -1;
    d_first_out_edge[x] = -1;
    d_last_out_edge[x] = -1;
    d_steady[x] = 1'b0;
    d_alone[x] = 1'b0;
    d_tile_edge[x] = -1;
    seen_one[x] = '0;
    seen_zero[x] = '0;
    if (d_pass[x] == 0)
      for (int r = 0; r < d_total[x]; r++)
        stale[16'(d_dst[x] + r)] = x + 1;
    d_count = x + 1;
  endtask

  // REGISTER ACCESSES
  // PROGRESS reads the count after the previous core edge. With rst_core_n
  // asserted after edge k - 1, a read on edge k may return any bits of the
  // count P after k - 1 and zeros, one on k + 1 any bits of P, of P + 1 and
  // zeros, and later reads 0.
  task automatic read_model(input logic [7:0] addr);
    r_is_done = 1'b0;
    r_progress_desc = -1;
    r_expect_resp = OKAY;
    r_expect_mask = 32'hFFFF_FFFF;
    r_expect_data = 32'd0;
    case (addr[7:2])
      6'd0: r_expect_data = {31'd0, en_sw};
      6'd1: begin
        r_expect_data = status_last;
        if (cycle - status_change_edge <= SETTLE)
          r_expect_mask = ~32'h73;
      end
      6'd2: begin
        r_expect_data = {29'd0, err_val[2], err_val[1], err_val[0]};
        for (int f = 0; f < 3; f++)
          if (err_unsure[f] || cycle <= err_fresh_until[f])
            r_expect_mask[f] = 1'b0;
      end
      6'd3: begin
        r_is_done = 1'b1;
        r_done_hi = done_certain + done_possible;
        r_done_lo = done_certain;
      end
      6'd4: begin
        if (cycle == core_assert_edge + 1) begin
          r_expect_mask = ~32'(reset_progress);
        end else if (cycle == core_assert_edge + 2) begin
          r_expect_mask = ~(32'(reset_progress) | 32'(reset_progress + 1));
        end else begin
          r_expect_data = 32'(progress_before);
          r_progress_desc = progress_desc_before;
          if (progress_before == 0 && progress_desc_before > 0 && d_pass[progress_desc_before] == 1
              && !d_dead[progress_desc_before - 1])
            drain_reads = drain_reads + 1;
        end
      end
      default: r_expect_resp = SLVERR;
    endcase
  endtask

  task automatic write_model(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    if (addr[7:2] > 6'd4) begin
      b_expect_resp = SLVERR;
      return;
    end
    b_expect_resp = OKAY;
    if (!strb[0])
      return;
    if (addr[7:2] == 6'd0 && en_sw != data[0]) begin
      en_sw = data[0];
      en_change_edge = cycle;
      start_due = -1;
      if (en_sw && head_ready()) begin
        start_due = cycle + ENABLE_REACH;
        start_due_head = started;
      end
    end
    // An error on the clk_cfg edge that opens the write's cycle, or on either
    // core edge after it, survives the clear.
    if (addr[7:2] == 6'd2)
      for (int f = 0; f < 3; f++)
        if (data[f] && err_event_edge[f] < cycle - 2) begin
          err_val[f] = 1'b0;
          err_unsure[f] = 1'b0;
          if (err_event_edge[f] >= cycle - SETTLE)
            err_fresh_until[f] = cycle + SETTLE;
        end
  endtask

  task automatic cfg_checks();
    bit write_idle;

    // responses
    if (prev_b_stall && !cfg_reset_event && (!axil_bvalid || axil_bresp !== prev_bresp))
      `FAIL(("ERROR cycle %0d: bvalid or bresp changed before bready", cycle))
    if (axil_bvalid) begin
      if (!b_expected) begin
        `FAIL(("ERROR cycle %0d: bvalid with no write performed", cycle))
      end else if (axil_bready) begin
        if (axil_bresp !== b_expect_resp)
          `FAIL(("ERROR cycle %0d: bresp %0d, expected %0d", cycle, axil_bresp, b_expect_resp))
        b_expected = 1'b0;
        b_last_edge = cycle;
      end
    end else if (b_expected && cycle > b_due) begin
      `FAIL(("ERROR cycle %0d: no write response within two clk_cfg edges of the write", cycle))
      b_expected = 1'b0;
    end

    if (prev_r_stall && !cfg_reset_event && (!axil_rvalid || axil_rdata !== prev_rdata || axil_rresp !== prev_rresp))
      `FAIL(("ERROR cycle %0d: rvalid, rdata or rresp changed before rready", cycle))
    if (axil_rvalid) begin
      if (!r_expected) begin
        `FAIL(("ERROR cycle %0d: rvalid with no read accepted", cycle))
      end else if (axil_rready) begin
        if (axil_rresp !== r_expect_resp)
          `FAIL(("ERROR cycle %0d: rresp %0d, expected %0d", cycle, axil_rresp, r_expect_resp))
        else if (r_is_done && (axil_rdata < 32'(r_done_lo) || axil_rdata > 32'(r_done_hi)))
          `FAIL(("ERROR cycle %0d: DONE read %0d, expected %0d to %0d", cycle, axil_rdata, r_done_lo, r_done_hi))
        else if (!r_is_done && (axil_rdata & r_expect_mask) !== (r_expect_data & r_expect_mask))
          `FAIL(("ERROR cycle %0d: read of %02h accepted on edge %0d gave %08h, expected %08h under mask %08h", cycle,
              r_addr_seen, r_accept_edge, axil_rdata, r_expect_data, r_expect_mask))
        else if (r_progress_desc >= 0) begin
          seen_one[r_progress_desc] = seen_one[r_progress_desc] | axil_rdata[15:0];
          seen_zero[r_progress_desc] = seen_zero[r_progress_desc] | ~axil_rdata[15:0];
        end
        // busy covers every descriptor that queue_level counts
        if (r_addr_seen[7:2] == STATUS[7:2] && axil_rdata[6:4] != 3'd0 && !axil_rdata[0])
          `FAIL(("ERROR cycle %0d: STATUS read on edge %0d gave %08h, queue_level without busy", cycle, r_accept_edge, axil_rdata))
        log_edge.push_back(r_accept_edge);
        log_addr.push_back(r_addr_seen);
        log_data.push_back(axil_rdata);
        r_expected = 1'b0;
        r_last_edge = cycle;
      end
    end else if (r_expected && cycle > r_due) begin
      `FAIL(("ERROR cycle %0d: no read response within two clk_cfg edges of the read", cycle))
      r_expected = 1'b0;
    end

    // Readys must be high with nothing outstanding, one edge after a
    // response at the latest.
    write_idle = !b_expected && cycle - b_last_edge > 4;
    if (write_idle && !aw_got && !axil_awready)
      `FAIL(("ERROR cycle %0d: awready low with no write outstanding", cycle))
    if (write_idle && !w_got && !axil_wready)
      `FAIL(("ERROR cycle %0d: wready low with no write outstanding", cycle))
    if (!r_expected && cycle - r_last_edge > 4 && !axil_arready)
      `FAIL(("ERROR cycle %0d: arready low with no read outstanding", cycle))

    // requests, the read before a write on the same edge
    if (axil_arvalid && axil_arready) begin
      if (r_expected)
        `FAIL(("ERROR cycle %0d: read accepted while a read response is waiting", cycle))
      read_model(axil_araddr);
      r_addr_seen = axil_araddr;
      r_accept_edge = cycle;
      r_expected = 1'b1;
      r_due = cycle + 4;
      last_ar_edge = cycle;
    end
    if (axil_awvalid && axil_awready) begin
      if (aw_got || b_expected)
        `FAIL(("ERROR cycle %0d: write address accepted while a write is outstanding", cycle))
      aw_got = 1'b1;
      aw_addr_seen = axil_awaddr;
      last_aw_edge = cycle;
    end
    if (axil_wvalid && axil_wready) begin
      if (w_got || b_expected)
        `FAIL(("ERROR cycle %0d: write data accepted while a write is outstanding", cycle))
      w_got = 1'b1;
      w_data_seen = axil_wdata;
      w_strb_seen = axil_wstrb;
      last_w_edge = cycle;
    end
    if (aw_got && w_got) begin
      write_model(aw_addr_seen, w_data_seen, w_strb_seen);
      aw_got = 1'b0;
      w_got = 1'b0;
      b_expected = 1'b1;
      b_due = cycle + 4;
      write_edge = cycle;
    end
  endtask

  // CORE PORT CHECKS
  task automatic core_checks();
    int outstanding;
    int waiting;
    outstanding = req_total - in_total;
    waiting = d_count - started;

    if (din_ready !== (outstanding > 0))
      `FAIL(("ERROR cycle %0d: din_ready %0b with %0d requests outstanding", cycle, din_ready, outstanding))
    if (!cmd_ready && waiting < QUEUE_DEPTH) begin
      cmd_ready_late = cmd_ready_late + 1;
      if (cmd_ready_late == 2)
        `FAIL(("ERROR cycle %0d: cmd_ready low with %0d descriptors waiting", cycle, waiting))
    end else begin
      cmd_ready_late = 0;
    end
    if (prev_dout_stall && !core_reset_event && (!dout_valid || dout_data !== prev_dout_data || dout_addr !== prev_dout_addr))
      `FAIL(("ERROR cycle %0d: dout_valid, dout_data or dout_addr changed while dout_ready was low", cycle))
    if (prev_req_stall && !core_reset_event && (!din_req_valid || din_req_row !== prev_req_row))
      `FAIL(("ERROR cycle %0d: din_req_valid or din_req_row changed while din_req_ready was low", cycle))

    if (!dout_ready || !din_req_ready || pad_gap != 0 || pad_req_percent < 100 || pad_dout_mode != 0)
      stress_edge = cycle;
    if (!dout_ready)
      dout_low_edge = cycle;

    // The pipeline behind the tile buffer can hold the columns of one freed
    // slot, so a full buffer and those beats stay within 136 rows.
    if (held_rows > BUFFER_ROWS + 8)
      `FAIL(("ERROR cycle %0d: %0d rows requested and not yet out", cycle, held_rows))

    if (dout_valid && expect_addr.size() == 0)
      `FAIL(("ERROR cycle %0d: dout_valid with no output beat due", cycle))

    if (din_req_valid)
      request_presented();
    if (start_due >= 0 && started > start_due_head)
      start_due = -1;
    if (start_due >= 0 && cycle > start_due) begin
      `FAIL(("ERROR cycle %0d: descriptor %0d not started by edge %0d, the enable was set on edge %0d", cycle,
          start_due_head, start_due, start_due - ENABLE_REACH))
      start_due = -1;
    end
    if (din_req_valid && din_req_ready)
      request_taken();
    if (din_valid && din_ready)
      beat_taken(outstanding);
    if (dout_valid && dout_ready)
      output_taken();
    if (cmd_valid && cmd_ready)
      command_taken();
  endtask

  // MONITOR
  // Every check samples the ports just before the edge. The cfg side runs
  // in the same block on shared edges, so the order of core events and
  // register accesses within an edge is fixed.
  always @(posedge clk_core) begin : monitor
    bit cfg_edge;
    bit core_reset_now;
    bit cfg_reset_now;
    cfg_edge = clk_cfg;
    cfg_edge_now = cfg_edge;
    if (cfg_edge)
      last_cfg_edge = cycle;
    progress_before = progress_now();
    progress_desc_before = progress_desc_now();

    core_reset_now = !rst_core_n || core_settle < 2;
    if (!rst_core_n) begin
      core_settle = 0;
    end else if (core_settle < 2) begin
      core_settle = core_settle + 1;
      if (core_settle == 2)
        core_leave_edge = cycle;
    end
    cfg_reset_now = !rst_cfg_n || cfg_settle < 2;
    if (cfg_edge) begin
      if (!rst_cfg_n) begin
        cfg_settle = 0;
      end else if (cfg_settle < 2) begin
        cfg_settle = cfg_settle + 1;
        if (cfg_settle == 2)
          cfg_leave_edge = cycle;
      end
    end

    if (cycle > max_cycles) begin
      `FAIL(("ERROR cycle %0d: watchdog: %0d clk_core cycles", cycle, max_cycles))
      finish_run();
    end

    if (judge) begin
      if (core_scan_release && !core_reset_now) begin
        if (!cmd_ready || din_req_valid || din_ready || dout_valid)
          `FAIL(("ERROR cycle %0d: first edge after a core release in scan mode: cmd_ready %0b din_req_valid %0b din_ready %0b dout_valid %0b", cycle,
              cmd_ready, din_req_valid, din_ready, dout_valid))
      end
      if (cfg_edge && cfg_scan_release && !cfg_reset_now) begin
        cfg_scan_edge = cycle;
        if (!axil_awready || !axil_wready || !axil_arready || axil_bvalid || axil_rvalid)
          `FAIL(("ERROR cycle %0d: first clk_cfg edge after a release in scan mode: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b", cycle,
              axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid))
      end
      if (core_reset_now)
        core_reset_checks();
      else
        core_checks();
      if (cfg_edge) begin
        if (cfg_reset_now)
          cfg_reset_checks();
        else
          cfg_checks();
        done_count_due();
      end
    end

    prev_dout_stall = !core_reset_now && dout_valid && !dout_ready;
    prev_dout_data = dout_data;
    prev_dout_addr = dout_addr;
    prev_req_stall = !core_reset_now && din_req_valid && !din_req_ready;
    prev_req_row = din_req_row;
    core_reset_event = 1'b0;
    core_scan_release = 1'b0;
    if (cfg_edge) begin
      cfg_scan_release = 1'b0;
      prev_b_stall = !cfg_reset_now && axil_bvalid && !axil_bready;
      prev_bresp = axil_bresp;
      prev_r_stall = !cfg_reset_now && axil_rvalid && !axil_rready;
      prev_rdata = axil_rdata;
      prev_rresp = axil_rresp;
      cfg_reset_event = 1'b0;
    end
    status_update();
  end

  // SEQUENCER STEPS
  // Tests act 50 ps after an edge, so drivers and design see each change at
  // the next edge.
  logic [63:0] random_state = 64'd0;
  int          planned = 0;             // valid descriptors handed to the command source

  function automatic int random_below(input int limit);
    if (random_state == 64'd0)
      random_state = seed | 64'd1;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[62:32] % 31'(limit));
  endfunction

  function automatic int random_g();
    return 2 * random_below(65536) + 1;
  endfunction

  function automatic int region(input int number);
    return (number % 8) * ROWS;
  endfunction

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk_core);
    #0.05;
  endtask

  task automatic tick_cfg();
    @(posedge clk_cfg);
    #0.05;
  endtask

  task automatic at_edge(input int number, input real after_ns);
    if (cycle >= number)
      `FAIL(("ERROR cycle %0d: test wanted edge %0d but is at %0d", cycle, number, cycle))
    while (cycle < number)
      @(posedge clk_core);
    #(after_ns);
  endtask

  function automatic int submit(input logic [63:0] desc, input int not_before = 0);
    cmd_pending.push_back(desc);
    cmd_not_before.push_back(not_before);
    if (!desc[0] || desc[19:17] == 3'd0 || desc[23:21] != 3'd0 || desc[63:56] != 8'd0)
      return -1;
    planned = planned + 1;
    return planned - 1;
  endfunction

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while (cmd_pending.size() > 0 || out_ptr < d_count || expect_addr.size() > 0) begin
      if (cycle - start > limit) begin
        `FAIL(("ERROR cycle %0d: work not finished after %0d cycles: %0d of %0d descriptors done, %0d commands pending", cycle,
            limit, out_ptr, d_count, cmd_pending.size()))
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_started(input int x, input int limit);
    int start;
    start = cycle;
    while (started <= x) begin
      if (cycle - start > limit) begin
        `FAIL(("ERROR cycle %0d: descriptor %0d not started after %0d cycles", cycle, x, limit))
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_inputs(input int x, input int count, input int limit);
    int start;
    start = cycle;
    while (d_count <= x || d_in[x] < count) begin
      if (cycle - start > limit) begin
        `FAIL(("ERROR cycle %0d: descriptor %0d did not reach input beat %0d", cycle, x, count))
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_requests(input int x, input int count, input int limit);
    int start;
    start = cycle;
    while (d_count <= x || d_req[x] < count) begin
      if (cycle - start > limit) begin
        `FAIL(("ERROR cycle %0d: descriptor %0d did not reach request %0d", cycle, x, count))
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_accepted(input int x, input int limit);
    int start;
    start = cycle;
    while (d_count <= x) begin
      if (cycle - start > limit) begin
        `FAIL(("ERROR cycle %0d: descriptor %0d not accepted after %0d cycles", cycle, x, limit))
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_outputs(input int x, input int count, input int limit);
    int start;
    start = cycle;
    while (d_count <= x || d_out[x] < count) begin
      if (cycle - start > limit) begin
        `FAIL(("ERROR cycle %0d: descriptor %0d did not reach output beat %0d", cycle, x, count))
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_done(input int x, input int limit);
    int start;
    start = cycle;
    while (d_count <= x || d_out[x] < d_total[x]) begin
      if (cycle - start > limit) begin
        `FAIL(("ERROR cycle %0d: descriptor %0d not finished after %0d cycles", cycle, x, limit))
        finish_run();
      end
      tick();
    end
  endtask

  // REGISTER ACCESS
  task automatic post_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'h1,
                            input int aw_delay = 0, input int w_delay = 0);
    aw_addr_q.push_back(addr);
    aw_delay_q.push_back(aw_delay);
    w_data_q.push_back(data);
    w_strb_q.push_back(strb);
    w_delay_q.push_back(w_delay);
  endtask

  task automatic post_read(input logic [7:0] addr, input int delay = 0);
    ar_addr_q.push_back(addr);
    ar_delay_q.push_back(delay);
    ar_edge_q.push_back(0);
  endtask

  task automatic wait_responses(input int writes, input int reads);
    int start;
    int aborts;
    start = cycle;
    aborts = axi_aborts;
    while ((b_resp_q.size() < writes || r_data_q.size() < reads) && axi_aborts == aborts) begin
      if (cycle - start > 400) begin
        `FAIL(("ERROR cycle %0d: AXI4-Lite access not answered", cycle))
        finish_run();
      end
      tick();
    end
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'h1,
                           input int aw_delay = 0, input int w_delay = 0);
    int target;
    target = b_resp_q.size() + 1;
    post_write(addr, data, strb, aw_delay, w_delay);
    wait_responses(target, 0);
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
    int target;
    target = r_data_q.size() + 1;
    post_read(addr);
    wait_responses(0, target);
    data = r_data_q.size() >= target ? r_data_q[target - 1] : 32'hDEAD_BEEF;
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== value)
      `FAIL(("ERROR cycle %0d: register %02h read %08h, expected %08h", cycle, addr, data, value))
  endtask

  task automatic set_enable(input bit value);
    axi_write(CTRL, {31'd0, value});
  endtask

  task automatic clear_errors();
    axi_write(ERROR, 32'h7);
    tick(2 * SETTLE);
  endtask

  // READS ON CHOSEN EDGES
  // The master raises arvalid on the clk_cfg edge before the one asked for,
  // so the read must be posted before that edge.
  task automatic post_read_at(input logic [7:0] addr, input int edge_number);
    if (!is_cfg_edge(edge_number) || edge_number < cycle + 3)
      `FAIL(("ERROR cycle %0d: test wanted a read on edge %0d, not a clk_cfg edge at least three edges ahead", cycle, edge_number))
    ar_addr_q.push_back(addr);
    ar_delay_q.push_back(0);
    ar_edge_q.push_back(edge_number);
  endtask

  task automatic wait_reads();
    int start;
    start = cycle;
    while (ar_addr_q.size() > 0 || axil_arvalid || r_expected) begin
      if (cycle - start > 2000) begin
        `FAIL(("ERROR cycle %0d: posted reads not answered", cycle))
        finish_run();
      end
      tick();
    end
  endtask

  // The answer of the read of a register accepted on an edge; 0 when there
  // was none, which fails the set-up.
  function automatic bit logged_read(input logic [7:0] addr, input int edge_number, output logic [31:0] data);
    data = 32'hDEAD_BEEF;
    for (int i = log_edge.size() - 1; i >= 0; i--)
      if (log_edge[i] == edge_number) begin
        data = log_data[i];
        return log_addr[i][7:2] == addr[7:2];
      end
    return 1'b0;
  endfunction

  task automatic expect_read_at(input logic [7:0] addr, input int edge_number, input logic [31:0] value, input string what);
    logic [31:0] data;
    if (!logged_read(addr, edge_number, data))
      `FAIL(("ERROR cycle %0d: set-up: no read of %02h accepted on edge %0d (%s)", cycle, addr, edge_number, what))
    else if (data !== value)
      `FAIL(("ERROR cycle %0d: %s: read of %02h on edge %0d gave %08h, expected %08h", cycle, what, addr, edge_number, data, value))
  endtask

  // BACKGROUND READS
  // While polling is set, a process reads one register over and over with
  // gaps of zero to three clk_cfg edges from its own generator, so that the
  // reads fall on every phase of the traffic. Nothing else may read meanwhile.
  bit          polling = 1'b0;
  logic [63:0] poll_state = 64'd0;
  int          poll_reads = 0;

  function automatic int poll_below(input int limit);
    if (poll_state == 64'd0)
      poll_state = seed ^ 64'hA5A5_0F0F_3C3C_9696;
    poll_state = poll_state ^ (poll_state << 13);
    poll_state = poll_state ^ (poll_state >> 7);
    poll_state = poll_state ^ (poll_state << 17);
    return int'(poll_state[62:32] % 31'(limit));
  endfunction

  task automatic poll(input logic [7:0] addr);
    while (polling) begin
      post_read(addr, poll_below(4));
      wait_reads();
      poll_reads = poll_reads + 1;
    end
  endtask

  // OUTPUT HOLDS
  // dout_ready is held low once exactly count beats of descriptor x have been
  // accepted, with its next beat on dout. A one-edge pulse of dout_ready
  // moves a hold that came early by one beat.
  task automatic hold_output(input int x, input int count, input int limit);
    int start;
    start = cycle;
    while (d_count <= x || d_out[x] < count - 1) begin
      if (cycle - start > limit) begin
        `FAIL(("ERROR cycle %0d: descriptor %0d did not reach output beat %0d", cycle, x, count - 1))
        finish_run();
      end
      tick();
    end
    pad_dout_mode = 1;
    tick(2);
    while (d_out[x] < count || !dout_valid) begin
      if (cycle - start > limit) begin
        `FAIL(("ERROR cycle %0d: descriptor %0d: no hold after %0d output beats", cycle, x, count))
        finish_run();
      end
      if (dout_valid) begin
        pad_dout_mode = 0;
        tick();
        pad_dout_mode = 1;
        tick(2);
      end else begin
        tick();
      end
    end
    if (d_out[x] != count || expect_desc.size() == 0 || expect_desc[0] != x)
      `FAIL(("ERROR cycle %0d: set-up: descriptor %0d held at %0d output beats, wanted %0d", cycle, x, d_out[x], count))
  endtask

  // dout_ready rises for edge e, so the held beat leaves on e.
  task automatic release_output(input int e);
    at_edge(e - 2, 0.05);
    pad_dout_mode = 0;
  endtask

  // RESETS
  task automatic pulse_core_reset(input int edges, input int offset_ps);
    @(posedge clk_core);
    #(offset_ps / 1000.0);
    rst_core_n = 1'b0;
    #(edges * period_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int edges, input int offset_ps);
    @(posedge clk_core);
    #(offset_ps / 1000.0);
    rst_cfg_n = 1'b0;
    #(edges * period_ns);
    rst_cfg_n = 1'b1;
  endtask

  function automatic int random_offset_ps();
    return 10 + random_below(int'(period_ns * 1000.0) - 20);
  endfunction

  // SCRATCHPAD CONTENT
  task automatic fill(input logic [15:0] salt, input int base, input int count);
    for (int r = 0; r < count; r++) begin
      logic [511:0] lanes;
      for (int lane = 0; lane < 8; lane++)
        lanes[64 * lane +: 64] = residue(salt, (base + r) % 65536, lane);
      pad.rows[(base + r) % 65536] = lanes;
    end
  endtask

  // Slot i of each limb must hold the residue of slot g*i + (g-1)/2 after
  // both passes, whatever the two passes did on the way.
  task automatic check_automorphism(input int g, input int limbs, input int src, input int dst, input logic [15:0] salt);
    int a;
    int b;
    int wrong;
    a = g % 65536;
    b = ((g - 1) / 2) % 65536;
    wrong = 0;
    for (int k = 0; k < limbs; k++)
      for (int i = 0; i < 65536; i++) begin
        int j;
        int row;
        logic [63:0] got;
        logic [63:0] want;
        j = int'((longint'(a) * i + b) % 65536);
        row = (dst + ROWS * k + (j >> 3)) % 65536;
        got = pad.rows[row][64 * (j & 7) +: 64];
        want = residue(salt, (src + ROWS * k + (i >> 3)) % 65536, i & 7);
        if (got !== want) begin
          wrong = wrong + 1;
          if (wrong <= 2)
            `FAIL(("ERROR cycle %0d: g %0d limb %0d slot %0d: row %04h lane %0d holds %016h, expected %016h", cycle,
                g, k, i, row, j & 7, got, want))
        end
      end
    if (wrong > 0)
      `FAIL(("ERROR cycle %0d: g %0d: %0d residues out of place", cycle, g, wrong))
  endtask

  task automatic run_pair(input int g, input int limbs, input int src, input int mid, input int dst, input int limit);
    logic [15:0] salt;
    salt = 16'(random_below(65536));
    fill(salt, src, limbs * ROWS);
    void'(submit(make_desc(g, limbs, 0, src, mid)));
    void'(submit(make_desc(g, limbs, 1, mid, dst)));
    wait_idle(limit);
    check_automorphism(g, limbs, src, dst, salt);
  endtask

  task automatic bring_up();
    for (int row = 0; row < 65536; row++)
      stale[row] = 0;
    #0.1;
    judge = 1'b1;
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    tick(12);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    tick(8);
    expect_reg(CTRL, 32'h0);
    expect_reg(STATUS, 32'h0);
    expect_reg(ERROR, 32'h0);
    expect_reg(DONE, 32'h0);
  endtask

  // DESCRIPTOR ENDS
  // PROGRESS reads limbs x 8,192 - 1 up to edge e of a descriptor's last
  // beat, and on the first clk_cfg edge after e reads 0, or 1 when that edge
  // is e + 2 and a beat of the next descriptor left on e + 1. DONE counts the
  // descriptor from the clk_cfg edge after that one. A pass 2 behind it keeps
  // PROGRESS at 0 while it waits for the output to drain.
  task automatic check_end(input int x, input int e, input logic [7:0] addr, input int read_edge,
                           input logic [31:0] done_before);
    int first;
    int next;
    first = first_cfg_after(e);
    next = x + 1;
    if (addr == DONE) begin
      expect_read_at(DONE, read_edge, read_edge > first ? done_before + 1 : done_before, "DONE around a completion");
    end else if (read_edge <= e) begin
      expect_read_at(PROGRESS, read_edge, 32'(d_total[x] - 1), "PROGRESS up to the last beat");
    end else if (read_edge == first) begin
      expect_read_at(PROGRESS, read_edge, read_edge == e + 2 && next < d_count && d_first_out_edge[next] == e + 1,
          "PROGRESS on the first clk_cfg edge after the last beat");
    end else if (next < d_count && d_pass[next] == 1) begin
      if (d_first_out_edge[next] >= 0 && d_first_out_edge[next] < read_edge)
        `FAIL(("ERROR cycle %0d: set-up: pass-2 descriptor %0d had an output beat on edge %0d, before the read on %0d", cycle,
            next, d_first_out_edge[next], read_edge))
      expect_read_at(PROGRESS, read_edge, 32'd0, "PROGRESS while a pass 2 waits");
    end
  endtask

  // The last beat of descriptor x is held on dout, so the count holds, and
  // then leaves on edge e, the first edge of dout_ready high: on a clk_cfg
  // edge for kinds 0 to 3 and between two for kinds 4 to 7. Each kind reads
  // one register at an offset from e and the other four edges later.
  //   kind  e        first read        second read
  //   0     on       PROGRESS e        DONE e + 4
  //   1     on       DONE e            PROGRESS e + 4
  //   2     on       PROGRESS e + 2    DONE e + 6
  //   3     on       DONE e + 2        PROGRESS e + 6
  //   4     between  PROGRESS e + 1    DONE e + 5
  //   5     between  DONE e + 1        PROGRESS e + 5
  //   6     between  PROGRESS e - 1    DONE e + 3
  //   7     between  DONE e - 1        PROGRESS e + 3
  task automatic end_window(input int x, input int kind);
    int          e;
    int          offset;
    int          edges [2];
    logic [7:0]  addrs [2];
    logic [31:0] held;
    logic [31:0] done_before;
    wait_accepted(x, 20000);
    hold_output(x, d_total[x] - 1, 2 * d_total[x] + 20000);
    for (int k = 0; k < 2; k++) begin
      tick(24);
      axi_read(PROGRESS, held);
      if (held !== 32'(d_total[x] - 1))
        `FAIL(("ERROR cycle %0d: PROGRESS read %08h with the last beat of descriptor %0d held, expected %08h", cycle,
            held, x, d_total[x] - 1))
    end
    axi_read(DONE, done_before);
    tick_cfg();
    offset = kind < 2 ? 0 : kind < 4 ? 2 : kind < 6 ? 1 : -1;
    e = cycle + 10 + (kind >= 4 ? 1 : 0);
    addrs[0] = kind % 2 == 0 ? PROGRESS : DONE;
    addrs[1] = kind % 2 == 0 ? DONE : PROGRESS;
    edges[0] = e + offset;
    edges[1] = e + offset + 4;
    post_read_at(addrs[0], edges[0]);
    post_read_at(addrs[1], edges[1]);
    release_output(e);
    wait_reads();
    tick(2);
    if (d_last_out_edge[x] != e)
      `FAIL(("ERROR cycle %0d: set-up: last beat of descriptor %0d left on edge %0d, wanted %0d", cycle, x, d_last_out_edge[x], e))
    $display("descriptor %0d: last beat released on edge %0d (kind %0d), next output beat on edge %0d", x, e, kind,
        x + 1 < d_count ? d_first_out_edge[x + 1] : -1);
    for (int r = 0; r < 2; r++)
      check_end(x, e, addrs[r], edges[r], done_before);
  endtask

  // Descriptor x runs without stalls, so its last beat leaves on a known edge
  // e. PROGRESS is read on the first clk_cfg edge after e and DONE four edges
  // later; reads of PROGRESS fill the time before.
  task automatic steady_end(input int x);
    int          e;
    int          first;
    logic [31:0] done_before;
    wait_accepted(x, 20000);
    polling = 1'b1;
    fork
      begin
        wait_outputs(x, d_total[x] - 96, 2 * d_total[x] + 20000);
        polling = 1'b0;
      end
      poll(PROGRESS);
    join
    axi_read(DONE, done_before);
    tick_cfg();
    e = cycle + d_total[x] - d_out[x];
    first = first_cfg_after(e);
    post_read_at(PROGRESS, first);
    post_read_at(DONE, first + 4);
    wait_done(x, 200);
    wait_reads();
    if (d_last_out_edge[x] != e)
      `FAIL(("ERROR cycle %0d: set-up: last beat of descriptor %0d left on edge %0d, expected %0d without stalls", cycle,
          x, d_last_out_edge[x], e))
    $display("descriptor %0d: last beat on edge %0d, next output beat on edge %0d", x, e,
        x + 1 < d_count ? d_first_out_edge[x + 1] : -1);
    check_end(x, e, PROGRESS, first, done_before);
    check_end(x, e, DONE, first + 4, done_before);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int          g;
    int          first;
    int          second;
    int          cycles;
    logic [15:0] salt;
    g = 41927;
    salt = 16'hC0DE;
    bring_up();
    set_enable(1'b1);
    fill(salt, region(0), ROWS);
    first = submit(make_desc(g, 1, 0, region(0), region(1)));
    second = submit(make_desc(g, 1, 1, region(1), region(2)));
    wait_idle(40000);
    cycles = d_last_out_edge[second] - d_first_in_edge[first];
    $display("FIGURE limb_cycles %0d", cycles);
    if (cycles > LIMB_CYCLES_LIMIT)
      `FAIL(("ERROR cycle %0d: one limb took %0d cycles, over %0d", cycle, cycles, LIMB_CYCLES_LIMIT))
    check_automorphism(g, 1, region(0), region(2), salt);
    tick(2 * SETTLE);
    expect_reg(DONE, 32'd2);
    expect_reg(STATUS, 32'h0);
    expect_reg(ERROR, 32'h0);
  endtask

  // A read of PROGRESS accepted on an edge that also accepts a beat of x
  // returns the beats accepted before that edge.
  task automatic read_on_beat(input int x);
    int c;
    int earlier;
    tick_cfg();
    c = cycle + 4;
    post_read_at(PROGRESS, c);
    at_edge(c - 1, 0.05);
    earlier = d_out[x];
    at_edge(c, 0.05);
    if (d_out[x] != earlier + 1)
      `FAIL(("ERROR cycle %0d: set-up: no output beat of descriptor %0d on edge %0d", cycle, x, c))
    wait_reads();
    expect_read_at(PROGRESS, c, 32'(earlier), "PROGRESS on the edge of an output beat");
  endtask

  // TEST: GALOIS ELEMENTS
  // Bases off the region grid and wrapping past row FFFF check the row
  // arithmetic modulo 2^16. PROGRESS is read all through each pair, on the
  // edge of an output beat, at the end of each pass and while pass 2 waits
  // for the output of pass 1 to drain.
  task automatic test_elements();
    int g [5];
    int src [5];
    int mid [5];
    int dst [5];
    int first;
    int second;
    logic [15:0] salt;
    g = '{1, 65535, 65537, 131071, 0};
    g[4] = random_g();
    src = '{'h0000, 'h6000, 'hE7F8, 'h5432, 'hF000};
    mid = '{'h2000, 'h8000, 'h0A05, 'h7777, 'h1000};
    dst = '{'h4000, 'hA000, 'h3001, 'hC0DE, 'h3000};
    bring_up();
    set_enable(1'b1);
    for (int k = 0; k < 5; k++) begin
      $display("g %0d: source %04h, intermediate %04h, output %04h", g[k], src[k], mid[k], dst[k]);
      salt = 16'(random_below(65536));
      fill(salt, src[k], ROWS);
      first = submit(make_desc(g[k], 1, 0, src[k], mid[k]));
      second = submit(make_desc(g[k], 1, 1, mid[k], dst[k]));
      wait_outputs(first, 1000 + 1500 * k, 20000);
      for (int r = 0; r < 3; r++)
        read_on_beat(first);
      steady_end(first);
      steady_end(second);
      wait_idle(40000);
      check_automorphism(g[k], 1, src[k], dst[k], salt);
    end
    tick(2 * SETTLE);
    expect_reg(DONE, 32'd10);
    expect_reg(ERROR, 32'h0);
    expect_reg(PROGRESS, 32'h0);
    $display("%0d reads of PROGRESS in traffic, %0d while a pass 2 waited for the output to drain", poll_reads, drain_reads);
    if (drain_reads < 5)
      `FAIL(("ERROR cycle %0d: set-up: %0d reads of PROGRESS while a pass 2 waited, expected 5 or more", cycle, drain_reads))
  endtask

  // TEST: STALLS
  // PROGRESS is read all through the stalls, and with the output held, where
  // the count holds. Last, the last beat of each of nine descriptors is held
  // and released on a chosen edge, with reads placed around it.
  task automatic test_stalls();
    int          g;
    int          last;
    int          quiet;
    int          start;
    int          held;
    int          pair [2];
    int          x;
    logic [15:0] salt;
    bring_up();
    set_enable(1'b1);

    // output held until the buffer fills
    pad_dout_mode = 1;
    g = random_g();
    salt = 16'(random_below(65536));
    fill(salt, region(0), ROWS);
    x = submit(make_desc(g, 1, 0, region(0), region(2)));
    void'(submit(make_desc(g, 1, 1, region(2), region(4))));
    last = 0;
    quiet = 0;
    start = cycle;
    while (quiet < 64) begin
      tick();
      if (req_total != last) begin
        last = req_total;
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
      if (cycle - start > 4000) begin
        `FAIL(("ERROR cycle %0d: row requests did not stop with dout_ready low", cycle))
        finish_run();
      end
    end
    held = req_total - out_total;
    $display("rows requested with dout_ready low: %0d", held);
    if (held < BUFFER_ROWS || held > BUFFER_ROWS + 8)
      `FAIL(("ERROR cycle %0d: %0d rows requested with dout_ready low, expected %0d to %0d", cycle, held, BUFFER_ROWS, BUFFER_ROWS + 8))
    if (!dout_valid)
      `FAIL(("ERROR cycle %0d: no output beat offered with the tile buffer full", cycle))
    expect_reg(STATUS, 32'h11);
    expect_reg(PROGRESS, 32'(d_out[x]));

    // toggling output, input gaps
    pad_dout_mode = 2;
    pad_gap = 30;
    pad_req_percent = 70;
    polling = 1'b1;
    fork
      begin
        wait_idle(80000);
        polling = 1'b0;
      end
      poll(PROGRESS);
    join
    check_automorphism(g, 1, region(0), region(4), salt);

    // request bursts on a two-limb chain
    pad_dout_mode = 3;
    pad_dout_percent = 60;
    pad_gap = 40;
    pad_req_percent = -1;
    pad_latency = 3;
    g = random_g();
    salt = 16'(random_below(65536));
    fill(salt, region(0), 2 * ROWS);
    void'(submit(make_desc(g, 2, 0, region(0), region(2))));
    void'(submit(make_desc(g, 2, 1, region(2), region(4))));
    void'(submit(make_desc(random_g(), 1, 0, region(6), region(7))));
    polling = 1'b1;
    fork
      begin
        wait_idle(200000);
        polling = 1'b0;
      end
      poll(PROGRESS);
    join
    check_automorphism(g, 2, region(0), region(4), salt);

    // output bursts alone
    pad_dout_mode = 4;
    pad_gap = 0;
    pad_req_percent = 100;
    pad_latency = 2;
    polling = 1'b1;
    fork
      begin
        run_pair(random_g(), 1, region(1), region(3), region(5), 80000);
        polling = 1'b0;
      end
      poll(PROGRESS);
    join

    // slow scratchpad, several tiles of requests ahead of their beats
    for (int k = 0; k < 2; k++) begin
      pad_latency = k == 0 ? 40 : 150;
      pad_dout_mode = k == 0 ? 3 : 4;
      pad_dout_percent = 50;
      g = random_g();
      salt = 16'(random_below(65536));
      fill(salt, region(1), ROWS);
      pair[0] = submit(make_desc(g, 1, 0, region(1), region(3)));
      pair[1] = submit(make_desc(g, 1, 1, region(3), region(5)));
      wait_inputs(pair[0], 2000, 40000);
      // A tile that had begun to leave keeps its slot, so a full buffer can
      // hold as few as 121 rows here.
      pad_dout_mode = 1;
      tick(400);
      held = req_total - out_total;
      if (held < BUFFER_ROWS - 7 || held > BUFFER_ROWS + 8)
        `FAIL(("ERROR cycle %0d: %0d rows requested with dout_ready low at latency %0d, expected %0d to %0d", cycle,
            held, pad_latency, BUFFER_ROWS - 7, BUFFER_ROWS + 8))
      expect_reg(PROGRESS, 32'(d_out[pair[0]]));
      tick(40);
      expect_reg(PROGRESS, 32'(d_out[pair[0]]));
      pad_dout_mode = 4;
      wait_idle(120000);
      check_automorphism(g, 1, region(1), region(5), salt);
    end
    pad_latency = 2;
    pad_dout_mode = 0;

    // two descriptors in the tile buffer with the output held
    g = random_g();
    salt = 16'(random_below(65536));
    fill(salt, region(3), ROWS);
    pair[0] = submit(make_desc(random_g(), 1, 0, region(6), region(7)));
    pair[1] = submit(make_desc(g, 1, 0, region(3), region(4)));
    void'(submit(make_desc(g, 1, 1, region(4), region(5))));
    wait_started(pair[1], 20000);
    pad_dout_mode = 1;
    tick(200);
    if (d_out[pair[0]] == d_total[pair[0]] || d_in[pair[1]] == 0)
      `FAIL(("ERROR cycle %0d: set-up: descriptors %0d and %0d not both in the tile buffer", cycle, pair[0], pair[1]))
    expect_reg(STATUS, 32'h11);
    expect_reg(DONE, 32'd11);
    expect_reg(PROGRESS, 32'(d_out[pair[0]]));
    pad_dout_mode = 0;
    wait_idle(40000);
    check_automorphism(g, 1, region(3), region(5), salt);

    // input gaps after a clean first tile
    pad_dout_mode = 0;
    g = random_g();
    salt = 16'(random_below(65536));
    fill(salt, region(6), ROWS);
    pair[0] = submit(make_desc(g, 1, 0, region(6), region(0)));
    pair[1] = submit(make_desc(g, 1, 1, region(0), region(2)));
    for (int k = 0; k < 2; k++) begin
      pad_gap = 0;
      pad_req_percent = 100;
      wait_inputs(pair[k], 8, 20000);
      pad_gap = 40;
      pad_req_percent = 70;
      while (d_out[pair[k]] == 0)
        tick();
      $display("descriptor %0d: first output %0d edges after its first input, gaps from the second tile", pair[k],
          d_first_out_edge[pair[k]] - d_first_in_edge[pair[k]]);
      wait_inputs(pair[k], ROWS, 40000);
    end
    pad_gap = 0;
    pad_req_percent = 100;
    wait_idle(40000);
    check_automorphism(g, 1, region(6), region(2), salt);
    tick(2 * SETTLE);
    expect_reg(DONE, 32'd16);

    // descriptor ends: each kind of end_window with a pass 1 behind the
    // descriptor for even kinds and a pass 2 reading its output for odd ones,
    // then kind 2 with nothing behind. Passes 1 read region 7.
    fill(16'(random_below(65536)), region(7), ROWS);
    x = submit(make_desc(random_g(), 1, 0, region(7), region(0)));
    for (int k = 0; k < 9; k++) begin
      if (k < 8 && k % 2 == 0)
        void'(submit(make_desc(random_g(), 1, 0, region(7), region(k / 2 + 1))));
      else if (k < 8)
        void'(submit(make_desc(g, 1, 1, region(k / 2 + 1), region(6))));
      end_window(x, k < 8 ? k : 2);
      x = x + 1;
    end
    wait_idle(20000);
    tick(2 * SETTLE);
    expect_reg(DONE, 32'd25);
    expect_reg(PROGRESS, 32'h0);
  endtask

  // TEST: DESCRIPTOR ERRORS
  // A core error on either edge of the clk_cfg cycle that clears its flag
  // must survive the clear. The write is placed on edge e and the error on
  // e + offset. An error on e - 3 or earlier lies inside an earlier clk_cfg
  // cycle, and the clear must remove it. One on e - 2, the clk_cfg edge that
  // opens the cycle, survives too. With preset the flag is already set by an
  // older error.
  task automatic error_race(input int offset, input int flag, input bit preset = 1'b0);
    logic [63:0] bad;
    int          e;
    int          delay;
    case (flag)
      0: bad = make_desc(4, 1, 0, 0, 0);
      1: bad = make_desc(5, 0, 0, 0, 0);
      default: bad = make_desc(5, 1, 0, 0, 0) | (64'd1 << 22);
    endcase
    clear_errors();
    if (preset) begin
      void'(submit(bad));
      tick(2 * SETTLE);
    end
    tick_cfg();
    delay = offset < -2 ? 2 : 0;
    e = cycle + 4 + 2 * delay;
    void'(submit(bad, e + offset));
    post_write(ERROR, 32'd1 << flag, 4'h1, delay, delay);
    wait_responses(b_resp_q.size() + 1, 0);
    tick(2);
    if (write_edge != e || last_error_edge != e + offset)
      `FAIL(("ERROR cycle %0d: race set-up: clear on edge %0d and error on %0d, wanted %0d and %0d", cycle,
          write_edge, last_error_edge, e, e + offset))
    tick(2 * SETTLE);
    expect_reg(ERROR, offset >= -2 ? 32'd1 << flag : 32'd0);
  endtask

  task automatic test_errors();
    int x [3];
    bring_up();
    set_enable(1'b1);
    fill(16'h1111, region(0), ROWS);
    fill(16'h2222, region(1), ROWS);
    fill(16'h3333, region(2), ROWS);

    // dropped descriptors between valid ones
    x[0] = submit(make_desc(5, 1, 0, region(0), region(4)));
    void'(submit(make_desc(6, 1, 0, 'h1000, 'h9000)));
    void'(submit(make_desc(7, 0, 0, 'h1000, 'h9000)));
    x[1] = submit(make_desc(7, 1, 0, region(1), region(5)));
    void'(submit(make_desc(9, 1, 0, 'h3000, 'hB000) | (64'd1 << 21)));
    void'(submit(make_desc(9, 1, 0, 'h3000, 'hB000) | (64'd1 << 63)));
    void'(submit(make_desc(10, 0, 0, 'h3000, 'hB000) | (64'd1 << 23) | (64'd1 << 56)));
    x[2] = submit(make_desc(131069, 1, 1, region(2), region(6)));
    wait_idle(40000);
    tick(2 * SETTLE);
    expect_reg(ERROR, 32'h7);
    expect_reg(DONE, 32'd3);
    expect_reg(STATUS, 32'h0);
    expect_reg(PROGRESS, 32'h0);

    // write one to clear
    axi_write(ERROR, 32'h1);
    expect_reg(ERROR, 32'h6);
    axi_write(ERROR, 32'h7, 4'hE);
    expect_reg(ERROR, 32'h6);
    axi_write(ERROR, 32'hFFFF_FFF9, 4'hF);
    expect_reg(ERROR, 32'h6);
    axi_write(ERROR, 32'h4);
    expect_reg(ERROR, 32'h2);
    axi_write(ERROR, 32'h2);
    expect_reg(ERROR, 32'h0);

    // set and clear together
    for (int offset = -6; offset <= 1; offset++)
      for (int flag = 0; flag < 3; flag++)
        error_race(offset, flag);
    for (int offset = -2; offset <= 0; offset++)
      for (int flag = 0; flag < 3; flag++)
        error_race(offset, flag, 1'b1);

    // error long before the clear
    clear_errors();
    void'(submit(make_desc(8, 1, 0, 0, 0)));
    tick(40);
    axi_write(ERROR, 32'h1);
    tick(2 * SETTLE);
    expect_reg(ERROR, 32'h0);

    // two errors on consecutive edges
    void'(submit(make_desc(8, 1, 0, 0, 0)));
    void'(submit(make_desc(8, 1, 0, 0, 0)));
    tick(40);
    expect_reg(ERROR, 32'h1);
    expect_reg(DONE, 32'd3);
  endtask

  // TEST: SEVEN LIMBS
  // PROGRESS is read all through the seven-limb pair and the chain, at the
  // end of each descriptor of the chain, and all through a third seven-limb
  // descriptor, which must show every bit of the count as 1 and as 0.
  task automatic test_limbs7();
    int          g [4];
    int          first;
    int          second;
    int          x [3];
    logic [15:0] salt;
    bring_up();
    set_enable(1'b1);
    polling = 1'b1;
    fork
      begin
        run_pair(random_g(), 7, 'h2000, 'h0000, 'hE000, 130000);
        polling = 1'b0;
      end
      poll(PROGRESS);
    join
    tick(2 * SETTLE);
    expect_reg(DONE, 32'd2);

    // Descriptors of other limb counts run back to back, so each one's first
    // tiles enter while the previous one's last tiles leave.
    for (int k = 0; k < 4; k++)
      g[k] = random_g();
    salt = 16'(random_below(65536));
    fill(salt, region(0), 3 * ROWS);
    first = submit(make_desc(g[0], 2, 0, region(0), region(4)));
    second = submit(make_desc(g[0], 2, 1, region(4), region(6)));
    x[0] = submit(make_desc(g[1], 1, 0, region(2), region(3)));
    x[1] = submit(make_desc(g[2], 3, 0, region(0), region(5)));
    x[2] = submit(make_desc(g[3], 1, 0, region(1), region(4)));
    steady_end(first);
    steady_end(second);
    check_automorphism(g[0], 2, region(0), region(6), salt);
    steady_end(x[0]);
    steady_end(x[1]);
    wait_idle(50000);
    tick(2 * SETTLE);
    expect_reg(DONE, 32'd7);
    expect_reg(PROGRESS, 32'h0);

    // A one-edge stall of the output in each limb moves the phase of the
    // reads against the beats, which leave one to an edge otherwise. The
    // last beat is held and read on its own edge at limbs x 8,192 - 1.
    fill(16'(random_below(65536)), 'h2000, 7 * ROWS);
    x[0] = submit(make_desc(random_g(), 7, 0, 'h2000, 'h0000));
    polling = 1'b1;
    fork
      begin
        for (int limb = 0; limb < 7; limb++) begin
          wait_outputs(x[0], ROWS * limb + 1000 + 1000 * limb, 3 * ROWS);
          pad_dout_mode = 1;
          tick();
          pad_dout_mode = 0;
        end
        wait_outputs(x[0], 7 * ROWS - 300, 3 * ROWS);
        polling = 1'b0;
      end
      poll(PROGRESS);
    join
    end_window(x[0], 0);
    $display("descriptor %0d: %0d reads of PROGRESS in all, bits read as 1: %04h, as 0: %04h", x[0], poll_reads,
        seen_one[x[0]], seen_zero[x[0]]);
    if (seen_one[x[0]] !== 16'hFFFF || seen_zero[x[0]] !== 16'hFFFF)
      `FAIL(("ERROR cycle %0d: set-up: PROGRESS bits not all read as 1 and as 0 across seven limbs", cycle))
    wait_idle(20000);
    tick(2 * SETTLE);
    expect_reg(DONE, 32'd8);
  endtask

  // TEST: COMMAND QUEUE AND ENABLE
  task automatic test_queue();
    int g [4];
    int x [7];
    logic [15:0] salt [2];
    logic [31:0] data;
    bring_up();
    for (int k = 0; k < 4; k++)
      g[k] = random_g();
    salt[0] = 16'(random_below(65536));
    salt[1] = 16'(random_below(65536));
    fill(salt[0], region(0), ROWS);
    fill(16'h3333, region(3), ROWS);
    fill(salt[1], region(5), ROWS);

    // full queue with the enable low
    x[1] = submit(make_desc(g[0], 1, 0, region(0), region(1)));
    x[2] = submit(make_desc(g[0], 1, 1, region(1), region(2)));
    x[3] = submit(make_desc(g[1], 1, 0, region(3), region(4)));
    x[4] = submit(make_desc(g[2], 1, 0, region(5), region(6)));
    tick(40);
    if (d_count != 4)
      `FAIL(("ERROR cycle %0d: %0d descriptors accepted, expected 4", cycle, d_count))
    expect_reg(STATUS, 32'h41);
    expect_reg(PROGRESS, 32'h0);
    x[5] = submit(make_desc(g[2], 1, 1, region(6), region(7)));
    tick(100);
    if (d_count != 4 || !cmd_valid)
      `FAIL(("ERROR cycle %0d: fifth descriptor not waiting on a full queue", cycle))
    expect_reg(STATUS, 32'h41);

    // place frees at the first start
    set_enable(1'b1);
    wait_started(x[1], 40);
    $display("first start on edge %0d after the enable write", d_start_edge[x[1]] - 1 - write_edge);
    tick(8);
    if (d_count != 5 || d_accept_edge[x[5]] > d_start_edge[x[1]] + 3)
      `FAIL(("ERROR cycle %0d: fifth descriptor not accepted once a place was free", cycle))

    // enable cleared and set mid-job
    wait_requests(x[2], 3000, 30000);
    set_enable(1'b0);
    tick(300);
    set_enable(1'b1);

    // enable cleared at a start
    wait_requests(x[3], ROWS - 2 - random_below(6), 30000);
    set_enable(1'b0);
    wait_done(x[3], 200);
    if (started > x[4]) begin
      $display("descriptor %0d started as the enable fell", x[4]);
      wait_done(x[4], 9000);
      tick(200);
      if (started > x[5])
        `FAIL(("ERROR cycle %0d: descriptor started with the enable low", cycle))
      expect_reg(STATUS, 32'h11);
    end else begin
      $display("descriptor %0d stayed queued as the enable fell", x[4]);
      tick(200);
      if (started > x[4])
        `FAIL(("ERROR cycle %0d: descriptor started with the enable low", cycle))
      expect_reg(STATUS, 32'h21);
    end
    set_enable(1'b1);
    wait_started(x[5], 9600);

    // rst_cfg_n at a start
    x[6] = submit(make_desc(g[3], 1, 0, region(0), region(3)));
    wait_requests(x[5], ROWS - 3 - random_below(5), 9000);
    pulse_cfg_reset(20, random_offset_ps());
    tick(4);
    expect_reg(CTRL, 32'h0);
    wait_done(x[5], 200);
    if (started > x[6]) begin
      $display("descriptor %0d started as rst_cfg_n was asserted", x[6]);
      wait_done(x[6], 9000);
    end else begin
      $display("descriptor %0d stayed queued through rst_cfg_n", x[6]);
      tick(200);
      expect_reg(STATUS, 32'h11);
      set_enable(1'b1);
    end
    wait_idle(9000);
    tick(2 * SETTLE);
    expect_reg(STATUS, 32'h0);
    axi_read(DONE, data);
    check_automorphism(g[0], 1, region(0), region(2), salt[0]);
    check_automorphism(g[2], 1, region(5), region(7), salt[1]);

    // enable cleared four and three edges before a start
    set_enable(1'b1);
    x[0] = submit(make_desc(random_g(), 1, 0, region(0), region(1)));
    for (int lead = ENABLE_REACH; lead >= ENABLE_REACH - 1; lead--)
      enable_lead(x[0], lead);
    wait_idle(9000);
    in_flight();
    status_after_accept();
  endtask

  // A command taken on edge t into an idle unit with the enable low, and
  // STATUS read on edge t + 1, t + 2 or t + 3. Both fields count the
  // descriptor from t + 2 at the latest, and no read shows it in
  // queue_level without busy.
  task automatic status_after_accept();
    int x;
    int taken;
    int read_edge;
    wait_idle(20000);
    set_enable(1'b0);
    tick(2 * SETTLE);
    for (int offset = 1; offset <= 3; offset++) begin
      tick_cfg();
      read_edge = cycle + 8;
      taken = read_edge - offset;
      x = submit(make_desc(random_g(), 1, 0, region(0), region(1)), taken);
      post_read_at(STATUS, read_edge);
      wait_reads();
      wait_accepted(x, 40);
      if (d_accept_edge[x] != taken)
        `FAIL(("ERROR cycle %0d: set-up: descriptor %0d taken on edge %0d, wanted %0d", cycle, x, d_accept_edge[x], taken))
      if (offset >= 2)
        expect_read_at(STATUS, read_edge, 32'h11, "STATUS after a command taken into an idle unit");
      set_enable(1'b1);
      wait_idle(20000);
      set_enable(1'b0);
      tick(2 * SETTLE);
    end
    set_enable(1'b1);
  endtask

  // The second of two descriptors starts while the first still has beats in
  // the tile buffer, and the output is then held, so both are in flight with
  // the queue empty and STATUS must still read busy. A pass 2 queued behind
  // them must wait for the output of both.
  task automatic in_flight();
    int          g;
    int          x [3];
    logic [15:0] salt;
    g = random_g();
    salt = 16'(random_below(65536));
    fill(salt, region(2), ROWS);
    x[0] = submit(make_desc(random_g(), 1, 0, region(0), region(1)));
    x[1] = submit(make_desc(g, 1, 0, region(2), region(3)));
    wait_started(x[1], 20000);
    pad_dout_mode = 1;
    tick(100);
    if (d_out[x[0]] == d_total[x[0]] || d_count != started)
      `FAIL(("ERROR cycle %0d: set-up: descriptor %0d finished or the queue not empty", cycle, x[0]))
    expect_reg(STATUS, 32'h1);
    expect_reg(PROGRESS, 32'(d_out[x[0]]));
    x[2] = submit(make_desc(g, 1, 1, region(3), region(4)));
    tick(100);
    expect_reg(STATUS, 32'h11);
    pad_dout_mode = 4;
    wait_done(x[0], 20000);
    expect_reg(STATUS, 32'h11);
    pad_dout_mode = 0;
    wait_idle(20000);
    check_automorphism(g, 1, region(2), region(4), salt);
  endtask

  // The descriptor after current is due to start on edge k, that of the last
  // request of current, and the enable is cleared on edge k - lead. A stall
  // of one request moves k to the parity of the clk_cfg edges.
  task automatic enable_lead(inout int current, input int lead);
    int next;
    int k;
    int e;
    next = submit(make_desc(random_g(), 1, 0, region(2 * lead - 4), region(2 * lead - 3)));
    wait_requests(current, ROWS - 64, 9000);
    tick_cfg();
    k = cycle + ROWS - d_req[current];
    if ((k - lead - cycle) % 2 != 0) begin
      pad_req_percent = 0;
      tick();
      pad_req_percent = 100;
      k = k + 1;
    end
    e = k - lead;
    at_edge(e - 4, 0.05);
    post_write(CTRL, 32'h0);
    wait_responses(b_resp_q.size() + 1, 0);
    wait_done(current, 9000);
    tick(40);
    if (write_edge != e || d_last_req_edge[current] != k)
      `FAIL(("ERROR cycle %0d: set-up: enable cleared on edge %0d and last request on %0d, wanted %0d and %0d", cycle,
          write_edge, d_last_req_edge[current], e, k))
    if (started > next) begin
      $display("enable cleared %0d edges before a start: descriptor %0d started on edge %0d", lead, next, d_start_edge[next] - 1);
      if (lead >= ENABLE_REACH)
        `FAIL(("ERROR cycle %0d: descriptor %0d started on edge %0d, %0d after the enable was cleared", cycle,
            next, d_start_edge[next] - 1, d_start_edge[next] - 1 - e))
    end else begin
      $display("enable cleared %0d edges before a start: descriptor %0d stayed queued", lead, next);
      set_enable(1'b1);
      wait_started(next, 40);
      $display("descriptor %0d started on edge %0d after the enable write", next, d_start_edge[next] - 1 - write_edge);
    end
    current = next;
  endtask

  // TEST: REGISTER FILE
  task automatic test_axi();
    logic [31:0] data;
    int          writes;
    int          reads;
    int          x;
    bring_up();

    // every word address
    for (int a = 0; a < 256; a += 4)
      axi_read(8'(a + random_below(4)), data);

    // writes above DONE: PROGRESS at 10 answers OKAY, the others SLVERR
    for (int a = 16; a < 256; a += 20)
      axi_write(8'(a), 32'hFFFF_FFFF, 4'hF);
    expect_reg(CTRL, 32'h0);
    expect_reg(ERROR, 32'h0);
    expect_reg(PROGRESS, 32'h0);
    for (int a = 16; a < 24; a++) begin
      writes = b_resp_q.size() + 1;
      axi_write(8'(a), 32'hFFFF_FFFF, 4'hF);
      if (b_resp_q.size() < writes || b_resp_q[writes - 1] !== (a < 20 ? OKAY : SLVERR))
        `FAIL(("ERROR cycle %0d: write of %02h answered %0d, expected %0d", cycle, a,
            b_resp_q.size() < writes ? -1 : b_resp_q[writes - 1], a < 20 ? OKAY : SLVERR))
    end
    for (int a = 16; a < 20; a++)
      expect_reg(8'(a), 32'h0);

    // byte strobes and ignored address bits
    axi_write(CTRL, 32'h1, 4'hE);
    expect_reg(CTRL, 32'h0);
    axi_write(CTRL, 32'hFFFF_FFFF, 4'h1);
    expect_reg(CTRL, 32'h1);
    axi_write(8'h03, 32'h0, 4'h1);
    expect_reg(8'h02, 32'h0);
    axi_write(8'h01, 32'h1, 4'hF);
    expect_reg(CTRL, 32'h1);

    // read-only registers
    axi_write(STATUS, 32'hFFFF_FFFF, 4'hF);
    axi_write(DONE, 32'hFFFF_FFFF, 4'hF);
    expect_reg(STATUS, 32'h0);
    expect_reg(DONE, 32'h0);

    // address and data order
    for (int k = 0; k < 12; k++) begin
      int lead;
      lead = random_below(7) - 3;
      b_hold = random_below(4);
      r_hold = random_below(4);
      axi_write(CTRL, 32'(k & 1), 4'h1, lead > 0 ? lead : 0, lead < 0 ? -lead : 0);
      expect_reg(CTRL, 32'(k & 1));
    end
    b_hold = 0;
    r_hold = 0;

    // read and write on one edge
    axi_write(CTRL, 32'h0);
    writes = b_resp_q.size() + 1;
    reads = r_data_q.size() + 1;
    post_write(CTRL, 32'h1);
    post_read(CTRL);
    wait_responses(writes, reads);
    if (last_ar_edge != write_edge)
      `FAIL(("ERROR cycle %0d: read and write of CTRL did not meet on one edge", cycle))
    if (r_data_q[reads - 1] !== 32'h0)
      `FAIL(("ERROR cycle %0d: read on the edge of a write returned %08h, expected the old value", cycle, r_data_q[reads - 1]))
    expect_reg(CTRL, 32'h1);
    axi_write(CTRL, 32'h0);

    void'(submit(make_desc(12, 1, 0, 0, 0)));
    tick(4 * SETTLE);
    writes = b_resp_q.size() + 1;
    reads = r_data_q.size() + 1;
    post_write(ERROR, 32'h1);
    post_read(ERROR);
    wait_responses(writes, reads);
    if (last_ar_edge != write_edge)
      `FAIL(("ERROR cycle %0d: read and write of ERROR did not meet on one edge", cycle))
    if (r_data_q[reads - 1] !== 32'h1)
      `FAIL(("ERROR cycle %0d: ERROR read on the edge of its clear returned %08h, expected 1", cycle, r_data_q[reads - 1]))
    expect_reg(ERROR, 32'h0);

    // one access outstanding each way
    r_hold = 6;
    reads = r_data_q.size() + 2;
    post_read(STATUS);
    post_read(CTRL);
    wait_responses(0, reads);
    r_hold = 0;
    b_hold = 6;
    writes = b_resp_q.size() + 2;
    post_write(CTRL, 32'h1);
    post_write(8'h40, 32'h1);
    wait_responses(writes, 0);
    b_hold = 0;
    if (b_resp_q[writes - 2] !== OKAY || b_resp_q[writes - 1] !== SLVERR)
      `FAIL(("ERROR cycle %0d: write responses out of order", cycle))

    // STATUS and DONE around one descriptor, whose output is held for a
    // while at a count with bits set in both bytes: PROGRESS must read it at
    // each of its byte addresses, must not show at the addresses that differ
    // from 10 in one bit, and must keep it through writes of any data
    fill(16'h4444, region(0), ROWS);
    x = submit(make_desc(3, 1, 0, region(0), region(1)));
    tick(200);
    expect_reg(STATUS, 32'h1);
    hold_output(x, 16'h0A5C, 9000);
    for (int a = 0; a < 4; a++)
      expect_reg(8'(PROGRESS + a), 32'h0A5C);
    for (int bit_number = 2; bit_number < 8; bit_number++)
      axi_read(PROGRESS ^ 8'(1 << bit_number), data);
    for (int k = 0; k < 4; k++) begin
      writes = b_resp_q.size() + 1;
      axi_write(8'(PROGRESS + k), k % 2 == 0 ? 32'h0 : 32'hFFFF_FFFF, 4'hF >> k);
      if (b_resp_q.size() < writes || b_resp_q[writes - 1] !== OKAY)
        `FAIL(("ERROR cycle %0d: write of PROGRESS not answered OKAY", cycle))
      expect_reg(PROGRESS, 32'h0A5C);
    end
    pad_dout_mode = 0;
    wait_idle(9000);
    tick(2 * SETTLE);
    expect_reg(STATUS, 32'h0);
    expect_reg(DONE, 32'd1);
    axi_write(DONE, 32'h0, 4'hF);
    expect_reg(DONE, 32'd1);

    // every address with every register set
    axi_write(CTRL, 32'h1);
    void'(submit(make_desc(2, 0, 0, 0, 0) | (64'd1 << 23)));
    void'(submit(make_desc(5, 1, 0, region(2), region(3))));
    void'(submit(make_desc(7, 1, 0, region(4), region(5))));
    tick(4 * SETTLE);
    expect_reg(STATUS, 32'h11);
    for (int a = 0; a < 256; a++)
      axi_read(8'(a), data);
    expect_reg(ERROR, 32'h7);
    wait_idle(20000);
    done_decode();
    done_wide();
  endtask

  // The command source must be empty, so that the dropped descriptors reach
  // the unit at once.
  task automatic set_errors(input int flags);
    clear_errors();
    if (flags[0])
      void'(submit(make_desc(4, 1, 0, 0, 0)));
    if (flags[1])
      void'(submit(make_desc(5, 0, 0, 0, 0)));
    if (flags[2])
      void'(submit(make_desc(5, 1, 0, 0, 0) | (64'd1 << 21)));
    tick(4 * SETTLE);
  endtask

  // DONE steps through counts 4 to 11, and ERROR is set to a pattern unlike
  // the count's low bits, so a read that the decode sends to a neighbour or
  // merges with one gives a wrong word. Each count is read at all four byte
  // addresses of DONE, beside reads of ERROR, STATUS, CTRL and PROGRESS and of
  // unmapped words that share DONE's low address bits.
  task automatic done_decode();
    logic [7:0] around [8];
    around = '{8'h1C, 8'h2C, 8'h4C, 8'h8C, 8'hCC, 8'hFC, 8'h10, 8'h3F};
    for (int count = 4; count <= 11; count++) begin
      int x;
      int flags;
      logic [31:0] data;
      x = submit(make_desc(random_g(), 1, 0, region(count), region(count + 3)));
      wait_done(x, 9000);
      flags = ~count & 7;
      set_errors(flags);
      for (int a = 0; a < 16; a++)
        axi_read(8'(a), data);
      for (int k = 0; k < 8; k++)
        axi_read(around[k], data);
      expect_reg(DONE, 32'(count));
      expect_reg(8'h0E, 32'(count));
      expect_reg(ERROR, 32'(flags));
    end
  endtask

  // Every byte address from 00 to 13 is read, each answer checked by the
  // register model, and ERROR and DONE are compared with the flags and the
  // count that the test expects.
  task automatic read_words(input int count, input int flags);
    logic [31:0] data;
    for (int a = 0; a < 20; a++)
      axi_read(8'(a), data);
    for (int a = 0; a < 4; a++) begin
      expect_reg(ERROR + 8'(a), 32'(flags));
      expect_reg(DONE + 8'(a), 32'(count));
    end
  endtask

  // DONE is carried past 128 by one-limb pass-1 descriptors with g = 1 that
  // run back to back, the cheapest that complete. All words are read at 128
  // with ERROR clear and set, at 129 while the next descriptor runs, and at
  // DONE_FINAL, whose set bits lie on both sides of bit 7.
  localparam int DONE_FINAL = 8'h8B;

  task automatic done_wide();
    int first;
    int x;

    // up to 128
    clear_errors();
    first = planned;
    while (planned < 128)
      void'(submit(make_desc(1, 1, 0, region(0), region(1))));
    wait_idle(9000 * (planned - first));
    tick(2 * SETTLE);
    read_words(128, 0);
    set_errors(7);
    read_words(128, 7);

    // past 128, one flag cleared during the run
    first = planned;
    x = submit(make_desc(1, 1, 0, region(0), region(1)));
    while (planned < DONE_FINAL)
      void'(submit(make_desc(1, 1, 0, region(0), region(1))));
    wait_done(x, 9000 * (planned - first));
    tick(2 * SETTLE);
    axi_write(ERROR, 32'h2);
    tick(2 * SETTLE);
    if (out_ptr != x + 1 || d_out[out_ptr] == 0)
      `FAIL(("ERROR cycle %0d: set-up: %0d descriptors out and the next idle before the read at 129", cycle, out_ptr))
    read_words(129, 5);
    wait_idle(9000 * (planned - first));
    tick(2 * SETTLE);
    read_words(DONE_FINAL, 5);
    clear_errors();
    read_words(DONE_FINAL, 0);
    $display("DONE read at 128, 129 and %0d across the words from 00 to 13", DONE_FINAL);
  endtask

  // TEST: CORE RESET
  task automatic core_reset_now(input int edges);
    rst_core_n = 1'b0;
    #(edges * period_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_now(input int edges);
    rst_cfg_n = 1'b0;
    #(edges * period_ns);
    rst_cfg_n = 1'b1;
  endtask

  task automatic test_reset_core();
    int          x [4];
    int          e;
    logic [31:0] counted;
    bring_up();
    set_enable(1'b1);

    // values for the reset to keep
    void'(submit(make_desc(2, 1, 0, 0, 0)));
    fill(16'h5151, region(0), ROWS);
    void'(submit(make_desc(random_g(), 1, 0, region(0), region(1))));
    wait_idle(9000);

    // alone at input beat 3004
    fill(16'h5252, region(2), ROWS);
    x[0] = submit(make_desc(random_g(), 1, 0, region(2), region(3)));
    x[1] = submit(make_desc(random_g(), 1, 1, region(3), region(4)));
    wait_inputs(x[0], 3004, 9000);
    fork
      pulse_core_reset(40, random_offset_ps());
      begin
        tick(10);
        expect_reg(STATUS, 32'h2);
      end
    join
    tick(4);
    expect_reg(CTRL, 32'h1);
    expect_reg(ERROR, 32'h1);
    expect_reg(DONE, 32'd1);
    expect_reg(STATUS, 32'h0);

    // every core transfer pending
    x[2] = submit(make_desc(random_g(), 1, 0, region(5), region(6)));
    wait_inputs(x[2], 2000, 9000);
    e = cycle + 3;
    x[3] = submit(make_desc(random_g(), 1, 0, region(2), region(3)), e + 1);
    at_edge(e, 0.01);
    if (!(cmd_valid && cmd_ready && din_req_valid && din_req_ready && din_valid && din_ready && dout_valid && dout_ready))
      `FAIL(("ERROR cycle %0d: set-up: not every core transfer pending at the reset", cycle))
    core_reset_now(6);

    // held command after the reset
    wait_started(x[3], 40);
    if (d_accept_edge[x[3]] != core_leave_edge + 1)
      `FAIL(("ERROR cycle %0d: held command accepted on edge %0d, the first edge out of reset is %0d", cycle,
          d_accept_edge[x[3]], core_leave_edge + 1))

    // minimum length from random starts, with a read of PROGRESS close to
    // the assertion
    for (int k = 0; k < 3; k++) begin
      tick(20 + random_below(2500));
      if (random_below(2) == 1)
        post_read(DONE);
      post_read(PROGRESS, k % 2);
      pulse_core_reset(4, random_offset_ps());
      tick(3);
      x[3] = submit(make_desc(random_g(), 1 + random_below(2), 0, region(random_below(8)), region(random_below(8))));
    end
    tick(2000);

    // PROGRESS read d edges after edge k, the first after the assertion,
    // which falls just after edge k - 1 or just before k. On k it may return
    // any bits of the count P after k - 1 and zeros, on k + 1 also those of
    // P + 1, and from k + 2 it must read 0.
    for (int j = 0; j < 8; j++) begin
      int          d;
      int          k_edge;
      int          count;
      logic [31:0] allowed;
      logic [31:0] data;
      wait_idle(20000);
      x[3] = submit(make_desc(random_g(), 1, 0, region(0), region(2)));
      wait_outputs(x[3], 1500 + 700 * j, 20000);
      tick_cfg();
      d = j % 4;
      k_edge = cycle + 6 + d % 2;
      post_read_at(PROGRESS, k_edge + d);
      at_edge(k_edge - 1, j < 4 ? 0.01 : period_ns - 0.01);
      count = d_out[x[3]];
      core_reset_now(4);
      wait_reads();
      allowed = d == 0 ? 32'(count) : d == 1 ? 32'(count) | 32'(count + 1) : 32'd0;
      if (!logged_read(PROGRESS, k_edge + d, data))
        `FAIL(("ERROR cycle %0d: set-up: no read of PROGRESS on edge %0d", cycle, k_edge + d))
      else if ((data & ~allowed) != 0)
        `FAIL(("ERROR cycle %0d: PROGRESS read %08h %0d edges after the first edge after rst_core_n fell, count %0d before", cycle,
            data, d, count))
      else
        $display("PROGRESS read %08h on edge k + %0d of a core reset, count %0d after edge k - 1", data, d, count);
      tick(3);
      expect_reg(PROGRESS, 32'h0);
    end

    // minimum length at descriptor edges
    for (int trigger = 0; trigger < 5; trigger++) begin
      int first;
      int next;
      wait_idle(20000);
      first = submit(make_desc(random_g(), 1, 0, region(0), region(2)));
      next = submit(make_desc(random_g(), 1, trigger == 3 ? 1 : 0, region(2 * (trigger % 2) + 1), region(5)));
      case (trigger)
        0: wait_inputs(first, 1 + random_below(8), 200);
        1: wait_requests(first, ROWS - random_below(4), 9000);
        2: wait_inputs(first, ROWS - random_below(4), 9000);
        3: while (d_out[first] < ROWS - random_below(20))
             tick();
        default: wait_started(next, 9000);
      endcase
      pulse_core_reset(4, random_offset_ps());
      tick(3);
    end
    x[3] = submit(make_desc(random_g(), 1, 0, region(6), region(7)));
    tick(2000);

    // minimum length on each edge after a start, then a fresh descriptor,
    // at once or after a pause, whose first 64 output beats are checked
    for (int step = 0; step < 128; step++) begin
      int first;
      int next;
      wait_idle(20000);
      first = submit(make_desc(random_g(), 1, step % 2, region(0), region(2)));
      wait_started(first, 40);
      tick(step / 8);
      pulse_core_reset(4, random_offset_ps());
      tick((step / 4) % 2 == 0 ? 3 : 24);
      next = submit(make_desc(random_g(), 1, (step / 2) % 2, region(4), region(6)));
      while (d_count <= next || d_out[next] < 64)
        tick();
      pulse_core_reset(4, random_offset_ps());
      tick(3);
    end

    // minimum length while the first rows of a start are still on their way
    for (int step = 0; step < 32; step++) begin
      int first;
      int next;
      wait_idle(20000);
      pad_latency = 40;
      first = submit(make_desc(random_g(), 1, step % 2, region(0), region(2)));
      wait_started(first, 40);
      tick((step / 4) % 4 == 3 ? 20 : 3 * ((step / 4) % 4));
      pulse_core_reset(4, random_offset_ps());
      pad_latency = 2;
      tick(step < 16 ? 3 : 24);
      next = submit(make_desc(random_g(), 1, (step / 2) % 2, region(4), region(6)));
      while (d_count <= next || d_out[next] < 64)
        tick();
      pulse_core_reset(4, random_offset_ps());
      tick(3);
    end

    // minimum length inside a tile, then a full buffer
    for (int phase = 1; phase < 8; phase++) begin
      int first;
      int next;
      wait_idle(20000);
      first = submit(make_desc(random_g(), 1, phase % 2, region(0), region(2)));
      wait_inputs(first, 8 * (phase + random_below(40)) + phase, 9000);
      core_reset_now(4);
      tick(3);
      pad_dout_mode = 1;
      next = submit(make_desc(random_g(), 1, (phase / 2) % 2, region(4), region(6)));
      wait_started(next, 40);
      tick(300);
      if (req_total - out_total < BUFFER_ROWS)
        `FAIL(("ERROR cycle %0d: %0d rows requested with dout_ready low after a reset inside a tile", cycle, req_total - out_total))
      pad_dout_mode = 0;
      while (d_out[next] < 512)
        tick();
      pulse_core_reset(4, random_offset_ps());
      tick(3);
    end

    // full tile buffer, then idle
    pad_dout_mode = 1;
    x[3] = submit(make_desc(random_g(), 1, 0, region(0), region(1)));
    tick(400);
    pulse_core_reset(4, random_offset_ps());
    pad_dout_mode = 0;
    tick(3);
    x[3] = submit(make_desc(random_g(), 1, 0, region(2), region(3)));
    wait_idle(9000);
    pulse_core_reset(4, random_offset_ps());
    x[3] = submit(make_desc(random_g(), 1, 0, region(4), region(5)));
    tick(1000);

    // error just before the reset
    for (int phase = 0; phase < 2; phase++)
      for (int delay = 0; delay < 2; delay++) begin
        clear_errors();
        tick_cfg();
        e = cycle + 2 + phase;
        void'(submit(make_desc(2, 1, 0, 0, 0), e));
        at_edge(e + delay, 0.02);
        core_reset_now(4);
        tick(2 * SETTLE);
        if (last_error_edge != e)
          `FAIL(("ERROR cycle %0d: set-up: error on edge %0d, wanted %0d", cycle, last_error_edge, e))
        expect_reg(ERROR, 32'h1);
      end

    // enable written into a reset
    for (int phase = 0; phase < 2; phase++) begin
      set_enable(1'b0);
      tick(4);
      tick_cfg();
      e = cycle + 4;
      post_write(CTRL, 32'h1);
      at_edge(e + phase, 0.02);
      core_reset_now(4);
      tick(4);
      if (write_edge != e)
        `FAIL(("ERROR cycle %0d: set-up: enable written on edge %0d, wanted %0d", cycle, write_edge, e))
      x[3] = submit(make_desc(random_g(), 1, 0, region(4), region(5)));
      wait_started(x[3], 40);
    end

    // completion just before the reset: the last beat leaves on edge e, on a
    // clk_cfg edge for k = 0 and 1, and rst_core_n falls after e or after
    // e + 1. Only the fall after e with the next clk_cfg edge at e + 2 keeps
    // the descriptor out of DONE. PROGRESS reads 0 on that clk_cfg edge.
    for (int k = 0; k < 4; k++) begin
      bit          on_cfg;
      int          delay;
      int          first;
      logic [31:0] data;
      on_cfg = k < 2;
      delay = k % 2;
      if (k > 0)
        x[3] = submit(make_desc(random_g(), 1, 0, region(6), region(7)));
      hold_output(x[3], ROWS - 1, 20000);
      tick(24);
      axi_read(DONE, counted);
      tick_cfg();
      e = cycle + 10 + (on_cfg ? 0 : 1);
      first = first_cfg_after(e);
      post_read_at(PROGRESS, first);
      release_output(e);
      at_edge(e + delay, 0.02);
      core_reset_now(4);
      wait_reads();
      if (d_last_out_edge[x[3]] != e)
        `FAIL(("ERROR cycle %0d: set-up: last beat of descriptor %0d left on edge %0d, wanted %0d", cycle, x[3], d_last_out_edge[x[3]], e))
      if (!logged_read(PROGRESS, first, data))
        `FAIL(("ERROR cycle %0d: set-up: no read of PROGRESS on edge %0d", cycle, first))
      else if (data !== 32'h0)
        `FAIL(("ERROR cycle %0d: PROGRESS read %08h on the first clk_cfg edge after a last beat and a core reset", cycle, data))
      tick(2 * SETTLE);
      expect_reg(DONE, on_cfg && delay == 0 ? counted : counted + 1);
      expect_reg(PROGRESS, 32'h0);
    end
    tick(2 * SETTLE);
    expect_reg(STATUS, 32'h0);
  endtask

  // TEST: CFG RESET
  task automatic test_reset_cfg();
    int          x [4];
    int          e;
    int          g;
    int          reads;
    int          writes;
    logic [15:0] salt;
    bring_up();
    set_enable(1'b1);

    // alone in mid-traffic
    salt = 16'(random_below(65536));
    fill(salt, region(0), ROWS);
    fill(16'h6363, region(3), ROWS);
    g = random_g();
    x[0] = submit(make_desc(g, 1, 0, region(0), region(1)));
    x[1] = submit(make_desc(g, 1, 1, region(1), region(2)));
    x[2] = submit(make_desc(random_g(), 1, 0, region(3), region(4)));
    wait_inputs(x[0], 4000, 9000);
    fork
      pulse_cfg_reset(24, random_offset_ps());
      begin
        tick(10);
        void'(submit(make_desc(2, 1, 0, 0, 0)));
      end
    join
    tick(4);
    expect_reg(CTRL, 32'h0);
    expect_reg(ERROR, 32'h0);
    expect_reg(DONE, 32'd0);
    wait_done(x[0], 9000);
    tick(300);
    if (started > x[1])
      `FAIL(("ERROR cycle %0d: queued descriptor started after rst_cfg_n cleared the enable", cycle))
    expect_reg(DONE, 32'd1);
    expect_reg(STATUS, 32'h21);
    set_enable(1'b1);
    wait_idle(20000);
    check_automorphism(g, 1, region(0), region(2), salt);
    tick(2 * SETTLE);
    expect_reg(DONE, 32'd3);

    // completion inside the reset
    x[3] = submit(make_desc(random_g(), 1, 0, region(3), region(5)));
    wait_started(x[3], 40);
    while (d_out[x[3]] < ROWS - 6)
      tick();
    pulse_cfg_reset(24, random_offset_ps());
    tick(4);
    wait_idle(200);
    expect_reg(DONE, 32'd0);

    // each channel pending, then an access
    for (int kind = 0; kind < 6; kind++) begin
      int mark;
      tick(4);
      mark = cycle;
      case (kind)
        0: begin
          tick_cfg();
          post_write(CTRL, 32'h1);
          at_edge(cycle + 2, 0.06);
          if (!(axil_awvalid && axil_awready && axil_wvalid && axil_wready))
            `FAIL(("ERROR cycle %0d: set-up: write address and data not pending", cycle))
        end
        1: begin
          tick_cfg();
          post_read(STATUS);
          at_edge(cycle + 2, 0.06);
          if (!(axil_arvalid && axil_arready))
            `FAIL(("ERROR cycle %0d: set-up: read address not pending", cycle))
        end
        2: begin
          b_hold = -1;
          post_write(CTRL, 32'h1);
          while (!axil_bvalid)
            tick();
          b_release = 1'b1;
          @(posedge clk_cfg);
          #0.06;
          if (!(axil_bvalid && axil_bready))
            `FAIL(("ERROR cycle %0d: set-up: write response not pending", cycle))
        end
        4: begin
          post_write(CTRL, 32'h0, 4'h1, 8, 0);
          while (last_w_edge <= mark)
            tick();
          tick(2);
          if (!(w_got && !aw_got))
            `FAIL(("ERROR cycle %0d: set-up: write data not held alone", cycle))
        end
        5: begin
          post_write(CTRL, 32'h0, 4'h1, 0, 8);
          while (last_aw_edge <= mark)
            tick();
          tick(2);
          if (!(aw_got && !w_got))
            `FAIL(("ERROR cycle %0d: set-up: write address not held alone", cycle))
        end
        default: begin
          r_hold = -1;
          post_read(DONE);
          while (!axil_rvalid)
            tick();
          r_release = 1'b1;
          @(posedge clk_cfg);
          #0.06;
          if (!(axil_rvalid && axil_rready))
            `FAIL(("ERROR cycle %0d: set-up: read response not pending", cycle))
        end
      endcase
      cfg_reset_now(12);
      b_hold = 0;
      r_hold = 0;
      b_release = 1'b0;
      r_release = 1'b0;
      reads = r_data_q.size() + 1;
      writes = b_resp_q.size() + 1;
      post_read(STATUS);
      post_write(CTRL, 32'h1);
      wait_responses(writes, reads);
      if (last_ar_edge != cfg_leave_edge + 2 || write_edge != cfg_leave_edge + 2)
        `FAIL(("ERROR cycle %0d: accesses after the reset taken on edges %0d and %0d, the first edge out of reset is %0d", cycle,
            last_ar_edge, write_edge, cfg_leave_edge + 2))
      expect_reg(CTRL, 32'h1);
    end

    // an error soon after the reset is kept
    void'(submit(make_desc(2, 1, 0, 0, 0)));
    tick(2 * SETTLE);
    expect_reg(ERROR, 32'h1);
    clear_errors();

    // minimum length from random starts
    x[3] = submit(make_desc(random_g(), 1, 0, region(6), region(7)));
    for (int k = 0; k < 5; k++) begin
      tick(20 + random_below(1500));
      post_read(DONE);
      post_write(CTRL, 32'h1, 4'h1, random_below(3), random_below(3));
      pulse_cfg_reset(8, random_offset_ps());
      tick(2);
      set_enable(1'b1);
    end
    wait_idle(9000);

    // error just before the reset
    for (int phase = 0; phase < 2; phase++)
      for (int delay = 0; delay < 2; delay++) begin
        tick_cfg();
        e = cycle + 2 + phase;
        void'(submit(make_desc(2, 1, 0, 0, 0), e));
        at_edge(e + delay, 0.02);
        cfg_reset_now(8);
        tick(2 * SETTLE);
        if (last_error_edge != e)
          `FAIL(("ERROR cycle %0d: set-up: error on edge %0d, wanted %0d", cycle, last_error_edge, e))
        expect_reg(ERROR, 32'h0);
      end

    // enable written into a reset, then a completion
    for (int k = 0; k < 2; k++) begin
      x[3] = submit(make_desc(random_g(), 1, 0, region(0), region(1 + k)));
      tick(20);
      tick_cfg();
      e = cycle + 4;
      post_write(CTRL, 32'h1);
      at_edge(e + k, 0.02);
      cfg_reset_now(8);
      tick(4);
      if (write_edge != e)
        `FAIL(("ERROR cycle %0d: set-up: enable written on edge %0d, wanted %0d", cycle, write_edge, e))
      expect_reg(CTRL, 32'h0);
      if (started > x[3]) begin
        $display("descriptor %0d started as rst_cfg_n was asserted", x[3]);
      end else begin
        tick(100);
        if (started > x[3])
          `FAIL(("ERROR cycle %0d: descriptor started with the enable low", cycle))
        set_enable(1'b1);
      end
      wait_done(x[3], 9000);
      if (k == 1)
        at_edge(cycle + 1, 0.02);
      cfg_reset_now(8);
      tick(2 * SETTLE);
      expect_reg(DONE, 32'd0);
    end

    // rst_cfg_n leaves PROGRESS: with the output held at a count, the first
    // read after the reset returns it. Then a cfg reset in traffic, with
    // PROGRESS read all through.
    set_enable(1'b1);
    x[3] = submit(make_desc(random_g(), 1, 0, region(2), region(3)));
    hold_output(x[3], 16'h1357, 20000);
    expect_reg(PROGRESS, 32'h1357);
    pulse_cfg_reset(8, random_offset_ps());
    reads = r_data_q.size() + 1;
    post_read(PROGRESS);
    wait_responses(0, reads);
    if (last_ar_edge != cfg_leave_edge + 2)
      `FAIL(("ERROR cycle %0d: read after the reset taken on edge %0d, the first edge out of reset is %0d", cycle,
          last_ar_edge, cfg_leave_edge + 2))
    if (r_data_q[reads - 1] !== 32'h1357)
      `FAIL(("ERROR cycle %0d: PROGRESS read %08h after rst_cfg_n, expected 00001357", cycle, r_data_q[reads - 1]))
    pad_dout_mode = 0;
    x[3] = submit(make_desc(random_g(), 1, 0, region(4), region(5)));
    set_enable(1'b1);
    polling = 1'b1;
    fork
      begin
        wait_outputs(x[3], 3000, 20000);
        pulse_cfg_reset(8, random_offset_ps());
        tick(4);
        wait_idle(20000);
        polling = 1'b0;
      end
      poll(PROGRESS);
    join
    expect_reg(PROGRESS, 32'h0);
    expect_reg(DONE, 32'd1);
  endtask

  // SCAN MODE RESETS
  // No descriptor may start while scan_mode is 1, because the SRAM enables are
  // held off, so the enable stays low and commands only queue.
  task automatic scan_resets(output int held);
    int          x [2];
    int          reads;
    int          writes;
    int          accept_edge;
    int          assert_edge;
    logic [31:0] data;
    wait_idle(20000);
    set_enable(1'b0);
    tick(SETTLE);
    scan_mode = 1'b1;
    tick(8);
    expect_reg(CTRL, 32'h0);

    // core reset alone
    @(posedge clk_core);
    #(random_offset_ps() / 1000.0);
    rst_core_n = 1'b0;
    x[0] = submit(make_desc(random_g(), 1, 0, region(0), region(1)));
    tick(SETTLE);
    expect_reg(CTRL, 32'h0);
    axi_read(STATUS, data);
    if (rst_core_n || data !== 32'h2)
      `FAIL(("ERROR cycle %0d: STATUS read %08h in a core reset in scan mode, expected 00000002", cycle, data))
    @(posedge clk_core);
    #(random_offset_ps() / 1000.0);
    rst_core_n = 1'b1;
    tick(2);
    if (d_count <= x[0] || d_accept_edge[x[0]] != core_leave_edge + 1)
      `FAIL(("ERROR cycle %0d: held command not accepted on the first edge after a release in scan mode, released after edge %0d", cycle,
          core_leave_edge))

    // cfg reset alone, a read response waiting
    r_hold = -1;
    post_read(DONE);
    while (!axil_rvalid)
      tick();
    tick(2);
    @(posedge clk_core);
    #(random_offset_ps() / 1000.0);
    rst_cfg_n = 1'b0;
    assert_edge = cycle;
    x[1] = submit(make_desc(random_g(), 1, 0, region(2), region(3)));
    tick(12);
    accept_edge = d_count > x[1] ? d_accept_edge[x[1]] : -1;
    if (accept_edge <= assert_edge)
      `FAIL(("ERROR cycle %0d: command not accepted in a cfg reset in scan mode", cycle))
    r_hold = 0;
    @(posedge clk_core);
    #(random_offset_ps() / 1000.0);
    rst_cfg_n = 1'b1;
    reads = r_data_q.size() + 1;
    writes = b_resp_q.size() + 1;
    post_read(CTRL);
    post_write(CTRL, 32'h0);
    wait_responses(writes, reads);
    if (last_ar_edge != cfg_scan_edge + 2 || write_edge != cfg_scan_edge + 2)
      `FAIL(("ERROR cycle %0d: accesses after a release in scan mode taken on edges %0d and %0d, expected %0d", cycle,
          last_ar_edge, write_edge, cfg_scan_edge + 2))
    expect_reg(STATUS, 32'h21);

    // both resets, scan mode left under them
    @(posedge clk_core);
    #(random_offset_ps() / 1000.0);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(4 * period_ns);
    scan_mode = 1'b0;
    held = submit(make_desc(random_g(), 1, 0, region(3), region(4)));
    #(8 * period_ns);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    reads = r_data_q.size() + 1;
    post_read(CTRL);
    wait_responses(0, reads);
    if (d_count <= held || d_accept_edge[held] != core_leave_edge + 1)
      `FAIL(("ERROR cycle %0d: held command not accepted on the first edge after the core reset", cycle))
    if (last_ar_edge != cfg_leave_edge + 2)
      `FAIL(("ERROR cycle %0d: read after the reset taken on edge %0d, the first edge out of reset is %0d", cycle,
          last_ar_edge, cfg_leave_edge + 2))
  endtask

  // SCAN MODE IN TRAFFIC
  // With both resets high, scan_mode only holds the SRAM enables off, so the
  // control runs on and the tiles that pass through the buffer meanwhile lose
  // their rows. Pass 2 reads what pass 1 wrote, and its beats must follow the
  // model from those rows, as must every beat clear of the window.
  task automatic scan_traffic();
    int          g;
    int          first;
    int          second;
    logic [15:0] salt;
    wait_idle(20000);
    g = random_g();
    salt = 16'(random_below(65536));
    fill(salt, region(5), ROWS);
    first = submit(make_desc(g, 1, 0, region(5), region(6)));
    second = submit(make_desc(g, 1, 1, region(6), region(7)));
    wait_inputs(first, 1000 + random_below(6000), 9000);
    scan_rise_edge = cycle;
    scan_fall_edge = cycle + SCAN_WINDOW;
    scan_mode = 1'b1;
    tick(SCAN_WINDOW);
    scan_mode = 1'b0;
    wait_done(second, 20000);
    $display("scan_mode from edge %0d to %0d: %0d output beats inside, %0d across its edges", scan_rise_edge + 1,
        scan_fall_edge, scan_inside, scan_across);
    if (scan_inside < 24)
      `FAIL(("ERROR cycle %0d: set-up: %0d output beats inside the scan window, expected 24 or more", cycle, scan_inside))
    if (d_first_in_edge[second] <= scan_fall_edge)
      `FAIL(("ERROR cycle %0d: set-up: pass 2 began before the scan window closed", cycle))
    run_pair(random_g(), 1, region(0), region(1), region(2), 40000);
  endtask

  // TEST: BOTH RESETS
  task automatic test_reset_both();
    int x [3];
    int e;
    int reads;
    bring_up();
    set_enable(1'b1);

    // together in mid-traffic
    void'(submit(make_desc(2, 1, 0, 0, 0)));
    x[0] = submit(make_desc(random_g(), 1, 0, region(0), region(1)));
    x[1] = submit(make_desc(random_g(), 1, 0, region(2), region(3)));
    wait_inputs(x[0], 2500, 9000);
    e = cycle + 3;
    x[2] = submit(make_desc(random_g(), 1, 0, region(4), region(5)), e + 1);
    at_edge(e, 0.01);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(16 * period_ns);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    tick(4);
    if (d_count <= x[2] || d_accept_edge[x[2]] != core_leave_edge + 1)
      `FAIL(("ERROR cycle %0d: held command not accepted on the first edge after the core reset", cycle))
    expect_reg(CTRL, 32'h0);
    expect_reg(ERROR, 32'h0);
    expect_reg(DONE, 32'd0);
    expect_reg(STATUS, 32'h11);
    expect_reg(PROGRESS, 32'h0);
    set_enable(1'b1);
    wait_started(x[2], 40);

    // minimum lengths together from random starts
    for (int k = 0; k < 4; k++) begin
      tick(20 + random_below(2000));
      post_read(STATUS);
      @(posedge clk_core);
      #(random_offset_ps() / 1000.0);
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      #(4 * period_ns);
      rst_core_n = 1'b1;
      #(4 * period_ns);
      rst_cfg_n = 1'b1;
      reads = r_data_q.size() + 1;
      post_read(CTRL);
      wait_responses(0, reads);
      if (last_ar_edge != cfg_leave_edge + 2)
        `FAIL(("ERROR cycle %0d: read after the reset taken on edge %0d, the first edge out of reset is %0d", cycle,
            last_ar_edge, cfg_leave_edge + 2))
      set_enable(1'b1);
      x[2] = submit(make_desc(random_g(), 1, 0, region(random_below(8)), region(random_below(8))));
    end

    // a core error just before both resets, in either core cycle
    for (int phase = 0; phase < 2; phase++)
      for (int delay = 0; delay < 2; delay++) begin
        tick_cfg();
        e = cycle + 2 + phase;
        void'(submit(make_desc(2, 1, 0, 0, 0), e));
        at_edge(e + delay, 0.02);
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        #(4 * period_ns);
        rst_core_n = 1'b1;
        #(4 * period_ns);
        rst_cfg_n = 1'b1;
        tick(2 * SETTLE);
        expect_reg(ERROR, 32'h0);
      end

    scan_resets(x[2]);
    set_enable(1'b1);
    run_pair(random_g(), 1, region(6), region(7), region(0), 40000);
    if (d_out[x[2]] != d_total[x[2]])
      `FAIL(("ERROR cycle %0d: command held through the scan exit not completed", cycle))
    tick(2 * SETTLE);
    expect_reg(DONE, 32'd3);

    scan_traffic();
    tick(2 * SETTLE);
    expect_reg(DONE, 32'd7);
  endtask

  // TEST: RANDOM MIX
  // Up to two chains of pass 1 and pass 2 run at once on their own regions,
  // with dropped descriptors, stalls, enable changes, register traffic and
  // resets of either domain between them. A chain keeps its regions until its
  // pass 2 has finished or died, and is checked end to end unless a core
  // reset cut it.
  task automatic test_random();
    int          chain_first [2];
    int          chain_second [2];
    int          chain_g [2];
    int          chain_region [2][3];
    logic [15:0] chain_salt [2];
    bit          chain_live [2];
    int          checked;
    bring_up();
    set_enable(1'b1);
    chain_live = '{1'b0, 1'b0};
    checked = 0;

    while (cycle < 70000) begin
      int action;
      action = random_below(100);

      // retire finished chains
      for (int c = 0; c < 2; c++)
        if (chain_live[c] && d_count > chain_second[c]
            && (d_dead[chain_second[c]] || d_out[chain_second[c]] == d_total[chain_second[c]])) begin
          chain_live[c] = 1'b0;
          if (!d_dead[chain_first[c]] && !d_dead[chain_second[c]]) begin
            check_automorphism(chain_g[c], 1, region(chain_region[c][0]), region(chain_region[c][2]), chain_salt[c]);
            checked = checked + 1;
          end
        end

      if (action < 30) begin
        int c;
        c = chain_live[0] ? 1 : 0;
        if (!chain_live[c]) begin
          bit used [8];
          used = '{default: 1'b0};
          if (chain_live[1 - c])
            for (int r = 0; r < 3; r++)
              used[chain_region[1 - c][r]] = 1'b1;
          for (int r = 0; r < 3; r++) begin
            int pick;
            pick = random_below(8);
            while (used[pick])
              pick = (pick + 1) % 8;
            used[pick] = 1'b1;
            chain_region[c][r] = pick;
          end
          chain_g[c] = random_g();
          chain_salt[c] = 16'(random_below(65536));
          fill(chain_salt[c], region(chain_region[c][0]), ROWS);
          chain_first[c] = submit(make_desc(chain_g[c], 1, 0, region(chain_region[c][0]), region(chain_region[c][1])));
          chain_second[c] = submit(make_desc(chain_g[c], 1, 1, region(chain_region[c][1]), region(chain_region[c][2])));
          chain_live[c] = 1'b1;
        end
      end else if (action < 40) begin
        logic [63:0] bad;
        bad = make_desc(random_g(), 1 + random_below(7), random_below(2), random_below(65536), random_below(65536));
        case (random_below(4))
          0: bad[0] = 1'b0;
          1: bad[19:17] = 3'd0;
          2: bad[21 + random_below(3)] = 1'b1;
          default: bad[56 + random_below(8)] = 1'b1;
        endcase
        void'(submit(bad));
      end else if (action < 55) begin
        if (random_below(2) == 0) begin
          pad_latency = 2;
          pad_gap = 0;
          pad_req_percent = 100;
          pad_dout_mode = 0;
        end else begin
          pad_latency = 1 + random_below(4);
          pad_gap = random_below(60);
          pad_req_percent = 40 + random_below(61);
          pad_dout_mode = random_below(4);
          pad_dout_percent = 30 + random_below(71);
        end
      end else if (action < 65) begin
        logic [31:0] data;
        axi_read(8'(random_below(256)), data);
        axi_read(PROGRESS, data);
      end else if (action < 70) begin
        axi_write(ERROR, 32'(random_below(8)), 4'(random_below(16)));
      end else if (action < 75) begin
        set_enable(1'b0);
        tick(20 + random_below(500));
        set_enable(1'b1);
      end else if (action < 77) begin
        pulse_core_reset(4 + random_below(16), random_offset_ps());
        tick(3);
      end else if (action < 79) begin
        pulse_cfg_reset(8 + random_below(24), random_offset_ps());
        tick(4);
        set_enable(1'b1);
      end else begin
        tick(50 + random_below(1500));
      end
    end

    pad_latency = 2;
    pad_gap = 0;
    pad_req_percent = 100;
    pad_dout_mode = 0;
    set_enable(1'b1);
    wait_idle(40000);
    for (int c = 0; c < 2; c++)
      if (chain_live[c] && !d_dead[chain_first[c]] && !d_dead[chain_second[c]]) begin
        check_automorphism(chain_g[c], 1, region(chain_region[c][0]), region(chain_region[c][2]), chain_salt[c]);
        checked = checked + 1;
      end
    $display("%0d chains checked end to end", checked);
  endtask

  // RUN
  initial begin : main
    int run_seed;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", run_seed))
      seed = 64'(run_seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd1;
    case (test)
      "workload":    max_cycles = 40000;
      "elements":    max_cycles = 120000;
      "stalls":      max_cycles = 400000;
      "errors":      max_cycles = 60000;
      "limbs7":      max_cycles = 300000;
      "queue":       max_cycles = 170000;
      "axi":         max_cycles = 1250000;
      "reset_core":  max_cycles = 200000;
      "reset_cfg":   max_cycles = 100000;
      "reset_both":  max_cycles = 100000;
      "random":      max_cycles = 140000;
      default:       max_cycles = 1000;
    endcase
    case (test)
      "workload":    test_workload();
      "elements":    test_elements();
      "stalls":      test_stalls();
      "errors":      test_errors();
      "limbs7":      test_limbs7();
      "queue":       test_queue();
      "axi":         test_axi();
      "reset_core":  test_reset_core();
      "reset_cfg":   test_reset_cfg();
      "reset_both":  test_reset_both();
      "random":      test_random();
      default:       `FAIL(("ERROR cycle %0d: unknown test %s", cycle, test))
    endcase
    tick(20);
    if (latency_count > 0)
      $display("first-beat latency over %0d descriptors: %0d to %0d cycles", latency_count, latency_min, latency_max);
    $display("%0d descriptors, %0d output beats, %0d cycles", d_count, out_total, cycle);
    finish_run();
  end

endmodule
