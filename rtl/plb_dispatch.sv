// ============================================================================
// plb_dispatch.sv
// Chunk dispatch by credits and spine register banks
// ============================================================================

module plb_dispatch
  import plb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic                   upstream_empty,
  input  logic                   stage_valid,
  input  logic [CAND_DATA_W-1:0] stage_payload,
  input  logic                   stage_iload,
  input  logic                   stage_last,
  input  logic                   stage_pass,
  output logic                   stage_hold,
  input  logic [3:0]             cand_done,
  input  logic [3:0]             slot_free,
  output logic [3:0]             cand_valid,
  output logic [1:0]             south_kind,
  output logic                   south_last,
  output logic [CAND_DATA_W-1:0] south_data,
  output logic [1:0]             north_kind,
  output logic                   north_last,
  output logic [CAND_DATA_W-1:0] north_data,
  output logic                   chunk_error,
  output logic                   orphan_error,
  output logic                   cut_event,
  output logic                   drop_event,
  output logic                   credits_home,
  output logic                   chunk_open
);

  localparam int CREDIT_W = $clog2(CAND_QUEUE_DEPTH + 1);

  typedef logic [CREDIT_W-1:0] credit_t;

  credit_t [3:0]   credits_q;
  logic [3:0][1:0] slots_q;
  logic            chunk_open_q;
  logic [1:0]      chunk_part_q;
  logic [1:0]      priority_q;
  logic [3:0]      credit_ok;
  logic [3:0]      slot_ok;

  for (genvar part = 0; part < 4; part++) begin : g_ok
    assign credit_ok[part] = credits_q[part] != '0;
    assign slot_ok[part]   = slots_q[part] != '0;
  end

  // ==========================================================================
  // Least-loaded choice
  // ==========================================================================

  // Most credits means fewest outstanding entries. Scanning from the priority
  // pointer and replacing only on strictly more credits breaks ties in
  // rotating order.
  logic [1:0] choice;
  logic       choice_found;
  credit_t    choice_credits;

  always_comb begin
    choice         = priority_q;
    choice_found   = 1'b0;
    choice_credits = '0;
    for (int offset = 0; offset < 4; offset++) begin
      logic [1:0] part;
      part = priority_q + 2'(offset);
      if (slot_ok[part] && (!choice_found || credits_q[part] > choice_credits)) begin
        choice         = part;
        choice_found   = 1'b1;
        choice_credits = credits_q[part];
      end
    end
  end

  // ==========================================================================
  // Cycle 2: decision
  // ==========================================================================

  logic stage_cand;
  logic stage_load;
  logic chunk_credit;
  logic end_before_iload;
  logic send_iload;
  logic orphan;
  logic cand_go;
  logic send_cand;
  logic send_drop_end;
  logic send_cut_end;
  logic send;
  logic send_entry;
  logic close_chunk;

  assign stage_cand   = stage_valid && !stage_iload;
  assign stage_load   = stage_valid && stage_iload;
  assign chunk_credit = credit_ok[chunk_part_q];

  // i-load into an open chunk: close that chunk first, then retry the i-load
  assign end_before_iload = stage_load && chunk_open_q && chunk_credit;
  assign send_iload       = stage_load && !chunk_open_q && !stage_last && choice_found;

  // Candidates wait for a chunk credit whether or not they pass, which keeps
  // the pass decision out of the hold path.
  assign orphan        = stage_cand && !chunk_open_q;
  assign cand_go       = stage_cand && chunk_open_q && chunk_credit;
  assign send_cand     = cand_go && stage_pass;
  assign send_drop_end = cand_go && !stage_pass && stage_last;
  assign send_cut_end  = flush && upstream_empty && !stage_valid && chunk_open_q && chunk_credit;

  assign stage_hold = stage_load && (chunk_open_q || (!stage_last && !choice_found))
                   || stage_cand && chunk_open_q && !chunk_credit;

  assign send_entry  = send_cand || send_drop_end || end_before_iload || send_cut_end;
  assign send        = send_entry || send_iload;
  assign close_chunk = end_before_iload || send_drop_end || send_cut_end || send_cand && stage_last;

  // ==========================================================================
  // Credits, i-slots and the open chunk
  // ==========================================================================

  for (genvar part = 0; part < 4; part++) begin : g_count
    logic entry_sent;
    logic slot_taken;

    assign entry_sent = send_entry && chunk_part_q == 2'(part);
    assign slot_taken = send_iload && choice == 2'(part);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits_q[part] <= credit_t'(CAND_QUEUE_DEPTH);
        slots_q[part]   <= 2'd2;
      end else begin
        credits_q[part] <= credits_q[part] - credit_t'(entry_sent) + credit_t'(cand_done[part]);
        slots_q[part]   <= slots_q[part] - 2'(slot_taken) + 2'(slot_free[part]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chunk_open_q <= 1'b0;
      chunk_part_q <= 2'd0;
      priority_q   <= 2'd0;
    end else if (send_iload) begin
      chunk_open_q <= 1'b1;
      chunk_part_q <= choice;
      priority_q   <= choice + 2'd1;
    end else if (close_chunk) begin
      chunk_open_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  logic                   send_q;
  logic [1:0]             destination_q;
  logic [1:0]             kind_q;
  logic                   last_q;
  logic [CAND_DATA_W-1:0] payload_q;
  logic                   payload_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_q <= 1'b0;
    end else begin
      send_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    destination_q <= send_iload ? choice : chunk_part_q;
    kind_q        <= send_iload ? KIND_ILOAD : send_cand ? KIND_CAND : KIND_END;
    last_q        <= send_cand ? stage_last : !send_iload;
  end

  plb_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_q <= stage_payload;
  end

  // ==========================================================================
  // Cycle 3: spine banks
  // ==========================================================================

  logic [3:0]             cand_valid_q;
  logic [1:0]             south_kind_q;
  logic                   south_last_q;
  logic [CAND_DATA_W-1:0] south_data_n_q;
  logic [1:0]             north_kind_q;
  logic                   north_last_q;
  logic [CAND_DATA_W-1:0] north_data_n_q;
  logic                   south_clk;
  logic                   north_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid_q <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        cand_valid_q[part] <= send_q && destination_q == 2'(part);
      end
    end
  end

  // South pair (u_part0, u_part1)
  plb_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (send_q && !destination_q[1]),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  // The banks hold the payload inverted, as the stage registers before
  // them alternate, so that each bit passes from one flop's inverted output
  // to the next with no inverter between them.
  always_ff @(posedge south_clk) begin
    south_kind_q   <= kind_q;
    south_last_q   <= last_q;
    south_data_n_q <= ~payload_q;
  end

  // North pair (u_part2, u_part3)
  plb_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (send_q && destination_q[1]),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  always_ff @(posedge north_clk) begin
    north_kind_q   <= kind_q;
    north_last_q   <= last_q;
    north_data_n_q <= ~payload_q;
  end

  assign cand_valid = cand_valid_q;
  assign south_kind = south_kind_q;
  assign south_last = south_last_q;
  assign south_data = ~south_data_n_q;
  assign north_kind = north_kind_q;
  assign north_last = north_last_q;
  assign north_data = ~north_data_n_q;

  // ==========================================================================
  // Events and idle
  // ==========================================================================

  // Credits and i-slots are spent at the dispatch edge, so they also cover
  // entries still in the spine or the partition input register.
  always_comb begin
    credits_home = 1'b1;
    for (int part = 0; part < 4; part++) begin
      if (credits_q[part] != credit_t'(CAND_QUEUE_DEPTH) || slots_q[part] != 2'd2) begin
        credits_home = 1'b0;
      end
    end
  end

  // The drop pulse is registered here, by the decision, since the counters
  // sit with the crossings half the tile away.
  logic drop_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= cand_go && !stage_pass;
    end
  end

  assign chunk_error  = end_before_iload;
  assign orphan_error = orphan;
  assign cut_event    = send_cut_end;
  assign drop_event   = drop_q;
  assign chunk_open   = chunk_open_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each check is judged once the reset has been seen high for three cycles.
  // From a random start the synchronized reset can be high, and from a
  // four-state start unknown, for the first two cycles, before any register
  // has been reset.

  // A partition never returns more credits or i-slots than it was given
  for (genvar part = 0; part < 4; part++) begin : g_check
    credit_bound : assert property (
      @(posedge clk) disable iff (!reset_n)
      {$past(reset_n, 3), $past(reset_n, 2), $past(reset_n)} !== 3'b111
      || credits_q[part] <= credit_t'(CAND_QUEUE_DEPTH) && slots_q[part] <= 2'd2
    );
  end

endmodule
