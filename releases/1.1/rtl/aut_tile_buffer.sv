// Sixteen-tile buffer in eight banks with skewed row writes and column reads.
module aut_tile_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         write_valid,     // write_data holds a rotated tile row
  input  logic [511:0] write_data,
  output logic         tile_written,    // this write completes a tile
  input  logic         advance,
  input  logic         read_issue,
  input  logic [3:0]   read_slot,
  input  logic [2:0]   read_column,
  output logic [511:0] read_data
);

  localparam int BANKS = 8;

  // WRITE CONTROL
  // The address steps as each row is taken, so it starts one below row 0 of slot 0.
  logic       write_enable;
  logic [6:0] write_address;   // {slot, tile row}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 7'h7f;
    end else begin
      write_enable <= write_valid;
      if (write_valid) begin
        write_address <= write_address + 7'd1;
      end
    end
  end

  assign tile_written = write_valid & (write_address[2:0] == 3'd6);

  // READ CONTROL
  logic read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else if (advance) begin
      read_enable <= read_issue;
    end
  end

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        write_clk;
    logic        read_clk;
    logic        capture_clk;
    logic [63:0] write_word;
    logic [6:0]  read_address;
    logic [63:0] read_word;
    logic [63:0] capture;

    aut_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_valid),
      .scan_en(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_word <= write_data[64*bank +: 64];
    end

    // column k of a slot sits at tile row (bank - k) mod 8
    always_ff @(posedge clk) begin
      if (advance && read_issue) begin
        read_address <= {read_slot, 3'(bank) - read_column};
      end
    end

    // A stall stops the read clock, so the macro output keeps its beat.
    aut_clock_gate u_read_gate (
      .clk(clk),
      .enable(advance),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    aut_sram_1r1w u_bank (
      .wclk(clk),
      .rclk(read_clk),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_word),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_word)
    );

    aut_clock_gate u_capture_gate (
      .clk(clk),
      .enable(advance),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= read_word;
    end

    assign read_data[64*bank +: 64] = capture;
  end

endmodule
