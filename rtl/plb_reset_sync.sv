// ============================================================================
// plb_reset_sync.sv
// Reset synchronizer with scan-mode bypass
// ============================================================================

module plb_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Plain flops: both edges of the reset are taken on the clock, so the
  // clock must run while the reset is asserted.
  always_ff @(posedge clk) begin
    first_stage  <= reset_in_n;
    second_stage <= first_stage;
  end

  // Bypass multiplexer from kit cells
  // Synthesis maps a plain multiplexer with a consensus term, which carries
  // the raw reset past the synchronizer while scan_mode is held at 0.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_in_n),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (reset_out_n)
  );

endmodule
