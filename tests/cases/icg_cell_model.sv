// A behavioural model of the kit's clock gate ICGx1_ASAP7_75t_L, for Verilator runs of the RTL outside
// signoff (make old_release_bench): the enable (ENA or SE) passes a latch that is open while CLK is
// low, and GCLK is CLK ANDed with the latch.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic enable;
  always_latch begin
    if (!CLK) enable = ENA | SE;
  end
  assign GCLK = CLK & enable;
endmodule
