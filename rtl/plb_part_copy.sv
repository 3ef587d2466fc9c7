// ============================================================================
// plb_part_copy.sv
// One partition's copy of the configuration and its final reset stage
// ============================================================================

// Each partition gets these registers of its own, clocked from the clock
// branch that feeds the partition, so that the top can place them for the
// partition's port budgets. The copies load one cycle after the core's
// working copy, and the reset stage follows the core reset one cycle later.
module plb_part_copy (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        load,
  input  logic        enable,
  input  logic [31:0] pair_cutoff,
  output logic        part_reset_n,
  output logic        part_enable,
  output logic [31:0] part_pair_cutoff
);

  // Final reset stage
  // A plain flop with no reset of its own: it passes the core reset on one
  // edge later, so the clock must run while the reset is asserted, as for
  // the synchronizers.
  logic reset_stage_q;

  always_ff @(posedge clk) begin
    reset_stage_q <= core_reset_n;
  end

  // Bypass multiplexer from kit cells, as in the reset synchronizer: in
  // scan_mode the core reset, which then follows rst_n, reaches the
  // partition directly.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (core_reset_n),
    .B1 (functional_mode),
    .B2 (reset_stage_q),
    .Y  (part_reset_n)
  );

  // Enable copy
  logic enable_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // Cutoff copy, loaded one cycle after the core's working copy
  logic        copy_clk;
  logic [31:0] pair_cutoff_q;

  plb_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    pair_cutoff_q <= pair_cutoff;
  end

  assign part_enable      = enable_q;
  assign part_pair_cutoff = pair_cutoff_q;

endmodule
