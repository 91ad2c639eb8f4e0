// Behavioural model of the 128x64 register file macro with the pins of its LEF.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // COLLISION CHECK
  // A read and a write of one word on one edge has no defined result, so the
  // model flags it whichever clock is seen first.
  realtime    write_time;
  realtime    read_time;
  logic [6:0] write_word;
  logic [6:0] read_word;

  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_word = waddr_in;
      if (read_time == $realtime && read_word == waddr_in) begin
        $error("fakeregfile_128x64 %m: read and write of word %0d on one edge", waddr_in);
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_word = raddr_in;
      if (write_time == $realtime && write_word == raddr_in) begin
        $error("fakeregfile_128x64 %m: read and write of word %0d on one edge", raddr_in);
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
