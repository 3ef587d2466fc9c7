// ============================================================================
// plb_cfg_cdc.sv
// Configuration crossing from pclk to clk by toggle handshake
// ============================================================================

module plb_cfg_cdc (
  input  logic        pclk,
  input  logic        pclk_half_reset_n,
  input  logic        send,
  input  logic        held_enable,
  input  logic [17:0] held_list_cutoff,
  input  logic [31:0] held_pair_cutoff,
  output logic        busy,
  input  logic        clk,
  input  logic        clk_half_reset_n,
  input  logic        scan_en,
  output logic        landed_valid,
  output logic        landed_enable,
  output logic [17:0] landed_list_cutoff,
  output logic [31:0] landed_pair_cutoff
);

  // ==========================================================================
  // pclk half
  // ==========================================================================

  logic request_q;
  logic resend_q;
  logic acknowledge_q;
  logic acknowledge_sync;
  logic down_q;
  logic down_sync;
  logic in_flight;
  logic launch;

  plb_sync u_acknowledge_sync (
    .clk      (pclk),
    .reset_n  (pclk_half_reset_n),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_sync)
  );

  plb_sync u_down_sync (
    .clk      (pclk),
    .reset_n  (pclk_half_reset_n),
    .data_in  (down_q),
    .data_out (down_sync)
  );

  // While the clk half is reported in reset, its acknowledge means nothing:
  // the transfer counts as in flight until the pclk half's own reset starts
  // the resend.
  assign in_flight = request_q != acknowledge_sync || down_sync;
  assign launch    = !in_flight && (send || resend_q);

  // A reset of either half leaves the clk side without a configuration, so
  // the whole register set is sent again once both halves run.
  always_ff @(posedge pclk) begin
    if (!pclk_half_reset_n) begin
      request_q <= 1'b0;
      resend_q  <= 1'b1;
    end else if (launch) begin
      request_q <= !request_q;
      resend_q  <= 1'b0;
    end
  end

  assign busy = in_flight || resend_q;

  // ==========================================================================
  // clk half
  // ==========================================================================

  logic        request_sync;
  logic        arrive;
  logic        landed_valid_q;
  logic        landed_enable_q;
  logic [17:0] landed_list_cutoff_q;
  logic [31:0] landed_pair_cutoff_q;
  logic        landed_clk;

  logic        down_late_q;

  plb_sync u_request_sync (
    .clk      (clk),
    .reset_n  (clk_half_reset_n),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  // The acknowledge outlasts the synchronizer's reset by two edges, so
  // nothing may be taken while this half is in reset
  assign arrive = clk_half_reset_n && request_sync != acknowledge_q;

  // The reset of this half is sent to the pclk half two clk edges before it
  // clears the acknowledge, so that the pclk half sees the reset no later
  // than the cleared acknowledge.
  always_ff @(posedge clk) begin
    down_q      <= !clk_half_reset_n;
    down_late_q <= down_q;
  end

  always_ff @(posedge clk) begin
    if (!clk_half_reset_n) begin
      if (down_late_q) begin
        acknowledge_q <= 1'b0;
      end
      landed_valid_q  <= 1'b0;
      landed_enable_q <= 1'b0;
    end else if (arrive) begin
      acknowledge_q   <= request_sync;
      landed_valid_q  <= 1'b1;
      landed_enable_q <= held_enable;
    end
  end

  // Held data, stable from the request toggle until the acknowledge returns
  plb_clock_gate u_landed_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (landed_clk)
  );

  always_ff @(posedge landed_clk) begin
    landed_list_cutoff_q <= held_list_cutoff;
    landed_pair_cutoff_q <= held_pair_cutoff;
  end

  assign landed_valid       = landed_valid_q;
  assign landed_enable      = landed_enable_q;
  assign landed_list_cutoff = landed_list_cutoff_q;
  assign landed_pair_cutoff = landed_pair_cutoff_q;

endmodule
