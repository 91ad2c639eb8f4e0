`timescale 1ns/1ps

module aut_scratchpad (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [15:0]  req_row,
  output logic         din_valid,
  input  logic         din_ready,
  output logic [511:0] din_data,
  input  logic         dout_valid,
  output logic         dout_ready,
  input  logic [511:0] dout_data,
  input  logic [15:0]  dout_addr,
  input  int           latency,       // edges from a request to its answer
  input  int           gap_percent,   // chance of holding back an answer that is due
  input  int           req_percent,   // chance of req_ready each cycle, or -1 for bursts
  input  int           dout_mode,     // 0 ready, 1 held low, 2 toggling, 3 random, 4 bursts
  input  int           dout_percent,
  input  logic [63:0]  seed
);

  logic [511:0] rows [0:65535];

  // ANSWERS IN REQUEST ORDER
  logic [511:0] answer_data [$];
  int           answer_due [$];
  int           edges = 0;
  logic [63:0]  state = 64'd0;
  int           req_run = 0;          // cycles left in the current burst
  int           dout_run = 0;

  initial begin
    req_ready = 1'b1;
    din_valid = 1'b0;
    din_data = '0;
    dout_ready = 1'b1;
  end

  // Bursts hold a ready low for up to 12 cycles and high for up to 16.
  function automatic bit burst(input bit ready, inout int run);
    if (run > 0) begin
      run = run - 1;
      return ready;
    end
    if (ready) begin
      run = chance() % 12;
      return 1'b0;
    end
    run = chance() % 16;
    return 1'b1;
  endfunction

  function automatic int chance();
    if (state == 64'd0)
      state = seed | 64'd1;
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return int'(state[31:0] % 32'd100);
  endfunction

  always @(posedge clk) begin
    edges = edges + 1;

    // Writes land before the reads of the same edge. The unit never puts both
    // on one row in one cycle, and the testbench flags it if it does.
    if (dout_valid && dout_ready)
      rows[dout_addr] = dout_data;

    if (!rst_n) begin
      answer_data.delete();
      answer_due.delete();
      din_valid <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        answer_data.push_back(rows[req_row]);
        answer_due.push_back(edges + latency);
      end
      if (din_valid && din_ready) begin
        answer_data.delete(0);
        answer_due.delete(0);
      end

      if (din_valid && !din_ready) begin
        din_valid <= 1'b1;
      end else if (answer_due.size() > 0 && answer_due[0] <= edges + 1 && chance() >= gap_percent) begin
        din_valid <= 1'b1;
        din_data <= answer_data[0];
      end else begin
        din_valid <= 1'b0;
      end
    end

    // READYS
    if (req_percent < 0)
      req_ready <= burst(req_ready, req_run);
    else
      req_ready <= chance() < req_percent;
    case (dout_mode)
      0: dout_ready <= 1'b1;
      1: dout_ready <= 1'b0;
      2: dout_ready <= !dout_ready;
      3: dout_ready <= chance() < dout_percent;
      default: dout_ready <= burst(dout_ready, dout_run);
    endcase
  end

endmodule
