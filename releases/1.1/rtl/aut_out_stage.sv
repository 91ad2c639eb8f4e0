// Output register and two-entry skid buffer that decode the read-side advance.
module aut_out_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_last,        // last beat of a descriptor
  input  logic [15:0]  beat_row,
  input  logic [511:0] beat_data,
  output logic         advance,
  output logic         dout_valid,
  input  logic         dout_ready,
  output logic [511:0] dout_data,
  output logic [15:0]  dout_addr,
  output logic         descriptor_done,  // the cycle after a last beat's transfer
  output logic         done_event        // two cycles from that transfer
);

  localparam int LANES = 8;

  // OCCUPANCY
  // The skid buffer takes the output register's beat whenever that beat is not
  // leaving, so the read side may advance while it has a free entry. This keeps
  // dout_ready out of the advance.
  logic [1:0]  skid_count;
  logic        output_valid;
  logic        output_last;
  logic [15:0] output_row;
  logic        skid_last [2];
  logic [15:0] skid_row [2];

  logic        presented_valid;
  logic        presented_last;
  logic        transfer;
  logic        push;
  logic        pop;
  logic        head_from_output;
  logic        head_from_tail;
  logic        tail_from_output;

  assign advance = skid_count != 2'd2;
  assign presented_valid = output_valid | (skid_count != 2'd0);
  assign presented_last = (skid_count == 2'd0) ? output_last : skid_last[0];
  assign dout_valid = presented_valid & rst_n;
  assign transfer = dout_valid & dout_ready;
  assign push = advance & output_valid & ~((skid_count == 2'd0) & dout_ready);
  assign pop = transfer & (skid_count != 2'd0);
  assign head_from_output = push & ((skid_count == 2'd0) | pop);
  assign head_from_tail = pop & (skid_count == 2'd2);
  assign tail_from_output = push & ~pop & (skid_count == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      output_valid <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
      if (advance) begin
        output_valid <= beat_valid;
      end
    end
  end

  // ROW AND LAST FLAG
  always_ff @(posedge clk) begin
    if (advance) begin
      output_row <= beat_row;
      output_last <= beat_last;
    end
    if (head_from_output) begin
      skid_row[0] <= output_row;
      skid_last[0] <= output_last;
    end else if (head_from_tail) begin
      skid_row[0] <= skid_row[1];
      skid_last[0] <= skid_last[1];
    end
    if (tail_from_output) begin
      skid_row[1] <= output_row;
      skid_last[1] <= output_last;
    end
  end

  assign dout_addr = (skid_count == 2'd0) ? output_row : skid_row[0];

  // DATA
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        output_clk;
    logic        head_clk;
    logic        tail_clk;
    logic [63:0] output_word;
    logic [63:0] head_word;
    logic [63:0] tail_word;

    aut_clock_gate u_output_gate (
      .clk(clk),
      .enable(advance),
      .scan_en(scan_en),
      .gated_clk(output_clk)
    );

    aut_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_from_output | head_from_tail),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    aut_clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_from_output),
      .scan_en(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge output_clk) begin
      output_word <= beat_data[64*lane +: 64];
    end

    // the head reloads from the tail only when full, when the output register cannot push
    always_ff @(posedge head_clk) begin
      head_word <= (skid_count == 2'd2) ? tail_word : output_word;
    end

    always_ff @(posedge tail_clk) begin
      tail_word <= output_word;
    end

    assign dout_data[64*lane +: 64] = (skid_count == 2'd0) ? output_word : head_word;
  end

  // COMPLETION
  logic last_transfer;

  assign last_transfer = transfer & presented_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_done <= 1'b0;
      done_event <= 1'b0;
    end else begin
      descriptor_done <= last_transfer;
      done_event <= last_transfer | descriptor_done;
    end
  end

endmodule
