// ============================================================================
// plb_expander.sv
// Replay expander: mask bits to packed atom-pair words
// ============================================================================

module plb_expander
  import plb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  replay_active,
  input  logic [8:0]            replay_count,
  output logic                  read_issue,
  output logic [7:0]            read_address,
  input  logic [63:0]           read_mask,
  input  logic [31:0]           read_meta,
  input  logic                  credit_return,
  output logic                  replay_done,
  output logic                  rpl_valid,
  output logic [RPL_LANES-1:0]  rpl_lanes,
  output logic [RPL_DATA_W-1:0] rpl_data
);

  localparam int ATOM_W   = $clog2(ATOMS);
  localparam int LANE_W   = $clog2(RPL_LANES);
  localparam int SIZE_W   = $clog2(ATOMS + 1);
  localparam int CREDIT_W = $clog2(RPL_CREDITS + 1);

  typedef logic [ATOMS-1:0] rows_t;

  // Lowest set bit
  function automatic rows_t lowest(input rows_t bits);
    return bits & (~bits + 1'b1);
  endfunction

  // Set bits of one row
  function automatic logic [SIZE_W-1:0] ones(input rows_t bits);
    logic [SIZE_W-1:0] total;
    total = '0;
    for (int index = 0; index < ATOMS; index++) begin
      total = total + SIZE_W'(bits[index]);
    end
    return total;
  endfunction

  // ==========================================================================
  // Entry read: the read register loads only in the cycle after a read
  // ==========================================================================

  logic [8:0]          read_count;
  logic                read_pending;
  logic                entry_clk;
  logic [63:0]         entry_mask;
  logic [CIDX_W-1:0]   entry_i;
  logic [CIDX_W-1:0]   entry_j;
  logic [SIZE_W-1:0]   row_size [ATOMS];
  rows_t               read_rows;
  rows_t               row_select;
  rows_t               rows_waiting;
  logic                row_valid;

  assign row_valid    = row_select != '0;
  assign read_issue   = replay_active && !read_pending && !row_valid && read_count != replay_count;
  assign read_address = read_count[7:0];

  for (genvar row = 0; row < ATOMS; row++) begin : g_read_row
    assign read_rows[row] = read_mask[row*ATOMS +: ATOMS] != '0;
  end

  plb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // Row popcounts are taken as the word is registered
  always_ff @(posedge entry_clk) begin
    entry_mask <= read_mask;
    entry_j    <= read_meta[CIDX_W-1:0];
    entry_i    <= read_meta[2*CIDX_W-1:CIDX_W];
    for (int row = 0; row < ATOMS; row++) begin
      row_size[row] <= ones(read_mask[row*ATOMS +: ATOMS]);
    end
  end

  // ==========================================================================
  // Row emission and lane fill
  // ==========================================================================

  logic [ATOMS-1:0]    row_bits;
  logic [SIZE_W-1:0]   size;
  logic [ATOM_W-1:0]   row_number;
  logic [LANE_W-1:0]   fill;
  logic [LANE_W:0]     fill_sum;
  logic                overflow_phase;
  logic                completes;
  logic                spills;
  logic                credit_ok;
  logic                advance;
  logic                retire;
  logic                send_full;
  logic                send_partial;
  logic                drained;
  logic [CREDIT_W-1:0] credits;

  always_comb begin
    row_bits   = '0;
    size       = '0;
    row_number = '0;
    for (int row = 0; row < ATOMS; row++) begin
      row_bits   = row_bits | (row_select[row] ? entry_mask[row*ATOMS +: ATOMS] : '0);
      size       = size | (row_select[row] ? row_size[row] : '0);
      row_number = row_number | (row_select[row] ? ATOM_W'(row) : '0);
    end
  end

  // Fill pointer loop
  assign fill_sum  = {1'b0, fill} + (LANE_W + 1)'(size);
  assign completes = fill_sum[LANE_W];
  assign spills    = completes && fill_sum[LANE_W-1:0] != '0;
  assign credit_ok = credits != '0;

  // A row that completes a beat sends it and, if words are left over, places
  // them in a second cycle at the start of the next beat
  assign advance      = row_valid && (overflow_phase || !completes || credit_ok);
  assign send_full    = row_valid && !overflow_phase && completes && credit_ok;
  assign retire       = advance && (overflow_phase || !spills);
  assign drained      = replay_active && read_count == replay_count && !read_pending && !row_valid;
  assign send_partial = drained && fill != '0 && credit_ok;
  assign replay_done  = drained && (fill == '0 || credit_ok);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_count     <= 9'd0;
      read_pending   <= 1'b0;
      row_select     <= '0;
      rows_waiting   <= '0;
      fill           <= '0;
      overflow_phase <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (replay_done) begin
        read_count <= 9'd0;
      end else if (read_issue) begin
        read_count <= read_count + 9'd1;
      end

      if (read_pending) begin
        row_select   <= lowest(read_rows);
        rows_waiting <= read_rows & ~lowest(read_rows);
      end else if (retire) begin
        row_select   <= lowest(rows_waiting);
        rows_waiting <= rows_waiting & ~lowest(rows_waiting);
      end

      if (retire) begin
        fill <= fill_sum[LANE_W-1:0];
      end else if (send_partial) begin
        fill <= '0;
      end
      overflow_phase <= send_full && spills;
    end
  end

  // ==========================================================================
  // Lane placement: set bit b of the row goes to lane fill + (set bits below b)
  // ==========================================================================

  logic [LANE_W:0]   target [ATOMS];
  logic [LANE_W-1:0] below  [ATOMS];

  always_comb begin
    for (int bit_index = 0; bit_index < ATOMS; bit_index++) begin
      below[bit_index] = '0;
      for (int lower = 0; lower < bit_index; lower++) begin
        below[bit_index] = below[bit_index] + LANE_W'(row_bits[lower]);
      end
      target[bit_index] = {1'b0, fill} + {1'b0, below[bit_index]};
    end
  end

  for (genvar lane = 0; lane < RPL_LANES; lane++) begin : g_lane
    logic [ATOMS-1:0]  hit;
    logic [ATOM_W-1:0] column;
    logic              lane_write;
    logic              lane_clk;

    // First cycle takes targets below the beat end, the second those beyond
    for (genvar bit_index = 0; bit_index < ATOMS; bit_index++) begin : g_hit
      assign hit[bit_index] = row_bits[bit_index] && target[bit_index] == {overflow_phase, LANE_W'(lane)};
    end

    always_comb begin
      column = '0;
      for (int bit_index = 0; bit_index < ATOMS; bit_index++) begin
        column = column | (hit[bit_index] ? ATOM_W'(bit_index) : '0);
      end
    end

    assign lane_write = advance && hit != '0;

    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_write),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [PAIR_W-1:0] word;

    // Word: i atom number, j atom number
    always_ff @(posedge lane_clk) begin
      word <= {entry_i, row_number, entry_j, column};
    end

    assign rpl_data[lane*PAIR_W +: PAIR_W] = word;
  end

  // ==========================================================================
  // Beat send and replay credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rpl_valid <= 1'b0;
      rpl_lanes <= '0;
      credits   <= CREDIT_W'(RPL_CREDITS);
    end else begin
      rpl_valid <= send_full || send_partial;
      if (send_full) begin
        rpl_lanes <= '1;
      end else if (send_partial) begin
        rpl_lanes <= (RPL_LANES'(1) << fill) - 1'b1;
      end else begin
        rpl_lanes <= '0;
      end
      credits <= credits - CREDIT_W'(send_full || send_partial) + CREDIT_W'(credit_return);
    end
  end

endmodule
