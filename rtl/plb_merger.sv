// ============================================================================
// plb_merger.sv
// Replay stream merger into force-work packets
// ============================================================================

module plb_merger
  import plb_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic [3:0]                 rpl_valid,
  output logic [3:0]                 rpl_ready,
  input  logic [3:0][RPL_LANES-1:0]  rpl_lanes,
  input  logic [3:0][RPL_DATA_W-1:0] rpl_data,
  output logic                       fw_valid,
  input  logic                       fw_ready,
  output logic [2*RPL_DATA_W-1:0]    fw_data,
  output logic [2*RPL_LANES-1:0]     fw_lanes,
  output logic [4:0]                 words_sent,
  output logic                       merger_idle
);

  localparam int ENTRY_W   = RPL_LANES + RPL_DATA_W;
  localparam int POINTER_W = $clog2(RPL_CREDITS);
  localparam int COUNT_W   = $clog2(RPL_CREDITS + 1);

  typedef logic [POINTER_W-1:0] pointer_t;
  typedef logic [COUNT_W-1:0]   count_t;

  logic [ENTRY_W-1:0] head [4];
  logic [3:0]         filled;
  logic [3:0]         pop;
  logic [3:0]         pin_valid;
  logic               packet_ready;

  // ==========================================================================
  // Stream FIFOs
  // ==========================================================================

  for (genvar part = 0; part < 4; part++) begin : g_stream
    logic               pin_valid_q;
    logic [ENTRY_W-1:0] pin_beat_q;
    logic               pin_clk;
    logic               ready_q;
    logic [ENTRY_W-1:0] entries [RPL_CREDITS];
    pointer_t           write_pointer;
    pointer_t           read_pointer;
    count_t             count;

    // Partition port registers
    plb_clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (rpl_valid[part]),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_beat_q <= {rpl_lanes[part], rpl_data[part]};
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pin_valid_q <= 1'b0;
        ready_q     <= 1'b0;
      end else begin
        pin_valid_q <= rpl_valid[part];
        ready_q     <= pop[part];
      end
    end

    // Entry banks
    // An entry holds its beat inverted, so that it loads from the port
    // register's inverted output and drives the read multiplexer from its
    // own, with no inverter on either side.
    for (genvar index = 0; index < RPL_CREDITS; index++) begin : g_entry
      logic               entry_clk;
      logic [ENTRY_W-1:0] entry_n_q;

      plb_clock_gate u_gate (
        .clk         (clk),
        .enable      (pin_valid_q && write_pointer == pointer_t'(index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_n_q <= ~pin_beat_q;
      end

      assign entries[index] = ~entry_n_q;
    end

    // Pointers
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (pin_valid_q) begin
          write_pointer <= write_pointer == pointer_t'(RPL_CREDITS - 1) ? '0 : write_pointer + 1'b1;
        end
        if (pop[part]) begin
          read_pointer <= read_pointer == pointer_t'(RPL_CREDITS - 1) ? '0 : read_pointer + 1'b1;
        end
        count <= count + count_t'(pin_valid_q) - count_t'(pop[part]);
      end
    end

    // The credit loop keeps a full FIFO from being written, even in a cycle
    // in which it also gives up a beat. The reset qualification is that of
    // the checks below.
    fifo_bound : assert property (
      @(posedge clk) disable iff (!reset_n)
      {$past(reset_n, 3), $past(reset_n, 2), $past(reset_n)} !== 3'b111
      || !pin_valid_q || count < count_t'(RPL_CREDITS)
    );

    assign head[part]      = entries[read_pointer];
    assign filled[part]    = count != '0;
    assign pin_valid[part] = pin_valid_q;
    assign rpl_ready[part] = ready_q;
  end

  // ==========================================================================
  // Two beats per packet by rotating priority
  // ==========================================================================

  logic [1:0] priority_q;
  logic [1:0] first;
  logic [1:0] second;
  logic       first_found;
  logic       second_found;

  always_comb begin
    first        = priority_q;
    second       = priority_q;
    first_found  = 1'b0;
    second_found = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      logic [1:0] part;
      part = priority_q + 2'(offset);
      if (filled[part]) begin
        if (!first_found) begin
          first       = part;
          first_found = 1'b1;
        end else if (!second_found) begin
          second       = part;
          second_found = 1'b1;
        end
      end
    end
  end

  logic                        push;
  logic [2*RPL_DATA_W-1:0]     packet_data;
  logic [2*RPL_LANES-1:0]      packet_lanes;
  logic [RPL_LANES-1:0]        first_lanes;
  logic [RPL_DATA_W-1:0]       first_data;
  logic [RPL_LANES-1:0]        second_lanes;
  logic [RPL_DATA_W-1:0]       second_data;

  assign {first_lanes, first_data}   = head[first];
  assign {second_lanes, second_data} = head[second];

  assign push         = packet_ready && first_found;
  assign packet_data  = {second_data, first_data};
  assign packet_lanes = {second_found ? second_lanes : '0, first_lanes};

  for (genvar part = 0; part < 4; part++) begin : g_pop
    assign pop[part] = push && (first == 2'(part) || second_found && second == 2'(part));
  end

  // The pointer moves past the last stream taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_q <= 2'd0;
    end else if (push) begin
      priority_q <= (second_found ? second : first) + 2'd1;
    end
  end

  // ==========================================================================
  // Force-work output with skid
  // ==========================================================================

  logic                    fw_valid_q;
  logic                    skid_valid_q;
  logic [2*RPL_DATA_W-1:0] fw_data_n_q;
  logic [2*RPL_LANES-1:0]  fw_lanes_q;
  logic [2*RPL_DATA_W-1:0] skid_data_q;
  logic [2*RPL_LANES-1:0]  skid_lanes_q;
  logic [4:0]              words_sent_q;
  logic [4:0]              lane_count;
  logic                    output_load;
  logic                    output_fill;
  logic                    skid_load;
  logic                    output_clk;
  logic                    skid_clk;

  // fw_ready only steers register loads: the merger sees the skid flop alone
  assign packet_ready = !skid_valid_q;
  assign output_load  = !fw_valid_q || fw_ready;
  assign output_fill  = output_load && (skid_valid_q || push);
  assign skid_load    = push && !output_load;

  always_comb begin
    lane_count = '0;
    for (int lane = 0; lane < 2 * RPL_LANES; lane++) begin
      lane_count = lane_count + 5'(fw_lanes_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fw_valid_q   <= 1'b0;
      skid_valid_q <= 1'b0;
      fw_lanes_q   <= '0;
      words_sent_q <= '0;
    end else begin
      if (output_load) begin
        fw_valid_q <= skid_valid_q || push;
      end
      if (output_fill) begin
        fw_lanes_q <= skid_valid_q ? skid_lanes_q : packet_lanes;
      end
      skid_valid_q <= skid_valid_q ? !output_load : skid_load;
      words_sent_q <= fw_valid_q && fw_ready ? lane_count : 5'd0;
    end
  end

  plb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_fill),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Held inverted for the inverted-output flops, as the FIFO entries
  always_ff @(posedge output_clk) begin
    fw_data_n_q <= ~(skid_valid_q ? skid_data_q : packet_data);
  end

  plb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q  <= packet_data;
    skid_lanes_q <= packet_lanes;
  end

  assign fw_valid    = fw_valid_q;
  assign fw_data     = ~fw_data_n_q;
  assign fw_lanes    = fw_lanes_q;
  assign words_sent  = words_sent_q;
  assign merger_idle = pin_valid == '0 && filled == '0 && !fw_valid_q && !skid_valid_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each check is judged once the reset has been seen high for three cycles.
  // From a random start the synchronized reset can be high, and from a
  // four-state start unknown, for the first two cycles, before any register
  // has been reset.

  // A refused packet stays on the port unchanged. Words in lanes that are
  // not valid are undefined, so only the valid lanes are compared.
  logic [2*RPL_DATA_W-1:0] valid_words;

  for (genvar lane = 0; lane < 2 * RPL_LANES; lane++) begin : g_valid_word
    assign valid_words[PAIR_W*lane +: PAIR_W] = {PAIR_W{fw_lanes_q[lane]}};
  end

  fw_hold : assert property (
    @(posedge clk) disable iff (!reset_n)
    {$past(reset_n, 3), $past(reset_n, 2), $past(reset_n)} !== 3'b111
    || !$past(fw_valid_q && !fw_ready)
    || fw_valid_q && fw_lanes_q == $past(fw_lanes_q) && (fw_data & valid_words) == ($past(fw_data) & valid_words)
  );

endmodule
