// ============================================================================
// plb_part.sv
// Partition: candidate queue, exact filter, pair list, expander
// ============================================================================

module plb_part
  import plb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cand_valid,
  input  logic [1:0]             cand_kind,
  input  logic                   cand_last,
  input  logic [CAND_DATA_W-1:0] cand_data,
  output logic                   cand_done,
  output logic                   slot_free,
  input  logic [31:0]            cfg_pair_cutoff,
  input  logic                   cfg_enable,
  output logic                   stat_idle,
  output logic                   stat_pair,
  output logic                   stat_mask,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,
  output logic                   rpl_valid,
  input  logic                   rpl_ready,
  output logic [RPL_LANES-1:0]   rpl_lanes,
  output logic [RPL_DATA_W-1:0]  rpl_data
);

  // Chains are stitched in layout
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                   reset_n;
  logic                   input_valid;
  logic [1:0]             input_kind;
  logic                   input_last;
  logic [CAND_DATA_W-1:0] input_data;
  logic [31:0]            pair_cutoff;
  logic                   enable;
  logic                   credit_return;

  always_ff @(posedge clk) begin
    reset_n     <= rst_n;
    input_kind  <= cand_kind;
    input_last  <= cand_last;
    input_data  <= cand_data;
    pair_cutoff <= cfg_pair_cutoff;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid   <= 1'b0;
      enable        <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      input_valid   <= cand_valid;
      enable        <= cfg_enable;
      credit_return <= rpl_ready;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic                   queue_empty;
  logic                   entry_valid;
  logic                   entry_end;
  logic                   entry_last;
  logic [CAND_DATA_W-1:0] entry_data;
  logic [CAND_DATA_W-1:0] slot_data;
  logic                   slots_empty;
  logic                   take;
  logic                   filter_free;
  logic                   slot_release;
  logic                   operand_valid;
  logic [CAND_DATA_W-1:0] operand_data;
  logic                   filter_idle;
  logic                   pair_done;
  logic                   write_valid;
  logic [63:0]            write_mask;
  logic [31:0]            write_meta;
  logic                   room_one;
  logic                   room_two;
  logic                   work_idle;
  logic                   read_issue;
  logic [7:0]             read_address;
  logic [63:0]            read_mask;
  logic [31:0]            read_meta;
  logic                   replay_active;
  logic [8:0]             replay_count;
  logic                   replay_done;
  logic                   lists_empty;

  plb_cand_queue u_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .input_valid  (input_valid),
    .input_kind   (input_kind),
    .input_last   (input_last),
    .input_data   (input_data),
    .take         (take),
    .slot_release (slot_release),
    .queue_empty  (queue_empty),
    .entry_valid  (entry_valid),
    .entry_end    (entry_end),
    .entry_last   (entry_last),
    .entry_data   (entry_data),
    .slot_data    (slot_data),
    .slots_empty  (slots_empty)
  );

  plb_filter u_filter (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_end     (entry_end),
    .entry_last    (entry_last),
    .entry_data    (entry_data),
    .slot_data     (slot_data),
    .pair_cutoff   (pair_cutoff),
    .room_one      (room_one),
    .room_two      (room_two),
    .take          (take),
    .filter_free   (filter_free),
    .slot_release  (slot_release),
    .operand_valid (operand_valid),
    .operand_data  (operand_data),
    .filter_idle   (filter_idle),
    .pair_done     (pair_done),
    .write_valid   (write_valid),
    .write_mask    (write_mask),
    .write_meta    (write_meta)
  );

  // No work in the input register, the queue or the filter
  assign work_idle = !input_valid && queue_empty && filter_idle;

  plb_pair_list u_pair_list (
    .clk           (clk),
    .reset_n       (reset_n),
    .enable        (enable),
    .work_idle     (work_idle),
    .write_valid   (write_valid),
    .write_mask    (write_mask),
    .write_meta    (write_meta),
    .room_one      (room_one),
    .room_two      (room_two),
    .read_issue    (read_issue),
    .read_address  (read_address),
    .read_mask     (read_mask),
    .read_meta     (read_meta),
    .replay_active (replay_active),
    .replay_count  (replay_count),
    .replay_done   (replay_done),
    .lists_empty   (lists_empty)
  );

  plb_expander u_expander (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .replay_active (replay_active),
    .replay_count  (replay_count),
    .read_issue    (read_issue),
    .read_address  (read_address),
    .read_mask     (read_mask),
    .read_meta     (read_meta),
    .credit_return (credit_return),
    .replay_done   (replay_done),
    .rpl_valid     (rpl_valid),
    .rpl_lanes     (rpl_lanes),
    .rpl_data      (rpl_data)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_done <= 1'b0;
      slot_free <= 1'b0;
      stat_idle <= 1'b0;
      stat_pair <= 1'b0;
      stat_mask <= 1'b0;
    end else begin
      cand_done <= take;
      slot_free <= slot_release;
      stat_idle <= work_idle && slots_empty && lists_empty && !replay_active;
      stat_pair <= pair_done;
      stat_mask <= write_valid;
    end
  end

  // ==========================================================================
  // Candidate latency: a candidate in the input register (edge 4) reaches the
  // filter operand register at the next edge (edge 5) when the queue is empty
  // ==========================================================================

  // Judged once the reset has been seen high for three cycles. From a random
  // start the reset register can be high, and from a four-state start
  // unknown, for the first three cycles, before any register has been reset.
  candidate_bypass : assert property (
    @(posedge clk) disable iff (!reset_n)
    {$past(reset_n, 3), $past(reset_n, 2), $past(reset_n)} !== 3'b111
    || !$past(input_valid && input_kind == KIND_CAND && queue_empty && filter_free)
    || (operand_valid && operand_data == $past(input_data))
  );

endmodule
