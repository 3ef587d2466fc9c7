// ============================================================================
// plb_stat_cdc.sv
// Core counters and status, snapshot crossing to pclk
// ============================================================================

module plb_stat_cdc (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        clk_half_reset_n,
  input  logic        scan_en,
  input  logic        chunk_error,
  input  logic        orphan_error,
  input  logic        cut_event,
  input  logic        drop_event,
  input  logic [3:0]  pair_done,
  input  logic [3:0]  mask_done,
  input  logic [4:0]  words_sent,
  input  logic        drained,
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        pclk_half_reset_n,
  input  logic        cfg_busy,
  input  logic        cfg_send,
  output logic        report_valid,
  output logic        report_clean,
  output logic        report_drained,
  output logic        report_chunk_error,
  output logic        report_orphan_error,
  output logic        report_cut,
  output logic [15:0] error_count,
  output logic [31:0] pair_count,
  output logic [31:0] mask_count,
  output logic [31:0] word_count,
  output logic [31:0] drop_count
);

  localparam int SNAPSHOT_W = 16 + 4 * 32;

  // ==========================================================================
  // Core counters
  // ==========================================================================

  logic [15:0] error_count_q;
  logic [31:0] pair_count_q;
  logic [31:0] mask_count_q;
  logic [31:0] word_count_q;
  logic [31:0] drop_count_q;
  logic [2:0]  pair_increment;
  logic [2:0]  mask_increment;

  always_comb begin
    pair_increment = '0;
    mask_increment = '0;
    for (int part = 0; part < 4; part++) begin
      pair_increment = pair_increment + 3'(pair_done[part]);
      mask_increment = mask_increment + 3'(mask_done[part]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      error_count_q <= '0;
      pair_count_q  <= '0;
      mask_count_q  <= '0;
      word_count_q  <= '0;
      drop_count_q  <= '0;
    end else begin
      if ((chunk_error || orphan_error) && error_count_q != '1) begin
        error_count_q <= error_count_q + 16'd1;
      end
      pair_count_q <= pair_count_q + 32'(pair_increment);
      mask_count_q <= mask_count_q + 32'(mask_increment);
      word_count_q <= word_count_q + 32'(words_sent);
      drop_count_q <= drop_count_q + 32'(drop_event);
    end
  end

  // ==========================================================================
  // clk half: capture on request
  // ==========================================================================

  logic                  request_q;
  logic                  request_sync;
  logic                  acknowledge_q;
  logic                  down_q;
  logic                  down_late_q;
  logic                  capture;
  logic [2:0]            events;
  logic [2:0]            pending_q;
  logic [2:0]            hold_events_q;
  logic                  hold_drained_q;
  logic [SNAPSHOT_W-1:0] hold_counts_q;
  logic                  hold_clk;

  plb_sync u_request_sync (
    .clk      (clk),
    .reset_n  (clk_half_reset_n),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  // The acknowledge outlasts the synchronizer's reset by two edges, so
  // nothing may be taken while this half is in reset
  assign capture = clk_half_reset_n && request_sync != acknowledge_q;
  assign events  = {cut_event, orphan_error, chunk_error};

  // The reset of this half is sent to the pclk half two clk edges before it
  // clears the acknowledge, so that the pclk half sees the reset no later
  // than the cleared acknowledge.
  always_ff @(posedge clk) begin
    down_q      <= !clk_half_reset_n;
    down_late_q <= down_q;
  end

  // Events are kept until a snapshot carries them, so none is lost between
  // two snapshots.
  always_ff @(posedge clk) begin
    if (!clk_half_reset_n) begin
      if (down_late_q) begin
        acknowledge_q <= 1'b0;
      end
      pending_q     <= '0;
    end else if (capture) begin
      acknowledge_q <= request_sync;
      pending_q     <= '0;
    end else begin
      pending_q     <= pending_q | events;
    end
  end

  plb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_events_q  <= pending_q | events;
    hold_drained_q <= drained;
    hold_counts_q  <= {drop_count_q, error_count_q, pair_count_q, mask_count_q, word_count_q};
  end

  // ==========================================================================
  // pclk half: request, then copy on acknowledge
  // ==========================================================================

  logic                  acknowledge_sync;
  logic                  down_sync;
  logic                  started_q;
  logic                  clean_q;
  logic                  quiet;
  logic                  arrive;
  logic [SNAPSHOT_W-1:0] counts_q;
  logic                  counts_clk;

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
  // no snapshot arrives and none is requested until the pclk half's own
  // reset, so that a report is taken whole or not at all.
  assign quiet  = request_q == acknowledge_sync && !down_sync;
  assign arrive = quiet && started_q;

  // A snapshot is clean when no configuration transfer was started, pending
  // or in flight from its request to its arrival. Only a clean one may report
  // the core as drained, since an older one can predate the last CTRL write.
  // The start is counted apart because busy rises only in the next cycle, so
  // a write in the cycle before the arrival would otherwise go unseen.
  always_ff @(posedge pclk) begin
    if (!pclk_half_reset_n) begin
      request_q <= 1'b0;
      started_q <= 1'b0;
      clean_q   <= 1'b0;
    end else if (quiet) begin
      request_q <= !request_q;
      started_q <= 1'b1;
      clean_q   <= !cfg_busy && !cfg_send;
    end else begin
      clean_q   <= clean_q && !cfg_busy && !cfg_send;
    end
  end

  plb_clock_gate u_counts_gate (
    .clk         (pclk),
    .enable      (arrive || !apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    if (!apb_reset_n) begin
      counts_q <= '0;
    end else begin
      counts_q <= hold_counts_q;
    end
  end

  assign report_valid        = arrive;
  assign report_clean        = clean_q;
  assign report_drained      = hold_drained_q;
  assign report_chunk_error  = hold_events_q[0];
  assign report_orphan_error = hold_events_q[1];
  assign report_cut          = hold_events_q[2];

  assign {drop_count, error_count, pair_count, mask_count, word_count} = counts_q;

endmodule
