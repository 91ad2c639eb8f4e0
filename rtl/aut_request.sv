// Row requests of the running descriptor, held to the tile buffer's free rows.
module aut_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        head_valid,
  input  logic        head_pass,
  input  logic [2:0]  head_limbs,
  input  logic [15:0] head_src_base,
  output logic        start,             // pops the head
  input  logic        tile_freed,
  input  logic        descriptor_done,
  output logic        din_req_valid,
  input  logic        din_req_ready,
  output logic [15:0] din_req_row,
  input  logic        din_valid,
  output logic        din_ready,
  output logic        core_busy
);

  localparam logic [7:0] BUFFER_ROWS = 8'd128;

  // DESCRIPTORS IN FLIGHT
  // A pass-2 descriptor reads the rows that the earlier beats write, so it
  // starts only once every earlier descriptor has sent its last beat.
  logic [1:0] pending;
  logic [1:0] pending_next;
  logic       drained;
  logic       issuing;

  assign drained = (pending == 2'd0) | ((pending == 2'd1) & descriptor_done);
  assign start = ~issuing & head_valid & enable & (~head_pass | drained);
  assign pending_next = pending + {1'b0, start} - {1'b0, descriptor_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'd0;
    end else begin
      pending <= pending_next;
    end
  end

  // STATUS.busy is formed from the same edge's state as STATUS.queue_level:
  // the queue's level register and the descriptors in flight.
  assign core_busy = head_valid | (pending != 2'd0);

  // ROW SEQUENCE
  logic        pass;
  logic [2:0]  limbs;
  logic [15:0] src_base;
  logic [2:0]  limb;
  logic [12:0] beat;
  logic [12:0] source_row;
  logic [15:0] next_row;
  logic        last_beat;

  // pass 1 takes tile c as rows c, c + 1024, ..., c + 7168
  assign source_row = pass ? beat : {beat[2:0], beat[12:3]};
  assign next_row = src_base + {limb, source_row};
  assign last_beat = (beat == 13'h1fff) & (limb == limbs - 3'd1);

  // REQUEST REGISTER
  // A credit is held for each row from its request until its tile is read out.
  // Both next counts are formed before din_req_ready arrives, which only selects.
  logic       request_valid;
  logic [7:0] credits;
  logic [7:0] credits_kept;
  logic [7:0] credits_taken;
  logic       load;

  assign credits_kept = credits - {4'd0, tile_freed, 3'd0};
  assign credits_taken = credits_kept + 8'd1;

  assign load = (~request_valid | din_req_ready) & (credits != BUFFER_ROWS) & (issuing | start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      request_valid <= 1'b0;
      credits <= 8'd0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
      end else if (load && last_beat) begin
        issuing <= 1'b0;
      end
      if (load) begin
        request_valid <= 1'b1;
      end else if (din_req_ready) begin
        request_valid <= 1'b0;
      end
      credits <= load ? credits_taken : credits_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass <= head_pass;
      limbs <= head_limbs;
      src_base <= head_src_base;
      limb <= 3'd0;
      beat <= {12'd0, load};
    end else if (load) begin
      beat <= beat + 13'd1;
      if (beat == 13'h1fff) begin
        limb <= limb + 3'd1;
      end
    end
    if (load) begin
      din_req_row <= issuing ? next_row : head_src_base;
    end
  end

  assign din_req_valid = request_valid & rst_n;

  // INPUT HANDSHAKE
  // din_ready is high while the count is not zero. Its next value is taken
  // from the handshakes directly, to keep the port inputs off the counter.
  logic [7:0] outstanding;
  logic       request_taken;
  logic       beat_taken;
  logic       ready_reg;

  assign request_taken = din_req_valid & din_req_ready;
  assign beat_taken = din_valid & din_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
      ready_reg <= 1'b0;
    end else begin
      outstanding <= outstanding + {7'd0, request_taken} - {7'd0, beat_taken};
      ready_reg <= request_taken | (outstanding > 8'd1) | ((outstanding == 8'd1) & ~beat_taken);
    end
  end

  assign din_ready = ready_reg & rst_n;

endmodule
