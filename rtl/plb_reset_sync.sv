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

  assign reset_out_n = scan_mode ? reset_in_n : second_stage;

endmodule
