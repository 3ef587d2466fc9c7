// ============================================================================
// plb_filter_lane.sv
// One exact-filter lane: squared atom distance against cutoff
// ============================================================================

module plb_filter_lane
  import plb_pkg::*;
(
  input  logic                 clk,
  input  logic [3*COORD_W-1:0] i_atom,
  input  logic [3*COORD_W-1:0] j_atom,
  input  logic [31:0]          pair_cutoff,
  output logic                 in_cutoff
);

  localparam int SQUARE_W = 2 * COORD_W;
  localparam int SUM_W    = SQUARE_W + 2;

  logic [COORD_W-1:0]  distance [3];
  logic [SQUARE_W-1:0] square [3];
  logic [SUM_W-1:0]    sum;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [COORD_W-1:0] i_coord;
    logic [COORD_W-1:0] j_coord;
    logic [COORD_W:0]   forward;
    logic [COORD_W-1:0] backward;

    assign i_coord = i_atom[axis*COORD_W +: COORD_W];
    assign j_coord = j_atom[axis*COORD_W +: COORD_W];

    // Stage 1: absolute difference, both subtractions side by side
    assign forward  = {1'b0, i_coord} - {1'b0, j_coord};
    assign backward = j_coord - i_coord;

    always_ff @(posedge clk) begin
      distance[axis] <= forward[COORD_W] ? backward : forward[COORD_W-1:0];
    end

    // Stage 2: square
    always_ff @(posedge clk) begin
      square[axis] <= distance[axis] * distance[axis];
    end
  end

  // Stage 3: sum of squares
  always_ff @(posedge clk) begin
    sum <= SUM_W'(square[0]) + SUM_W'(square[1]) + SUM_W'(square[2]);
  end

  // Stage 4 compare, registered by the filter's mask
  assign in_cutoff = sum <= SUM_W'(pair_cutoff);

endmodule
