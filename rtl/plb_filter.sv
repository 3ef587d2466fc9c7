// ============================================================================
// plb_filter.sv
// Exact filter: operand register, lanes and mask collection
// ============================================================================

module plb_filter
  import plb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   entry_valid,
  input  logic                   entry_end,
  input  logic                   entry_last,
  input  logic [CAND_DATA_W-1:0] entry_data,
  input  logic [CAND_DATA_W-1:0] slot_data,
  input  logic [31:0]            pair_cutoff,
  input  logic                   room_one,
  input  logic                   room_two,
  output logic                   take,
  output logic                   filter_free,
  output logic                   slot_release,
  output logic                   operand_valid,
  output logic [CAND_DATA_W-1:0] operand_data,
  output logic                   filter_idle,
  output logic                   pair_done,
  output logic                   write_valid,
  output logic [63:0]            write_mask,
  output logic [31:0]            write_meta
);

  localparam int PAIRS        = ATOMS * ATOMS;
  localparam int STEPS        = (PAIRS + FILTER_LANES - 1) / FILTER_LANES;
  localparam int STEP_W       = $clog2(STEPS);
  localparam int PAIR_INDEX_W = $clog2(PAIRS);
  localparam int ATOM_W       = $clog2(ATOMS);
  localparam int AXES_W       = 3 * COORD_W;
  localparam int LANE_STAGES  = 3;

  typedef logic [STEP_W-1:0] step_t;
  typedef logic [PAIR_INDEX_W-1:0] pair_t;

  // ==========================================================================
  // Operand register and step control
  // ==========================================================================

  logic       operand_last;
  logic       operand_clk;
  step_t      step;
  logic       step_first;
  logic       step_final;
  logic       start_ok;
  logic       issue;
  logic       finish;
  logic       load;
  logic       end_ok;
  logic       end_take;
  logic       self_pair;
  logic [1:0] in_flight;
  logic       mask_done;

  plb_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_data <= entry_data;
  end

  // An end marker sets the flag of its chunk's candidate
  always_ff @(posedge clk) begin
    if (take) begin
      operand_last <= entry_last || entry_end;
    end
  end

  // A new pair starts only when the pair list has room for it and every pair in flight
  assign start_ok    = in_flight == 2'd0 ? room_one : room_two;
  assign step_first  = step == '0;
  assign step_final  = step == step_t'(STEPS - 1);
  assign issue       = operand_valid && (!step_first || start_ok);
  assign finish      = issue && step_final;
  assign filter_free = !operand_valid || finish;
  assign load        = entry_valid && !entry_end && filter_free;
  assign self_pair   = operand_data[CAND_DATA_W-1 -: CIDX_W] == slot_data[CAND_DATA_W-1 -: CIDX_W];
  assign filter_idle = !operand_valid && in_flight == 2'd0;

  // An end marker never enters the operand register. It leaves the queue at
  // once while the candidate there is not its chunk's last, so the candidate
  // behind it is loaded at the final step and the marker costs no filter
  // cycle. After a last candidate it belongs to the next chunk and waits for
  // the register to empty, because a step releases one i-slot at most.
  assign end_ok       = !operand_valid || !operand_last;
  assign end_take     = entry_valid && entry_end && end_ok;
  assign take         = load || end_take;
  assign slot_release = operand_valid ? finish && (operand_last || end_take) : end_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      step          <= '0;
      in_flight     <= 2'd0;
    end else begin
      operand_valid <= load || (operand_valid && !finish);
      if (issue) begin
        step <= step_final ? '0 : step + 1'b1;
      end
      in_flight <= in_flight + 2'(issue && step_first) - 2'(mask_done);
    end
  end

  // ==========================================================================
  // Atom selection: lane L tests pair step*FILTER_LANES + L
  // ==========================================================================

  logic [AXES_W-1:0] i_atoms [ATOMS];
  logic [AXES_W-1:0] j_atoms [ATOMS];
  logic [AXES_W-1:0] i_low;
  logic [AXES_W-1:0] i_high;
  pair_t             step_base;
  logic [ATOM_W-1:0] base_row;

  for (genvar atom = 0; atom < ATOMS; atom++) begin : g_atom
    assign i_atoms[atom] = slot_data[atom*AXES_W +: AXES_W];
    assign j_atoms[atom] = operand_data[atom*AXES_W +: AXES_W];
  end

  // Lanes of one step span at most two i atoms
  assign step_base = pair_t'(step) * pair_t'(FILTER_LANES);
  assign base_row  = step_base[ATOM_W +: ATOM_W];
  assign i_low     = i_atoms[base_row];
  assign i_high    = i_atoms[base_row + 1'b1];

  logic [FILTER_LANES-1:0] lane_hit;

  for (genvar lane = 0; lane < FILTER_LANES; lane++) begin : g_lane
    logic [ATOM_W:0]   column;
    logic [AXES_W-1:0] lane_i;
    logic [AXES_W-1:0] lane_j;

    assign column = {1'b0, step_base[ATOM_W-1:0]} + (ATOM_W + 1)'(lane);
    assign lane_i = column[ATOM_W] ? i_high : i_low;
    assign lane_j = j_atoms[column[ATOM_W-1:0]];

    plb_filter_lane u_lane (
      .clk         (clk),
      .i_atom      (lane_i),
      .j_atom      (lane_j),
      .pair_cutoff (pair_cutoff),
      .in_cutoff      (lane_hit[lane])
    );
  end

  // ==========================================================================
  // Lane stage tags
  // ==========================================================================

  logic  tag_valid [LANE_STAGES];
  step_t tag_step  [LANE_STAGES];
  logic  tag_self  [LANE_STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 0; stage < LANE_STAGES; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
      mask_done <= 1'b0;
    end else begin
      tag_valid[0] <= issue;
      for (int stage = 1; stage < LANE_STAGES; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
      mask_done <= tag_valid[LANE_STAGES-1] && tag_step[LANE_STAGES-1] == step_t'(STEPS - 1);
    end
  end

  always_ff @(posedge clk) begin
    tag_step[0] <= step;
    tag_self[0] <= self_pair;
    for (int stage = 1; stage < LANE_STAGES; stage++) begin
      tag_step[stage] <= tag_step[stage-1];
      tag_self[stage] <= tag_self[stage-1];
    end
  end

  // ==========================================================================
  // Mask collection: every bit is written once per pair, at its own step
  // ==========================================================================

  logic [PAIRS-1:0] mask;
  logic             last_valid;
  step_t            last_step;
  logic             last_self;

  assign last_valid = tag_valid[LANE_STAGES-1];
  assign last_step  = tag_step[LANE_STAGES-1];
  assign last_self  = tag_self[LANE_STAGES-1];

  // Self pair keeps only j atom above i atom
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (last_valid && last_step == step_t'(pair / FILTER_LANES)) begin
        mask[pair] <= lane_hit[pair % FILTER_LANES] && (!last_self || pair % ATOMS > pair / ATOMS);
      end
    end
  end

  // Self flag and indices, held from the final step until the write
  logic [2*CIDX_W:0] meta;

  always_ff @(posedge clk) begin
    if (issue && step_final) begin
      meta <= {self_pair, slot_data[CAND_DATA_W-1 -: CIDX_W], operand_data[CAND_DATA_W-1 -: CIDX_W]};
    end
  end

  assign pair_done   = mask_done;
  assign write_valid = mask_done && mask != '0;
  assign write_mask  = mask;
  assign write_meta  = {5'b00000, meta};

endmodule
