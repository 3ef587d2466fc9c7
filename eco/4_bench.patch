diff -ruN a/tb/plb_tb_pkg.sv b/tb/plb_tb_pkg.sv
--- a/tb/plb_tb_pkg.sv
+++ b/tb/plb_tb_pkg.sv
@@ -17,6 +17,7 @@
   localparam logic [11:0] ADDR_PAIR_COUNT  = 12'h014;
   localparam logic [11:0] ADDR_MASK_COUNT  = 12'h018;
   localparam logic [11:0] ADDR_WORD_COUNT  = 12'h01C;
+  localparam logic [11:0] ADDR_DROP_COUNT  = 12'h020;
 
   localparam int STATUS_IDLE   = 0;
   localparam int STATUS_CHUNK  = 1;
diff -ruN a/tb/plb_tile_tb.sv b/tb/plb_tile_tb.sv
--- a/tb/plb_tile_tb.sv
+++ b/tb/plb_tile_tb.sv
@@ -106,6 +106,7 @@
 
   string        test_name      = "";
   string        case_name      = "";
+  string        case_root      = "tests/cases";
   int unsigned  seed           = 1;
   realtime      period_ns      = 0.937;
   realtime      watchdog_ns    = 4.0e5;
@@ -123,7 +124,7 @@
   logic [527:0] case_beats      [MAX_BEATS];
   logic [31:0]  case_words      [MAX_WORDS];
   logic [31:0]  case_beat_words [MAX_BEATS];
-  logic [31:0]  case_info       [8];
+  logic [31:0]  case_info       [9];
   int           case_word_start [MAX_BEATS];
   int           case_chunk_of   [MAX_BEATS];
   int           case_beat_count = 0;
@@ -146,6 +147,9 @@
   int unsigned  model_masks       = 0;
   int unsigned  model_errors      = 0;
   int unsigned  model_words       = 0;
+  int unsigned  model_drops       = 0;
+  int unsigned  model_taken       = 0;
+  int unsigned  drops_at_reset    = 0;
   bit           model_chunk_bit   = 1'b0;
   bit           model_orphan_bit  = 1'b0;
   bit           model_cut_bit     = 1'b0;
@@ -361,15 +365,18 @@
     int word_total;
     int unsigned pairs;
     int unsigned masks;
+    int unsigned drops;
     int unsigned errors;
     int disagreements;
     logic [31:0] words[$];
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, "/", name, "/"};
     if (!file_exists({folder, "info.hex"}) || !file_exists({folder, "beats.hex"}) ||
         !file_exists({folder, "words.hex"}) || !file_exists({folder, "beat_words.hex"})) begin
-      fail($sformatf("case %s is missing or incomplete in tests/cases", name));
+      fail($sformatf("case %s is missing or incomplete in %s", name, case_root));
       finish_run();
     end
+    // A line missing from info.hex keeps all ones, which no count matches
+    foreach (case_info[line]) case_info[line] = '1;
     $readmemh({folder, "info.hex"}, case_info);
     case_beat_count = int'(case_info[0]);
     case_word_count = int'(case_info[1]);
@@ -387,6 +394,7 @@
     word_total = 0;
     pairs = 0;
     masks = 0;
+    drops = 0;
     errors = 0;
     disagreements = 0;
     chunk_start.delete();
@@ -422,8 +430,9 @@
               if (case_word_start[beat] + index >= MAX_WORDS || words[index] != case_words[case_word_start[beat] + index]) disagreements += 1;
             end
           end
-        end else if (case_beat_words[beat] != 0) begin
-          disagreements += 1;
+        end else begin
+          drops += 1;
+          if (case_beat_words[beat] != 0) disagreements += 1;
         end
         if (is_last(data)) begin
           open_beat = -1;
@@ -441,6 +450,10 @@
                      name, case_word_count, case_info[4], case_info[5], case_info[6], word_total, pairs, masks, errors));
       finish_run();
     end
