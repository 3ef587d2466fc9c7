// ============================================================================
// plb_tb_pkg.sv
// Testbench reference, random source and scoreboard
// ============================================================================

package plb_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_LIST_CUTOFF = 12'h008;
  localparam logic [11:0] ADDR_PAIR_CUTOFF = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h010;
  localparam logic [11:0] ADDR_PAIR_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_MASK_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_WORD_COUNT  = 12'h01C;
  localparam logic [11:0] ADDR_DROP_COUNT  = 12'h020;

  localparam int STATUS_IDLE   = 0;
  localparam int STATUS_CHUNK  = 1;
  localparam int STATUS_ORPHAN = 2;
  localparam int STATUS_CUT    = 3;

  // ==========================================================================
  // Beat fields
  // ==========================================================================

  localparam int INDEX_LSB = 384;
  localparam int BOX_LSB   = 397;
  localparam int KIND_BIT  = 445;
  localparam int LAST_BIT  = 446;

  localparam int ERROR_COUNT_MAX = 65535;

  // ==========================================================================
  // Reference of the prefilter and the exact filter
  // ==========================================================================

  // The no_inline_task comments keep Verilator from copying these loops
  // into every caller, which made the bench take minutes to compile.

  function automatic int unsigned box_distance(logic [511:0] i_beat, logic [511:0] j_beat);
    /* verilator no_inline_task */
    int unsigned total;
    total = 0;
    for (int axis = 0; axis < 3; axis++) begin
      int i_low;
      int i_high;
      int j_low;
      int j_high;
      int gap;
      i_low  = int'(i_beat[BOX_LSB + 16 * axis +: 8]);
      i_high = int'(i_beat[BOX_LSB + 16 * axis + 8 +: 8]);
      j_low  = int'(j_beat[BOX_LSB + 16 * axis +: 8]);
      j_high = int'(j_beat[BOX_LSB + 16 * axis + 8 +: 8]);
      gap = 0;
      if (j_low - i_high > gap) gap = j_low - i_high;
      if (i_low - j_high > gap) gap = i_low - j_high;
      total += int'(gap * gap);
    end
    return total;
  endfunction

  function automatic bit prefilter_pass(logic [511:0] i_beat, logic [511:0] j_beat, logic [31:0] list_cutoff);
    /* verilator no_inline_task */
    return box_distance(i_beat, j_beat) <= int'(list_cutoff[17:0]);
  endfunction

  function automatic logic [63:0] pair_mask(logic [511:0] i_beat, logic [511:0] j_beat, logic [31:0] pair_cutoff);
    /* verilator no_inline_task */
    logic [63:0] mask;
    bit self_pair;
    mask = '0;
    self_pair = i_beat[INDEX_LSB +: 13] == j_beat[INDEX_LSB +: 13];
    for (int i_atom = 0; i_atom < 8; i_atom++) begin
      for (int j_atom = 0; j_atom < 8; j_atom++) begin
        longint distance;
        distance = 0;
        for (int axis = 0; axis < 3; axis++) begin
          longint difference;
          difference = longint'(j_beat[16 * (3 * j_atom + axis) +: 16]) - longint'(i_beat[16 * (3 * i_atom + axis) +: 16]);
          distance += difference * difference;
        end
        if (distance <= longint'(pair_cutoff) && !(self_pair && j_atom <= i_atom)) begin
          mask[8 * i_atom + j_atom] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  function automatic logic [31:0] pair_word(logic [12:0] i_index, int i_atom, logic [12:0] j_index, int j_atom);
    /* verilator no_inline_task */
    logic [15:0] i_number;
    logic [15:0] j_number;
    i_number = {i_index, 3'(i_atom)};
    j_number = {j_index, 3'(j_atom)};
    return {i_number, j_number};
  endfunction

  function automatic logic [25:0] pair_key(logic [31:0] word);
    return {word[31:19], word[15:3]};
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own generator, so that a run draws the same sequence in every simulator
  class tb_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Each tested cluster pair adds one instance: its expected words in order.
  // A word seen must be expected and not yet seen, and it must be the next
  // word of an instance of its cluster pair. Instances of one cluster pair
  // may run side by side (different partitions), so a word continues a
  // started instance where it can and otherwise starts the first one that
  // it opens.
  class tb_scoreboard;
    int unsigned    remaining[logic [31:0]];
    logic [31:0]    words[$];
    int             first_of[logic [25:0]];
    int             last_of[logic [25:0]];
    int             start[$];
    int             length[$];
    int             position[$];
    int             next_of[$];
    int unsigned    expected_total;
    int unsigned    seen_total;
    string          fault;

    function new();
      clear();
    endfunction

    function void clear();
      remaining.delete();
      words.delete();
      first_of.delete();
      last_of.delete();
      start.delete();
      length.delete();
      position.delete();
      next_of.delete();
    endfunction

    function void add(logic [31:0] pair_words[$]);
      /* verilator no_inline_task */
      int instance_number;
      logic [25:0] key;
      if (pair_words.size() == 0) return;
      instance_number = start.size();
      key = pair_key(pair_words[0]);
      start.push_back(words.size());
      length.push_back(pair_words.size());
      position.push_back(0);
      next_of.push_back(-1);
      foreach (pair_words[index]) begin
        words.push_back(pair_words[index]);
        if (remaining.exists(pair_words[index])) remaining[pair_words[index]] += 1;
        else remaining[pair_words[index]] = 1;
      end
      if (first_of.exists(key)) begin
        next_of[last_of[key]] = instance_number;
      end else begin
        first_of[key] = instance_number;
      end
      last_of[key] = instance_number;
      expected_total += pair_words.size();
    endfunction

    // Returns 1 when the word is accepted, else sets fault
    function bit seen(logic [31:0] word);
      /* verilator no_inline_task */
      logic [25:0] key;
      int chosen;
      seen_total += 1;
      if (!remaining.exists(word)) begin
        fault = $sformatf("word %08h was not expected or came twice", word);
        return 0;
      end
      if (remaining[word] == 1) remaining.delete(word);
      else remaining[word] -= 1;
      key = pair_key(word);
      chosen = -1;
      for (int one = first_of[key]; one >= 0 && chosen < 0; one = next_of[one]) begin
        if (position[one] > 0 && position[one] < length[one] && words[start[one] + position[one]] == word) chosen = one;
      end
      for (int one = first_of[key]; one >= 0 && chosen < 0; one = next_of[one]) begin
        if (position[one] == 0 && words[start[one]] == word) chosen = one;
      end
      if (chosen < 0) begin
        fault = $sformatf("word %08h out of order within cluster pair (%0d, %0d)", word, key[25:13], key[12:0]);
        return 0;
      end
      position[chosen] += 1;
      return 1;
    endfunction

    // Words still expected
    function int unsigned missing();
      /* verilator no_inline_task */
      int unsigned count;
      count = 0;
      foreach (remaining[word]) count += remaining[word];
      return count;
    endfunction

    function logic [31:0] first_missing();
      /* verilator no_inline_task */
      logic [31:0] word;
      word = '0;
      void'(remaining.first(word));
      return word;
    endfunction
  endclass

endpackage
