// ============================================================================
// plb_prefilter.sv
// Bounding-box prefilter against the list cutoff
// ============================================================================

module plb_prefilter
  import plb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [17:0]            list_cutoff,
  input  logic                   beat_valid,
  input  logic [CAND_DATA_W-1:0] beat_payload,
  input  logic [6*BOX_W-1:0]     beat_box,
  input  logic                   beat_iload,
  input  logic                   beat_last,
  output logic                   beat_hold,
  output logic                   stage_valid,
  output logic [CAND_DATA_W-1:0] stage_payload,
  output logic                   stage_iload,
  output logic                   stage_last,
  output logic                   stage_pass,
  input  logic                   stage_hold
);

  localparam int SQUARE_W = 2 * BOX_W;
  localparam int SUM_W    = SQUARE_W + 2;

  logic               stage_valid_q;
  logic [6*BOX_W-1:0] i_box_q;
  logic               beat_take;
  logic               i_box_clk;
  logic               stage_clk;

  assign beat_hold = stage_valid_q && stage_hold;
  assign beat_take = beat_valid && !beat_hold;

  // i-load box
  plb_clock_gate u_i_box_gate (
    .clk         (clk),
    .enable      (beat_take && beat_iload),
    .test_enable (scan_en),
    .gated_clk   (i_box_clk)
  );

  always_ff @(posedge i_box_clk) begin
    i_box_q <= beat_box;
  end

  // ==========================================================================
  // Cycle 1: gap and square per axis
  // ==========================================================================

  logic [SQUARE_W-1:0] square [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [BOX_W-1:0] i_min;
    logic [BOX_W-1:0] i_max;
    logic [BOX_W-1:0] j_min;
    logic [BOX_W-1:0] j_max;
    logic [BOX_W:0]   above;
    logic [BOX_W:0]   below;
    logic [BOX_W-1:0] gap;

    assign i_min = i_box_q[2*axis*BOX_W +: BOX_W];
    assign i_max = i_box_q[(2*axis+1)*BOX_W +: BOX_W];
    assign j_min = beat_box[2*axis*BOX_W +: BOX_W];
    assign j_max = beat_box[(2*axis+1)*BOX_W +: BOX_W];

    // Both differences carry a borrow bit, set when negative
    assign above = {1'b0, j_min} - {1'b0, i_max};
    assign below = {1'b0, i_min} - {1'b0, j_max};

    always_comb begin
      gap = '0;
      if (!above[BOX_W]) begin
        gap = above[BOX_W-1:0];
      end
      if (!below[BOX_W] && below[BOX_W-1:0] > gap) begin
        gap = below[BOX_W-1:0];
      end
    end

    assign square[axis] = SQUARE_W'(gap) * SQUARE_W'(gap);
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  logic [SQUARE_W-1:0]    square_q [3];
  logic [CAND_DATA_W-1:0] payload_n_q;
  logic                   iload_q;
  logic                   last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
    end else if (!beat_hold) begin
      stage_valid_q <= beat_valid;
    end
  end

  plb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // The payload is held inverted: the kit's flops have only an inverted
  // output, and the dispatcher's register takes it from there directly.
  always_ff @(posedge stage_clk) begin
    square_q    <= square;
    payload_n_q <= ~beat_payload;
    iload_q     <= beat_iload;
    last_q      <= beat_last;
  end

  // ==========================================================================
  // Cycle 2: sum and compare
  // ==========================================================================

  logic [SUM_W-1:0] sum;

  assign sum = SUM_W'(square_q[0]) + SUM_W'(square_q[1]) + SUM_W'(square_q[2]);

  assign stage_valid   = stage_valid_q;
  assign stage_payload = ~payload_n_q;
  assign stage_iload   = iload_q;
  assign stage_last    = last_q;
  assign stage_pass    = sum <= list_cutoff;

endmodule
