// Lane map codes and output rows for the beats through the tile buffer.
module aut_route (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [16:0] start_g,
  input  logic        start_pass,
  input  logic [2:0]  start_limbs,
  input  logic [15:0] start_dst_base,
  input  logic        din_accept,
  output logic [4:0]  entry_code,
  output logic        entry_valid,     // input register holds a beat
  output logic        write_valid,     // entry middle register holds a beat
  input  logic        tile_written,
  input  logic        advance,
  output logic        read_issue,
  output logic [3:0]  read_slot,
  output logic [2:0]  read_column,
  output logic        tile_freed,      // a slot's last column is read on this edge
  output logic [4:0]  exit_code,
  output logic        beat_valid,
  output logic        beat_last,
  output logic [15:0] beat_row
);

  localparam int LANES = 8;

  // ENTRY ROTATION
  // Tile row t is rotated by t lanes, so lane x lands in bank (x + t) mod 8.
  logic [2:0] entry_row;
  logic       middle_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_row <= 3'd0;
      entry_valid <= 1'b0;
      middle_valid <= 1'b0;
    end else begin
      if (din_accept) begin
        entry_row <= entry_row + 3'd1;
      end
      entry_valid <= din_accept;
      middle_valid <= entry_valid;
    end
  end

  assign entry_code = {2'b00, entry_row};
  assign write_valid = middle_valid;

  // WRITE-SIDE CONSTANTS
  // The lane offsets a*l + b are summed one lane a cycle after the start. The
  // first tile of the descriptor cannot be read for at least twelve cycles.
  logic [15:0]            write_a;
  logic [2:0]             write_m0;
  logic                   write_pass;
  logic [2:0]             write_limbs;
  logic [15:0]            write_dst_base;
  logic [LANES-1:0][12:0] write_q;
  logic [15:0]            lane_sum;
  logic [2:0]             lane_step;
  logic                   filling;
  logic                   write_full;   // holds a descriptor not yet taken by the read side
  logic                   take;

  always_ff @(posedge clk) begin
    if (start) begin
      write_a <= start_g[15:0];
      write_m0 <= start_g[3:1];
      write_pass <= start_pass;
      write_limbs <= start_limbs;
      write_dst_base <= start_dst_base;
      lane_sum <= start_g[16:1];
    end else if (filling) begin
      write_q[lane_step] <= lane_sum[15:3];
      lane_sum <= lane_sum + write_a;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      lane_step <= 3'd0;
      write_full <= 1'b0;
    end else begin
      if (start) begin
        filling <= 1'b1;
        lane_step <= 3'd0;
      end else if (filling) begin
        filling <= lane_step != 3'd7;
        lane_step <= lane_step + 3'd1;
      end
      if (filling && lane_step == 3'd7) begin
        write_full <= 1'b1;
      end else if (take) begin
        write_full <= 1'b0;
      end
    end
  end

  // READ-SIDE CONSTANTS
  logic [12:0]            read_a;
  logic [2:0]             read_m0;
  logic                   read_pass;
  logic [2:0]             read_limbs;
  logic [15:0]            read_dst_base;
  logic [LANES-1:0][12:0] read_q;
  logic                   read_full;
  logic                   last_issue;

  // the next descriptor is taken on the edge that issues the last column of the current one
  assign take = write_full & (~read_full | last_issue);

  always_ff @(posedge clk) begin
    if (take) begin
      read_a <= write_a[12:0];
      read_m0 <= write_m0;
      read_pass <= write_pass;
      read_limbs <= write_limbs;
      read_dst_base <= write_dst_base;
      read_q <= write_q;
    end
  end

  // READ SEQUENCE
  logic [4:0]  tiles_ready;
  logic [2:0]  column;
  logic [3:0]  slot;
  logic [9:0]  tile;
  logic [2:0]  limb;
  logic [12:0] tile_offset;    // a*c mod 8192
  logic        last_column;
  logic        last_tile;
  logic        last_limb;

  assign read_issue = advance & read_full & (tiles_ready != 5'd0);
  assign last_column = column == 3'd7;
  assign last_tile = last_column & (tile == 10'd1023);
  assign last_limb = limb == read_limbs - 3'd1;
  assign last_issue = read_issue & last_tile & last_limb;
  assign read_slot = slot;
  assign read_column = column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_ready <= 5'd0;
      column <= 3'd0;
      slot <= 4'd0;
      tile <= 10'd0;
      limb <= 3'd0;
      tile_offset <= 13'd0;
      read_full <= 1'b0;
    end else begin
      tiles_ready <= tiles_ready + {4'd0, tile_written} - {4'd0, read_issue & last_column};
      if (read_issue) begin
        column <= column + 3'd1;
        if (last_column) begin
          slot <= slot + 4'd1;
          tile <= tile + 10'd1;
          tile_offset <= tile_offset + read_a;
        end
        if (last_tile) begin
          tile_offset <= 13'd0;
          limb <= last_limb ? 3'd0 : limb + 3'd1;
        end
      end
      if (take) begin
        read_full <= 1'b1;
      end else if (last_issue) begin
        read_full <= 1'b0;
      end
    end
  end

  // ISSUE STAGE
  // Pass 1 needs X = (a*c + q_k) mod 8192, pass 2 only the tile index.
  logic        issue_valid;
  logic [2:0]  issue_column;
  logic [12:0] issue_x;
  logic        issue_pass;
  logic [1:0]  issue_alpha;
  logic [2:0]  issue_m0;
  logic [15:0] issue_base;
  logic        issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      issue_column <= column;
      issue_x <= read_pass ? {3'd0, tile} : tile_offset + read_q[column];
      issue_pass <= read_pass;
      issue_alpha <= read_a[2:1];
      issue_m0 <= read_m0;
      issue_base <= {read_dst_base[15:13] + limb, read_dst_base[12:0]};
      issue_last <= last_tile & last_limb;
    end
  end

  assign tile_freed = advance & issue_valid & (issue_column == 3'd7);

  // SRAM STAGE
  // Bank j holds tile row j - k of column k, so the exit map is the pass's lane
  // map moved by -alpha*k.
  logic [2:0]  lane_shift;
  logic [2:0]  column_shift;
  logic [12:0] local_row;
  logic        sram_valid;
  logic        sram_last;
  logic [15:0] sram_row;

  assign lane_shift = issue_pass ? issue_m0 : issue_x[12:10];
  assign column_shift = 3'({issue_alpha, 1'b1} * issue_column);
  assign local_row = issue_pass ? {issue_column, issue_x[9:0]} : {issue_x[9:0], issue_column};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
    end else if (advance) begin
      sram_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      exit_code <= {issue_alpha, lane_shift - column_shift};
      sram_row <= issue_base + {3'd0, local_row};
      sram_last <= issue_last;
    end
  end

  // CAPTURE AND EXIT STAGES
  logic        capture_valid;
  logic        capture_last;
  logic [15:0] capture_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else if (advance) begin
      capture_valid <= sram_valid;
      beat_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      capture_row <= sram_row;
      capture_last <= sram_last;
      beat_row <= capture_row;
      beat_last <= capture_last;
    end
  end

endmodule
