// Command port with descriptor check and a four-entry queue.
module aut_cmd_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_desc,
  output logic        head_valid,
  output logic [63:0] head_desc,
  input  logic        head_pop,
  output logic [2:0]  queue_level,
  output logic [2:0]  error_event
);

  localparam int unsigned DEPTH = 4;

  // DESCRIPTOR CHECK
  // A word is checked in the cycle that it is accepted, so its error event
  // keeps the handshake edge, and it enters the queue one cycle later from
  // the stage registers. This keeps cmd_desc out of the queue's count and
  // cmd_valid out of the slot selects.
  logic       accept;
  logic [2:0] fault;     // reserved_bits, zero_limbs, even_g
  logic [2:0] rejected;

  assign accept = cmd_valid & cmd_ready;
  assign fault[0] = ~cmd_desc[0];
  assign fault[1] = cmd_desc[19:17] == 3'd0;
  assign fault[2] = |{cmd_desc[63:56], cmd_desc[23:21]};
  assign rejected = {3{accept}} & fault;

  // STAGE
  logic        staged_valid;
  logic        staged_good;
  logic [52:0] staged_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= accept;
    end
    staged_good <= ~|fault;
    staged_desc <= {cmd_desc[55:24], cmd_desc[20:0]};  // reserved fields are zero once checked
  end

  logic push;
  logic pop;

  assign push = staged_valid & staged_good;
  assign pop = head_pop & head_valid;

  // OCCUPANCY
  // cmd_ready counts every accepted word, the staged one included, so a
  // rejected word holds a place for one cycle only.
  logic       ready_reg;
  logic [2:0] level;
  logic [2:0] level_next;
  logic [2:0] count_next;

  assign level_next = level + {2'b00, push} - {2'b00, pop};
  assign count_next = level_next + {2'b00, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 3'd0;
      ready_reg <= 1'b1;
    end else begin
      level <= level_next;
      ready_reg <= count_next != 3'(DEPTH);
    end
  end

  assign cmd_ready = ready_reg & rst_n;
  assign head_valid = level != 3'd0;
  assign queue_level = level;

  // ENTRIES
  // Entry 0 is the head, and a pop shifts the others down.
  logic [52:0] entry [DEPTH];
  logic [1:0]  write_slot;

  assign write_slot = pop ? 2'(level - 3'd1) : 2'(level);

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic [52:0] stored;
    logic [52:0] above;

    if (i < DEPTH - 1) begin : g_shift
      assign above = entry[i + 1];
    end else begin : g_top
      assign above = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (push && write_slot == 2'(i)) begin
        stored <= staged_desc;
      end else if (pop) begin
        stored <= above;
      end
    end

    assign entry[i] = stored;
  end

  assign head_desc = {8'h00, entry[0][52:21], 3'b000, entry[0][20:0]};

  // ERROR PULSES
  // Each pulse is held two clk_core cycles, so clk_cfg samples it once. These
  // registers have no reset, so that an error taken just before a core reset
  // still reaches ERROR. In reset they clear within two cycles, because
  // cmd_ready gates their input.
  logic [2:0] rejected_last;

  always_ff @(posedge clk) begin
    rejected_last <= rejected;
    error_event <= rejected | rejected_last;
  end

endmodule
