diff --git a/rtl/rdl_sequencer.sv b/rtl/rdl_sequencer.sv
index 55851a9..f3acee0 100644
--- a/rtl/rdl_sequencer.sv
+++ b/rtl/rdl_sequencer.sv
@@ -90,7 +90,7 @@ module rdl_sequencer
   logic [27:0]                       s2_sequence;
   logic [ENTRY_BITS-1:0]             s2_image;
   logic [1:0]                        s2_slot;
-  logic [5:0]                        s2_count;
+  logic [8:0]                        s2_count;
   logic [WAYS-1:0][INDEX_BITS-1:0]   s2_index;
 
   logic                              s3_valid;
@@ -100,7 +100,7 @@ module rdl_sequencer
   logic [27:0]                       s3_sequence;
   logic [ENTRY_BITS-1:0]             s3_image;
   logic [1:0]                        s3_slot;
-  logic [5:0]                        s3_count;
+  logic [8:0]                        s3_count;
   logic [WAYS-1:0][INDEX_BITS-1:0]   s3_index;
 
   logic                              s4_valid;
@@ -110,7 +110,7 @@ module rdl_sequencer
   logic [27:0]                       s4_sequence;
   logic [ENTRY_BITS-1:0]             s4_image;
   logic [1:0]                        s4_slot;
-  logic [5:0]                        s4_count;
+  logic [8:0]                        s4_count;
   logic [WAYS-1:0][INDEX_BITS-1:0]   s4_index;
   logic [WAYS-1:0][ENTRY_BITS-1:0]   s4_data;
   logic [WAYS-1:0]                   s4_listed;
@@ -126,7 +126,7 @@ module rdl_sequencer
   logic [2:0]                        s5_target;
   logic [INDEX_BITS-1:0]             s5_index;
   logic [ENTRY_BITS-1:0]             s5_entry;
-  logic [5:0]                        s5_count;
+  logic [8:0]                        s5_count;
   logic                              s5_parked;
   logic                              s5_unpark;
   logic                              s5_round_moves;
@@ -136,7 +136,7 @@ module rdl_sequencer
   logic [ENTRY_BITS-1:0]             s5_round_entry;
   logic [1:0]                        s5_slot;
   logic                              s5_bump;
-  logic [5:0]                        s5_bump_count;
+  logic [8:0]                        s5_bump_count;
   logic                              s5_bump_parked;
 
   // STASH
@@ -146,7 +146,7 @@ module rdl_sequencer
   logic                  stash_newer;
   logic [1:0]            stash_slot;
   logic [ENTRY_BITS-1:0] stash_entry;
-  logic [5:0]            stash_count;
+  logic [8:0]            stash_count;
   logic                  stash_parked;
   logic                  stash_enough_free;
   logic                  stash_any_free;
@@ -156,11 +156,11 @@ module rdl_sequencer
   logic                  round_choice_ready;
   logic [1:0]            round_slot;
   logic [ENTRY_BITS-1:0] round_entry;
-  logic [5:0]            round_count;
+  logic [8:0]            round_count;
   logic [2:0]            bus_target;
   logic [INDEX_BITS-1:0] bus_index;
   logic [ENTRY_BITS-1:0] bus_entry;
