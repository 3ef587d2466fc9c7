// ============================================================================
// plb_tile.sv
// Mask builder tile: spine logic and four partitions
// ============================================================================

module plb_tile
  import plb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         crd_valid,
  output logic         crd_ready,
  // Beat bits above the last flag are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] crd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         fw_valid,
  input  logic         fw_ready,
  output logic [511:0] fw_data,
  output logic [15:0]  fw_lanes,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  // The pclk chain input is stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int BOX_LSB   = CAND_DATA_W;
  localparam int ILOAD_BIT = CAND_DATA_W + 6 * BOX_W;
  localparam int LAST_BIT  = ILOAD_BIT + 1;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic apb_reset_n;
  logic core_reset_in_pclk_n;
  logic apb_reset_in_clk_n;
  logic clk_half_reset_n;
  logic pclk_half_reset_n;

  plb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  plb_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .scan_mode   (scan_mode),
    .reset_in_n  (presetn),
    .reset_out_n (apb_reset_n)
  );

  plb_reset_sync u_core_reset_pclk_sync (
    .clk         (pclk),
    .scan_mode   (scan_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_in_pclk_n)
  );

  plb_reset_sync u_apb_reset_clk_sync (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (presetn),
    .reset_out_n (apb_reset_in_clk_n)
  );

  // Either reset clears both halves of each crossing
  assign clk_half_reset_n  = core_reset_n && apb_reset_in_clk_n;
  assign pclk_half_reset_n = apb_reset_n && core_reset_in_pclk_n;

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  logic        apb_enable_bit;
  logic [17:0] apb_list_cutoff;
  logic [31:0] apb_pair_cutoff;
  logic        cfg_send;
  logic        cfg_busy;
  logic        landed_valid;
  logic        landed_enable;
  logic [17:0] landed_list_cutoff;
  logic [31:0] landed_pair_cutoff;
  logic        report_valid;
  logic        report_clean;
  logic        report_drained;
  logic        report_chunk_error;
  logic        report_orphan_error;
  logic        report_cut;
  logic [15:0] error_count;
  logic [31:0] pair_count;
  logic [31:0] mask_count;
  logic [31:0] word_count;
  logic [31:0] drop_count;

  plb_apb_regs u_apb_regs (
    .pclk                (pclk),
    .reset_n             (apb_reset_n),
    .clk_half_running    (core_reset_in_pclk_n),
    .apb_addr            (apb_addr),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_wdata           (apb_wdata),
    .apb_rdata           (apb_rdata),
    .apb_ready           (apb_ready),
    .apb_slverr          (apb_slverr),
    .enable              (apb_enable_bit),
    .list_cutoff         (apb_list_cutoff),
    .pair_cutoff         (apb_pair_cutoff),
    .cfg_send            (cfg_send),
    .cfg_busy            (cfg_busy),
    .report_valid        (report_valid),
    .report_clean        (report_clean),
    .report_drained      (report_drained),
    .report_chunk_error  (report_chunk_error),
    .report_orphan_error (report_orphan_error),
    .report_cut          (report_cut),
    .error_count         (error_count),
    .pair_count          (pair_count),
    .mask_count          (mask_count),
    .word_count          (word_count),
    .drop_count          (drop_count)
  );

  plb_cfg_cdc u_cfg_cdc (
    .pclk               (pclk),
    .pclk_half_reset_n  (pclk_half_reset_n),
    .send               (cfg_send),
    .held_enable        (apb_enable_bit),
    .held_list_cutoff   (apb_list_cutoff),
    .held_pair_cutoff   (apb_pair_cutoff),
    .busy               (cfg_busy),
    .clk                (clk),
    .clk_half_reset_n   (clk_half_reset_n),
    .scan_en            (scan_en),
    .landed_valid       (landed_valid),
    .landed_enable      (landed_enable),
    .landed_list_cutoff (landed_list_cutoff),
    .landed_pair_cutoff (landed_pair_cutoff)
  );

  logic        intake_open;
  logic        flush;
  logic        part_enable;
  logic [17:0] list_cutoff;
  logic [31:0] pair_cutoff;
  logic        copy_load;
  logic        drained;
  logic        work_idle;

  plb_core_ctrl u_core_ctrl (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .landed_valid       (landed_valid),
    .landed_enable      (landed_enable),
    .landed_list_cutoff (landed_list_cutoff),
    .landed_pair_cutoff (landed_pair_cutoff),
    .work_idle          (work_idle),
    .intake_open        (intake_open),
    .flush              (flush),
    .part_enable        (part_enable),
    .list_cutoff        (list_cutoff),
    .pair_cutoff        (pair_cutoff),
    .copy_load          (copy_load),
    .drained            (drained)
  );

  logic       chunk_error;
  logic       orphan_error;
  logic       cut_event;
  logic       drop_event;
  logic [3:0] stat_pair_q;
  logic [3:0] stat_mask_q;
  logic [4:0] words_sent;

  plb_stat_cdc u_stat_cdc (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .clk_half_reset_n    (clk_half_reset_n),
    .scan_en             (scan_en),
    .chunk_error         (chunk_error),
    .orphan_error        (orphan_error),
    .cut_event           (cut_event),
    .drop_event          (drop_event),
    .pair_done           (stat_pair_q),
    .mask_done           (stat_mask_q),
    .words_sent          (words_sent),
    .drained             (drained),
    .pclk                (pclk),
    .apb_reset_n         (apb_reset_n),
    .pclk_half_reset_n   (pclk_half_reset_n),
    .cfg_busy            (cfg_busy),
    .cfg_send            (cfg_send),
    .report_valid        (report_valid),
    .report_clean        (report_clean),
    .report_drained      (report_drained),
    .report_chunk_error  (report_chunk_error),
    .report_orphan_error (report_orphan_error),
    .report_cut          (report_cut),
    .error_count         (error_count),
    .pair_count          (pair_count),
    .mask_count          (mask_count),
    .word_count          (word_count),
    .drop_count          (drop_count)
  );

  // ==========================================================================
  // Candidate path
  // ==========================================================================

  logic                   beat_valid;
  logic [CAND_DATA_W-1:0] beat_payload;
  logic [6*BOX_W-1:0]     beat_box;
  logic                   beat_iload;
  logic                   beat_last;
  logic                   beat_hold;
  logic                   ingress_empty;

  plb_ingress u_ingress (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .intake_open   (intake_open),
    .crd_valid     (crd_valid),
    .crd_ready     (crd_ready),
    .crd_payload   (crd_data[CAND_DATA_W-1:0]),
    .crd_box       (crd_data[BOX_LSB +: 6*BOX_W]),
    .crd_iload     (crd_data[ILOAD_BIT]),
    .crd_last      (crd_data[LAST_BIT]),
    .beat_valid    (beat_valid),
    .beat_payload  (beat_payload),
    .beat_box      (beat_box),
    .beat_iload    (beat_iload),
    .beat_last     (beat_last),
    .beat_hold     (beat_hold),
    .ingress_empty (ingress_empty)
  );

  logic                   stage_valid;
  logic [CAND_DATA_W-1:0] stage_payload;
  logic                   stage_iload;
  logic                   stage_last;
  logic                   stage_pass;
  logic                   stage_hold;

  plb_prefilter u_prefilter (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .list_cutoff   (list_cutoff),
    .beat_valid    (beat_valid),
    .beat_payload  (beat_payload),
    .beat_box      (beat_box),
    .beat_iload    (beat_iload),
    .beat_last     (beat_last),
    .beat_hold     (beat_hold),
    .stage_valid   (stage_valid),
    .stage_payload (stage_payload),
    .stage_iload   (stage_iload),
    .stage_last    (stage_last),
    .stage_pass    (stage_pass),
    .stage_hold    (stage_hold)
  );

  logic [3:0]             cand_done_q;
  logic [3:0]             slot_free_q;
  logic [3:0]             cand_valid;
  logic [1:0]             south_kind;
  logic                   south_last;
  logic [CAND_DATA_W-1:0] south_data;
  logic [1:0]             north_kind;
  logic                   north_last;
  logic [CAND_DATA_W-1:0] north_data;
  logic                   credits_home;
  logic                   chunk_open;

  plb_dispatch u_dispatch (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .upstream_empty (ingress_empty),
    .stage_valid    (stage_valid),
    .stage_payload  (stage_payload),
    .stage_iload    (stage_iload),
    .stage_last     (stage_last),
    .stage_pass     (stage_pass),
    .stage_hold     (stage_hold),
    .cand_done      (cand_done_q),
    .slot_free      (slot_free_q),
    .cand_valid     (cand_valid),
    .south_kind     (south_kind),
    .south_last     (south_last),
    .south_data     (south_data),
    .north_kind     (north_kind),
    .north_last     (north_last),
    .north_data     (north_data),
    .chunk_error    (chunk_error),
    .orphan_error   (orphan_error),
    .cut_event      (cut_event),
    .drop_event     (drop_event),
    .credits_home   (credits_home),
    .chunk_open     (chunk_open)
  );

  // ==========================================================================
  // Replay merger
  // ==========================================================================

  logic [3:0]                 rpl_valid;
  logic [3:0]                 rpl_ready;
  logic [3:0][RPL_LANES-1:0]  rpl_lanes;
  logic [3:0][RPL_DATA_W-1:0] rpl_data;
  logic                       merger_idle;

  plb_merger u_merger (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .rpl_valid   (rpl_valid),
    .rpl_ready   (rpl_ready),
    .rpl_lanes   (rpl_lanes),
    .rpl_data    (rpl_data),
    .fw_valid    (fw_valid),
    .fw_ready    (fw_ready),
    .fw_data     (fw_data),
    .fw_lanes    (fw_lanes),
    .words_sent  (words_sent),
    .merger_idle (merger_idle)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0] cand_done;
  logic [3:0] slot_free;
  logic [3:0] stat_idle;
  logic [3:0] stat_pair;
  logic [3:0] stat_mask;
  logic [3:0] stat_idle_q;
  logic [3:0] west_scan;
  logic [3:0] east_scan;

  // Only layout stitches the chains, so the north partitions' outputs end here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] north_west_scan;
  logic [3:0] north_east_scan;
  /* verilator lint_on UNUSEDSIGNAL */

  // Each partition's configuration copy and final reset stage. The top's
  // own logic stays on core_reset_n, so the ports react to rst_n on the
  // same edges as without the stages. With the partition's own input
  // register, the partitions enter and leave reset two edges after the
  // top's logic in place of one.
  logic [3:0]       part_reset_n;
  logic [3:0]       part_enable_copy;
  logic [3:0][31:0] part_pair_cutoff;

  plb_part_copy u_copy0 (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .load             (copy_load),
    .enable           (part_enable),
    .pair_cutoff      (pair_cutoff),
    .part_reset_n     (part_reset_n[0]),
    .part_enable      (part_enable_copy[0]),
    .part_pair_cutoff (part_pair_cutoff[0])
  );

  plb_part_copy u_copy1 (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .load             (copy_load),
    .enable           (part_enable),
    .pair_cutoff      (pair_cutoff),
    .part_reset_n     (part_reset_n[1]),
    .part_enable      (part_enable_copy[1]),
    .part_pair_cutoff (part_pair_cutoff[1])
  );

  plb_part_copy u_copy2 (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .load             (copy_load),
    .enable           (part_enable),
    .pair_cutoff      (pair_cutoff),
    .part_reset_n     (part_reset_n[2]),
    .part_enable      (part_enable_copy[2]),
    .part_pair_cutoff (part_pair_cutoff[2])
  );

  plb_part_copy u_copy3 (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .load             (copy_load),
    .enable           (part_enable),
    .pair_cutoff      (pair_cutoff),
    .part_reset_n     (part_reset_n[3]),
    .part_enable      (part_enable_copy[3]),
    .part_pair_cutoff (part_pair_cutoff[3])
  );

  // South-west
  plb_part u_part0 (
    .clk             (clk),
    .rst_n           (part_reset_n[0]),
    .cand_valid      (cand_valid[0]),
    .cand_kind       (south_kind),
    .cand_last       (south_last),
    .cand_data       (south_data),
    .cand_done       (cand_done[0]),
    .slot_free       (slot_free[0]),
    .cfg_pair_cutoff (part_pair_cutoff[0]),
    .cfg_enable      (part_enable_copy[0]),
    .stat_idle       (stat_idle[0]),
    .stat_pair       (stat_pair[0]),
    .stat_mask       (stat_mask[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (west_scan),
    .rpl_valid       (rpl_valid[0]),
    .rpl_ready       (rpl_ready[0]),
    .rpl_lanes       (rpl_lanes[0]),
    .rpl_data        (rpl_data[0])
  );

  // South-east
  plb_part u_part1 (
    .clk             (clk),
    .rst_n           (part_reset_n[1]),
    .cand_valid      (cand_valid[1]),
    .cand_kind       (south_kind),
    .cand_last       (south_last),
    .cand_data       (south_data),
    .cand_done       (cand_done[1]),
    .slot_free       (slot_free[1]),
    .cfg_pair_cutoff (part_pair_cutoff[1]),
    .cfg_enable      (part_enable_copy[1]),
    .stat_idle       (stat_idle[1]),
    .stat_pair       (stat_pair[1]),
    .stat_mask       (stat_mask[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (east_scan),
    .rpl_valid       (rpl_valid[1]),
    .rpl_ready       (rpl_ready[1]),
    .rpl_lanes       (rpl_lanes[1]),
    .rpl_data        (rpl_data[1])
  );

  // North-west
  plb_part u_part2 (
    .clk             (clk),
    .rst_n           (part_reset_n[2]),
    .cand_valid      (cand_valid[2]),
    .cand_kind       (north_kind),
    .cand_last       (north_last),
    .cand_data       (north_data),
    .cand_done       (cand_done[2]),
    .slot_free       (slot_free[2]),
    .cfg_pair_cutoff (part_pair_cutoff[2]),
    .cfg_enable      (part_enable_copy[2]),
    .stat_idle       (stat_idle[2]),
    .stat_pair       (stat_pair[2]),
    .stat_mask       (stat_mask[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (west_scan),
    .scan_out        (north_west_scan),
    .rpl_valid       (rpl_valid[2]),
    .rpl_ready       (rpl_ready[2]),
    .rpl_lanes       (rpl_lanes[2]),
    .rpl_data        (rpl_data[2])
  );

  // North-east
  plb_part u_part3 (
    .clk             (clk),
    .rst_n           (part_reset_n[3]),
    .cand_valid      (cand_valid[3]),
    .cand_kind       (north_kind),
    .cand_last       (north_last),
    .cand_data       (north_data),
    .cand_done       (cand_done[3]),
    .slot_free       (slot_free[3]),
    .cfg_pair_cutoff (part_pair_cutoff[3]),
    .cfg_enable      (part_enable_copy[3]),
    .stat_idle       (stat_idle[3]),
    .stat_pair       (stat_pair[3]),
    .stat_mask       (stat_mask[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (east_scan),
    .scan_out        (north_east_scan),
    .rpl_valid       (rpl_valid[3]),
    .rpl_ready       (rpl_ready[3]),
    .rpl_lanes       (rpl_lanes[3]),
    .rpl_data        (rpl_data[3])
  );

  // Partition port registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cand_done_q <= '0;
      slot_free_q <= '0;
      stat_idle_q <= '0;
      stat_pair_q <= '0;
      stat_mask_q <= '0;
    end else begin
      cand_done_q <= cand_done;
      slot_free_q <= slot_free;
      stat_idle_q <= stat_idle;
      stat_pair_q <= stat_pair;
      stat_mask_q <= stat_mask;
    end
  end

  // Drained: nothing in the spine, every credit and i-slot back, every
  // partition idle and the merger empty
  assign work_idle = ingress_empty && !stage_valid && credits_home && !chunk_open && merger_idle && stat_idle_q == 4'hF;

  // The pclk chain and the stitched chains exist only after scan insertion
  assign scan_out = '0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each check is judged once the reset has been seen high for three cycles.
  // From a random start the synchronized reset can be high, and from a
  // four-state start unknown, for the first two cycles, before any register
  // has been reset.

  // Candidate latency. A candidate taken at edge 0 that nothing holds is in
  // the input register after edge 0, the prefilter stage after edge 1, the
  // dispatch stage after edge 2 and the spine bank after edge 3; the
  // partition input register and the queue bypass add edges 4 and 5. A
  // register loaded at edge k is sampled at edge k + 1, so edge 0 is $past(4)
  // when the bank is checked.
  candidate_latency : assert property (
    @(posedge clk) disable iff (!core_reset_n)
    {$past(core_reset_n, 3), $past(core_reset_n, 2), $past(core_reset_n)} !== 3'b111
    || !($past(crd_valid && crd_ready && !crd_data[ILOAD_BIT] && !(beat_valid && beat_hold), 4)
         && $past(!beat_hold, 3)
         && $past(!stage_hold && !orphan_error && stage_pass, 2))
    || cand_valid[1:0] != '0 && south_kind == KIND_CAND && south_data == $past(crd_data[CAND_DATA_W-1:0], 4)
    || cand_valid[3:2] != '0 && north_kind == KIND_CAND && north_data == $past(crd_data[CAND_DATA_W-1:0], 4)
  );

  // Every credit and i-slot is back whenever the partitions are idle and no
  // entry is on its way to them, also with intake open. An entry spends its
  // credit at the dispatch edge but clears its partition's idle flag at the
  // tile only four edges later, so the stage before dispatch is checked one
  // cycle back and the candidate bus two cycles back.
  credits_returned : assert property (
    @(posedge clk) disable iff (!core_reset_n)
    {$past(core_reset_n, 3), $past(core_reset_n, 2), $past(core_reset_n)} !== 3'b111
    || !(!$past(stage_valid)
         && cand_valid == '0 && $past(cand_valid) == '0 && $past(cand_valid, 2) == '0
         && stat_idle_q == 4'hF)
    || credits_home
  );

endmodule
