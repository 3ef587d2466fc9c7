// ============================================================================
// plb_tile_tb.sv
// Self-checking testbench of the mask builder tile
// ============================================================================

module plb_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import plb_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int MAX_BEATS       = 16384;
  localparam int MAX_WORDS       = 1 << 20;
  localparam int ERROR_LIMIT     = 12;
  localparam int APB_WAIT_LIMIT  = 3000;
  localparam int IDLE_WAIT_LIMIT = 20000;
  localparam int PROGRESS_LIMIT  = 20000;
  localparam realtime RESET_NS        = 40.0;
  localparam realtime CLK_DRIVE_NS    = 0.1;
  localparam realtime PCLK_DRIVE_NS   = 1.0;
  localparam realtime PCLK_PERIOD_NS  = 10.0;

  // A domain's ports follow its reset pin within four edges
  localparam int RESET_SETTLE = 6;
  localparam int RUN_SETTLE   = 8;

  // Longest wait of a beat in a full-rate stream: one partition's full queue
  // (8 entries of 16 cycles) plus the pipeline, with a factor of two
  localparam int STALL_BOUND = 300;

  // Candidates in a chunk longer than the queue
  localparam int LONG_CHUNK = 24;

  // Cycles of one cluster pair in a filter, and the tile's peak rate
  localparam int  PAIR_CYCLES = (64 + plb_pkg::FILTER_LANES - 1) / plb_pkg::FILTER_LANES;
  localparam real PEAK_RATE   = 4000.0 / real'(PAIR_CYCLES);

  // Share of the peak that the throughput goal asks for
  localparam real GOAL_SHARE = 0.96;

  // Entries in both pair-list buffers of the four partitions
  localparam int HELD_MASKS = 4 * 2 * plb_pkg::LIST_DEPTH;

  // Reset kinds
  localparam int RESET_CORE = 0;
  localparam int RESET_APB  = 1;
  localparam int RESET_BOTH = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         crd_valid   = 1'b0;
  logic [511:0] crd_data    = '0;
  logic         fw_ready    = 1'b0;
  logic [11:0]  apb_addr    = '0;
  logic         apb_sel     = 1'b0;
  logic         apb_enable  = 1'b0;
  logic         apb_write   = 1'b0;
  logic [31:0]  apb_wdata   = '0;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [8:0]   scan_in     = '0;
  wire          crd_ready;
  wire          fw_valid;
  wire [511:0]  fw_data;
  wire [15:0]   fw_lanes;
  wire [31:0]   apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  wire [8:0]    scan_out;

  plb_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .crd_valid  (crd_valid),
    .crd_ready  (crd_ready),
    .crd_data   (crd_data),
    .fw_valid   (fw_valid),
    .fw_ready   (fw_ready),
    .fw_data    (fw_data),
    .fw_lanes   (fw_lanes),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string        test_name      = "";
  string        case_name      = "";
  string        case_root      = "tests/cases";
  int unsigned  seed           = 1;
  realtime      period_ns      = 0.937;
  realtime      watchdog_ns    = 4.0e5;
  tb_random     random_source;
  tb_scoreboard scoreboard;
  int           error_count    = 0;
  bit           finished       = 1'b0;
  bit           test_ready     = 1'b0;
  longint       cycle          = 0;
  longint       pcycle         = 0;
  realtime      clk_rise_time  = 0.0;
  realtime      pclk_rise_time = 0.0;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [527:0] case_beats      [MAX_BEATS];
  logic [31:0]  case_words      [MAX_WORDS];
  logic [31:0]  case_beat_words [MAX_BEATS];
  logic [31:0]  case_info       [9];
  int           case_word_start [MAX_BEATS];
  int           case_chunk_of   [MAX_BEATS];
  int           case_beat_count = 0;
  int           case_word_count = 0;
  logic [31:0]  case_list_cutoff = '0;
  logic [31:0]  case_pair_cutoff = '0;
  int           chunk_start[$];
  int           chunk_end[$];

  // ==========================================================================
  // Reference state of the core
  // ==========================================================================

  bit           model_open        = 1'b0;
  int           model_open_beat   = -1;
  logic [511:0] model_open_data   = '0;
  logic [31:0]  model_list_cutoff = '0;
  logic [31:0]  model_pair_cutoff = '0;
  int unsigned  model_pairs       = 0;
  int unsigned  model_masks       = 0;
  int unsigned  model_errors      = 0;
  int unsigned  model_words       = 0;
  int unsigned  model_drops       = 0;
  int unsigned  model_taken       = 0;
  int unsigned  drops_at_reset    = 0;
  bit           model_chunk_bit   = 1'b0;
  bit           model_orphan_bit  = 1'b0;
  bit           model_cut_bit     = 1'b0;
  bit           model_cut_either  = 1'b0;
  bit           model_apb_drain   = 1'b0;
  int unsigned  model_cuts        = 0;
  int unsigned  model_orphans     = 0;
  int unsigned  model_chunk_errors = 0;

  // Register file as written
  logic         shadow_enable      = 1'b0;
  logic [31:0]  shadow_list_cutoff = '0;
  logic [31:0]  shadow_pair_cutoff = '0;

  // ==========================================================================
  // Stream driver state
  // ==========================================================================

  // A send item is a beat number with a last override in bits 25:24
  // (0 as in the case, 1 last set, 2 last cleared)
  localparam int ITEM_SET_LAST   = 1 << 24;
  localparam int ITEM_CLEAR_LAST = 2 << 24;

  int           send_queue[$];
  bit           honour_idle      = 1'b1;
  bit           offering         = 1'b0;
  int           offer_item       = 0;
  logic [511:0] offer_data       = '0;
  int           idle_left        = 0;
  bit           idle_loaded      = 1'b0;
  bit           close_pending    = 1'b0;
  bit           expect_closed    = 1'b0;
  logic         next_crd_valid   = 1'b0;
  logic [511:0] next_crd_data    = '0;
  logic         next_fw_ready    = 1'b0;
  int           fw_ready_percent = 100;
  bit           fw_hold          = 1'b0;
  int           fw_burst_left    = 0;
  int unsigned  beats_accepted   = 0;
  longint       first_accept     = -1;
  longint       last_accept      = -1;
  longint       last_progress    = 0;
  bit           stall_watch      = 1'b0;
  int           stall_run        = 0;
  int           stall_longest    = 0;
  bit           accept_watch     = 1'b0;
  longint       accept_edges[$];

  // ==========================================================================
  // Monitor state
  // ==========================================================================

  int           core_low_cycles  = 0;
  int           core_high_cycles = 0;
  bit           core_reset_done  = 1'b0;
  int           apb_low_cycles   = 0;
  int           apb_high_cycles  = 0;
  bit           apb_reset_done   = 1'b0;
  int unsigned  apb_reset_pulses = 0;
  bit           fw_stalled       = 1'b0;
  logic [15:0]  fw_held_lanes    = '0;
  logic [511:0] fw_held_data     = '0;
  int unsigned  packets_seen     = 0;
  longint       fw_valid_cycles  = 0;
  longint       fw_held_cycles   = 0;
  int           fw_hold_run      = 0;
  int           fw_hold_longest  = 0;
  bit           intake_watch     = 1'b0;
  longint       intake_cycle     = -1;
  realtime      core_release_time = 0.0;
  realtime      apb_release_time  = 0.0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    if (finished) return;
    error_count += 1;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, text);
    end
  endfunction

  task automatic finish_run();
    if (finished) return;
`ifdef FILTER_FIGURE
    report_filter_time();
`endif
`ifdef MERGER_FIGURE
    report_merger_fill();
`endif
    $display("bench: test %s, case %s, seed %0d: %0d beats accepted, %0d words checked, %0d packets",
             test_name, case_name, seed, beats_accepted, scoreboard.seen_total, packets_seen);
    $display("bench: fw_valid high in %0d cycles, %0d of them with fw_ready low, longest hold %0d cycles",
             fw_valid_cycles, fw_held_cycles, fw_hold_longest);
    if (error_count == 0) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      finished = 1'b1;
    end
    $finish;
  endtask

`ifdef FILTER_FIGURE
  // ==========================================================================
  // Filter time lost to buffers closed on idle
  // ==========================================================================

  // A stall is a cycle in which a candidate waits at its first step for room
  // in the pair list. It counts as lost to an idle close when a closed buffer
  // holds fewer than LIST_DEPTH entries.
  logic [3:0] filter_issue;
  logic [3:0] filter_stall;
  logic [3:0] filter_short;
  logic [3:0] filter_idle_close;
  longint     filter_busy_cycles  = 0;
  longint     filter_stall_cycles = 0;
  longint     filter_lost_cycles  = 0;
  longint     filter_idle_closes  = 0;

`define FILTER_WATCH(number) \
  assign filter_issue[number] = dut.u_part``number``.u_filter.issue; \
  assign filter_stall[number] = dut.u_part``number``.u_filter.operand_valid && dut.u_part``number``.u_filter.step_first \
                                && !dut.u_part``number``.u_filter.start_ok; \
  assign filter_short[number] = dut.u_part``number``.u_pair_list.closed[0] && dut.u_part``number``.u_pair_list.count[0] != 9'(plb_pkg::LIST_DEPTH) \
                                || dut.u_part``number``.u_pair_list.closed[1] && dut.u_part``number``.u_pair_list.count[1] != 9'(plb_pkg::LIST_DEPTH); \
  assign filter_idle_close[number] = dut.u_part``number``.u_pair_list.close_fill && dut.u_part``number``.u_pair_list.enable \
                                     && dut.u_part``number``.u_pair_list.fill_count != 9'(plb_pkg::LIST_DEPTH);

  `FILTER_WATCH(0)
  `FILTER_WATCH(1)
  `FILTER_WATCH(2)
  `FILTER_WATCH(3)
  `undef FILTER_WATCH

  always @(negedge clk) begin
    if (rst_n === 1'b1 && core_reset_done) begin
      filter_busy_cycles  += $countones(filter_issue);
      filter_stall_cycles += $countones(filter_stall);
      filter_lost_cycles  += $countones(filter_stall & filter_short);
      filter_idle_closes  += $countones(filter_idle_close);
    end
  end

  function automatic void report_filter_time();
    $display("bench: filter busy %0d partition-cycles, stalled for room %0d, of which %0d behind a buffer closed on idle (%0d idle closes)",
             filter_busy_cycles, filter_stall_cycles, filter_lost_cycles, filter_idle_closes);
    $display("FIGURE filter_lost_percent %0.2f", filter_busy_cycles == 0 ? 0.0 : 100.0 * real'(filter_lost_cycles) / real'(filter_busy_cycles));
  endfunction
`endif