-  logic [5:0]            bus_count;
+  logic [8:0]            bus_count;
   logic                  bus_parked;
 
   rdl_sequencer_stash u_stash (
@@ -440,19 +440,19 @@ module rdl_sequencer
       bus_target = TARGET_CLEAR;
       bus_index = clear_index;
       bus_entry = '0;
-      bus_count = 6'd0;
+      bus_count = 9'd0;
       bus_parked = 1'b0;
     end else if (round_step == 2'd1) begin
       bus_target = s5_second_target;
       bus_index = s5_second_index;
       bus_entry = s5_three_step ? s5_round_entry : '0;
-      bus_count = 6'd0;
+      bus_count = 9'd0;
       bus_parked = 1'b0;
     end else if (round_step == 2'd2) begin
       bus_target = TARGET_STASH;
       bus_index = INDEX_BITS'(s5_slot);
       bus_entry = '0;
-      bus_count = 6'd0;
+      bus_count = 9'd0;
       bus_parked = 1'b0;
     end else if (s5_writes) begin
       bus_target = s5_target;
diff --git a/rtl/rdl_sequencer_decision.sv b/rtl/rdl_sequencer_decision.sv
index b8adf9c..3836448 100644
--- a/rtl/rdl_sequencer_decision.sv
+++ b/rtl/rdl_sequencer_decision.sv
@@ -13,7 +13,7 @@ module rdl_sequencer_decision
   input  logic [27:0]                    stage_sequence,
   input  logic [ENTRY_BITS-1:0]          stage_image,
   input  logic [1:0]                     stage_slot,
-  input  logic [5:0]                     stage_count,
+  input  logic [8:0]                     stage_count,
   input  logic [WAYS-1:0][INDEX_BITS-1:0] stage_index,
   input  logic [WAYS-1:0][ENTRY_BITS-1:0] way_data,
   input  logic [WAYS-1:0]                way_listed,
@@ -26,7 +26,7 @@ module rdl_sequencer_decision
   input  logic                           stash_newer,
   input  logic [1:0]                     stash_slot,
   input  logic [ENTRY_BITS-1:0]          stash_entry,
-  input  logic [5:0]                     stash_count,
+  input  logic [8:0]                     stash_count,
   input  logic                           stash_parked,
   input  logic                           stash_enough_free,
   input  logic                           stash_any_free,
@@ -42,7 +42,7 @@ module rdl_sequencer_decision
   output logic [2:0]                     target,
   output logic [INDEX_BITS-1:0]          index,
   output logic [ENTRY_BITS-1:0]          entry,
-  output logic [5:0]                     stash_count_out,
+  output logic [8:0]                     stash_count_out,
   output logic                           stash_parked_out,
   output logic                           unpark,
   output logic                           round_moves,
@@ -52,12 +52,15 @@ module rdl_sequencer_decision
   output logic [ENTRY_BITS-1:0]          round_entry,
   output logic [1:0]                     round_slot,
   output logic                           bump,
-  output logic [5:0]                     bump_count,
+  output logic [8:0]                     bump_count,
   output logic                           bump_parked
 );
 
   localparam int DELETED_MARK_BIT = ENTRY_MAX_QTY_LSB;
-  localparam logic [5:0] PARK_ROUNDS = 6'd32;
+  // An entry is parked when its round count reaches 256. Loads of 950 random
+  // instruments needed chains of up to 114 rounds, which the earlier limit of
+  // 32 cut short (interface, section Relocation rounds).
+  localparam logic [8:0] PARK_ROUNDS = 9'd256;
 
   // HIT OVER WAYS AND STASH
   logic [WAYS-1:0]       way_hit;
@@ -137,7 +140,7 @@ module rdl_sequencer_decision
   logic                  update_wait;
   logic [2:0]            update_target;
   logic [INDEX_BITS-1:0] update_index;
-  logic [5:0]            update_count;
+  logic [8:0]            update_count;
   logic                  update_parked;
   logic                  update_unpark;
 
@@ -146,7 +149,7 @@ module rdl_sequencer_decision
     update_wait = 1'b0;
     update_target = TARGET_IDLE;
     update_index = hit_index;
-    update_count = 6'd0;
+    update_count = 9'd0;
     update_parked = 1'b0;
     update_unpark = 1'b0;
 
@@ -209,7 +212,7 @@ module rdl_sequencer_decision
   end
 
   // ROUND OUTCOME
-  logic [5:0]            next_count;
+  logic [8:0]            next_count;
   logic                  next_parked;
   logic [2:0]            round_target;
   logic [INDEX_BITS-1:0] round_index;
@@ -217,7 +220,7 @@ module rdl_sequencer_decision
   logic                  round_three_step;
   logic                  round_bump;
 
-  assign next_count = stage_count + 6'd1;
+  assign next_count = stage_count + 9'd1;
   assign next_parked = next_count >= PARK_ROUNDS;
 
   always_comb begin
diff --git a/rtl/rdl_sequencer_stash.sv b/rtl/rdl_sequencer_stash.sv
index e319679..2d1900a 100644
--- a/rtl/rdl_sequencer_stash.sv
+++ b/rtl/rdl_sequencer_stash.sv
@@ -9,11 +9,11 @@ module rdl_sequencer_stash
   input  logic                  write,
   input  logic [1:0]            write_slot,
   input  logic [ENTRY_BITS-1:0] write_entry,
-  input  logic [5:0]            write_count,
+  input  logic [8:0]            write_count,
   input  logic                  write_parked,
   input  logic                  bump,
   input  logic [1:0]            bump_slot,
-  input  logic [5:0]            bump_count,
+  input  logic [8:0]            bump_count,
   input  logic                  bump_parked,
   input  logic                  unpark,
 
@@ -25,7 +25,7 @@ module rdl_sequencer_stash
   output logic                  match_newer,
   output logic [1:0]            match_slot,
   output logic [ENTRY_BITS-1:0] match_entry,
-  output logic [5:0]            match_count,
+  output logic [8:0]            match_count,
   output logic                  match_parked,
   output logic                  enough_free,
   output logic                  any_free,
@@ -38,11 +38,11 @@ module rdl_sequencer_stash
   output logic                  round_choice_ready,
   output logic [1:0]            round_slot,
   output logic [ENTRY_BITS-1:0] round_entry,
-  output logic [5:0]            round_count
+  output logic [8:0]            round_count
 );
 
   logic [STASH_SLOTS-1:0][ENTRY_BITS-1:0] entry;
-  logic [STASH_SLOTS-1:0][5:0]            count;
+  logic [STASH_SLOTS-1:0][8:0]            count;
   logic [STASH_SLOTS-1:0]                 parked;
   logic [STASH_SLOTS-1:0]                 listed;
   logic [STASH_SLOTS-1:0]                 deleted;
@@ -79,7 +79,7 @@ module rdl_sequencer_stash
 
     always_ff @(posedge clk) begin
       if (rst || unpark) begin
-        count[slot] <= 6'd0;
+        count[slot] <= 9'd0;
         parked[slot] <= 1'b0;
       end else if (write && write_slot == 2'(slot)) begin
         count[slot] <= write_count;
