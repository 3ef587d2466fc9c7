// ============================================================================
// plb_core_ctrl.sv
// Core enable, drain and working cutoffs
// ============================================================================

module plb_core_ctrl (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        landed_valid,
  input  logic        landed_enable,
  input  logic [17:0] landed_list_cutoff,
  input  logic [31:0] landed_pair_cutoff,
  input  logic        work_idle,
  output logic        intake_open,
  output logic        flush,
  output logic        part_enable,
  output logic [17:0] list_cutoff,
  output logic [31:0] pair_cutoff,
  output logic        copy_load,
  output logic        drained
);

  logic        running_q;
  logic        draining_q;
  logic        requested;
  logic        drain_done;
  logic        start;
  logic [17:0] list_cutoff_q;
  logic [31:0] pair_cutoff_q;
  logic        cutoff_clk;
  logic        copy_load_q;

  assign requested  = landed_valid && landed_enable;
  assign drain_done = draining_q && work_idle;

  // An enable that lands during a drain stays pending until the drain ends
  assign start = requested && !running_q && (!draining_q || work_idle);

  // Enable state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running_q  <= 1'b0;
      draining_q <= 1'b0;
    end else if (start) begin
      running_q  <= 1'b1;
      draining_q <= 1'b0;
    end else if (running_q && !requested) begin
      running_q  <= 1'b0;
      draining_q <= 1'b1;
    end else if (drain_done) begin
      draining_q <= 1'b0;
    end
  end

  // Working cutoffs, loaded only as the core starts
  plb_clock_gate u_cutoff_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (cutoff_clk)
  );

  always_ff @(posedge cutoff_clk) begin
    list_cutoff_q <= landed_list_cutoff;
    pair_cutoff_q <= landed_pair_cutoff;
  end

  // The partitions' copies load one cycle after the working cutoffs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_load_q <= 1'b0;
    end else begin
      copy_load_q <= start;
    end
  end

  assign intake_open = running_q;
  assign flush       = !running_q;
  assign part_enable = running_q;
  assign list_cutoff = list_cutoff_q;
  assign pair_cutoff = pair_cutoff_q;
  assign copy_load   = copy_load_q;

  // A landed enable that has not started yet is not drained either
  assign drained = !running_q && !draining_q && !requested;

endmodule
