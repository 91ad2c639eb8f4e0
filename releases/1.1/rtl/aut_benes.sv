// Eight-lane Benes network with a register after its third level.
module aut_benes
  import aut_benes_routes::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load_enable,     // edge on which data_in is loaded
  input  logic         middle_enable,
  input  logic [4:0]   code,            // route of the beat being loaded
  input  logic [511:0] data_in,
  output logic [511:0] data_out
);

  localparam int LANES = 8;
  localparam int LEVELS = 5;
  localparam int FIRST_LEVELS = 3;

  // ROUTES
  logic [19:0] first_route;
  logic [19:0] second_route;
  logic [4:0]  held_code;

  assign first_route = route_bits(code);
  assign second_route = route_bits(held_code);

  always_ff @(posedge clk) begin
    if (load_enable) begin
      held_code <= code;
    end
  end

  // MIDDLE REGISTER CLOCKS
  logic [LANES-1:0] middle_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_gate
    aut_clock_gate u_gate (
      .clk(clk),
      .enable(middle_enable),
      .scan_en(scan_en),
      .gated_clk(middle_clk[lane])
    );
  end

  // SWITCH LEVELS
  // levels pair lanes 1, 2, 4, 2 and 1 apart
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = (level == 2) ? 4 : ((level == 1 || level == 3) ? 2 : 1);

    logic [63:0] lane_in  [LANES];
    logic [63:0] lane_out [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int SWITCH = (lane / (2 * DISTANCE)) * DISTANCE + lane % DISTANCE;
      localparam int BIT = 4 * level + SWITCH;

      if (level == 0) begin : g_port
        assign lane_in[lane] = data_in[64*lane +: 64];
      end else if (level == FIRST_LEVELS) begin : g_middle
        logic [63:0] middle;

        always_ff @(posedge middle_clk[lane]) begin
          middle <= g_level[level-1].lane_out[lane];
        end

        assign lane_in[lane] = middle;
      end else begin : g_chain
        assign lane_in[lane] = g_level[level-1].lane_out[lane];
      end

      // Each output lane has its own copy of the switch bit, so one register
      // drives only that lane's 64 selects. The keep stops synthesis from
      // merging the copies.
      logic swap;

      if (level < FIRST_LEVELS) begin : g_first
        (* keep *) always_ff @(posedge clk) begin
          if (load_enable) begin
            swap <= first_route[BIT];
          end
        end
      end else begin : g_second
        (* keep *) always_ff @(posedge middle_clk[lane]) begin
          swap <= second_route[BIT];
        end
      end

      assign lane_out[lane] = swap ? lane_in[lane ^ DISTANCE] : lane_in[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_output
    assign data_out[64*lane +: 64] = g_level[LEVELS-1].lane_out[lane];
  end

endmodule
