diff -ruN a/rtl/plb_apb_regs.sv b/rtl/plb_apb_regs.sv
--- a/rtl/plb_apb_regs.sv
+++ b/rtl/plb_apb_regs.sv
@@ -29,7 +29,8 @@
   input  logic [15:0] error_count,
   input  logic [31:0] pair_count,
   input  logic [31:0] mask_count,
-  input  logic [31:0] word_count
+  input  logic [31:0] word_count,
+  input  logic [31:0] drop_count
 );
 
   localparam logic [11:0] ADDR_CTRL        = 12'h000;
@@ -40,6 +41,7 @@
   localparam logic [11:0] ADDR_PAIR_COUNT  = 12'h014;
   localparam logic [11:0] ADDR_MASK_COUNT  = 12'h018;
   localparam logic [11:0] ADDR_WORD_COUNT  = 12'h01C;
+  localparam logic [11:0] ADDR_DROP_COUNT  = 12'h020;
 
   logic        enable_q;
   logic [17:0] list_cutoff_q;
@@ -71,7 +73,8 @@
   assign hit_list    = apb_addr == ADDR_LIST_CUTOFF;
   assign hit_pair    = apb_addr == ADDR_PAIR_CUTOFF;
   assign hit_counter = apb_addr == ADDR_ERROR_COUNT || apb_addr == ADDR_PAIR_COUNT
-                    || apb_addr == ADDR_MASK_COUNT || apb_addr == ADDR_WORD_COUNT;
+                    || apb_addr == ADDR_MASK_COUNT || apb_addr == ADDR_WORD_COUNT
+                    || apb_addr == ADDR_DROP_COUNT;
 
   // Cutoffs change only while the core is disabled and reported drained
   assign cutoff_open  = !enable_q && idle_q;
@@ -98,6 +101,7 @@
       ADDR_PAIR_COUNT:  read_value = pair_count;
       ADDR_MASK_COUNT:  read_value = mask_count;
       ADDR_WORD_COUNT:  read_value = word_count;
+      ADDR_DROP_COUNT:  read_value = drop_count;
       default:          read_value = '0;
     endcase
   end
diff -ruN a/rtl/plb_dispatch.sv b/rtl/plb_dispatch.sv
--- a/rtl/plb_dispatch.sv
+++ b/rtl/plb_dispatch.sv
@@ -29,6 +29,7 @@
   output logic                   chunk_error,
   output logic                   orphan_error,
   output logic                   cut_event,
+  output logic                   drop_event,
   output logic                   credits_home,
   output logic                   chunk_open
 );
@@ -267,9 +268,22 @@
     end
   end
 
+  // The drop pulse is registered here, by the decision, since the counters
+  // sit with the crossings half the tile away.
+  logic drop_q;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      drop_q <= 1'b0;
+    end else begin
+      drop_q <= cand_go && !stage_pass;
+    end
+  end
+
   assign chunk_error  = end_before_iload;
   assign orphan_error = orphan;
   assign cut_event    = send_cut_end;
+  assign drop_event   = drop_q;
   assign chunk_open   = chunk_open_q;
 
   // ==========================================================================
diff -ruN a/rtl/plb_stat_cdc.sv b/rtl/plb_stat_cdc.sv
--- a/rtl/plb_stat_cdc.sv
+++ b/rtl/plb_stat_cdc.sv
@@ -11,6 +11,7 @@
   input  logic        chunk_error,
   input  logic        orphan_error,
   input  logic        cut_event,
+  input  logic        drop_event,
   input  logic [3:0]  pair_done,
   input  logic [3:0]  mask_done,
   input  logic [4:0]  words_sent,
@@ -29,10 +30,11 @@
   output logic [15:0] error_count,
   output logic [31:0] pair_count,
   output logic [31:0] mask_count,
-  output logic [31:0] word_count
+  output logic [31:0] word_count,
+  output logic [31:0] drop_count
 );
 
-  localparam int SNAPSHOT_W = 16 + 3 * 32;
+  localparam int SNAPSHOT_W = 16 + 4 * 32;
 
   // ==========================================================================
   // Core counters
@@ -42,6 +44,7 @@
   logic [31:0] pair_count_q;
   logic [31:0] mask_count_q;
   logic [31:0] word_count_q;
+  logic [31:0] drop_count_q;
   logic [2:0]  pair_increment;
   logic [2:0]  mask_increment;
 
@@ -60,6 +63,7 @@
       pair_count_q  <= '0;
       mask_count_q  <= '0;
       word_count_q  <= '0;
+      drop_count_q  <= '0;
     end else begin
       if ((chunk_error || orphan_error) && error_count_q != '1) begin
         error_count_q <= error_count_q + 16'd1;
@@ -67,6 +71,7 @@
       pair_count_q <= pair_count_q + 32'(pair_increment);
       mask_count_q <= mask_count_q + 32'(mask_increment);
       word_count_q <= word_count_q + 32'(words_sent);
+      drop_count_q <= drop_count_q + 32'(drop_event);
     end
   end
 
@@ -119,7 +124,7 @@
   always_ff @(posedge hold_clk) begin
     hold_events_q  <= pending_q | events;
     hold_drained_q <= drained;
-    hold_counts_q  <= {error_count_q, pair_count_q, mask_count_q, word_count_q};
+    hold_counts_q  <= {drop_count_q, error_count_q, pair_count_q, mask_count_q, word_count_q};
   end
 
   // ==========================================================================
@@ -185,6 +190,6 @@
   assign report_orphan_error = hold_events_q[1];
   assign report_cut          = hold_events_q[2];
 
-  assign {error_count, pair_count, mask_count, word_count} = counts_q;
+  assign {drop_count, error_count, pair_count, mask_count, word_count} = counts_q;
 
 endmodule
diff -ruN a/rtl/plb_tile.sv b/rtl/plb_tile.sv
--- a/rtl/plb_tile.sv
+++ b/rtl/plb_tile.sv
@@ -107,6 +107,7 @@
   logic [31:0] pair_count;
   logic [31:0] mask_count;
   logic [31:0] word_count;
+  logic [31:0] drop_count;
 
   plb_apb_regs u_apb_regs (
     .pclk                (pclk),
@@ -134,7 +135,8 @@
     .error_count         (error_count),
     .pair_count          (pair_count),
     .mask_count          (mask_count),
-    .word_count          (word_count)
+    .word_count          (word_count),
+    .drop_count          (drop_count)
   );
 
   plb_cfg_cdc u_cfg_cdc (
@@ -182,6 +184,7 @@
   logic       chunk_error;
   logic       orphan_error;
   logic       cut_event;
+  logic       drop_event;
   logic [3:0] stat_pair_q;
   logic [3:0] stat_mask_q;
   logic [4:0] words_sent;
@@ -194,6 +197,7 @@
     .chunk_error         (chunk_error),
     .orphan_error        (orphan_error),
     .cut_event           (cut_event),
+    .drop_event          (drop_event),
     .pair_done           (stat_pair_q),
     .mask_done           (stat_mask_q),
     .words_sent          (words_sent),
@@ -212,7 +216,8 @@
     .error_count         (error_count),
     .pair_count          (pair_count),
     .mask_count          (mask_count),
-    .word_count          (word_count)
+    .word_count          (word_count),
+    .drop_count          (drop_count)
   );
 
   // ==========================================================================
@@ -309,6 +314,7 @@
     .chunk_error    (chunk_error),
     .orphan_error   (orphan_error),
     .cut_event      (cut_event),
+    .drop_event     (drop_event),
     .credits_home   (credits_home),
     .chunk_open     (chunk_open)
   );
