// Reset synchronizer that has lost its asynchronous clear.
module aut_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= 1'b1;
    second_stage <= first_stage;
  end

  assign rst_sync_n = scan_mode ? rst_n : second_stage;

endmodule