`ifdef MERGER_FIGURE
  // ==========================================================================
  // Merger FIFO fill
  // ==========================================================================

  // Built only with the option MERGER_FIGURE, because the sign-off bench
  // must not reach inside the design
  logic [2:0] merger_count       [4];
  logic [2:0] merger_credits     [4];
  int         merger_deepest     [4] = '{default: 0};
  longint     merger_full_cycles [4] = '{default: 0};
  longint     merger_dry_cycles  [4] = '{default: 0};

  assign merger_count[0] = 3'(dut.u_merger.g_stream[0].count);
  assign merger_count[1] = 3'(dut.u_merger.g_stream[1].count);
  assign merger_count[2] = 3'(dut.u_merger.g_stream[2].count);
  assign merger_count[3] = 3'(dut.u_merger.g_stream[3].count);
  assign merger_credits[0] = 3'(dut.u_part0.u_expander.credits);
  assign merger_credits[1] = 3'(dut.u_part1.u_expander.credits);
  assign merger_credits[2] = 3'(dut.u_part2.u_expander.credits);
  assign merger_credits[3] = 3'(dut.u_part3.u_expander.credits);

  always @(negedge clk) begin
    if (rst_n === 1'b1 && core_reset_done) begin
      for (int part = 0; part < 4; part++) begin
        if (int'(merger_count[part]) > merger_deepest[part]) merger_deepest[part] = int'(merger_count[part]);
        if (int'(merger_count[part]) == plb_pkg::RPL_CREDITS) merger_full_cycles[part] += 1;
        if (merger_credits[part] == '0) merger_dry_cycles[part] += 1;
      end
    end
  end

  function automatic void report_merger_fill();
    $display("bench: merger FIFOs of %0d beats, deepest %0d %0d %0d %0d, full in %0d %0d %0d %0d cycles",
             plb_pkg::RPL_CREDITS, merger_deepest[0], merger_deepest[1], merger_deepest[2], merger_deepest[3],
             merger_full_cycles[0], merger_full_cycles[1], merger_full_cycles[2], merger_full_cycles[3]);
    $display("bench: partitions out of replay credit in %0d %0d %0d %0d cycles",
             merger_dry_cycles[0], merger_dry_cycles[1], merger_dry_cycles[2], merger_dry_cycles[3]);
  endfunction
`endif

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    string text;
    realtime high;
    realtime low;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  initial begin
    #(2.3);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle += 1;
    clk_rise_time = $realtime;
  end

  always @(posedge pclk) begin
    pcycle += 1;
    pclk_rise_time = $realtime;
  end

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit is_iload(logic [511:0] data);
    return data[KIND_BIT];
  endfunction

  function automatic bit is_last(logic [511:0] data);
    return data[LAST_BIT];
  endfunction

  function automatic logic [31:0] words_of_mask(logic [511:0] i_data, logic [511:0] j_data, logic [63:0] mask, ref logic [31:0] words[$]);
    words.delete();
    for (int bit_number = 0; bit_number < 64; bit_number++) begin
      if (mask[bit_number]) begin
        words.push_back(pair_word(i_data[INDEX_LSB +: 13], bit_number / 8, j_data[INDEX_LSB +: 13], bit_number % 8));
      end
    end
    return words.size();
  endfunction

  // Reads the case and checks it against the bench's own reference, so that
  // the bench can also predict the words of beats delivered out of the
  // case's order or under other cutoffs
  task automatic load_case(string name);
    string folder;
    int open_beat;
    int word_total;
    int unsigned pairs;
    int unsigned masks;
    int unsigned drops;
    int unsigned errors;
    int disagreements;
    logic [31:0] words[$];
    folder = {case_root, "/", name, "/"};
    if (!file_exists({folder, "info.hex"}) || !file_exists({folder, "beats.hex"}) ||
        !file_exists({folder, "words.hex"}) || !file_exists({folder, "beat_words.hex"})) begin
      fail($sformatf("case %s is missing or incomplete in %s", name, case_root));
      finish_run();
    end
    // A line missing from info.hex keeps all ones, which no count matches
    foreach (case_info[line]) case_info[line] = '1;
    $readmemh({folder, "info.hex"}, case_info);
    case_beat_count = int'(case_info[0]);
    case_word_count = int'(case_info[1]);
    case_list_cutoff = case_info[2];
    case_pair_cutoff = case_info[3];
    if (case_beat_count > MAX_BEATS || case_word_count > MAX_WORDS || case_beat_count == 0) begin
      fail($sformatf("case %s has %0d beats and %0d words, beyond the bench's arrays", name, case_beat_count, case_word_count));
      finish_run();
    end
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "beat_words.hex"}, case_beat_words);
    if (case_word_count > 0) $readmemh({folder, "words.hex"}, case_words);

    open_beat = -1;
    word_total = 0;
    pairs = 0;
    masks = 0;
    drops = 0;
    errors = 0;
    disagreements = 0;
    chunk_start.delete();
    chunk_end.delete();
    for (int beat = 0; beat < case_beat_count; beat++) begin
      logic [511:0] data;
      data = case_beats[beat][511:0];
      case_word_start[beat] = word_total;
      word_total += int'(case_beat_words[beat]);
      case_chunk_of[beat] = open_beat;
      if (is_iload(data)) begin
        if (open_beat >= 0) begin
          errors += 1;
          void'(chunk_start.pop_back());
        end
        open_beat = is_last(data) ? -1 : beat;
        if (!is_last(data)) chunk_start.push_back(beat);
        if (case_beat_words[beat] != 0) disagreements += 1;
      end else if (open_beat < 0) begin
        errors += 1;
        if (case_beat_words[beat] != 0) disagreements += 1;
      end else begin
        logic [511:0] i_data;
        i_data = case_beats[open_beat][511:0];
        if (prefilter_pass(i_data, data, case_list_cutoff)) begin
          pairs += 1;
          void'(words_of_mask(i_data, data, pair_mask(i_data, data, case_pair_cutoff), words));
          if (words.size() > 0) masks += 1;
          if (words.size() != int'(case_beat_words[beat])) begin
            disagreements += 1;
          end else begin
            foreach (words[index]) begin
              if (case_word_start[beat] + index >= MAX_WORDS || words[index] != case_words[case_word_start[beat] + index]) disagreements += 1;
            end
          end
        end else begin
          drops += 1;
          if (case_beat_words[beat] != 0) disagreements += 1;
        end
        if (is_last(data)) begin
          open_beat = -1;
          chunk_end.push_back(beat + 1);
        end
      end
      if (disagreements > 0) begin
        fail($sformatf("case %s disagrees with the interface specification at beat %0d", name, beat));
        finish_run();
      end
    end
    if (chunk_end.size() < chunk_start.size()) void'(chunk_start.pop_back());
    if (word_total != case_word_count || pairs != case_info[4] || masks != case_info[5] || errors != case_info[6]) begin
      fail($sformatf("case %s: info.hex (%0d words, %0d pairs, %0d masks, %0d errors) against the beats (%0d, %0d, %0d, %0d)",
                     name, case_word_count, case_info[4], case_info[5], case_info[6], word_total, pairs, masks, errors));
      finish_run();
    end
    if (case_info[8] !== 32'(drops)) begin
      fail($sformatf("case %s: info.hex gives %0d drops, the beats %0d", name, case_info[8], drops));
      finish_run();
    end
    $display("bench: case %s, %0d beats, %0d words, %0d pairs, %0d chunks, LIST_CUTOFF %0d, PAIR_CUTOFF %0d",
             name, case_beat_count, case_word_count, pairs, chunk_start.size(), case_list_cutoff, case_pair_cutoff);
  endtask

  // ==========================================================================
  // Reference of the core
  // ==========================================================================

  function automatic void model_error(bit chunk_kind);
    if (model_errors < ERROR_COUNT_MAX) model_errors += 1;
    if (chunk_kind) begin
      model_chunk_bit = 1'b1;
      model_chunk_errors += 1;
    end else begin
      model_orphan_bit = 1'b1;
      model_orphans += 1;
    end
  endfunction

  function automatic void model_accept(int item, logic [511:0] data);
    int beat;
    beat = item & 32'h00FF_FFFF;
    if (is_iload(data)) begin
      if (model_open) model_error(1'b1);
      model_open = !is_last(data);
      model_open_beat = beat;
      model_open_data = data;
      return;
    end
    if (!model_open) begin
      model_error(1'b0);
      return;
    end
    model_taken += 1;
    if (!prefilter_pass(model_open_data, data, model_list_cutoff)) begin
      model_drops += 1;
    end else begin
      logic [31:0] words[$];
      model_pairs += 1;
      if (model_list_cutoff == case_list_cutoff && model_pair_cutoff == case_pair_cutoff && case_chunk_of[beat] == model_open_beat) begin
        for (int index = 0; index < int'(case_beat_words[beat]); index++) begin
          words.push_back(case_words[case_word_start[beat] + index]);
        end
      end else begin
        void'(words_of_mask(model_open_data, data, pair_mask(model_open_data, data, model_pair_cutoff), words));
      end
      if (words.size() > 0) model_masks += 1;
      scoreboard.add(words);
    end
    if (is_last(data)) model_open = 1'b0;
  endfunction

  // A disable closes an open chunk with an end marker. A cut made by the
  // drain that presetn starts may or may not reach STATUS bit 3.
  function automatic void model_disable();
    if (model_open) begin
      model_open = 1'b0;
      model_cuts += 1;
      if (model_apb_drain) model_cut_either = 1'b1;
      else model_cut_bit = 1'b1;
    end
    model_apb_drain = 1'b0;
  endfunction

  // Every word of the work accepted so far has been delivered
  function automatic void close_required(string when);
    int unsigned missing;
    missing = scoreboard.missing();
    if (missing != 0) begin
      fail($sformatf("%s: %0d expected words never came (first %08h)", when, missing, scoreboard.first_missing()));
    end
    scoreboard.clear();
  endfunction

  // A core reset loses the work in flight and clears the core's counters;
  // the sticky STATUS bits live in the register file and stay
  function automatic void model_core_reset();
    scoreboard.clear();
    model_open = 1'b0;
    model_pairs = 0;
    model_masks = 0;
    model_errors = 0;
    model_words = 0;
    drops_at_reset = model_drops;
    model_drops = 0;
    model_taken = 0;
    close_pending = 1'b0;
  endfunction

  // An APB reset clears the sticky bits; alone, it also starts a drain
  function automatic void model_apb_reset(input bit alone);
    model_chunk_bit = 1'b0;
    model_orphan_bit = 1'b0;
    model_cut_bit = 1'b0;
    model_cut_either = 1'b0;
    model_apb_drain = alone;
  endfunction

  // The sticky bits as the reference has them. Bit 3 of a cut by the drain
  // of an APB reset is taken as read, and from then on it must hold.
  function automatic bit sticky_match(logic [31:0] status);
    if (model_cut_either && !$isunknown(status[STATUS_CUT])) begin
      model_cut_bit = status[STATUS_CUT];
      model_cut_either = 1'b0;
    end
    return status[3:1] === {model_cut_bit, model_orphan_bit, model_chunk_bit};
  endfunction

  // ==========================================================================
  // Coordinate stream driver and force-work monitor
  // ==========================================================================

  function automatic logic [511:0] item_data(int item);
    logic [511:0] data;
    int beat;
    beat = item & 32'h00FF_FFFF;
    data = case_beats[beat][511:0];
    if ((item & ITEM_SET_LAST) != 0) data[LAST_BIT] = 1'b1;
    if ((item & ITEM_CLEAR_LAST) != 0) data[LAST_BIT] = 1'b0;
    // Reserved bits are ignored by the tile, so they carry noise
    data[511:480] = random_source.next();
    data[479:448] = random_source.next();
    data[447] = random_source.chance(50);
    return data;
  endfunction

  function automatic bit lanes_run(logic [7:0] lanes);
    logic [8:0] above;
    above = {1'b0, lanes} + 9'd1;
    return (above[7:0] & lanes) == 8'd0;
  endfunction

  function automatic void check_packet();
    logic [7:0] first;
    logic [7:0] second;
    first = fw_lanes[7:0];
    second = fw_lanes[15:8];
    packets_seen += 1;
    if ($isunknown(fw_lanes)) begin
      fail("fw_lanes unknown in a moving packet");
      return;
    end
    if (first == 8'd0) fail($sformatf("packet with fw_lanes %04h: the first beat has no lane", fw_lanes));
    if (!lanes_run(first) || !lanes_run(second)) fail($sformatf("fw_lanes %04h is not a run of ones from the lowest bit of each half", fw_lanes));
    for (int lane = 0; lane < 16; lane++) begin
      if (fw_lanes[lane]) begin
        logic [31:0] word;
        word = fw_data[32 * lane +: 32];
        model_words += 1;
        if ($isunknown(word)) fail($sformatf("unknown word in valid lane %0d", lane));
        else if (!scoreboard.seen(word)) fail(scoreboard.fault);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (!finished) begin

      // Reset tracking
      if (rst_n !== 1'b1) begin
        core_low_cycles += 1;
        core_high_cycles = 0;
      end else begin
        core_high_cycles += 1;
        core_low_cycles = 0;
      end
      if (core_low_cycles >= RESET_SETTLE) begin
        core_reset_done = 1'b1;
        if (crd_ready !== 1'b0) fail("crd_ready is not low while the core is in reset");
        if (fw_valid !== 1'b0) fail("fw_valid is not low while the core is in reset");
      end
      if (core_reset_done && core_high_cycles >= RUN_SETTLE && $isunknown({crd_ready, fw_valid, fw_lanes})) begin
        fail($sformatf("control output unknown: crd_ready %b fw_valid %b fw_lanes %04h", crd_ready, fw_valid, fw_lanes));
      end
      if (expect_closed && crd_ready !== 1'b0) fail("crd_ready is high while the tile is disabled or an enable is pending");

      // First intake after a pending enable: the drain must be over
      if (intake_watch && crd_ready === 1'b1) begin
        intake_watch = 1'b0;
        intake_cycle = cycle;
        if (scoreboard.missing() != 0) fail($sformatf("crd_ready rose with %0d words of the drained work undelivered", scoreboard.missing()));
        if (fw_valid !== 1'b0) fail("crd_ready rose with a force-work packet still on the port");
      end

      // Coordinate beat
      if (crd_valid && crd_ready === 1'b1) begin
        if (close_pending) begin
          model_disable();
          close_required("first beat after a pending enable");
          close_pending = 1'b0;
        end
        model_accept(offer_item, offer_data);
        if (accept_watch) accept_edges.push_back(cycle + 1);
        beats_accepted += 1;
        if (first_accept < 0) first_accept = cycle;
        last_accept = cycle;
        last_progress = cycle;
        offering = 1'b0;
      end
      if (stall_watch) begin
        if (crd_valid && crd_ready !== 1'b1) begin
          stall_run += 1;
          if (stall_run > stall_longest) stall_longest = stall_run;
        end else begin
          stall_run = 0;
        end
      end

      // Force-work packet, judged once the reset has acted
      if (core_reset_done && core_high_cycles > 0 && fw_stalled) begin
        if (fw_valid !== 1'b1 || fw_lanes !== fw_held_lanes) begin
          fail("force-work packet changed while fw_ready was low");
        end else begin
          for (int lane = 0; lane < 16; lane++) begin
            if (fw_lanes[lane] && fw_data[32 * lane +: 32] !== fw_held_data[32 * lane +: 32]) begin
              fail($sformatf("word in lane %0d changed while fw_ready was low", lane));
            end
          end
        end
      end
      if (core_reset_done && core_high_cycles > 0 && fw_valid === 1'b1 && fw_ready === 1'b1) begin
        check_packet();
        last_progress = cycle;
      end

      // Back-pressure seen at the port
      if (core_reset_done && core_high_cycles > 0 && fw_valid === 1'b1) begin
        fw_valid_cycles += 1;
        if (fw_ready === 1'b0) begin
          fw_held_cycles += 1;
          fw_hold_run += 1;
          if (fw_hold_run > fw_hold_longest) fw_hold_longest = fw_hold_run;
        end else begin
          fw_hold_run = 0;
        end
      end else begin
        fw_hold_run = 0;
      end

      fw_stalled = fw_valid === 1'b1 && fw_ready === 1'b0 && rst_n === 1'b1;
      fw_held_lanes = fw_lanes;
      fw_held_data = fw_data;

      // Next beat
      if (!offering && send_queue.size() > 0) begin
        if (!idle_loaded) begin
          idle_left = honour_idle ? int'(case_beats[send_queue[0] & 32'h00FF_FFFF][527:512]) : 0;
          idle_loaded = 1'b1;
        end
        if (idle_left > 0) begin
          idle_left -= 1;
        end else begin
          offer_item = send_queue.pop_front();
          offer_data = item_data(offer_item);
          offering = 1'b1;
          idle_loaded = 1'b0;
        end
      end
      next_crd_valid = offering;
      if (offering) next_crd_data = offer_data;

      // Back-pressure: a percentage each cycle, with an occasional long
      // stop when the percentage is below 100
      if (fw_hold) begin
        next_fw_ready = 1'b0;
      end else if (fw_burst_left > 0) begin
        fw_burst_left -= 1;
        next_fw_ready = 1'b0;
      end else if (fw_ready_percent >= 100) begin
        next_fw_ready = 1'b1;
      end else begin
        if (random_source.below(1000) < 2) fw_burst_left = 20 + random_source.below(300);
        next_fw_ready = random_source.chance(fw_ready_percent);
      end
    end
  end

  // Inputs change just after the rising edge and are sampled on the falling one
  always @(posedge clk) begin
    #(CLK_DRIVE_NS);
    crd_valid = next_crd_valid;
    crd_data = next_crd_data;
    fw_ready = next_fw_ready;
  end

  // ==========================================================================
  // APB monitor and master
  // ==========================================================================

  always @(negedge pclk) begin
    if (!finished) begin
      if (presetn !== 1'b1) begin
        apb_low_cycles += 1;
        apb_high_cycles = 0;
      end else begin
        apb_high_cycles += 1;
        apb_low_cycles = 0;
      end
      if (apb_low_cycles >= RESET_SETTLE) begin
        apb_reset_done = 1'b1;
        if (apb_ready !== 1'b0) fail("apb_ready is not low while the APB domain is in reset");
      end
      if (apb_reset_done && apb_high_cycles >= RUN_SETTLE && $isunknown({apb_ready, apb_slverr})) begin
        fail($sformatf("control output unknown: apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
      end
    end
  end

  // One APB3 access at a time, run by one process: setup cycle, then
  // access cycles until apb_ready. With now set the setup cycle starts at
  // once (the caller is just past a rising pclk edge). Reads are checked
  // against the access rules here.
  bit           apb_request       = 1'b0;
  bit           apb_request_write = 1'b0;
  bit           apb_request_now   = 1'b0;
  logic [11:0]  apb_request_addr  = '0;
  logic [31:0]  apb_request_data  = '0;
  logic [31:0]  apb_result_data   = '0;
  logic         apb_result_error  = 1'b0;
  int           apb_result_waits  = 0;

  // Only the nine word addresses are mapped
  function automatic bit mapped(logic [11:0] address);
    return address <= ADDR_DROP_COUNT && address[1:0] == 2'd0;
  endfunction

  initial begin
    forever begin
      int unsigned pulses;
      bit settled;
      wait (apb_request);
      pulses = apb_reset_pulses;
      settled = apb_high_cycles >= 4 && presetn === 1'b1;
      if (!apb_request_now) begin
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
      end
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = apb_request_write;
      apb_addr = apb_request_addr;
      apb_wdata = apb_request_write ? apb_request_data : random_source.next();
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
      apb_enable = 1'b1;
      apb_result_waits = 0;
      forever begin
        @(negedge pclk);
        if (apb_ready === 1'b1) break;
        apb_result_waits += 1;
        if (apb_result_waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access of %03h never completed", apb_request_addr));
          finish_run();
        end
      end
      apb_result_data = apb_rdata;
      apb_result_error = apb_slverr;
      if (!apb_request_write) begin
        if ($isunknown(apb_result_data)) fail($sformatf("APB read of %03h returned unknown bits %08h", apb_request_addr, apb_result_data));
        if (apb_result_error !== !mapped(apb_request_addr)) fail($sformatf("APB read of %03h: apb_slverr %b", apb_request_addr, apb_result_error));
        if (!mapped(apb_request_addr) && apb_result_data !== '0) fail($sformatf("APB read of unmapped %03h returned %08h", apb_request_addr, apb_result_data));
        if (settled && pulses == apb_reset_pulses && presetn === 1'b1 && apb_result_waits > 1) begin
          fail($sformatf("APB read of %03h took %0d access cycles", apb_request_addr, apb_result_waits + 1));
        end
      end
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_addr = random_source.next();
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output logic error, output int waits,
                            input bit now = 1'b0);
    apb_request_write = write;
    apb_request_addr = address;
    apb_request_data = value;
    apb_request_now = now;
    apb_request = 1'b1;
    wait (!apb_request);
    read_value = apb_result_data;
    error = apb_result_error;
    waits = apb_result_waits;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    int waits;
    apb_access(1'b0, address, '0, value, error, waits);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // Write with the expected apb_slverr; keeps the register shadow
  task automatic apb_write_checked(input logic [11:0] address, input logic [31:0] value, input bit expect_error, input string what);
    logic [31:0] unused;
    logic error;
    int waits;
    apb_access(1'b1, address, value, unused, error, waits);
    if (error !== expect_error) fail($sformatf("%s: APB write of %08h to %03h gave apb_slverr %b", what, value, address, error));
    if (error === 1'b0) note_write(address, value);
  endtask

  function automatic void note_write(logic [11:0] address, logic [31:0] value);
    if (!mapped(address)) return;
    case (address[11:2])
      10'd0: shadow_enable = value[0];
      10'd2: shadow_list_cutoff = {14'd0, value[17:0]};
      10'd3: shadow_pair_cutoff = value;
      default: ;
    endcase
  endfunction

  task automatic read_status(output logic [31:0] value);
    apb_read(ADDR_STATUS, value);
    if (value[31:4] != '0) fail($sformatf("STATUS reads %08h, with bits above 3 set", value));
  endtask

  // Polls STATUS until idle; returns the value read with idle set
  task automatic wait_idle(output logic [31:0] value, input string what);
    int polls;
    polls = 0;
    forever begin
      read_status(value);
      if (value[STATUS_IDLE] === 1'b1) break;
      polls += 1;
      if (polls * 4 > IDLE_WAIT_LIMIT) begin
        fail($sformatf("%s: STATUS.idle never set", what));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic power_up(input realtime apb_extra = 0.0, input realtime core_extra = 0.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(60.25);
    fork
      begin
        #(apb_extra);
        presetn = 1'b1;
        apb_release_time = $realtime;
      end
      begin
        #(core_extra);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
    join
    model_core_reset();
    model_apb_reset(1'b0);
    shadow_enable = 1'b0;
    shadow_list_cutoff = '0;
    shadow_pair_cutoff = '0;
  endtask

  task automatic configure(input logic [31:0] list_cutoff, input logic [31:0] pair_cutoff);
    logic [31:0] status;
    wait_idle(status, "configuration");
    apb_write_checked(ADDR_LIST_CUTOFF, list_cutoff, 1'b0, "LIST_CUTOFF at idle");
    apb_write_checked(ADDR_PAIR_CUTOFF, pair_cutoff, 1'b0, "PAIR_CUTOFF at idle");
    read_expect(ADDR_LIST_CUTOFF, {14'd0, list_cutoff[17:0]}, "LIST_CUTOFF readback");
    read_expect(ADDR_PAIR_CUTOFF, pair_cutoff, "PAIR_CUTOFF readback");
  endtask

  // The core loads the cutoffs of the register file when its enable rises
  // STATUS.idle reads 0 from the write on, as long as the tile is enabled
  task automatic enable_tile();
    logic [31:0] status;
    apb_write_checked(ADDR_CTRL, 32'h1, 1'b0, "CTRL enable");
    model_list_cutoff = shadow_list_cutoff;
    model_pair_cutoff = shadow_pair_cutoff;
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b0) fail("STATUS.idle reads 1 right after an enable");
    wait_pclk(12);
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b0) fail("STATUS.idle reads 1 with the tile enabled");
  endtask

  task automatic send_range(int first, int last_exclusive);
    for (int beat = first; beat < last_exclusive && beat < case_beat_count; beat++) send_queue.push_back(beat);
  endtask

  task automatic wait_accepted(input int unsigned count, input bit mid_chunk, input string what);
    last_progress = cycle;
    while (beats_accepted < count || (mid_chunk && !model_open)) begin
      @(posedge clk);
      if (send_queue.size() == 0 && !offering) begin
        fail($sformatf("%s: the stream ended before the point of the test", what));
        finish_run();
      end
      if (cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("%s: the stream made no progress for %0d cycles", what, PROGRESS_LIMIT));
        finish_run();
      end
    end
  endtask

  task automatic wait_crd_ready(input string what);
    int waited;
    waited = 0;
    while (crd_ready !== 1'b1) begin
      @(posedge clk);
      waited += 1;
      if (waited > PROGRESS_LIMIT) begin
        fail($sformatf("%s: crd_ready never rose", what));
        finish_run();
      end
    end
  endtask

  task automatic wait_sent(input string what);
    last_progress = cycle;
    while (send_queue.size() > 0 || offering) begin
      @(posedge clk);
      if (cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("%s: the stream made no progress for %0d cycles (%0d beats still to send)", what, PROGRESS_LIMIT, send_queue.size() + offering));
        finish_run();
      end
    end
  endtask

  // Checks STATUS (read with idle set) and the counters against the reference
  task automatic check_registers(input logic [31:0] status, input string what);
    logic [3:0] expected;
    bit sticky_ok;
    sticky_ok = sticky_match(status);
    expected = {model_cut_bit, model_orphan_bit, model_chunk_bit, 1'b1};
    if (!sticky_ok || status[STATUS_IDLE] !== 1'b1) fail($sformatf("%s: STATUS reads %01h, expected %01h", what, status[3:0], expected));
    read_expect(ADDR_ERROR_COUNT, model_errors, {what, ": ERROR_COUNT"});
    read_expect(ADDR_PAIR_COUNT, model_pairs, {what, ": PAIR_COUNT"});
    read_expect(ADDR_MASK_COUNT, model_masks, {what, ": MASK_COUNT"});
    read_expect(ADDR_WORD_COUNT, model_words, {what, ": WORD_COUNT"});
    check_drops(what);
  endtask

  // At idle every candidate taken in an open chunk since the last core
  // reset has been tested or dropped
  task automatic check_drops(input string what);
    logic [31:0] pairs;
    logic [31:0] drops;
    apb_read(ADDR_PAIR_COUNT, pairs);
    apb_read(ADDR_DROP_COUNT, drops);
    if (drops !== model_drops) fail($sformatf("%s: DROP_COUNT reads %0d, expected %0d", what, drops, model_drops));
    if (pairs + drops !== model_taken) begin
      fail($sformatf("%s: PAIR_COUNT %0d and DROP_COUNT %0d do not add up to the %0d candidates taken", what, pairs, drops, model_taken));
    end
  endtask

  // Disable, wait for the drain, then every word must have come
  task automatic drain(input string what);
    logic [31:0] status;
    apb_write_checked(ADDR_CTRL, 32'h0, 1'b0, {what, ": CTRL disable"});
    wait_idle(status, what);
    model_disable();
    close_required(what);
    if (crd_ready !== 1'b0) fail($sformatf("%s: crd_ready high with the tile idle and disabled", what));
    check_registers(status, what);
  endtask

  // Clears sticky bits and waits until the snapshot shows them cleared
  task automatic clear_status(input logic [3:0] bits, input string what);
    logic [31:0] status;
    logic [3:0] expected;
    apb_write_checked(ADDR_STATUS, {28'd0, bits}, 1'b0, what);
    if (bits[STATUS_CHUNK]) model_chunk_bit = 1'b0;
    if (bits[STATUS_ORPHAN]) model_orphan_bit = 1'b0;
    if (bits[STATUS_CUT]) begin
      model_cut_bit = 1'b0;
      model_cut_either = 1'b0;
    end
    expected = {model_cut_bit, model_orphan_bit, model_chunk_bit, 1'b0};
    for (int poll = 0; poll < 12; poll++) begin
      read_status(status);
      if (sticky_match(status)) break;
    end
    if (!sticky_match(status)) fail($sformatf("%s: STATUS bits 3:1 read %03b, expected %03b", what, status[3:1], expected[3:1]));
  endtask

  task automatic end_test();
    wait_clk(20);
    finish_run();
  endtask

  task automatic start_case(string name);
    power_up();
    load_case(name);
    configure(case_list_cutoff, case_pair_cutoff);
    enable_tile();
  endtask

  // Chunk boundaries, clamped to the case
  function automatic int chunk_first(int index);
    if (index >= chunk_start.size()) return case_beat_count;
    return chunk_start[index];
  endfunction

  function automatic int chunk_stop(int index);
    if (index >= chunk_end.size()) return case_beat_count;
    return chunk_end[index];
  endfunction

  function automatic int chunk_with_candidates(int from, int at_least);
    for (int index = from; index < chunk_start.size(); index++) begin
      if (chunk_end[index] - chunk_start[index] - 1 >= at_least) return index;
    end
    return -1;
  endfunction

  task automatic core_reset_pulse(input realtime length = RESET_NS);
    $display("bench: rst_n low at %0.3f ns for %0.1f ns", $realtime, length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    core_release_time = $realtime;
    model_core_reset();
  endtask

  task automatic apb_reset_pulse();
    $display("bench: presetn low at %0.3f ns for %0.1f ns", $realtime, RESET_NS);
    presetn = 1'b0;
    apb_reset_pulses += 1;
    #(RESET_NS);
    presetn = 1'b1;
    apb_release_time = $realtime;
    model_apb_reset(1'b1);
    shadow_enable = 1'b0;
    shadow_list_cutoff = '0;
    shadow_pair_cutoff = '0;
  endtask

  task automatic both_reset_pulse();
    $display("bench: rst_n and presetn low at %0.3f ns for %0.1f ns", $realtime, RESET_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_reset_pulses += 1;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_release_time = $realtime;
    apb_release_time = $realtime;
    model_core_reset();
    model_apb_reset(1'b0);
    shadow_enable = 1'b0;
    shadow_list_cutoff = '0;
    shadow_pair_cutoff = '0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // A whole case as one stream. With pressure the back-pressure lasts
  // through the drain, since a case that never fills a buffer delivers its
  // packets only after its last beat, and the run fails if no packet was held.
  task automatic test_stream(input int ready_percent, input bit figure, input bit pressure = 1'b0);
    start_case(case_name);
    fw_ready_percent = ready_percent;
    send_range(0, case_beat_count);
    wait_sent("stream");
    if (figure) begin
      // Window: from the rising edge that accepts the first beat to the one
      // that accepts the last, idle gaps and stalls included. The cluster
      // pairs are those of every beat in it; at most a queue per partition
      // is still untested when the window closes.
      longint window;
      window = last_accept - first_accept + 1;
      $display("bench: %0d cluster pairs in a window of %0d cycles", model_pairs, window);
      $display("FIGURE pairs_per_kcycle %0.1f", 1000.0 * real'(model_pairs) / real'(window));
    end
    if (!pressure) fw_ready_percent = 100;
    drain("end of stream");
    fw_ready_percent = 100;
    if (model_drops != case_info[8]) fail($sformatf("the stream made %0d drops, the case's info gives %0d", model_drops, case_info[8]));
    if (pressure && fw_held_cycles == 0) fail($sformatf("fw_ready was never low under a packet in %0d cycles with fw_valid high", fw_valid_cycles));
  endtask

  // Chunks longer than the queue at full rate, one to each partition: its
  // queue stays full and the candidates behind wait for credits. A last
  // long chunk is cut by a disable while its candidates wait; its end marker
  // must follow the last candidate taken, not replace it.
  task automatic long_chunks();
    int chunk;
    int candidates[$];
    int unsigned cut_point;
    logic [31:0] status;
    chunk = -1;
    for (int index = 0; index < chunk_end.size() && chunk < 0; index++) begin
      candidates.delete();
      for (int beat = chunk_start[index] + 1; beat < chunk_end[index]; beat++) begin
        if (prefilter_pass(case_beats[chunk_start[index]][511:0], case_beats[beat][511:0], case_list_cutoff)) candidates.push_back(beat);
      end
      // With seven, the head and the tail of a full queue hold one candidate
      if (candidates.size() >= 2 && candidates.size() != 7) chunk = index;
    end
    if (chunk < 0) begin
      fail("the case has no chunk with two candidates that pass the prefilter");
      finish_run();
    end
    enable_tile();
    honour_idle = 1'b0;
    fw_ready_percent = 100;
    for (int long_chunk = 0; long_chunk < 5; long_chunk++) begin
      send_queue.push_back(chunk_start[chunk]);
      for (int index = 0; index < LONG_CHUNK; index++) begin
        send_queue.push_back(candidates[index % candidates.size()] | (index == LONG_CHUNK - 1 ? ITEM_SET_LAST : ITEM_CLEAR_LAST));
      end
    end
    cut_point = beats_accepted + 4 * (LONG_CHUNK + 1) + LONG_CHUNK / 2;
    wait_accepted(cut_point, 1'b1, "long chunks");
    apb_write_checked(ADDR_CTRL, 32'h0, 1'b0, "CTRL disable in a long chunk");
    send_queue.delete();
    wait_idle(status, "long chunk cut");
    model_disable();
    close_required("long chunk cut");
    check_registers(status, "long chunk cut");
    if (!model_cut_bit) fail("the long chunk was closed before the disable");
    clear_status(4'b1000, "clear of the long chunk cut");

    // The beat still offered is an orphan
    enable_tile();
    wait_sent("after the long chunks");
    drain("after the long chunks");
  endtask

  // Every chunk ends on a dropped candidate; the tile must go idle with its
  // credits back and take a full-rate stream again
  task automatic test_lastdrop();
    test_stream(100, 1'b0);
    enable_tile();
    wait_crd_ready("enable after idle");
    honour_idle = 1'b0;
    stall_watch = 1'b1;
    send_range(0, case_beat_count);
    wait_sent("full-rate stream after idle");
    stall_watch = 1'b0;
    $display("bench: longest stall of the full-rate stream %0d cycles", stall_longest);
    $display("FIGURE longest_stall_cycles %0d", stall_longest);
    if (stall_longest > STALL_BOUND) fail($sformatf("a beat waited %0d cycles, more than %0d", stall_longest, STALL_BOUND));
    drain("after the full-rate stream");
    long_chunks();
  endtask

  // One protocol error or disable cut at a time, each on its own between
  // two snapshots, and each seen in STATUS before it is cleared
  task automatic single_events(input int from_chunk);
    int chunk;
    logic [3:0] bits;
    logic [31:0] status;
    chunk = chunk_with_candidates(from_chunk, 2);
    if (chunk < 0 || chunk + 1 >= chunk_start.size()) begin
      fail("the case has no chunk of two candidates for the single events");
      finish_run();
    end
    for (int event_number = 0; event_number < 6; event_number++) begin
      wait_idle(status, "before a single event");
      enable_tile();
      case (event_number % 3)
        0: begin
          send_queue.push_back(chunk_first(chunk) + 1);
          bits = 4'b0100;
        end
        1: begin
          send_queue.push_back(chunk_first(chunk));
          send_range(chunk_first(chunk + 1), chunk_stop(chunk + 1));
          bits = 4'b0010;
        end
        default: begin
          send_queue.push_back(chunk_first(chunk));
          send_queue.push_back(chunk_first(chunk) + 1 | ITEM_CLEAR_LAST);
          bits = 4'b1000;
        end
      endcase
      wait_sent("a single event");
      wait_clk(30);
      drain($sformatf("single event %0d", event_number));
      if ({model_cut_bit, model_orphan_bit, model_chunk_bit, 1'b0} != bits) fail($sformatf("single event %0d made other events", event_number));
      clear_status(bits, "clear of a single event");
    end
  endtask

  // Protocol errors, STATUS and its clearing, register access rules, and a
  // core reset in mid-chunk
  task automatic test_errors();
    int chunk;
    logic [31:0] status;
    int unsigned errors_before;
    start_case(case_name);
    fw_ready_percent = 90;
    send_range(0, case_beat_count);
    wait_sent("the case");
    drain("the errors case");
    if (model_errors != case_info[6]) fail($sformatf("the errors case made %0d errors, its info says %0d", model_errors, case_info[6]));

    // The same errors made from the chunks of a plain case, whose cutoffs
    // are the same
    load_case("workload");
    if (case_list_cutoff != shadow_list_cutoff || case_pair_cutoff != shadow_pair_cutoff) configure(case_list_cutoff, case_pair_cutoff);
    enable_tile();

    // Chunk error: an i-load while a chunk is open
    chunk = chunk_with_candidates(0, 2);
    if (chunk < 0 || chunk + 9 >= chunk_start.size()) begin
      fail("the case has no chunk of two candidates followed by eight more chunks");
      finish_run();
    end
    send_queue.push_back(chunk_first(chunk));
    send_queue.push_back(chunk_first(chunk) + 1);
    send_range(chunk_first(chunk + 1), chunk_stop(chunk + 1));

    // An i-load with last while a chunk is open: chunk error, empty chunk
    send_queue.push_back(chunk_first(chunk + 2));
    send_queue.push_back(chunk_first(chunk + 2) + 1 | ITEM_CLEAR_LAST);
    send_queue.push_back(chunk_first(chunk + 3) | ITEM_SET_LAST);

    // Orphans: candidates with no chunk open
    send_range(chunk_first(chunk + 3) + 1, chunk_stop(chunk + 3));

    // An empty chunk alone is no error; its candidates are orphans
    send_queue.push_back(chunk_first(chunk + 4) | ITEM_SET_LAST);
    send_range(chunk_first(chunk + 4) + 1, chunk_stop(chunk + 4));

    // A chunk that never closes, cut by the next i-load
    send_queue.push_back(chunk_first(chunk + 5));
    for (int beat = chunk_first(chunk + 5) + 1; beat < chunk_stop(chunk + 5); beat++) send_queue.push_back(beat | ITEM_CLEAR_LAST);
    send_range(chunk_first(chunk + 6), chunk_stop(chunk + 8));
    wait_sent("protocol errors");
    drain("protocol errors");
    if (model_chunk_errors < 3 || model_orphans < 2) fail("the errors test made fewer errors than it meant to");

    // A STATUS write at a byte address clears nothing
    apb_write_checked(ADDR_STATUS | 12'h002, 32'hF, 1'b1, "STATUS write at a byte address");
    read_status(status);
    if (!sticky_match(status)) fail($sformatf("STATUS write at a byte address: STATUS reads %01h", status[3:0]));

    // Sticky bits clear one at a time; the count stays
    errors_before = model_errors;
    clear_status(4'b0000, "STATUS write of 0");
    clear_status(4'b0010, "STATUS clear of the chunk bit");
    clear_status(4'b0101, "STATUS clear of the orphan bit, idle bit written");
    read_expect(ADDR_ERROR_COUNT, errors_before, "ERROR_COUNT after clearing STATUS");
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b1) fail("STATUS write cleared idle");

    // Access rules
    apb_write_checked(ADDR_ERROR_COUNT, 32'hFFFF, 1'b0, "write to ERROR_COUNT");
    apb_write_checked(ADDR_PAIR_COUNT, 32'h0, 1'b0, "write to PAIR_COUNT");
    read_expect(ADDR_ERROR_COUNT, errors_before, "ERROR_COUNT after a write");
    read_expect(ADDR_PAIR_COUNT, model_pairs, "PAIR_COUNT after a write");
    drop_count_write();
    read_expect(12'h024, 32'h0, "unmapped read");
    read_expect(12'hFFC, 32'h0, "unmapped read");
    apb_write_checked(12'h024, 32'hFFFF_FFFF, 1'b1, "unmapped write");
    apb_write_checked(12'h800, 32'hFFFF_FFFF, 1'b1, "unmapped write");
    apb_write_checked(ADDR_LIST_CUTOFF, 32'hFFFF_FFFF, 1'b0, "LIST_CUTOFF write of every bit");
    read_expect(ADDR_LIST_CUTOFF, 32'h0003_FFFF, "LIST_CUTOFF holds 18 bits");

    // Byte addresses are unmapped: reads give 0 and writes change nothing
    for (int register_number = 0; register_number < 9; register_number++) begin
      read_expect(12'(4 * register_number + 1 + register_number % 3), 32'h0, "read at a byte address");
    end
    apb_write_checked(ADDR_LIST_CUTOFF | 12'h003, case_list_cutoff, 1'b1, "LIST_CUTOFF write at a byte address");
    apb_write_checked(ADDR_PAIR_CUTOFF | 12'h002, ~case_pair_cutoff, 1'b1, "PAIR_CUTOFF write at a byte address");
    apb_write_checked(ADDR_CTRL | 12'h001, 32'h1, 1'b1, "CTRL write at a byte address");
    read_expect(ADDR_LIST_CUTOFF, 32'h0003_FFFF, "LIST_CUTOFF after a write at a byte address");
    read_expect(ADDR_PAIR_CUTOFF, shadow_pair_cutoff, "PAIR_CUTOFF after a write at a byte address");
    read_expect(ADDR_CTRL, 32'h0, "CTRL after a write at a byte address");
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b1) fail("STATUS.idle cleared by a CTRL write at a byte address");
    if (crd_ready !== 1'b0) fail("crd_ready rose after a CTRL write at a byte address");
    apb_write_checked(ADDR_LIST_CUTOFF, case_list_cutoff, 1'b0, "LIST_CUTOFF restored");

    // A CTRL write clears STATUS.idle also when the value is unchanged
    apb_write_checked(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL write of the unused bits");
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b0) fail("STATUS.idle reads 1 right after a CTRL write of 0");
    read_expect(ADDR_CTRL, 32'h0, "CTRL holds one bit");

    // Single events, each recorded in its sticky bit on its own
    single_events(chunk + 9);

    // Core reset in mid-chunk, then the rest of that chunk
    wait_idle(status, "before the core reset");
    enable_tile();
    chunk = chunk_with_candidates(chunk + 9, 3);
    if (chunk < 0) begin
      fail("the case has no chunk of three candidates after the error chunks");
      finish_run();
    end
    send_range(chunk_first(chunk), chunk_first(chunk) + 2);
    wait_sent("chunk before the core reset");
    wait_clk(10);
    core_reset_pulse();
    send_range(chunk_first(chunk) + 2, chunk_stop(chunk + 30));
    wait_sent("after the core reset");
    drain("after the core reset");
    if (model_orphans == 0) fail("no orphan after the core reset");

    // ERROR_COUNT saturates: orphans at full rate, past 65,535
    enable_tile();
    honour_idle = 1'b0;
    for (int count = 0; count < ERROR_COUNT_MAX + 8; count++) send_queue.push_back(chunk_first(chunk) + 1);
    wait_sent("orphans to saturation");
    drain("ERROR_COUNT saturation");
    if (model_errors != ERROR_COUNT_MAX) fail("the saturation step made too few errors");
  endtask

  // Cutoff writes around a disable, a disable in mid-chunk, an enable held
  // pending while the drain cannot finish
  task automatic test_disable();
    int chunk;
    int next_chunk;
    logic [31:0] status;
    logic [31:0] other_list;
    logic [31:0] other_pair;
    start_case(case_name);

    // Cutoff writes while enabled are refused
    apb_write_checked(ADDR_LIST_CUTOFF, case_list_cutoff + 1, 1'b1, "LIST_CUTOFF while enabled");
    apb_write_checked(ADDR_PAIR_CUTOFF, case_pair_cutoff + 1, 1'b1, "PAIR_CUTOFF while enabled");
    read_expect(ADDR_LIST_CUTOFF, case_list_cutoff, "LIST_CUTOFF after a refused write");
    read_expect(ADDR_PAIR_CUTOFF, case_pair_cutoff, "PAIR_CUTOFF after a refused write");

    // Traffic, then a disable in mid-chunk with the output held
    chunk = chunk_with_candidates(3, 2);
    if (chunk < 0) begin
      fail("the case has no chunk of two candidates");
      finish_run();
    end
    send_range(0, chunk_first(chunk) + 2);
    wait_sent("before the disable");
    fw_hold = 1'b1;
    wait_clk(40);
    apb_write_checked(ADDR_CTRL, 32'h0, 1'b0, "CTRL disable in mid-chunk");
    wait_pclk(5);
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b0) fail("STATUS.idle set while the output is held");
    apb_write_checked(ADDR_PAIR_CUTOFF, 32'h1234, 1'b1, "PAIR_CUTOFF after the disable, before idle");
    apb_write_checked(ADDR_LIST_CUTOFF, 32'h3, 1'b1, "LIST_CUTOFF after the disable, before idle");
    read_expect(ADDR_PAIR_CUTOFF, case_pair_cutoff, "PAIR_CUTOFF after a refused write");

    // Enable again while draining: held pending with the old cutoffs
    apb_write_checked(ADDR_CTRL, 32'h1, 1'b0, "CTRL enable while draining");
    close_pending = 1'b1;
    expect_closed = 1'b1;
    send_range(chunk_first(chunk) + 2, chunk_stop(chunk + 12));
    wait_clk(400);
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b0) fail("STATUS.idle set with an enable pending");
    expect_closed = 1'b0;
    fw_hold = 1'b0;
    fw_ready_percent = 70;
    wait_sent("after the pending enable");
    if (close_pending) fail("no beat was accepted after the pending enable");
    drain("after the pending enable");
    if (model_cuts != 1) fail($sformatf("%0d disable cuts, expected 1", model_cuts));

    // At idle the cutoffs can be written; a new pair takes effect at enable
    other_list = case_list_cutoff + 2;
    other_pair = case_pair_cutoff / 2;
    apb_write_checked(ADDR_LIST_CUTOFF, other_list, 1'b0, "LIST_CUTOFF at idle");
    apb_write_checked(ADDR_PAIR_CUTOFF, other_pair, 1'b0, "PAIR_CUTOFF at idle");
    read_expect(ADDR_LIST_CUTOFF, {14'd0, other_list[17:0]}, "LIST_CUTOFF readback");
    read_expect(ADDR_PAIR_CUTOFF, other_pair, "PAIR_CUTOFF readback");
    enable_tile();
    next_chunk = chunk + 13;
    send_range(chunk_first(next_chunk), chunk_stop(next_chunk + 15));
    wait_sent("with other cutoffs");
    drain("with other cutoffs");

    // Clearing the cut bit; a disable with no chunk open sets nothing
    clear_status(4'b1110, "STATUS clear of every sticky bit");
    configure(case_list_cutoff, case_pair_cutoff);
    enable_tile();
    next_chunk += 16;
    send_range(chunk_first(next_chunk), chunk_stop(next_chunk + 5));
    wait_sent("whole chunks");
    drain("disable between chunks");

    // A disable while the stream runs; the rest of the cut chunk are orphans
    enable_tile();
    next_chunk += 6;
    fw_ready_percent = 80;
    send_range(chunk_first(next_chunk), case_beat_count);
    wait_clk(300 + random_source.below(300));
    apb_write_checked(ADDR_CTRL, 32'h0, 1'b0, "CTRL disable in traffic");
    wait_idle(status, "disable in traffic");
    model_disable();
    close_required("disable in traffic");
    check_registers(status, "disable in traffic");
    enable_tile();
    wait_sent("after the disable in traffic");
    drain("end of the disable test");
  endtask

  // Core reset alone in mid-traffic; APB accesses during and after it
  task automatic test_reset_core();
    logic [31:0] unused;
    logic error;
    int waits;
    realtime done_time;
    start_case(case_name);
    fw_ready_percent = 85;
    send_range(0, case_beat_count);

    // First reset in mid-chunk: a read during it, a write in the first
    // pclk cycle after it
    wait_accepted(case_beat_count / 4, 1'b1, "first reset point");
    fork
      core_reset_pulse();
      begin
        #(1.0);
        read_expect(ADDR_CTRL, 32'h1, "CTRL read during the core reset");
      end
    join
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_access(1'b1, ADDR_CTRL, 32'h1, unused, error, waits, 1'b1);
    if (error !== 1'b0) fail("CTRL write after the core reset refused");
    if (waits == 0) fail("CTRL write right after the core reset did not wait for the resent configuration");

    // Second reset at a random point, longer than the minimum, with a write
    // started once the APB side has seen it (four pclk edges)
    wait_accepted(case_beat_count / 2, 1'b0, "second reset point");
    wait_clk(random_source.below(200));
    fork
      core_reset_pulse(3.0 * RESET_NS);
      begin
        #(1.0);
        read_expect(ADDR_PAIR_CUTOFF, case_pair_cutoff, "PAIR_CUTOFF read during the core reset");
        #(RESET_NS - 20.0);
        apb_access(1'b1, ADDR_CTRL, 32'h1, unused, error, waits);
        done_time = $realtime;
        if (error !== 1'b0) fail("CTRL write during the core reset refused");
      end
    join
    if (done_time < core_release_time) fail("an APB write completed while the core was in reset");
    read_expect(ADDR_CTRL, 32'h1, "CTRL after the core reset");
    read_expect(ADDR_LIST_CUTOFF, case_list_cutoff, "LIST_CUTOFF after the core reset");
    read_expect(ADDR_PAIR_CUTOFF, case_pair_cutoff, "PAIR_CUTOFF after the core reset");
    wait_sent("after the core resets");
    drain("end of the core reset test");
    drop_count_core_reset();
    reset_in_each_step();
    reset_edges(RESET_CORE);
    idle_across_resets();
    sticky_across_resets();
    writes_across_resend();
  endtask

  // Core resets in each cycle of one cluster pair's filtering. The first
  // chunk after a core reset goes to u_part0, and rst_n falls one cycle
  // later on each pass, so that the partition reset finds the pair in each
  // step and its last step in each lane stage. The same chunk then runs
  // alone to a drain, which must count one pair and its words once.
  localparam int STEP_SWEEP = 2 * PAIR_CYCLES + 4;

  task automatic find_passing_pair(output int chunk, output int candidate);
    chunk = -1;
    candidate = -1;
    for (int index = 0; index < chunk_start.size() && chunk < 0; index++) begin
      for (int beat = chunk_start[index] + 1; beat < chunk_end[index] && chunk < 0; beat++) begin
        if (prefilter_pass(case_beats[chunk_start[index]][511:0], case_beats[beat][511:0], case_list_cutoff)
            && case_beat_words[beat] != 0) begin
          chunk = index;
          candidate = beat;
        end
      end
    end
    if (chunk < 0) begin
      fail("the case has no candidate that passes with a non-empty mask");
      finish_run();
    end
  endtask

  task automatic reset_in_each_step();
    int chunk;
    int candidate;
    find_passing_pair(chunk, candidate);
    honour_idle = 1'b0;
    fw_ready_percent = 100;
    enable_tile();
    core_reset_pulse();
    for (int delay = 0; delay < STEP_SWEEP; delay++) begin

      // Pair in flight in u_part0, cut by the reset
      wait_crd_ready($sformatf("reset %0d cycles into a pair", delay));
      send_queue.push_back(chunk_start[chunk]);
      send_queue.push_back(candidate | ITEM_SET_LAST);
      wait_sent("pair before the reset");
      wait_clk(delay);
      #(CLK_DRIVE_NS);
      core_reset_pulse();

      // The same pair from a clean start
      wait_crd_ready($sformatf("after the reset %0d cycles into a pair", delay));
      send_queue.push_back(chunk_start[chunk]);
      send_queue.push_back(candidate | ITEM_SET_LAST);
      wait_sent("pair after the reset");
      drain($sformatf("pair after a reset %0d cycles into the one before", delay));

      // A reset while enabled, so that the next chunk goes to u_part0 again
      enable_tile();
      core_reset_pulse();
    end
    wait_crd_ready("after the resets in each step");
    send_range(0, chunk_stop(40));
    wait_sent("after the resets in each step");
    drain("after the resets in each step");
  endtask

  // APB reset alone in mid-traffic: the core drains and keeps its counters
  task automatic test_reset_apb();
    logic [31:0] value;
    logic error;
    int waits;
    realtime done_time;
    start_case(case_name);
    fw_ready_percent = 85;
    send_range(0, case_beat_count);

    // First reset in mid-chunk, with an access started during it. The
    // output is held, so that the drain cannot finish.
    wait_accepted(case_beat_count / 4, 1'b1, "first reset point");
    fw_hold = 1'b1;
    fork
      apb_reset_pulse();
      begin
        #(12.0);
        apb_access(1'b0, ADDR_CTRL, '0, value, error, waits);
        done_time = $realtime;
      end
    join
    if (done_time < apb_release_time) fail("an APB access completed while the APB domain was in reset");
    if (value !== 32'h0 || error !== 1'b0) fail($sformatf("CTRL read across the APB reset gave %08h, apb_slverr %b", value, error));

    // Reset values while the drain waits on the output
    read_status(value);
    if (value[2:1] !== 2'b00) fail($sformatf("STATUS reads %01h right after the APB reset, with error bits set", value[3:0]));
    if (fw_valid === 1'b1) begin
      if (value[STATUS_IDLE] !== 1'b0) fail("STATUS.idle reads 1 after the APB reset while the output is held");
      apb_write_checked(ADDR_PAIR_CUTOFF, case_pair_cutoff, 1'b1, "PAIR_CUTOFF before the drain after the APB reset");
    end else begin
      $display("bench: no packet waits on the held output after the APB reset; its idle and refusal checks are skipped");
    end
    fw_hold = 1'b0;
    recover_from_apb_reset("first APB reset");

    // Second reset at a random point, with a read in the first cycle after
    wait_accepted(case_beat_count / 2, 1'b0, "second reset point");
    wait_clk(random_source.below(200));
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_reset_pulse();
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_access(1'b0, ADDR_LIST_CUTOFF, '0, value, error, waits, 1'b1);
    if (value !== 32'h0 || error !== 1'b0) fail($sformatf("LIST_CUTOFF read right after the APB reset gave %08h, apb_slverr %b", value, error));
    recover_from_apb_reset("second APB reset");
    wait_sent("after the APB resets");
    drain("end of the APB reset test");
    drop_count_apb_reset();
    reset_edges(RESET_APB);
  endtask

  // After presetn alone: reset values, a normal drain with every word
  // delivered, counters kept, then the stream goes on
  task automatic recover_from_apb_reset(input string what);
    logic [31:0] status;
    read_expect(ADDR_CTRL, 32'h0, {what, ": CTRL"});
    read_expect(ADDR_LIST_CUTOFF, 32'h0, {what, ": LIST_CUTOFF"});
    read_expect(ADDR_PAIR_CUTOFF, 32'h0, {what, ": PAIR_CUTOFF"});
    wait_idle(status, what);
    model_disable();
    close_required(what);
    check_registers(status, what);
    configure(case_list_cutoff, case_pair_cutoff);
    enable_tile();
  endtask

  // After any reset: the configuration reads back as the register file was
  // left, and the core works with exactly what was read. A disabled tile is
  // enabled without touching the cutoffs.
  task automatic readback_and_enable(input string what);
    logic [31:0] enable_value;
    logic [31:0] list_value;
    logic [31:0] pair_value;
    logic [31:0] status;
    apb_read(ADDR_CTRL, enable_value);
    apb_read(ADDR_LIST_CUTOFF, list_value);
    apb_read(ADDR_PAIR_CUTOFF, pair_value);
    if (enable_value !== {31'd0, shadow_enable}) fail($sformatf("%s: CTRL reads %08h, expected %0d", what, enable_value, shadow_enable));
    if (list_value !== shadow_list_cutoff) fail($sformatf("%s: LIST_CUTOFF reads %08h, expected %08h", what, list_value, shadow_list_cutoff));
    if (pair_value !== shadow_pair_cutoff) fail($sformatf("%s: PAIR_CUTOFF reads %08h, expected %08h", what, pair_value, shadow_pair_cutoff));
    if (enable_value[0] !== 1'b1) begin
      wait_idle(status, what);
      model_disable();
      close_required(what);
      check_registers(status, what);
      apb_write_checked(ADDR_CTRL, 32'h1, 1'b0, {what, ": CTRL enable"});
    end
    model_list_cutoff = list_value;
    model_pair_cutoff = pair_value;
  endtask

  // Both resets, alone and together, at random points of the traffic and in
  // every clk cycle of a configuration transfer
  task automatic test_reset_both();
    int chunk;
    int kind;
    int steps;
    logic [31:0] unused;
    logic error;
    int waits;

    // Resets released in random order
    power_up(real'(random_source.below(30)), real'(random_source.below(30)));
    load_case(case_name);
    configure(case_list_cutoff, case_pair_cutoff);
    enable_tile();
    chunk = 0;

    // Each kind at a random point of the traffic
    for (kind = 0; kind < 3; kind++) begin
      fw_ready_percent = 50 + random_source.below(50);
      send_range(chunk_first(chunk), chunk_stop(chunk + 9));
      chunk += 10;
      wait_clk(50 + random_source.below(400));
      reset_of_kind(kind);
      readback_and_enable($sformatf("reset kind %0d in traffic", kind));
      wait_sent("after a reset in traffic");
      drain($sformatf("reset kind %0d in traffic", kind));
      configure(case_list_cutoff, case_pair_cutoff);
      enable_tile();
    end
    drain("after the resets in traffic");

    // Sweep: a configuration write, and a reset of each kind starting at
    // each clk cycle from the rising pclk edge that opens its access phase,
    // over six pclk cycles, which hold the transfer and its acknowledge. The
    // write is of PAIR_CUTOFF or, at odd steps, of CTRL.
    fw_ready_percent = 100;
    steps = $rtoi(6.0 * PCLK_PERIOD_NS / period_ns);
    for (int step = 0; step < steps; step++) begin
      for (kind = 0; kind < 3; kind++) begin
        logic [11:0] address;
        logic [31:0] value;
        if (chunk + 2 >= chunk_start.size()) chunk = 0;
        address = (step % 2 == 0) ? ADDR_PAIR_CUTOFF : ADDR_CTRL;
        value = (step % 2 == 0) ? case_pair_cutoff / 2 + 32'(step * 3 + kind) : 32'h1;
        fork
          begin
            apb_access(1'b1, address, value, unused, error, waits);
            if (error === 1'b0) note_write(address, value);
          end
          begin
            @(posedge pclk);
            @(posedge pclk);
            #(real'(step) * period_ns + 0.25);
            reset_of_kind(kind);
          end
        join
        readback_and_enable($sformatf("sweep step %0d, reset kind %0d", step, kind));
        send_range(chunk_first(chunk), chunk_stop(chunk + 1));
        chunk += 2;
        wait_sent("sweep");
        drain($sformatf("sweep step %0d, reset kind %0d", step, kind));
        if (shadow_list_cutoff != case_list_cutoff) configure(case_list_cutoff, shadow_pair_cutoff);
      end
    end
    reset_edges(RESET_BOTH);
  endtask

  task automatic reset_of_kind(int kind);
    case (kind)
      RESET_CORE: core_reset_pulse();
      RESET_APB:  apb_reset_pulse();
      default:    both_reset_pulse();
    endcase
  endtask

  // Passing candidates with sparse masks at full rate, so that neither the
  // stream nor the replay limits: each filter tests a cluster pair every
  // PAIR_CYCLES cycles
  task automatic test_rate();
    longint window;
    real rate;
    start_case(case_name);
    fw_ready_percent = 100;
    first_accept = -1;
    send_range(0, case_beat_count);
    wait_sent("full-rate stream");
    window = last_accept - first_accept + 1;
    rate = 1000.0 * real'(model_pairs) / real'(window);
    $display("bench: %0d cluster pairs in a window of %0d cycles, %0.1f per 1,000 cycles against a peak of %0.1f",
             model_pairs, window, rate, PEAK_RATE);
    if (rate < GOAL_SHARE * PEAK_RATE) fail($sformatf("%0.1f cluster pairs per 1,000 cycles, below %0.0f%% of the peak", rate, 100.0 * GOAL_SHARE));
    drain("end of the full-rate stream");
  endtask

  // fw_ready held low. A drain cannot finish while words wait, also when
  // only one partition still filters, into a first buffer that has never
  // closed. Then every partition fills both buffers before its filter
  // stalls, so the stream stops at exactly HELD_MASKS masks.
  task automatic test_held();
    int candidate;
    int unsigned accepted;
    int unsigned masks_before;
    logic [31:0] status;
    logic [31:0] masks;
    start_case(case_name);
    candidate = chunk_first(0) + 1;
    if (chunk_stop(0) != candidate + 1 || case_beat_words[candidate] == 0) begin
      fail("the case does not open with a chunk of one candidate with a non-empty mask");
      finish_run();
    end

    // One long chunk to one partition, cut while its queue is full
    fw_hold = 1'b1;
    honour_idle = 1'b0;
    send_queue.push_back(chunk_first(0));
    for (int index = 0; index < LONG_CHUNK; index++) begin
      send_queue.push_back(candidate | (index == LONG_CHUNK - 1 ? ITEM_SET_LAST : ITEM_CLEAR_LAST));
    end
    wait_accepted(beats_accepted + 4, 1'b1, "long chunk with the output held");
    apb_write_checked(ADDR_CTRL, 32'h0, 1'b0, "CTRL disable with the output held");
    send_queue.delete();

    // Long enough to filter the whole chunk; its words still wait
    wait_clk(2 * LONG_CHUNK * PAIR_CYCLES);
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b0) fail("STATUS.idle set while fw_ready is held low and words wait");
    apb_write_checked(ADDR_PAIR_CUTOFF, case_pair_cutoff + 1, 1'b1, "PAIR_CUTOFF while the drain waits on the output");
    fw_hold = 1'b0;
    wait_idle(status, "drain after the held output");
    model_disable();
    close_required("drain after the held output");
    check_registers(status, "drain after the held output");
    if (!model_cut_bit) fail("the long chunk was closed before the disable");
    clear_status(4'b1000, "clear of the cut");

    // The whole case with the output held; the beat still offered is an
    // orphan. No beat moves for 256 cycles once every filter has stalled.
    masks_before = model_masks;
    enable_tile();
    fw_hold = 1'b1;
    send_range(0, case_beat_count);
    accepted = 0;
    while (beats_accepted != accepted) begin
      accepted = beats_accepted;
      wait_clk(256);
      if (send_queue.size() == 0) begin
        fail("the stream ended before the held output stopped it");
        finish_run();
      end
    end
    wait_pclk(12);
    apb_read(ADDR_MASK_COUNT, masks);
    $display("bench: the held output stopped the stream after %0d masks", masks - masks_before);
    if (masks != masks_before + HELD_MASKS) fail($sformatf("the held output stopped the stream at %0d masks, expected %0d",
                                                           masks - masks_before, HELD_MASKS));
    fw_hold = 1'b0;
    wait_sent("after the held output");
    drain("end of the held output test");
  endtask

  // presetn alone while every filter is stalled behind the held output,
  // then an enable during that drain. The queued work must keep the old
  // cutoffs, and the reset values are loaded only once the drain is over.
  task automatic test_apb_pending();
    int unsigned accepted;
    logic [31:0] pairs_held;
    logic [31:0] pairs;
    logic [31:0] value;
    logic [31:0] other_list;
    logic [31:0] other_pair;
    longint release_cycle;
    start_case(case_name);
    if (case_list_cutoff == '0 || case_pair_cutoff == '0) begin
      fail("the case has a cutoff at its reset value");
      finish_run();
    end

    // Output held until the stream stops
    fw_hold = 1'b1;
    honour_idle = 1'b0;
    send_range(0, case_beat_count);
    do begin
      accepted = beats_accepted;
      wait_clk(256);
      if (send_queue.size() == 0) begin
        fail("the stream ended before the held output stopped it");
        finish_run();
      end
    end while (beats_accepted != accepted);
    wait_pclk(12);
    apb_read(ADDR_PAIR_COUNT, pairs_held);
    $display("bench: %0d cluster pairs accepted, %0d tested when the output stopped the stream", model_pairs, pairs_held);
    if (pairs_held >= model_pairs) fail("no accepted candidate waits untested behind the held output");

    // APB reset alone; the drain cannot finish
    expect_closed = 1'b1;
    apb_reset_pulse();
    read_expect(ADDR_CTRL, 32'h0, "CTRL after the APB reset");
    read_expect(ADDR_LIST_CUTOFF, 32'h0, "LIST_CUTOFF after the APB reset");
    read_expect(ADDR_PAIR_CUTOFF, 32'h0, "PAIR_CUTOFF after the APB reset");
    read_status(value);
    if (value[STATUS_IDLE] !== 1'b0) fail("STATUS.idle reads 1 while the drain waits on the output");
    if (value[2:1] !== 2'b00) fail($sformatf("STATUS reads %01h after the APB reset, with error bits set", value[3:0]));
    apb_write_checked(ADDR_LIST_CUTOFF, case_list_cutoff, 1'b1, "LIST_CUTOFF during the drain after the APB reset");
    apb_write_checked(ADDR_PAIR_CUTOFF, case_pair_cutoff, 1'b1, "PAIR_CUTOFF during the drain after the APB reset");

    // Enable during the drain: held pending, to load the reset values
    apb_write_checked(ADDR_CTRL, 32'h1, 1'b0, "CTRL enable during the drain after the APB reset");
    close_pending = 1'b1;
    model_list_cutoff = shadow_list_cutoff;
    model_pair_cutoff = shadow_pair_cutoff;
    wait_clk(2000);
    read_status(value);
    if (value[STATUS_IDLE] !== 1'b0) fail("STATUS.idle reads 1 with an enable pending");
    if (fw_valid !== 1'b1) fail("no packet waits on the held output, so the drain was not held");
    apb_read(ADDR_PAIR_COUNT, pairs);
    if (pairs != pairs_held) fail($sformatf("%0d cluster pairs tested while the output was held", pairs - pairs_held));

    // Output released: old words under the old cutoffs, then intake
    expect_closed = 1'b0;
    intake_watch = 1'b1;
    release_cycle = cycle;
    fw_hold = 1'b0;
    fw_ready_percent = 100;
    wait_crd_ready("enable pending after the APB reset");
    $display("bench: crd_ready rose %0d cycles after the output was released", intake_cycle - release_cycle);
    wait_sent("after the pending enable");
    if (close_pending) fail("no beat was accepted after the pending enable");
    drain("after the pending enable");

    // New cutoffs at idle, as after any drain
    other_list = case_list_cutoff + 2;
    other_pair = case_pair_cutoff / 2;
    configure(other_list, other_pair);
    enable_tile();
    send_range(0, chunk_stop(300));
    wait_sent("with new cutoffs");
    drain("end of the pending enable test");
  endtask

  // The case again with scan_mode set and scan_en low: the resets bypass
  // their synchronizers and the function is unchanged
  task automatic test_scan_mode();
    scan_mode = 1'b1;
    both_reset_pulse();
    configure(case_list_cutoff, case_pair_cutoff);
    enable_tile();
    send_range(0, case_beat_count);
    wait_sent("stream in scan mode");
    drain("end of the stream in scan mode");
    scan_mode = 1'b0;
  endtask

  // ==========================================================================
  // Drop count
  // ==========================================================================

  // Reads around a reset of one domain alone may return the following.
  // During rst_n and for a few pclk cycles after it, the register file still
  // holds the snapshot from before the reset, STATUS.idle included. The next
  // snapshot counts only what was taken since the reset. After presetn alone
  // the counters read 0 until the first snapshot lands, and then the core's
  // counts, which presetn keeps. The pclk half leaves either reset within
  // three pclk edges after its pin rises, and a snapshot is at most ten pclk
  // cycles old, so the value left by the reset may be read for 13 cycles.
  localparam realtime RENEW_NS = 13.0 * PCLK_PERIOD_NS;

  // A write is taken with apb_slverr 0 and changes nothing, also once the
  // next snapshot has landed
  task automatic drop_count_write();
    logic [31:0] status;
    for (int write = 0; write < 2; write++) begin
      apb_write_checked(ADDR_DROP_COUNT, write == 0 ? 32'hFFFF_FFFF : 32'h0, 1'b0, "write to DROP_COUNT");
      read_status(status);
      if (status[STATUS_IDLE] !== 1'b1) fail("a write to DROP_COUNT cleared STATUS.idle");
      read_expect(ADDR_DROP_COUNT, model_drops, "DROP_COUNT right after a write");
    end
    wait_pclk(12);
    read_expect(ADDR_CTRL, {31'd0, shadow_enable}, "CTRL after a write to DROP_COUNT");
    read_expect(ADDR_LIST_CUTOFF, shadow_list_cutoff, "LIST_CUTOFF after a write to DROP_COUNT");
    read_expect(ADDR_PAIR_CUTOFF, shadow_pair_cutoff, "PAIR_CUTOFF after a write to DROP_COUNT");
    read_status(status);
    check_registers(status, "after a write to DROP_COUNT");
  endtask

  task automatic read_first_cycle(input realtime released, input logic [11:0] address, output logic [31:0] value, input string what);
    logic error;
    int waits;
    if ($realtime < released || $realtime - released > PCLK_PERIOD_NS + PCLK_DRIVE_NS) begin
      fail($sformatf("%s: the read does not start in the first pclk cycle after the reset", what));
    end
    apb_access(1'b0, address, '0, value, error, waits, 1'b1);
  endtask

  // Reads DROP_COUNT until it differs from the value left by a reset; a
  // read started more than RENEW_NS after the reset must differ
  task automatic wait_renewal(input logic [31:0] left, input realtime released, inout logic [31:0] value, input string what);
    realtime started;
    while (value === left) begin
      started = $realtime;
      apb_read(ADDR_DROP_COUNT, value);
      if (value === left && started - released > RENEW_NS) begin
        fail($sformatf("%s: DROP_COUNT still reads %0d, the value left by the reset, %0.0f ns after it", what, left, started - released));
        return;
      end
    end
    $display("bench: %s: DROP_COUNT read %0d until %0.0f ns after the reset, then %0d", what, left, $realtime - released, value);
  endtask

  // Core reset alone in mid-traffic, then at idle
  task automatic drop_count_core_reset();
    logic [31:0] earlier;
    logic [31:0] held;
    logic [31:0] value;
    logic [31:0] status;
    logic error;
    int waits;
    enable_tile();
    fw_ready_percent = 85;
    send_range(0, case_beat_count);
    wait_accepted(beats_accepted + case_beat_count / 3, 1'b1, "drop count core reset point");
    apb_read(ADDR_DROP_COUNT, earlier);
    if (earlier == 0) begin
      fail("no drop was counted before the core reset");
      finish_run();
    end

    // rst_n falls just after a pclk edge. The read set up two edges later is
    // performed once the pclk half of the status crossing is in reset, so it
    // returns the snapshot that the reset leaves in place.
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    fork
      core_reset_pulse();
      begin
        wait_pclk(2);
        #(PCLK_DRIVE_NS);
        apb_access(1'b0, ADDR_DROP_COUNT, '0, held, error, waits, 1'b1);
      end
    join
    if (held < earlier || held > drops_at_reset) begin
      fail($sformatf("DROP_COUNT read during the core reset gave %0d, not a snapshot from before it (%0d to %0d)", held, earlier, drops_at_reset));
    end
    read_first_cycle(core_release_time, ADDR_DROP_COUNT, value, "DROP_COUNT after the core reset");
    $display("bench: DROP_COUNT %0d before the core reset, %0d during it, %0d in the first pclk cycle after it", earlier, held, value);
    wait_renewal(held, core_release_time, value, "core reset in traffic");
    if (value > model_drops) fail($sformatf("DROP_COUNT reads %0d after the core reset, more than the %0d drops since", value, model_drops));
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b0) fail("STATUS.idle reads 1 after a core reset in traffic");
    wait_sent("after the drop count core reset");
    drain("drop count core reset");

    // At idle the snapshot from before the reset comes with STATUS.idle set
    held = model_drops;
    if (held == 0) begin
      fail("no drop was counted before the core reset at idle");
      finish_run();
    end
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    core_reset_pulse();
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    read_first_cycle(core_release_time, ADDR_STATUS, status, "STATUS after the core reset at idle");
    if (status[STATUS_IDLE] !== 1'b1) fail("STATUS.idle reads 0 after a core reset at idle");
    apb_read(ADDR_DROP_COUNT, value);
    if (value !== held && value !== '0) fail($sformatf("DROP_COUNT reads %0d after a core reset at idle, neither %0d nor 0", value, held));
    wait_renewal(held, core_release_time, value, "core reset at idle");
    if (value !== '0) fail($sformatf("DROP_COUNT reads %0d after a core reset at idle, not 0", value));
    drain("after the core reset at idle");
  endtask

  // APB reset alone in mid-traffic
  task automatic drop_count_apb_reset();
    logic [31:0] earlier;
    logic [31:0] value;
    enable_tile();
    fw_ready_percent = 85;
    send_range(0, case_beat_count);
    wait_accepted(beats_accepted + case_beat_count / 3, 1'b1, "drop count APB reset point");
    apb_read(ADDR_DROP_COUNT, earlier);
    if (earlier == 0) begin
      fail("no drop was counted before the APB reset");
      finish_run();
    end
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_reset_pulse();
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    read_first_cycle(apb_release_time, ADDR_DROP_COUNT, value, "DROP_COUNT after the APB reset");
    $display("bench: DROP_COUNT %0d before the APB reset, %0d in the first pclk cycle after it", earlier, value);
    wait_renewal('0, apb_release_time, value, "APB reset in traffic");
    if (value < earlier || value > model_drops) begin
      fail($sformatf("DROP_COUNT reads %0d after the APB reset, not the core's count (%0d to %0d)", value, earlier, model_drops));
    end
    recover_from_apb_reset("drop count APB reset");
    wait_sent("after the drop count APB reset");
    drain("end of the drop count APB reset");
  endtask

  // ==========================================================================
  // Port edges around a reset
  // ==========================================================================

  // Edge n of a pin change is the nth rising edge of the domain's clock
  // after it, and a port's value at edge n is the one that edge samples.
  // The two-flop synchronizer takes the pin at edge 2, the registers behind
  // the ports follow at edge 3, and logic released by it first acts at edge 3.
  localparam int HOLD_EDGES     = 3;
  localparam int RELEASE_EDGE   = 3;
  localparam int APB_OPEN_EDGES = 2;

  localparam int      EDGE_LEAD         = 40;
  localparam int      CLK_TRACE_DEPTH   = 8192;
  localparam int      PCLK_TRACE_DEPTH  = 256;
  localparam realtime EDGE_CLEARANCE_NS = 0.05;

  localparam int VALID_BIT = 2;
  localparam int READY_BIT = 1;
  localparam int FW_BIT    = 0;

  // Port trace by edge number
  logic [2:0] clk_trace  [CLK_TRACE_DEPTH];
  logic       pclk_trace [PCLK_TRACE_DEPTH];

  always @(negedge clk) begin
    clk_trace[(cycle + 1) % CLK_TRACE_DEPTH] = {crd_valid, crd_ready, fw_valid};
  end

  always @(negedge pclk) begin
    pclk_trace[(pcycle + 1) % PCLK_TRACE_DEPTH] = apb_ready;
  end

  // Edge numbers and times, counted from each clock's latest rising edge
  function automatic realtime clk_edge_time(longint edge_number);
    return clk_rise_time + real'(edge_number - cycle) * period_ns;
  endfunction

  function automatic longint clk_edge_before(realtime when);
    return cycle + longint'($floor((when - clk_rise_time) / period_ns));
  endfunction

  function automatic realtime pclk_edge_time(longint edge_number);
    return pclk_rise_time + real'(edge_number - pcycle) * PCLK_PERIOD_NS;
  endfunction

  function automatic longint pclk_edge_before(realtime when);
    return pcycle + longint'($floor((when - pclk_rise_time) / PCLK_PERIOD_NS));
  endfunction

  function automatic realtime pclk_offset(realtime when);
    return when - pclk_edge_time(pclk_edge_before(when));
  endfunction

  function automatic bit clear_of_pclk(realtime when);
    return pclk_offset(when) > EDGE_CLEARANCE_NS && pclk_offset(when) < PCLK_PERIOD_NS - EDGE_CLEARANCE_NS;
  endfunction

  function automatic real edge_phase(int index);
    case (index % 4)
      0:       return 0.05;
      1:       return 0.35;
      2:       return 0.65;
      default: return 0.95;
    endcase
  endfunction

  function automatic string offset_name(bit at_rise, int offset);
    string side;
    side = at_rise ? "rise" : "fall";
    if (offset >= 0) side = {side, "+"};
    return $sformatf("%s%0d", side, offset);
  endfunction

  function automatic string edge_name(longint edge_number, longint fall_edge, longint rise_edge);
    if (edge_number >= rise_edge) return offset_name(1'b1, int'(edge_number - rise_edge));
    return offset_name(1'b0, int'(edge_number - fall_edge));
  endfunction

  // First edge in a range at which a traced port has a value, else one past it
  function automatic longint trace_find(longint first, longint last, int bit_number, logic value);
    for (longint edge_number = first; edge_number <= last; edge_number++) begin
      if (clk_trace[edge_number % CLK_TRACE_DEPTH][bit_number] === value) return edge_number;
    end
    return last + 1;
  endfunction

  function automatic void trace_expect(string what, longint first, longint last, int bit_number, logic value,
                                       string port, longint fall_edge, longint rise_edge);
    for (longint edge_number = first; edge_number <= last; edge_number++) begin
      logic seen;
      seen = clk_trace[edge_number % CLK_TRACE_DEPTH][bit_number];
      if (seen !== value) begin
        fail($sformatf("%s: %s is %b at clk edge %s, expected %b", what, port, seen, edge_name(edge_number, fall_edge, rise_edge), value));
        return;
      end
    end
  endfunction

  task automatic edge_pins_low(input int kind);
    if (kind != RESET_APB) rst_n = 1'b0;
    if (kind != RESET_CORE) begin
      presetn = 1'b0;
      apb_reset_pulses += 1;
    end
  endtask

  task automatic edge_pins_high(input int kind);
    if (kind != RESET_APB) begin
      rst_n = 1'b1;
      core_release_time = $realtime;
      model_core_reset();
    end
    if (kind != RESET_CORE) begin
      presetn = 1'b1;
      apb_release_time = $realtime;
      model_apb_reset(kind == RESET_APB);
      shadow_enable = 1'b0;
      shadow_list_cutoff = '0;
      shadow_pair_cutoff = '0;
    end
  endtask

  // The pclk edge at which an access first allowed at edge first_edge
  // completes. Writes wait on the pclk copy of rst_n and every access waits
  // on presetn; an access performed at edge 1 or 2 after the fall completes.
  function automatic longint apb_done_edge(int kind, bit write, longint first_edge, longint fall_edge, longint rise_edge);
    if (kind == RESET_CORE && !write) return first_edge + 1;
    if (first_edge <= fall_edge + APB_OPEN_EDGES) return first_edge + 1;
    if (first_edge < rise_edge + RELEASE_EDGE) return rise_edge + RELEASE_EDGE + 1;
    return first_edge + 1;
  endfunction

  int edge_iload     = -1;
  int edge_candidate = -1;

  // One reset pulse of the minimum length, with a packet held on the
  // force-work port and a chunk open. A beat is first offered at edge
  // beat_offset and an APB access is first allowed at pclk edge apb_offset,
  // both counted from the fall or, with at_rise, from the rise.
  task automatic edge_point(input int kind, input bit at_rise, input real fall_phase, input real rise_phase,
                            input real pclk_phase, input int beat_offset, input int apb_offset, input bit apb_write);
    string       pin;
    string       pin_edge;
    string       access;
    string       what;
    bit          placed;
    int          length;
    longint      fall_edge;
    longint      rise_edge;
    longint      pclk_fall_edge;
    longint      pclk_rise_edge;
    realtime     fall_time;
    realtime     rise_time;
    longint      offer_edge;
    longint      apb_edge;
    longint      apb_done;
    longint      apb_expected;
    logic [11:0] apb_address;
    logic [31:0] apb_value;
    logic [31:0] apb_value_expected;
    logic        apb_error;
    int          apb_waits;
    logic [31:0] status;
    longint      cut_edge;
    longint      open_edge;
    longint      earliest_open;
    longint      enable_edge;
    longint      accept_expected;
    longint      accepted;

    case (kind)
      RESET_CORE: pin = "rst_n";
      RESET_APB:  pin = "presetn";
      default:    pin = "rst_n and presetn";
    endcase
    pin_edge = at_rise ? "release" : "assertion";
    access = apb_write ? "write" : "read";
    what = $sformatf("%s %s at clk phase %0.2f, beat from %s, APB %s from pclk %s", pin, pin_edge,
                     at_rise ? rise_phase : fall_phase, offset_name(at_rise, beat_offset),
                     access, offset_name(at_rise, apb_offset));

    // Packet held on the output, next chunk open
    enable_tile();
    fw_hold = 1'b1;
    send_queue.push_back(edge_iload | ITEM_CLEAR_LAST);
    send_queue.push_back(edge_candidate | ITEM_SET_LAST);
    send_queue.push_back(edge_iload | ITEM_CLEAR_LAST);
    wait_sent(what);
    for (int waited = 0; fw_valid !== 1'b1; waited++) begin
      if (waited > PROGRESS_LIMIT) begin
        fail($sformatf("%s: no force-work packet before the reset", what));
        finish_run();
      end
      @(posedge clk);
    end

    // Placement: the fall at its clk phase, near the pclk phase, both pin
    // edges clear of the pclk edges
    placed = 1'b0;
    length = $rtoi($ceil(RESET_NS / period_ns - (rise_phase - fall_phase)));
    for (int attempt = 0; attempt < 64 && !placed; attempt++) begin
      @(posedge clk);
      fall_edge = cycle + EDGE_LEAD;
      rise_edge = fall_edge + length;
      fall_time = clk_edge_time(fall_edge) + fall_phase * period_ns;
      rise_time = clk_edge_time(rise_edge) + rise_phase * period_ns;
      placed = clear_of_pclk(fall_time) && clear_of_pclk(rise_time)
               && pclk_offset(fall_time) >= pclk_phase * PCLK_PERIOD_NS
               && pclk_offset(fall_time) < pclk_phase * PCLK_PERIOD_NS + period_ns + EDGE_CLEARANCE_NS;
    end
    pclk_fall_edge = pclk_edge_before(fall_time);
    pclk_rise_edge = pclk_edge_before(rise_time);
    offer_edge = (at_rise ? rise_edge : fall_edge) + beat_offset;
    apb_edge = (at_rise ? pclk_rise_edge : pclk_fall_edge) + apb_offset;
    if (!placed || offer_edge - 2 <= cycle || apb_edge - 2 <= pcycle) begin
      fail($sformatf("%s: the bench cannot place the reset", what));
      finish_run();
    end
    apb_address = apb_write ? ADDR_STATUS : kind == RESET_CORE ? ADDR_CTRL : ADDR_LIST_CUTOFF;
    if (apb_write) apb_value_expected = '0;
    else if (kind == RESET_CORE) apb_value_expected = {31'd0, shadow_enable};
    else if (apb_edge <= pclk_fall_edge + APB_OPEN_EDGES) apb_value_expected = shadow_list_cutoff;
    else apb_value_expected = '0;
    apb_expected = apb_done_edge(kind, apb_write, apb_edge, pclk_fall_edge, pclk_rise_edge);

    accept_edges.delete();
    accept_watch = 1'b1;
    fork
      begin
        wait (cycle >= fall_edge);
        #(fall_phase * period_ns);
        if ($realtime - fall_time > 0.002 || fall_time - $realtime > 0.002) fail($sformatf("%s: the pin fell at %0.3f ns, not at %0.3f ns", what, $realtime, fall_time));
        edge_pins_low(kind);
        wait (cycle >= rise_edge);
        #(rise_phase * period_ns);
        if ($realtime - fall_time < RESET_NS) fail($sformatf("%s: the reset is shorter than %0.1f ns", what, RESET_NS));
        edge_pins_high(kind);
      end
      begin
        wait (cycle >= offer_edge - 2);
        #(2.0 * CLK_DRIVE_NS);
        if (at_rise) send_queue.push_back(edge_iload | ITEM_CLEAR_LAST);
        send_queue.push_back(edge_candidate | ITEM_SET_LAST);
      end
      begin
        wait (pcycle >= apb_edge - 2);
        #(PCLK_DRIVE_NS);
        apb_access(apb_write, apb_address, '0, apb_value, apb_error, apb_waits, 1'b1);
        apb_done = pcycle;
      end
    join

    // Every edge judged below has been sampled
    wait (cycle >= rise_edge + HOLD_EDGES && cycle >= offer_edge);
    wait (pcycle >= pclk_rise_edge + RELEASE_EDGE);

    // APB port
    if (apb_done != apb_expected) begin
      fail($sformatf("%s: the access completed at pclk edge %s, expected %s", what, edge_name(apb_done, pclk_fall_edge, pclk_rise_edge),
                     edge_name(apb_expected, pclk_fall_edge, pclk_rise_edge)));
    end
    if (apb_error !== 1'b0) fail($sformatf("%s: the access gave apb_slverr %b", what, apb_error));
    if (!apb_write && apb_value !== apb_value_expected) fail($sformatf("%s: the read returned %08h, expected %08h", what, apb_value, apb_value_expected));
    for (longint edge_number = pclk_fall_edge + HOLD_EDGES + 1; kind != RESET_CORE && edge_number <= pclk_rise_edge + RELEASE_EDGE; edge_number++) begin
      if (pclk_trace[edge_number % PCLK_TRACE_DEPTH] !== 1'b0) begin
        fail($sformatf("%s: apb_ready is %b at pclk edge %s", what, pclk_trace[edge_number % PCLK_TRACE_DEPTH],
                       edge_name(edge_number, pclk_fall_edge, pclk_rise_edge)));
        break;
      end
    end

    // Coordinate and force-work ports at the assertion
    fw_hold = 1'b0;
    if (clk_trace[(offer_edge - 1) % CLK_TRACE_DEPTH][VALID_BIT] !== 1'b0 || clk_trace[offer_edge % CLK_TRACE_DEPTH][VALID_BIT] !== 1'b1) begin
      fail($sformatf("%s: the bench did not first offer the beat at clk edge %s", what, edge_name(offer_edge, fall_edge, rise_edge)));
    end
    trace_expect(what, fall_edge - 2, fall_edge + HOLD_EDGES, READY_BIT, 1'b1, "crd_ready", fall_edge, rise_edge);
    trace_expect(what, fall_edge - 2, fall_edge + HOLD_EDGES, FW_BIT, 1'b1, "fw_valid", fall_edge, rise_edge);
    cut_edge = trace_find(fall_edge + HOLD_EDGES + 1, rise_edge, READY_BIT, 1'b0);
    if (cut_edge > rise_edge) fail($sformatf("%s: crd_ready still high when %s rose", what, pin));
    if (kind == RESET_APB) begin
      trace_expect(what, fall_edge + HOLD_EDGES + 1, rise_edge + HOLD_EDGES, FW_BIT, 1'b1, "fw_valid", fall_edge, rise_edge);
    end else begin
      trace_expect(what, fall_edge + HOLD_EDGES + 1, fall_edge + HOLD_EDGES + 1, READY_BIT, 1'b0, "crd_ready", fall_edge, rise_edge);
    end

    // Release: rst_n alone returns to the register file's configuration,
    // the others wait for an enable
    if (kind == RESET_CORE) begin
      wait_crd_ready(what);
      enable_edge = rise_edge;
    end else begin
      wait_idle(status, what);
      model_disable();
      close_required(what);
      check_registers(status, what);
      configure(case_list_cutoff, case_pair_cutoff);
      enable_edge = cycle;
      enable_tile();
    end
    wait_sent(what);
    wait_clk(2);
    accept_watch = 1'b0;
    if (cycle - fall_edge >= CLK_TRACE_DEPTH - 4) begin
      fail($sformatf("%s: the release took longer than the trace", what));
      finish_run();
    end

    // The resend starts at pclk edge 3 after the rise at the earliest and
    // crosses a two-flop synchronizer before the core can open intake
    open_edge = trace_find(cut_edge, cycle, READY_BIT, 1'b1);
    earliest_open = clk_edge_before(pclk_edge_time(pclk_rise_edge + RELEASE_EDGE)) + 4;
    if (kind == RESET_CORE && open_edge < earliest_open) begin
      fail($sformatf("%s: crd_ready high at clk edge %s, before the resent configuration can have landed (%s)", what,
                     edge_name(open_edge, fall_edge, rise_edge), edge_name(earliest_open, fall_edge, rise_edge)));
    end
    if (open_edge <= enable_edge) begin
      fail($sformatf("%s: crd_ready high at clk edge %s, before the enable", what, edge_name(open_edge, fall_edge, rise_edge)));
    end
    if (kind != RESET_APB) trace_expect(what, fall_edge + HOLD_EDGES + 1, open_edge, FW_BIT, 1'b0, "fw_valid", fall_edge, rise_edge);

    // The beat moves at the first edge with crd_ready high from its offer
    // on. The edge at which presetn alone stops intake is not specified, so
    // there the observed one counts.
    if (!at_rise && offer_edge <= fall_edge + HOLD_EDGES) accept_expected = offer_edge;
    else if (!at_rise && kind == RESET_APB && offer_edge < cut_edge) accept_expected = offer_edge;
    else if (offer_edge > open_edge) accept_expected = offer_edge;
    else accept_expected = open_edge;
    accepted = accept_edges.size() > 0 ? accept_edges[0] : -1;
    if (accepted != accept_expected) begin
      fail($sformatf("%s: the beat moved at clk edge %s, expected %s", what, accepted < 0 ? "none" : edge_name(accepted, fall_edge, rise_edge),
                     edge_name(accept_expected, fall_edge, rise_edge)));
    end
    $display("bench: edges, %s, pclk phase %0.2f/%0.2f: crd_ready low %s, high %s; beat at %s; APB done at pclk %s",
             what, pclk_offset(fall_time) / PCLK_PERIOD_NS, pclk_offset(rise_time) / PCLK_PERIOD_NS,
             edge_name(cut_edge, fall_edge, rise_edge), edge_name(open_edge, fall_edge, rise_edge),
             accepted < 0 ? "none" : edge_name(accepted, fall_edge, rise_edge), edge_name(apb_done, pclk_fall_edge, pclk_rise_edge));
    drain(what);
  endtask

  // Every clk phase of the pin edge against a window of beat offers around
  // it; the APB offsets and the other pin edge's phase turn with the point
  task automatic reset_edges(input int kind);
    int chunk;
    int point;
    int last_offset;
    find_passing_pair(chunk, edge_candidate);
    edge_iload = chunk_start[chunk];
    honour_idle = 1'b0;
    fw_ready_percent = 100;
    configure(case_list_cutoff, case_pair_cutoff);
    last_offset = kind == RESET_APB ? HOLD_EDGES + 5 : HOLD_EDGES + 3;
    point = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int offset = -2; offset <= last_offset; offset++) begin
        edge_point(kind, 1'b0, edge_phase(phase), edge_phase(phase + offset + 3), real'((point * 7) % 10) / 10.0,
                   offset, 1 + point % 5, (point / 5) % 2 == 0);
        point += 1;
      end
    end
    for (int phase = 0; phase < 4; phase++) begin
      for (int offset = -3; offset <= 5; offset++) begin
        edge_point(kind, 1'b1, edge_phase(phase + offset + 4), edge_phase(phase), real'((point * 3) % 10) / 10.0,
                   offset, point % 7 - 1, (point / 7) % 2 == 0);
        point += 1;
      end
    end
  endtask

  // ==========================================================================
  // STATUS.idle across core resets
  // ==========================================================================

  // With CTRL.enable at 1, STATUS.idle reads 0 through a core reset at any
  // point. A snapshot from before the reset must not set it, and one taken
  // after it overlaps the resend. Sticky bits cleared before the reset stay
  // clear.
  localparam realtime WRITE_SWEEP_NS  = 4.0 * PCLK_PERIOD_NS;
  localparam realtime RESEND_START_NS = 20.0;
  localparam realtime RESEND_SWEEP_NS = 50.0;

  // The status handshake restarts when the pclk half leaves reset. A round
  // trip takes about three pclk cycles and the request alternates its level,
  // so a point's first edge is counted from that release over six edges.
  localparam int HANDSHAKE_PHASES = 6;
  localparam int RESEND_PHASES    = 3;

  bit          sweep_released = 1'b0;
  int          sweep_falls    = 0;
  int unsigned sweep_points   = 0;
  int unsigned sweep_faults   = 0;

  // Reads STATUS until the last pulse has ended and the first snapshot
  // after it has surely landed
  task automatic watch_enabled_status(input string what);
    logic [31:0] status;
    bit faulty;
    faulty = 1'b0;
    while (!sweep_released || $realtime < core_release_time + RENEW_NS) begin
      read_status(status);
      if (!faulty && (status[STATUS_IDLE] !== 1'b0 || !sticky_match(status))) begin
        fail($sformatf("%s: STATUS reads %01h with CTRL.enable at 1 after rst_n fall %0d, expected %01h", what, status[3:0],
                       sweep_falls, {model_cut_bit, model_orphan_bit, model_chunk_bit, 1'b0}));
        faulty = 1'b1;
        sweep_faults += 1;
      end
    end
    sweep_points += 1;
  endtask

  task automatic sweep_pulse();
    sweep_falls += 1;
    core_reset_pulse();
  endtask

  // First pclk edge, three or more ahead, at the phase from the last release
  function automatic longint phase_edge(int phase);
    longint release_edge;
    longint edge_number;
    release_edge = pclk_edge_before(core_release_time) + 1;
    edge_number = pcycle + 3;
    while ((edge_number - release_edge) % HANDSHAKE_PHASES != phase) edge_number += 1;
    return edge_number;
  endfunction

  // A CTRL write of 1 from idle, and rst_n falling a number of clk cycles
  // after the edge that performs it
  task automatic reset_after_write(input int phase, input int step);
    string what;
    logic [31:0] status;
    longint write_edge;
    what = $sformatf("rst_n %0d clk cycles after a CTRL write at handshake phase %0d", step, phase);

    // Disabled and drained
    apb_write_checked(ADDR_CTRL, 32'h0, 1'b0, {what, ": CTRL disable"});
    wait_idle(status, what);
    if (!sticky_match(status)) fail($sformatf("%s: STATUS reads %01h at idle", what, status[3:0]));

    // Write at its phase, reset after it
    write_edge = phase_edge(phase);
    wait (pcycle >= write_edge - 2);
    #(PCLK_DRIVE_NS);
    sweep_released = 1'b0;
    sweep_falls = 0;
    fork
      begin
        logic [31:0] unused;
        logic error;
        int waits;
        apb_access(1'b1, ADDR_CTRL, 32'h1, unused, error, waits, 1'b1);
        if (error !== 1'b0 || waits != 1) fail($sformatf("%s: the write took %0d access cycles, apb_slverr %b", what, waits + 1, error));
        note_write(ADDR_CTRL, 32'h1);
        watch_enabled_status(what);
      end
      begin
        wait (pcycle >= write_edge);
        repeat (step) @(posedge clk);
        #(CLK_DRIVE_NS);
        sweep_pulse();
        sweep_released = 1'b1;
      end
    join
    wait_crd_ready(what);
  endtask

  // Two core resets with the tile enabled, the second a number of clk
  // cycles into the resend after the first
  task automatic reset_during_resend(input int phase, input int step);
    string what;
    real fall_phase;
    longint fall_edge;
    fall_phase = (real'(phase) + 0.5) / real'(RESEND_PHASES);
    what = $sformatf("second rst_n %0d clk cycles after %0.0f ns from the first, which fell at phase %0d",
                     step, RESEND_START_NS, phase);

    // A CTRL write clears STATUS.idle, so that each point starts clean
    apb_write_checked(ADDR_CTRL, 32'h1, 1'b0, {what, ": CTRL enable"});
    wait_pclk(RESET_SETTLE);

    // Both resets, the first at its phase
    fall_edge = phase_edge(phase * HANDSHAKE_PHASES / RESEND_PHASES);
    wait (pcycle >= fall_edge);
    #(fall_phase * PCLK_PERIOD_NS);
    @(posedge clk);
    #(CLK_DRIVE_NS);
    sweep_released = 1'b0;
    sweep_falls = 0;
    fork
      watch_enabled_status(what);
      begin
        sweep_pulse();
        #(RESEND_START_NS);
        @(posedge clk);
        repeat (step) @(posedge clk);
        #(CLK_DRIVE_NS);
        sweep_pulse();
        sweep_released = 1'b1;
      end
    join
    wait_crd_ready(what);
  endtask

  // Across a CTRL write's transfer, then across the resend after a reset,
  // in steps of one clk cycle
  task automatic idle_across_resets();
    int write_steps;
    int resend_steps;
    clear_status(4'b1110, "sticky bits before the idle sweeps");
    write_steps = $rtoi(WRITE_SWEEP_NS / period_ns) + 1;
    resend_steps = $rtoi(RESEND_SWEEP_NS / period_ns) + 1;
    sweep_points = 0;
    sweep_faults = 0;

    for (int step = 0; step < write_steps; step++) begin
      for (int phase = 0; phase < HANDSHAKE_PHASES; phase++) reset_after_write(phase, step);
    end

    for (int step = 0; step < resend_steps; step++) begin
      for (int phase = 0; phase < RESEND_PHASES; phase++) reset_during_resend(phase, step);
    end

    $display("bench: STATUS with CTRL.enable at 1 across core resets: %0d points, %0d of them wrong", sweep_points, sweep_faults);
    drain("after the idle sweeps");
  endtask

  // ==========================================================================
  // Sticky bits across core resets
  // ==========================================================================

  // The bit of an orphan is cleared at the first pclk edge at which a read
  // can see it, and rst_n falls around the orphan's report. No later report
  // may set the bit again. The report edge is found beforehand in calibration
  // passes, because a read followed by a clear would come too late for the
  // reset.
  localparam int      REPORT_WINDOW   = 20;
  localparam int      READ_SPACING    = 3;
  localparam int      STICKY_LEAD     = 2;
  localparam realtime STICKY_SWEEP_NS = 4.0 * PCLK_PERIOD_NS;

  int orphan_item = -1;
  int report_delay [HANDSHAKE_PHASES];

  task automatic launch_orphan(input longint launch_edge);
    wait (pcycle >= launch_edge);
    #(PCLK_DRIVE_NS);
    send_queue.push_back(orphan_item);
  endtask

  // STATUS read performed at a given pclk edge
  task automatic read_status_at(input longint edge_number, output logic [31:0] status, input string what);
    logic error;
    int waits;
    wait (pcycle >= edge_number - 2);
    if (pcycle != edge_number - 2) fail($sformatf("%s: a STATUS read could not start two pclk edges ahead", what));
    #(PCLK_DRIVE_NS);
    apb_access(1'b0, ADDR_STATUS, '0, status, error, waits, 1'b1);
    if (waits != 1) fail($sformatf("%s: a STATUS read took %0d access cycles", what, waits + 1));
  endtask

  // First pclk edge after the launch, among every third edge from offset,
  // at which a read sees the orphan's bit; -1 when none does
  task automatic find_report(input int phase, input int offset, output int delay);
    string what;
    logic [31:0] status;
    longint launch_edge;
    what = $sformatf("calibration of an orphan at handshake phase %0d, reads from edge %0d", phase, offset);
    launch_edge = phase_edge(phase);
    launch_orphan(launch_edge);
    delay = -1;
    for (int edge_offset = 2 + offset; edge_offset <= REPORT_WINDOW; edge_offset += READ_SPACING) begin
      read_status_at(launch_edge + edge_offset, status, what);
      if (status[STATUS_IDLE] !== 1'b0 || status[STATUS_CHUNK] !== 1'b0 || status[STATUS_CUT] !== 1'b0) begin
        fail($sformatf("%s: STATUS reads %01h with CTRL.enable at 1", what, status[3:0]));
      end
      if (status[STATUS_ORPHAN] === 1'b1) begin
        delay = edge_offset;
        break;
      end
    end
    clear_status(4'b0100, {what, ": clear"});
  endtask

  // Passes with reads offset by one edge give the exact report edge
  task automatic calibrate_report(input int phase);
    int delays [READ_SPACING];
    int first;
    first = REPORT_WINDOW + 1;
    for (int offset = 0; offset < READ_SPACING; offset++) begin
      find_report(phase, offset, delays[offset]);
      if (delays[offset] < 0) begin
        fail($sformatf("calibration at handshake phase %0d: no read within %0d pclk edges of the launch saw the orphan",
                       phase, REPORT_WINDOW));
      end else if (delays[offset] < first) begin
        first = delays[offset];
      end
    end
    report_delay[phase] = first;
    for (int offset = 0; offset < READ_SPACING; offset++) begin
      if (delays[offset] >= 0 && delays[offset] >= first + READ_SPACING) begin
        fail($sformatf("calibration at handshake phase %0d: the passes disagree on the report edge", phase));
      end
    end
    if (first <= 2) fail($sformatf("calibration at handshake phase %0d: the first read saw the orphan", phase));
    $display("bench: orphan launched at handshake phase %0d is first read at pclk edge %0d after its launch", phase, first);
  endtask

  // An orphan, the clear of its bit at the first edge that can read it, and
  // rst_n falling a number of clk cycles after a pclk edge ahead of the report
  task automatic reset_after_report(input int phase, input int step);
    string what;
    longint launch_edge;
    longint clear_edge;
    what = $sformatf("orphan at handshake phase %0d cleared after its report, rst_n %0d clk cycles from %0d pclk edges before the report",
                     phase, step, STICKY_LEAD);
    launch_edge = phase_edge(phase);
    clear_edge = launch_edge + report_delay[phase];
    sweep_released = 1'b0;
    sweep_falls = 0;
    fork
      begin
        logic [31:0] unused;
        logic error;
        int waits;
        launch_orphan(launch_edge);
        wait (pcycle >= clear_edge - 2);
        if (pcycle != clear_edge - 2) fail($sformatf("%s: the clear could not start two pclk edges ahead", what));
        #(PCLK_DRIVE_NS);
        apb_access(1'b1, ADDR_STATUS, 32'h4, unused, error, waits, 1'b1);
        if (error !== 1'b0) fail($sformatf("%s: the clear gave apb_slverr %b", what, error));
        model_orphan_bit = 1'b0;
        watch_enabled_status(what);
      end
      begin
        wait (pcycle >= clear_edge - 1 - STICKY_LEAD);
        @(posedge clk);
        repeat (step) @(posedge clk);
        #(CLK_DRIVE_NS);
        sweep_pulse();
        sweep_released = 1'b1;
      end
    join
    wait_crd_ready(what);
  endtask

  // Calibration at every handshake phase, then the sweep at the two phases
  // that lie in the middle of three launches sharing one report. Snapshots
  // are captured every three pclk cycles, so such an orphan is handled at
  // least a pclk cycle away from a capture, and its report edge does not move
  // with the phase of clk against pclk.
  task automatic sticky_across_resets();
    int chunk;
    int steps;
    int middle[$];
    chunk = chunk_with_candidates(0, 1);
    if (chunk < 0) begin
      fail("the case has no chunk with a candidate for the orphans");
      finish_run();
    end
    orphan_item = chunk_first(chunk) + 1;
    honour_idle = 1'b0;
    clear_status(4'b1110, "sticky bits before the sticky sweep");
    enable_tile();
    wait_crd_ready("sticky sweep");

    for (int phase = 0; phase < HANDSHAKE_PHASES; phase++) calibrate_report(phase);
    for (int phase = 0; phase < HANDSHAKE_PHASES; phase++) begin
      int earlier;
      int later;
      earlier = report_delay[(phase + HANDSHAKE_PHASES - 1) % HANDSHAKE_PHASES];
      later = report_delay[(phase + 1) % HANDSHAKE_PHASES];
      if (earlier == report_delay[phase] + 1 && later == report_delay[phase] - 1) middle.push_back(phase);
    end
    if (middle.size() != 2) begin
      fail($sformatf("calibration: %0d handshake phases lie in the middle of a report, expected 2", middle.size()));
      return;
    end

    steps = $rtoi(STICKY_SWEEP_NS / period_ns) + 1;
    sweep_points = 0;
    sweep_faults = 0;
    foreach (middle[index]) begin
      for (int step = 0; step < steps; step++) reset_after_report(middle[index], step);
    end
    $display("bench: sticky bits across core resets after a cleared report: %0d points, %0d of them wrong", sweep_points, sweep_faults);
    drain("after the sticky sweep");
  endtask

  // ==========================================================================
  // CTRL writes across the resend
  // ==========================================================================

  // The resend after a core reset starts at pclk edge 3 or 4 after the rise
  // and its acknowledge is back two edges later, so a CTRL write that meets
  // it is performed at edge 6 or 7. A configuration lands at clk edge 3 or 4
  // after the pclk edge that starts it, and crd_ready is first sampled with
  // the new enable three clk edges after that.
  localparam int RESEND_EDGE_FIRST = 3;
  localparam int RESEND_EDGE_LAST  = 4;
  localparam int ACKNOWLEDGE_EDGES = 2;
  localparam int LAND_EDGE_FIRST   = 3;
  localparam int LAND_EDGE_LAST    = 4;
  localparam int READY_AFTER_LAND  = 3;
  localparam int WRITE_STARTS      = 4;

  int unsigned resend_points = 0;
  int unsigned resend_faults = 0;

  // Start 0 puts the access phase inside the reset, with its first access
  // cycle ending at the fourth pclk edge after the fall, where every write
  // waits. Start n puts the setup cycle right after pclk edge n after the rise.
  task automatic write_across_resend(input int step, input int start, input bit value);
    string       what;
    realtime     rise_time;
    realtime     fall_time;
    longint      pclk_fall_edge;
    longint      pclk_rise_edge;
    longint      clk_rise_edge;
    longint      start_edge;
    longint      done_edge;
    longint      performed;
    longint      performed_clk;
    longint      earliest;
    longint      latest;
    longint      open_edge;
    longint      change_edge;
    logic [31:0] unused;
    logic        error;
    int          waits;
    int          errors_before;
    errors_before = error_count;

    // Rise a number of clk cycles after a pclk edge, clear of the pclk edges
    @(posedge pclk);
    rise_time = clk_edge_time(clk_edge_before(pclk_edge_time(pcycle + 6)) + 1 + step) + CLK_DRIVE_NS;
    if (!clear_of_pclk(rise_time)) rise_time += period_ns / 2.0;
    fall_time = rise_time - RESET_NS;
    pclk_fall_edge = pclk_edge_before(fall_time);
    pclk_rise_edge = pclk_edge_before(rise_time);
    clk_rise_edge = clk_edge_before(rise_time);
    start_edge = start == 0 ? pclk_fall_edge + HOLD_EDGES - 1 : pclk_rise_edge + start;
    what = $sformatf("CTRL write of %0d %s, rst_n rising at pclk phase %0.2f", value,
                     start == 0 ? "waiting through the core reset" : $sformatf("from pclk edge rise+%0d", start),
                     pclk_offset(rise_time) / PCLK_PERIOD_NS);
    if (crd_ready !== !value) fail($sformatf("%s: crd_ready is %b before the reset", what, crd_ready));

    // Reset and write
    fork
      begin
        #(fall_time - $realtime);
        core_reset_pulse();
      end
      begin
        wait (pcycle >= start_edge);
        if (pcycle != start_edge) fail($sformatf("%s: the write could not start at its pclk edge", what));
        #(PCLK_DRIVE_NS);
        apb_access(1'b1, ADDR_CTRL, {31'd0, value}, unused, error, waits, 1'b1);
        done_edge = pcycle;
      end
    join
    note_write(ADDR_CTRL, {31'd0, value});
    if (value) begin
      model_list_cutoff = shadow_list_cutoff;
      model_pair_cutoff = shadow_pair_cutoff;
    end
    if (core_release_time - rise_time > 0.002 || rise_time - core_release_time > 0.002) begin
      fail($sformatf("%s: rst_n rose at %0.3f ns, not at %0.3f ns", what, core_release_time, rise_time));
    end

    // Performed after the resend's acknowledge, answered for one cycle
    performed = done_edge - 1;
    earliest = pclk_rise_edge + RESEND_EDGE_FIRST + ACKNOWLEDGE_EDGES + 1;
    latest = pclk_rise_edge + RESEND_EDGE_LAST + ACKNOWLEDGE_EDGES + 1;
    if (performed < earliest || performed > latest) begin
      fail($sformatf("%s: performed at pclk edge %s, expected %s or %s", what, offset_name(1'b1, int'(performed - pclk_rise_edge)),
                     offset_name(1'b1, int'(earliest - pclk_rise_edge)), offset_name(1'b1, int'(latest - pclk_rise_edge))));
    end
    if (error !== 1'b0) fail($sformatf("%s: apb_slverr %b", what, error));
    wait (pcycle >= performed + 2);
    if (pclk_trace[(performed + 2) % PCLK_TRACE_DEPTH] !== 1'b0) fail($sformatf("%s: apb_ready high for more than one cycle", what));

    // crd_ready follows the resend, then the written enable
    performed_clk = clk_edge_before(pclk_edge_time(performed));
    wait (cycle >= performed_clk + LAND_EDGE_LAST + READY_AFTER_LAND + 2);
    open_edge = clk_rise_edge + 1;
    if (!value) begin
      earliest = clk_edge_before(pclk_edge_time(pclk_rise_edge + RESEND_EDGE_FIRST)) + LAND_EDGE_FIRST + READY_AFTER_LAND;
      latest = clk_edge_before(pclk_edge_time(pclk_rise_edge + RESEND_EDGE_LAST)) + LAND_EDGE_LAST + READY_AFTER_LAND;
      open_edge = trace_find(clk_rise_edge + 1, cycle, READY_BIT, 1'b1);
      if (open_edge < earliest || open_edge > latest) begin
        fail($sformatf("%s: crd_ready high from clk edge %s after the resend, expected %s to %s", what,
                       offset_name(1'b1, int'(open_edge - clk_rise_edge)), offset_name(1'b1, int'(earliest - clk_rise_edge)),
                       offset_name(1'b1, int'(latest - clk_rise_edge))));
      end
    end
    earliest = performed_clk + LAND_EDGE_FIRST + READY_AFTER_LAND;
    latest = performed_clk + LAND_EDGE_LAST + READY_AFTER_LAND;
    change_edge = trace_find(open_edge, cycle, READY_BIT, value);
    if (change_edge < earliest || change_edge > latest) begin
      fail($sformatf("%s: crd_ready %b from clk edge %s, expected %s or %s", what, value,
                     offset_name(1'b1, int'(change_edge - clk_rise_edge)), offset_name(1'b1, int'(earliest - clk_rise_edge)),
                     offset_name(1'b1, int'(latest - clk_rise_edge))));
    end
    trace_expect(what, change_edge, cycle, READY_BIT, value, "crd_ready", clk_rise_edge, clk_rise_edge);
    read_expect(ADDR_CTRL, {31'd0, value}, {what, ": CTRL readback"});

    $display("bench: resend, %s: performed at pclk edge %s, crd_ready %b from clk edge %0d after it", what,
             offset_name(1'b1, int'(performed - pclk_rise_edge)), value, int'(change_edge - performed_clk));
    resend_points += 1;
    if (error_count != errors_before) resend_faults += 1;
  endtask

  // Every clk phase of the rise over one pclk period, for each start of the
  // write. Writes of 1 and 0 alternate, so that each point finds the enable
  // that the previous one wrote.
  task automatic writes_across_resend();
    int steps;
    int point;
    steps = $rtoi($ceil(PCLK_PERIOD_NS / period_ns));
    point = 0;
    resend_points = 0;
    resend_faults = 0;
    for (int start = 0; start < WRITE_STARTS; start++) begin
      for (int step = 0; step < steps; step++) begin
        write_across_resend(step, start, point % 2 == 0);
        point += 1;
      end
    end
    $display("bench: CTRL writes across the resend after a core reset: %0d points, %0d of them wrong", resend_points, resend_faults);
    drain("after the resend sweep");
  endtask

  // Short stream for the four-state check of the control outputs
  task automatic test_short();
    start_case(case_name);
    fw_ready_percent = 80;
    send_range(0, chunk_stop(chunk_start.size() > 20 ? 19 : chunk_start.size() - 1));
    wait_sent("short stream");
    drain("short stream");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
    end
    // The reset and disable runs cut streams of the plain cases
    case (test_name)
      "disable":     case_name = "mixed";
      "reset_core":  case_name = "workload";
      "reset_apb":   case_name = "lastdrop";
      "reset_both":  case_name = "workload";
      "xcheck":      case_name = "small";
      default:       case_name = test_name;
    endcase
    if ($value$plusargs("case=%s", text)) case_name = text;
    // Sign-off runs the patched copy's bench from the checkout's root
    if ($value$plusargs("cases=%s", text)) case_root = text;
    random_source = new(seed * 32'd7919 + test_name.len());
    scoreboard = new();
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload", "dense", "swap", "mixed", "boundary", "lastdrop", "errors",
      "disable", "reset_core", "reset_apb", "reset_both", "xcheck": test_ready = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // One process for each kind of test, so that each compiles on its own

  initial begin
    int ready_percent;
    wait (test_ready);
    ready_percent = -1;
    case (test_name)
      "workload": ready_percent = 100;
      "dense":    ready_percent = 60;
      "swap":     ready_percent = 90;
      "mixed":    ready_percent = 75;
      "boundary": ready_percent = 80;
      default:    ;
    endcase
    if (ready_percent >= 0) begin
      // The held output needs buffers that have never closed, so it comes
      // first after reset
      if (test_name == "swap") begin
        test_held();
        test_rate();
      end
      test_stream(ready_percent, test_name == "workload", test_name == "dense");
      if (test_name == "boundary") test_scan_mode();
      if (test_name == "swap") test_apb_pending();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "lastdrop") begin
      test_lastdrop();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "errors") begin
      test_errors();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "disable") begin
      test_disable();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_both") begin
      test_reset_both();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "xcheck") begin
      test_short();
      end_test();
    end
  end

endmodule
