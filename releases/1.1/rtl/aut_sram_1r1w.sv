// One tile-buffer bank around the 128x64 register file macro.
module aut_sram_1r1w (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Random start states and scan shift can put a read and a write on one word,
  // so both enables are held off in reset and in scan mode.
  logic allowed;

  assign allowed = rst_n & ~scan_mode;

  fakeregfile_128x64 u_macro (
    .rclk(rclk),
    .wclk(wclk),
    .ren_in(read_enable & allowed),
    .wen_in(write_enable & allowed),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
