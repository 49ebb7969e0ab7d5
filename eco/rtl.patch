diff -ru a/rtl/pf_lookup.sv b/rtl/pf_lookup.sv
--- a/rtl/pf_lookup.sv
+++ b/rtl/pf_lookup.sv
@@ -14,6 +14,7 @@
   output logic [79:0]   cand_line,
   output logic [5:0]    cand_chan,
   input  logic          cand_en,
+  input  logic          refresh_en,
   output logic          tags_cleared,
   output logic [4:0]    bank0_count,
   output logic [4:0]    bank1_count,
@@ -202,6 +203,7 @@
 
   pf_lookup_tag u_tag0 (
     .clk        (core_clk),
+    .rst_n      (rst_n),
     .clear      (clearing),
     .clear_row  (init_step),
     .read       (start[0]),
@@ -209,12 +211,14 @@
     .update     (started_1[0]),
     .update_set (l1_demand.set),
     .update_tag (l1_demand.tag),
+    .refresh_en (refresh_en),
     .hit        (tag_hit[0]),
     .way        (tag_way[0])
   );
 
   pf_lookup_tag u_tag1 (
     .clk        (core_clk),
+    .rst_n      (rst_n),
     .clear      (clearing),
     .clear_row  (init_step),
     .read       (start[1]),
@@ -222,6 +226,7 @@
     .update     (started_1[1]),
     .update_set (l1_demand.set),
     .update_tag (l1_demand.tag),
+    .refresh_en (refresh_en),
     .hit        (tag_hit[1]),
     .way        (tag_way[1])
   );
diff -ru a/rtl/pf_lookup_tag.sv b/rtl/pf_lookup_tag.sv
--- a/rtl/pf_lookup_tag.sv
+++ b/rtl/pf_lookup_tag.sv
@@ -3,6 +3,7 @@
   import pf_pkg::*;
 (
   input  logic                clk,
+  input  logic                rst_n,
   input  logic                clear,         // write zeros to clear_row
   input  logic [SET_BITS-1:0] clear_row,
   input  logic                read,          // L0 of a lookup in this bank
@@ -10,6 +11,7 @@
   input  logic                update,        // L1 of a lookup in this bank
   input  logic [SET_BITS-1:0] update_set,
   input  logic [TAG_BITS-1:0] update_tag,
+  input  logic                refresh_en,    // CTRL[7]
   output logic                hit,
   output logic                way
 );
@@ -26,11 +28,23 @@
   logic [63:0] ram_wdata;
   logic [63:0] ram_rdata;
 
+  // REFRESH STATE
+  // refresh_en is used as it stands in the L1 cycle and must not be registered here, because a
+  // write of CTRL[7] acts on the bank's very next miss.
+  logic [6:0] miss_count_q;
+  logic [7:0] lfsr_q;
+  logic       refresh;             // a miss in this cycle is a refresh miss
+
+  assign refresh = refresh_en && (miss_count_q == 7'd127);
+
   // COMPARE AND VICTIM
+  // On a refresh miss the shift register's bit takes the place of the age order. The select
+  // comes from registers only, which keeps the new gate beside the tag compare and not behind it.
   tag_entry_t entry0;
   tag_entry_t entry1;
   logic       hit0;
   logic       hit1;
+  logic       older1;
   logic       victim1;
 
   always_comb begin
@@ -38,11 +52,29 @@
     entry1 = ram_rdata[63:32];
     hit0 = entry0.valid && (entry0.tag == update_tag);
     hit1 = entry1.valid && (entry1.tag == update_tag);
-    victim1 = entry0.valid && (!entry1.valid || (entry1.age > entry0.age));
+    older1 = refresh ? lfsr_q[0] : (entry1.age > entry0.age);
+    victim1 = entry0.valid && (!entry1.valid || older1);
     hit = hit0 || hit1;
     way = !hit0 && (hit1 || victim1);
   end
 
+  // MISS COUNT AND SHIFT REGISTER
+  logic miss;
+
+  assign miss = update && !hit;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      miss_count_q <= '0;
+      lfsr_q <= 8'h01;
+    end else if (miss) begin
+      miss_count_q <= miss_count_q + 7'd1;
+      if (refresh) begin
+        lfsr_q <= {lfsr_q[6:0], lfsr_q[7] ^ lfsr_q[5] ^ lfsr_q[4] ^ lfsr_q[3]};
+      end
+    end
+  end
+
   // WRITE-BACK
   // The used way always ends as valid, age 0 and the lookup's tag, hit or miss, so only
   // the way select waits for the compare.
diff -ru a/rtl/pf_slice.sv b/rtl/pf_slice.sv
--- a/rtl/pf_slice.sv
+++ b/rtl/pf_slice.sv
@@ -67,6 +67,7 @@
   logic [79:0]  cand_line;
   logic [5:0]   cand_line_chan;
   logic         cand_en;
+  logic         refresh_en;
   logic         tags_cleared;
   logic [4:0]   bank0_count;
   logic [4:0]   bank1_count;
@@ -132,6 +133,7 @@
     .cand_line    (cand_line),
     .cand_chan    (cand_line_chan),
     .cand_en      (cand_en),
+    .refresh_en   (refresh_en),
     .tags_cleared (tags_cleared),
     .bank0_count  (bank0_count),
     .bank1_count  (bank1_count),
@@ -205,6 +207,7 @@
     .reg_rdata    (reg_rdata),
     .reg_error    (reg_error),
     .cand_en      (cand_en),
+    .refresh_en   (refresh_en),
     .tags_cleared (tags_cleared),
     .bank0_count  (bank0_count),
     .bank1_count  (bank1_count),
diff -ru a/rtl/pf_slice_regs.sv b/rtl/pf_slice_regs.sv
--- a/rtl/pf_slice_regs.sv
+++ b/rtl/pf_slice_regs.sv
@@ -14,6 +14,7 @@
   output logic [31:0] reg_rdata,
   output logic        reg_error,
   output logic        cand_en,
+  output logic        refresh_en,
   input  logic        tags_cleared,
   input  logic [4:0]  bank0_count,
   input  logic [4:0]  bank1_count,
@@ -33,7 +34,7 @@
   localparam logic [4:0] INDEX_ID = 5'd6;
 
   logic        cand_en_q;
-  logic        spare_q;               // CTRL[7], no function yet
+  logic        spare_q;               // CTRL[7], refresh_en
   logic        lookup_q;
   logic        hit_q;
   logic [1:0]  cand_q;
@@ -58,6 +59,7 @@
   end
 
   assign cand_en = cand_en_q;
+  assign refresh_en = spare_q;
 
   // EVENT COUNTERS
   // Events are registered once so that the counter adders stay off the lookup pipeline's late paths.