+    if (case_info[8] !== 32'(drops)) begin
+      fail($sformatf("case %s: info.hex gives %0d drops, the beats %0d", name, case_info[8], drops));
+      finish_run();
+    end
     $display("bench: case %s, %0d beats, %0d words, %0d pairs, %0d chunks, LIST_CUTOFF %0d, PAIR_CUTOFF %0d",
              name, case_beat_count, case_word_count, pairs, chunk_start.size(), case_list_cutoff, case_pair_cutoff);
   endtask
@@ -474,7 +487,10 @@
       model_error(1'b0);
       return;
     end
-    if (prefilter_pass(model_open_data, data, model_list_cutoff)) begin
+    model_taken += 1;
+    if (!prefilter_pass(model_open_data, data, model_list_cutoff)) begin
+      model_drops += 1;
+    end else begin
       logic [31:0] words[$];
       model_pairs += 1;
       if (model_list_cutoff == case_list_cutoff && model_pair_cutoff == case_pair_cutoff && case_chunk_of[beat] == model_open_beat) begin
@@ -521,6 +537,9 @@
     model_masks = 0;
     model_errors = 0;
     model_words = 0;
+    drops_at_reset = model_drops;
+    model_drops = 0;
+    model_taken = 0;
     close_pending = 1'b0;
   endfunction
 
@@ -740,9 +759,9 @@
   logic         apb_result_error  = 1'b0;
   int           apb_result_waits  = 0;
 
-  // Only the eight word addresses are mapped
+  // Only the nine word addresses are mapped
   function automatic bit mapped(logic [11:0] address);
-    return address[11:5] == 7'd0 && address[1:0] == 2'd0;
+    return address <= ADDR_DROP_COUNT && address[1:0] == 2'd0;
   endfunction
 
   initial begin
@@ -972,6 +991,20 @@
     read_expect(ADDR_PAIR_COUNT, model_pairs, {what, ": PAIR_COUNT"});
     read_expect(ADDR_MASK_COUNT, model_masks, {what, ": MASK_COUNT"});
     read_expect(ADDR_WORD_COUNT, model_words, {what, ": WORD_COUNT"});
+    check_drops(what);
+  endtask
+
+  // At idle every candidate taken in an open chunk since the last core
+  // reset has been tested or dropped
+  task automatic check_drops(input string what);
+    logic [31:0] pairs;
+    logic [31:0] drops;
+    apb_read(ADDR_PAIR_COUNT, pairs);
+    apb_read(ADDR_DROP_COUNT, drops);
+    if (drops !== model_drops) fail($sformatf("%s: DROP_COUNT reads %0d, expected %0d", what, drops, model_drops));
+    if (pairs + drops !== model_taken) begin
+      fail($sformatf("%s: PAIR_COUNT %0d and DROP_COUNT %0d do not add up to the %0d candidates taken", what, pairs, drops, model_taken));
+    end
   endtask
 
   // Disable, wait for the drain, then every word must have come
@@ -1095,6 +1128,7 @@
     end
     fw_ready_percent = 100;
     drain("end of stream");
+    if (model_drops != case_info[8]) fail($sformatf("the stream made %0d drops, the case's info gives %0d", model_drops, case_info[8]));
   endtask
 
   // Chunks longer than the queue at full rate, one to each partition: its
@@ -1269,15 +1303,16 @@
     apb_write_checked(ADDR_PAIR_COUNT, 32'h0, 1'b0, "write to PAIR_COUNT");
     read_expect(ADDR_ERROR_COUNT, errors_before, "ERROR_COUNT after a write");
     read_expect(ADDR_PAIR_COUNT, model_pairs, "PAIR_COUNT after a write");
-    read_expect(12'h020, 32'h0, "unmapped read");
+    drop_count_write();
+    read_expect(12'h024, 32'h0, "unmapped read");
     read_expect(12'hFFC, 32'h0, "unmapped read");
-    apb_write_checked(12'h020, 32'hFFFF_FFFF, 1'b1, "unmapped write");
+    apb_write_checked(12'h024, 32'hFFFF_FFFF, 1'b1, "unmapped write");
     apb_write_checked(12'h800, 32'hFFFF_FFFF, 1'b1, "unmapped write");
     apb_write_checked(ADDR_LIST_CUTOFF, 32'hFFFF_FFFF, 1'b0, "LIST_CUTOFF write of every bit");
     read_expect(ADDR_LIST_CUTOFF, 32'h0003_FFFF, "LIST_CUTOFF holds 18 bits");
 
     // Byte addresses are unmapped: reads give 0 and writes change nothing
-    for (int register_number = 0; register_number < 8; register_number++) begin
+    for (int register_number = 0; register_number < 9; register_number++) begin
       read_expect(12'(4 * register_number + 1 + register_number % 3), 32'h0, "read at a byte address");
     end
     apb_write_checked(ADDR_LIST_CUTOFF | 12'h003, case_list_cutoff, 1'b1, "LIST_CUTOFF write at a byte address");
@@ -1461,6 +1496,7 @@
     read_expect(ADDR_PAIR_CUTOFF, case_pair_cutoff, "PAIR_CUTOFF after the core reset");
     wait_sent("after the core resets");
     drain("end of the core reset test");
+    drop_count_core_reset();
     reset_in_each_step();
   endtask
 
@@ -1571,6 +1607,7 @@
     recover_from_apb_reset("second APB reset");
     wait_sent("after the APB resets");
     drain("end of the APB reset test");
+    drop_count_apb_reset();
   endtask
 
   // After presetn alone: reset values, a normal drain with every word
@@ -1866,6 +1903,154 @@
     scan_mode = 1'b0;
   endtask
 
+  // ==========================================================================
+  // Drop count
+  // ==========================================================================
+
+  // Reads around a reset of one domain alone may return the following.
+  // During rst_n and for a few pclk cycles after it, the register file still
+  // holds the snapshot from before the reset, STATUS.idle included. The next
+  // snapshot counts only what was taken since the reset. After presetn alone
+  // the counters read 0 until the first snapshot lands, and then the core's
+  // counts, which presetn keeps. The pclk half leaves either reset within
+  // three pclk edges after its pin rises, and a snapshot is at most ten pclk
+  // cycles old, so the value left by the reset may be read for 13 cycles.
+  localparam realtime RENEW_NS = 13.0 * PCLK_PERIOD_NS;
+
+  // A write is taken with apb_slverr 0 and changes nothing, also once the
+  // next snapshot has landed
+  task automatic drop_count_write();
+    logic [31:0] status;
+    for (int write = 0; write < 2; write++) begin
+      apb_write_checked(ADDR_DROP_COUNT, write == 0 ? 32'hFFFF_FFFF : 32'h0, 1'b0, "write to DROP_COUNT");
+      read_status(status);
+      if (status[STATUS_IDLE] !== 1'b1) fail("a write to DROP_COUNT cleared STATUS.idle");
+      read_expect(ADDR_DROP_COUNT, model_drops, "DROP_COUNT right after a write");
+    end
+    wait_pclk(12);
+    read_expect(ADDR_CTRL, {31'd0, shadow_enable}, "CTRL after a write to DROP_COUNT");
+    read_expect(ADDR_LIST_CUTOFF, shadow_list_cutoff, "LIST_CUTOFF after a write to DROP_COUNT");
+    read_expect(ADDR_PAIR_CUTOFF, shadow_pair_cutoff, "PAIR_CUTOFF after a write to DROP_COUNT");
+    read_status(status);
+    check_registers(status, "after a write to DROP_COUNT");
+  endtask
+
+  task automatic read_first_cycle(input realtime released, input logic [11:0] address, output logic [31:0] value, input string what);
+    logic error;
+    int waits;
+    if ($realtime < released || $realtime - released > PCLK_PERIOD_NS + PCLK_DRIVE_NS) begin
+      fail($sformatf("%s: the read does not start in the first pclk cycle after the reset", what));
+    end
+    apb_access(1'b0, address, '0, value, error, waits, 1'b1);
+  endtask
+
+  // Reads DROP_COUNT until it differs from the value left by a reset; a
+  // read started more than RENEW_NS after the reset must differ
+  task automatic wait_renewal(input logic [31:0] left, input realtime released, inout logic [31:0] value, input string what);
+    realtime started;
+    while (value === left) begin
+      started = $realtime;
+      apb_read(ADDR_DROP_COUNT, value);
+      if (value === left && started - released > RENEW_NS) begin
+        fail($sformatf("%s: DROP_COUNT still reads %0d, the value left by the reset, %0.0f ns after it", what, left, started - released));
+        return;
+      end
+    end
+    $display("bench: %s: DROP_COUNT read %0d until %0.0f ns after the reset, then %0d", what, left, $realtime - released, value);
+  endtask
+
+  // Core reset alone in mid-traffic, then at idle
+  task automatic drop_count_core_reset();
+    logic [31:0] earlier;
+    logic [31:0] held;
+    logic [31:0] value;
+    logic [31:0] status;
+    logic error;
+    int waits;
+    enable_tile();
+    fw_ready_percent = 85;
+    send_range(0, case_beat_count);
+    wait_accepted(beats_accepted + case_beat_count / 3, 1'b1, "drop count core reset point");
+    apb_read(ADDR_DROP_COUNT, earlier);
+    if (earlier == 0) begin
+      fail("no drop was counted before the core reset");
+      finish_run();
+    end
+
+    // rst_n falls just after a pclk edge. The read set up two edges later is
+    // performed once the pclk half of the status crossing is in reset, so it
+    // returns the snapshot that the reset leaves in place.
+    @(posedge pclk);
+    #(PCLK_DRIVE_NS);
+    fork
+      core_reset_pulse();
+      begin
+        wait_pclk(2);
+        #(PCLK_DRIVE_NS);
+        apb_access(1'b0, ADDR_DROP_COUNT, '0, held, error, waits, 1'b1);
+      end
+    join
+    if (held < earlier || held > drops_at_reset) begin
+      fail($sformatf("DROP_COUNT read during the core reset gave %0d, not a snapshot from before it (%0d to %0d)", held, earlier, drops_at_reset));
+    end
+    read_first_cycle(core_release_time, ADDR_DROP_COUNT, value, "DROP_COUNT after the core reset");
+    $display("bench: DROP_COUNT %0d before the core reset, %0d during it, %0d in the first pclk cycle after it", earlier, held, value);
+    wait_renewal(held, core_release_time, value, "core reset in traffic");
+    if (value > model_drops) fail($sformatf("DROP_COUNT reads %0d after the core reset, more than the %0d drops since", value, model_drops));
+    read_status(status);
+    if (status[STATUS_IDLE] !== 1'b0) fail("STATUS.idle reads 1 after a core reset in traffic");
+    wait_sent("after the drop count core reset");
+    drain("drop count core reset");
+
+    // At idle the snapshot from before the reset comes with STATUS.idle set
+    held = model_drops;
+    if (held == 0) begin
+      fail("no drop was counted before the core reset at idle");
+      finish_run();
+    end
+    @(posedge pclk);
+    #(PCLK_DRIVE_NS);
+    core_reset_pulse();
+    @(posedge pclk);
+    #(PCLK_DRIVE_NS);
+    read_first_cycle(core_release_time, ADDR_STATUS, status, "STATUS after the core reset at idle");
+    if (status[STATUS_IDLE] !== 1'b1) fail("STATUS.idle reads 0 after a core reset at idle");
+    apb_read(ADDR_DROP_COUNT, value);
+    if (value !== held && value !== '0) fail($sformatf("DROP_COUNT reads %0d after a core reset at idle, neither %0d nor 0", value, held));
+    wait_renewal(held, core_release_time, value, "core reset at idle");
+    if (value !== '0) fail($sformatf("DROP_COUNT reads %0d after a core reset at idle, not 0", value));
+    drain("after the core reset at idle");
+  endtask
+
+  // APB reset alone in mid-traffic
+  task automatic drop_count_apb_reset();
+    logic [31:0] earlier;
+    logic [31:0] value;
+    enable_tile();
+    fw_ready_percent = 85;
+    send_range(0, case_beat_count);
+    wait_accepted(beats_accepted + case_beat_count / 3, 1'b1, "drop count APB reset point");
+    apb_read(ADDR_DROP_COUNT, earlier);
+    if (earlier == 0) begin
+      fail("no drop was counted before the APB reset");
+      finish_run();
+    end
+    @(posedge pclk);
+    #(PCLK_DRIVE_NS);
+    apb_reset_pulse();
+    @(posedge pclk);
+    #(PCLK_DRIVE_NS);
+    read_first_cycle(apb_release_time, ADDR_DROP_COUNT, value, "DROP_COUNT after the APB reset");
+    $display("bench: DROP_COUNT %0d before the APB reset, %0d in the first pclk cycle after it", earlier, value);
+    wait_renewal('0, apb_release_time, value, "APB reset in traffic");
+    if (value < earlier || value > model_drops) begin
+      fail($sformatf("DROP_COUNT reads %0d after the APB reset, not the core's count (%0d to %0d)", value, earlier, model_drops));
+    end
+    recover_from_apb_reset("drop count APB reset");
+    wait_sent("after the drop count APB reset");
+    drain("end of the drop count APB reset");
+  endtask
+
   // Short stream for the four-state check of the control outputs
   task automatic test_short();
     start_case(case_name);
@@ -1894,6 +2079,8 @@
       default:       case_name = test_name;
     endcase
     if ($value$plusargs("case=%s", text)) case_name = text;
+    // Sign-off runs the patched copy's bench from the checkout's root
+    if ($value$plusargs("cases=%s", text)) case_root = text;
     random_source = new(seed * 32'd7919 + test_name.len());
     scoreboard = new();
     fork
