diff --git a/tb/rdl_model_pkg.sv b/tb/rdl_model_pkg.sv
index e7975b6..be724dd 100644
--- a/tb/rdl_model_pkg.sv
+++ b/tb/rdl_model_pkg.sv
@@ -18,7 +18,7 @@ package rdl_model_pkg;
   } visible_t;
 
   localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
-  localparam int ROUND_LIMIT = 32;
+  localparam int ROUND_LIMIT = 256;
 
   // ENTRY AND ORDER FIELDS
   function automatic logic [31:0] entry_id(logic [127:0] entry);
diff --git a/tb/rdl_unit_tb.sv b/tb/rdl_unit_tb.sv
index aaf131c..95b4096 100644
--- a/tb/rdl_unit_tb.sv
+++ b/tb/rdl_unit_tb.sv
@@ -9,6 +9,15 @@ module rdl_unit_tb;
   localparam int LANES = 4;
   localparam int RESET_WINDOW = 5;      // clk edges for a reset to reach every port register
   localparam int RING_RESET_WINDOW = 3; // ring_clk edges for the same on the ring side
+  localparam int PARK_ROUNDS = 256;     // rounds of a chain before its last victim is parked
+
+  // Three stash entries are parked after 3 x 256 rounds. Rounds alone need a token each, one every 8 cycles, after
+  // up to 9 gains that lift the bucket from its floor of -8. While an insert waits under rule 4 it is retried
+  // after every round, and the pair holds the engine for at most 14 cycles: 7 from a round's start to its last
+  // broadcast and 7 from an update's input register to the earliest round after it. 100 cycles cover the
+  // update's own path.
+  localparam int PARK_CYCLES = 8 * (3 * PARK_ROUNDS + 9) + 100;
+  localparam int PARK_WAIT_CYCLES = 14 * 3 * PARK_ROUNDS + 8 * 9 + 100;
 
   // CLOCKS AND RESETS
   real    period_ns = 1.0;
@@ -357,6 +366,10 @@ module rdl_unit_tb;
   int     probe_next = 0;
   int     probe_lanes = 1;
   bit     probe_updates = 1'b0;     // lanes below probe_lanes look up each updated instrument
+  logic [31:0] chain_pair [2];      // entry that the next round carries, and its victim
+  bit     chain_pair_on = 1'b0;
+  int     chain_pair_phase = 0;
+  longint chain_watch [logic [31:0]];  // lookups from this edge on must find the instrument
   logic [27:0] next_tag = '0;
 
   // Checks of the ready ports
@@ -501,6 +514,11 @@ module rdl_unit_tb;
         fail($sformatf("the model does not allow verdict %h that the test meant for ID %h (seen %h, model %p)",
                        lookup.intended[15:0], lookup.order[31:0], result_verdict[lane], expected));
       end
+      if (chain_watch.exists(lookup.order[31:0]) && lookup.accept_edge >= chain_watch[lookup.order[31:0]]
+          && result_verdict[lane][VERDICT_UNKNOWN]) begin
+        fail($sformatf("lane %0d found no entry for ID %h accepted at edge %0d, while a relocation chain moved it",
+                       lane, lookup.order[31:0], lookup.accept_edge));
+      end
       if (!matched) begin
         text = "";
         foreach (expected[position]) begin
@@ -673,10 +691,15 @@ module rdl_unit_tb;
     return make_order(id, price, quantity, 4'($urandom), next_tag);
   endfunction
 
+  // Pair lookups alternate between the two instruments every cycle, in opposite phase on neighbouring lanes, so
+  // that both are looked up on two lanes at every edge.
   function automatic logic [31:0] pick_lookup_id(int lane);
     if (probe_until[lane] >= cycle + 1 && lane < probe_lanes) begin
       return probe_id[lane];
     end
+    if (chain_pair_on) begin
+      return chain_pair[int'((longint'(lane + chain_pair_phase) + cycle + 1) % 2)];
+    end
     if (listed_ids.size() == 0 || random_below(100) < unknown_percent) begin
       return $urandom;
     end
@@ -1604,7 +1627,7 @@ module rdl_unit_tb;
       offer_intended(entry_update(make_entry(colliding[k], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                   OP_ENTRY_WRITE), k < 7 ? RESULT_INSERTED : RESULT_TABLE_FULL);
     end
-    wait_updates_done(4000);
+    wait_updates_done(PARK_WAIT_CYCLES);
 
     record_slot = -1;
     for (int slot = 0; slot < STASH_SLOTS; slot++) begin
@@ -1625,7 +1648,7 @@ module rdl_unit_tb;
                    RESULT_INSERTED);
     offer_intended(entry_update(make_entry(colliding[8], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                 OP_ENTRY_WRITE), RESULT_TABLE_FULL);
-    wait_updates_done(6000);
+    wait_updates_done(PARK_WAIT_CYCLES);
 
     // A revival that finds only its own slot free waits under rule 4, since the delete before it unparked the
     // stash. Three rounds first move the free slot below a listed one: two in the chains of the colliding
@@ -1667,7 +1690,7 @@ module rdl_unit_tb;
       offer_intended(entry_update(make_entry(revived, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, version + 9'd2, 1'b1),
                                   OP_ENTRY_WRITE), RESULT_TABLE_FULL);
     end
-    wait_updates_done(6000);
+    wait_updates_done(PARK_WAIT_CYCLES);
     for (int k = 0; k < 5; k++) begin
       ids.push_back(family[k]);
     end
@@ -2065,7 +2088,7 @@ module rdl_unit_tb;
     wait_updates_done(100);
     offer_intended(entry_update(make_entry(colliding[7], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                 OP_ENTRY_WRITE), RESULT_TABLE_FULL);
-    wait_updates_done(4000);
+    wait_updates_done(PARK_WAIT_CYCLES);
     for (int k = 0; k < 8; k++) begin
       expect_lookup(k % LANES, make_order(colliding[k], 32'd50, 32'd5, 4'd1, 28'(k)),
                     k < 7 ? known(9'(k), 7'b0) : 16'h0003);
@@ -2074,8 +2097,14 @@ module rdl_unit_tb;
     wait_lookups_done();
     reset_matrices();
 
+    rule_four_wait_case(1'b1);
+    rule_four_wait_case(1'b0);
+    clear_wait_case(1'b1);
+    clear_wait_case(1'b0);
     clear_meets_update();
     relocation_chain_case();
+    parking_case();
+    clear_round_case();
   endtask
 
   // RACE
@@ -2107,12 +2136,20 @@ module rdl_unit_tb;
 
   // An update accepted at each offset from a round's lane write, so that it meets every step of the next round.
   // Each finds the queue empty, so its status must leave at U+7 and its lane write be seen from U+10.
+  // Ready low after edge W marks the lane write of a round that started at W-7, and the next round starts at
+  // W+1 because the bucket gains exactly one token in those 8 edges. For offsets 0 and 1 the update reaches the
+  // sequencer's input register before that round's first broadcast leaves at W+5, so the round is abandoned and
+  // ready stays high after edge W+8. For offsets 2 to 5 the first broadcast has left, so the round ends its steps
+  // and its lane write holds ready low after edge W+8.
   task automatic round_offset_sweep();
     for (int offset = 0; offset < 12; offset++) begin
       longint low_edge;
       logic [31:0] id;
       int     waited;
+      bit     written;
       wait_updates_done(200);
+      // past the lane write of the update before
+      wait_cycles(2);
       waited = 0;
       while (order_ready[0] !== 1'b0 && waited < 200) begin
         @(negedge clk);
@@ -2133,6 +2170,20 @@ module rdl_unit_tb;
         fail($sformatf("the update meant for %0d cycles after a round's lane write did not find the queue empty",
                        offset + 1));
       end
+      if (offset < 6) begin
+        while (cycle < low_edge + 7) begin
+          @(negedge clk);
+        end
+        written = order_ready[0] === 1'b0;
+        if (offset < 2 && written) begin
+          fail($sformatf({"a round wrote the lanes although the update accepted %0d edges after its start came ",
+                          "before its write steps"}, offset + 1));
+        end
+        if (offset >= 2 && !written) begin
+          fail($sformatf({"a round was abandoned by the update accepted %0d edges after its start, after its ",
+                          "first write had begun"}, offset + 1));
+        end
+      end
     end
     wait_updates_done(200);
   endtask
@@ -2356,7 +2407,9 @@ module rdl_unit_tb;
   // RELOCATION CHAINS AND PARKING
   // Lane SRAM writes are counted at the order ready ports from a mark and held against the model: the writes of
   // the updates plus one for each round. A chain has ended once no write has come for 100 cycles, longer than
-  // a bucket at its floor of -8 takes to gain a token again.
+  // a bucket at its floor of -8 takes to gain a token again. The rounds left over once the updates' writes are
+  // taken off are also held against the count that the test gives, so a model with a wrong limit can't hide one
+  // in the design.
   longint      chain_low_mark = 0;
   longint      chain_write_mark = 0;
   int          chain_rounds = 0;      // rounds the model has run since the mark
@@ -2371,13 +2424,18 @@ module rdl_unit_tb;
   task automatic chain_settle(input int rounds_meant, input string what);
     int     quiet;
     int     rounds;
+    longint seen;
     longint expected;
     wait_updates_done(600);
     quiet = 0;
-    for (int step = 0; step < 4000 && quiet < 100; step++) begin
+    for (int step = 0; step < PARK_CYCLES && quiet < 100; step++) begin
       @(negedge clk);
       quiet = (order_ready[0] === 1'b1) ? quiet + 1 : 0;
     end
+    seen = ready_low_cycles - chain_low_mark - (sram_writes_accepted - chain_write_mark) - chain_rounds;
+    if (rounds_meant >= 0 && seen != rounds_meant) begin
+      fail($sformatf("%0d rounds wrote the lanes after %s, the test needs %0d", seen, what, rounds_meant));
+    end
     rounds = model.settle();
     if (rounds_meant >= 0 && rounds != rounds_meant) begin
       fail($sformatf("the model runs %0d rounds after %s, the test means %0d", rounds, what, rounds_meant));
@@ -2460,11 +2518,12 @@ module rdl_unit_tb;
   endtask
 
   // Chains of relocation rounds from the reset values of both pointers, called from the directed run. Four
-  // family members fill their slots in every way and the fifth starts a chain of 32 rounds of three broadcasts,
-  // with every lane looking the family up in every cycle. Updates of the parked entry keep it parked, a delete
-  // unparks it, and a change part-way through a chain keeps its count. The entry left in the stash after each
-  // chain follows from the victim pointer, which a round of two broadcasts leaves where it is; a delete of that
-  // entry writes only the stash, and its deleted record there must be found by the updates after it.
+  // family members fill their slots in every way and the fifth starts the longest chain allowed, PARK_ROUNDS
+  // rounds of three broadcasts, with every lane looking the family up in every cycle. Updates of the parked
+  // entry keep it parked, a delete unparks it, and a change part-way through a chain keeps its count. The entry
+  // left in the stash after each chain follows from the victim pointer, which a round of two broadcasts leaves
+  // where it is; a delete of that entry writes only the stash, and its deleted record there must be found by the
+  // updates after it.
   task automatic relocation_chain_case();
     logic [31:0] family [6];
     logic [31:0] other;
@@ -2481,7 +2540,7 @@ module rdl_unit_tb;
       offer_intended(chain_insert(family[k], 9'd1), RESULT_INSERTED);
     end
     offer_intended(chain_change(family[4]), RESULT_REPLACED);
-    chain_settle(32, "a new stash entry changed before its first round");
+    chain_settle(PARK_ROUNDS, "a new stash entry changed before its first round");
 
     // the parked entry stays parked through a change of every member
     for (int k = 0; k < 5; k++) begin
@@ -2494,7 +2553,7 @@ module rdl_unit_tb;
     offer_intended(chain_delete(neighbour), RESULT_DELETED);
     chain_settle(1, "a delete in way 2");
     offer_intended(chain_insert(family[5], 9'd1), RESULT_INSERTED);
-    chain_settle(32, "an insert into the stash after a round of two broadcasts");
+    chain_settle(PARK_ROUNDS, "an insert into the stash after a round of two broadcasts");
 
     // the deleted record of the parked entry, searched by updates that each follow one of another instrument
     resident = stash_resident();
@@ -2512,7 +2571,7 @@ module rdl_unit_tb;
                    RESULT_UNKNOWN);
     offer_intended(chain_change(neighbour), RESULT_REPLACED);
     offer_intended(chain_insert(resident, version + 9'd1), RESULT_INSERTED);
-    chain_settle(32, "a delete and a revival of the stash entry");
+    chain_settle(PARK_ROUNDS, "a delete and a revival of the stash entry");
 
     // a delete of another instrument unparks, and changes of every member part-way through the chain
     for (int k = 0; k < 6; k++) begin
@@ -2529,17 +2588,545 @@ module rdl_unit_tb;
     foreach (listed[position]) begin
       offer_intended(chain_change(listed[position]), RESULT_REPLACED);
     end
-    chain_settle(32, "a delete of another instrument and changes part-way through the chain");
+    chain_settle(PARK_ROUNDS, "a delete of another instrument and changes part-way through the chain");
 
     chain_stop(family, other);
   endtask
 
+  // Parking and unparking, called from the directed run. Deletes that write nothing leave a parked entry parked.
+  // A new stash entry beside a parked one runs a full chain of its own, and no round carries the parked one. A
+  // delete part-way through two chains sets both counts to 0, so each runs a full chain again. A clear with both
+  // entries parked empties the stash, and the family loaded once more starts a full chain.
+  task automatic parking_case();
+    logic [31:0] family [6];
+    logic [31:0] other;
+    logic [31:0] spare;
+    logic [31:0] gone;
+    longint      low_edge;
+    longint      start;
+    int          rounds_seen;
+    bit          shared;
+
+    chain_start(24'h3d_85_a2, family, other);
+    do begin
+      spare = fresh_id();
+      shared = spare == other;
+      for (int way = 0; way < WAYS; way++) begin
+        shared |= model.index_of(way, spare) == model.index_of(way, family[0]);
+      end
+    end while (shared);
+    do begin
+      gone = fresh_id();
+      shared = gone == other || gone == spare;
+      for (int way = 0; way < WAYS; way++) begin
+        shared |= model.index_of(way, gone) == model.index_of(way, family[0]);
+      end
+    end while (shared);
+    chain_mark();
+    offer_intended(chain_insert(other, 9'd1), RESULT_INSERTED);
+    offer_intended(chain_insert(spare, 9'd1), RESULT_INSERTED);
+    offer_intended(chain_insert(gone, 9'd1), RESULT_INSERTED);
+    offer_intended(chain_delete(gone), RESULT_DELETED);
+    for (int k = 0; k < 5; k++) begin
+      offer_intended(chain_insert(family[k], 9'd1), RESULT_INSERTED);
+    end
+    chain_settle(PARK_ROUNDS, "the first stash entry of a family");
+
+    // deletes that write nothing: newer and stale ones of a deleted record, one of an ID never listed, and a
+    // stale one of a listed entry
+    offer_intended(chain_delete(gone), RESULT_UNKNOWN);
+    offer_intended(entry_update(make_entry(gone, 0, 0, 0, 3'd0, 3'd0, chain_version[gone] - 9'd1, 1'b0),
+                                OP_ENTRY_WRITE), RESULT_STALE);
+    offer_intended(entry_update(make_entry(fresh_id(), 0, 0, 0, 3'd0, 3'd0, 9'd1, 1'b0), OP_ENTRY_WRITE),
+                   RESULT_UNKNOWN);
+    offer_intended(entry_update(make_entry(family[0], 0, 0, 0, 3'd0, 3'd0, chain_version[family[0]], 1'b0),
+                                OP_ENTRY_WRITE), RESULT_STALE);
+    chain_settle(0, "deletes that wrote nothing beside a parked entry");
+
+    // a second stash entry beside the parked one
+    offer_intended(chain_insert(family[5], 9'd1), RESULT_INSERTED);
+    chain_settle(PARK_ROUNDS, "a new stash entry beside a parked one");
+
+    // Both chains run again after a delete. Once they are well under way, a second delete is accepted 4 edges
+    // after the start of a round, which has then begun its writes and ends them first.
+    offer_intended(chain_delete(other), RESULT_DELETED);
+    start = cycle;
+    while (ready_low_cycles - chain_low_mark < 65 && cycle < start + 2000) begin
+      @(negedge clk);
+    end
+    while (order_ready[0] !== 1'b0 && cycle < start + 2200) begin
+      @(negedge clk);
+    end
+    low_edge = cycle;
+    @(negedge clk);
+    rounds_seen = int'(ready_low_cycles - chain_low_mark - (sram_writes_accepted - chain_write_mark));
+    while (chain_rounds < rounds_seen + 1 && model.run_round()) begin
+      chain_rounds++;
+    end
+    if (chain_rounds != rounds_seen + 1) begin
+      fail($sformatf("%0d rounds wrote the lanes after a delete with two entries parked, the model can run only %0d",
+                     rounds_seen, chain_rounds - 1));
+    end
+    offer_timed(chain_delete(spare), low_edge + 5, RESULT_DELETED);
+    chain_settle(2 * PARK_ROUNDS, "a delete part-way through two chains");
+
+    // a clear with both entries parked, and the family loaded again
+    for (int lane = 0; lane < LANES; lane++) begin
+      generate_lookups[lane] = 1'b0;
+    end
+    wait_lookups_done();
+    clear_table(1'b1);
+    chain_version.delete();
+    chain_mark();
+    offer_intended(chain_insert(other, 9'd1), RESULT_INSERTED);
+    for (int k = 0; k < 5; k++) begin
+      offer_intended(chain_insert(family[k], 9'd1), RESULT_INSERTED);
+      listed_ids.push_back(family[k]);
+    end
+    listed_ids.push_back(other);
+    for (int lane = 0; lane < LANES; lane++) begin
+      generate_lookups[lane] = 1'b1;
+    end
+    chain_settle(PARK_ROUNDS, "a clear with two entries parked");
+
+    chain_stop(family, other);
+  endtask
+
+  // WAITS UNDER RULE 4 AND CLEARS
+  // Edge of the status record of one update, -1 when it does not come within the limit
+  task automatic status_edge_of(input logic [191:0] update, input int limit, output longint edge_seen);
+    edge_seen = -1;
+    for (int step = 0; step < limit; step++) begin
+      @(negedge clk);
+      if (status_valid === 1'b1 && status_data[27:0] == update[UPDATE_SEQUENCE_LSB +: 28]) begin
+        edge_seen = cycle;
+        return;
+      end
+    end
+  endtask
+
+  function automatic logic [191:0] plain_insert(logic [31:0] id);
+    return entry_update(make_entry(id, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1), OP_ENTRY_WRITE);
+  endfunction
+
+  // Eight colliding inserts back to back, so that no round runs between them. Four fill the ways, three go to
+  // the stash, and the eighth waits under rule 4 through all 3 x PARK_ROUNDS rounds of the three chains and is
+  // refused. A change accepted at the edge after it, and inserts accepted while it waits, are queued behind it.
+  // They abandon no round, and they are applied after it, in order. With ENABLE at 1 every round writes one lane
+  // SRAM, and those writes must come 13 to 14 cycles apart. Each queued insert is then accepted 5 to 10 edges
+  // after a round's lane write, which spans the edges I - 2 to I + 4 of the next round. With ENABLE at 0 the
+  // writes are hidden, so the inserts come every 11 cycles and the wait as a whole is held to 13 to 14 cycles a
+  // round, with 64 cycles for the seven updates ahead of it and its own status.
+  task automatic rule_four_wait_case(input bit enable);
+    logic [31:0]  colliding [8];
+    logic [191:0] waiting;
+    logic [31:0]  queued [$];
+    logic [31:0]  ids [$];
+    longint       writes [$];
+    longint       accept_edge;
+    longint       status_edge;
+    longint       next_offer;
+    longint       waited;
+    int           rounds;
+    int           offset;
+    int           shortest;
+    int           longest;
+
+    colliding_matrices();
+    if (!enable) begin
+      set_enable(1'b0);
+    end
+    for (int k = 0; k < 8; k++) begin
+      colliding[k] = {8'(k + 1), 24'h2e_94_b7};
+    end
+    for (int k = 0; k < 7; k++) begin
+      offer_intended(plain_insert(colliding[k]), RESULT_INSERTED);
+    end
+    waiting = plain_insert(colliding[7]);
+    offer_intended(waiting, RESULT_TABLE_FULL);
+    offer_intended(entry_update(make_entry(colliding[0], 0, 0, 0, 3'd2, 3'd0, 9'd2, 1'b1), OP_STATE_CHANGE),
+                   RESULT_REPLACED);
+    while (update_offers.size() > 0) begin
+      @(negedge clk);
+    end
+    accept_edge = updates[updates.size() - 2].accept_edge;
+    rounds = 3 * PARK_ROUNDS;
+
+    offset = 5;
+    next_offer = accept_edge + 40;
+    status_edge = -1;
+    for (int step = 0; step < PARK_WAIT_CYCLES && status_edge < 0; step++) begin
+      @(negedge clk);
+      if (status_valid === 1'b1 && status_data[27:0] == waiting[UPDATE_SEQUENCE_LSB +: 28]) begin
+        status_edge = cycle;
+      end
+      if (enable && order_ready[0] === 1'b0 && cycle > accept_edge + 20) begin
+        writes.push_back(cycle);
+        if (writes.size() >= 3 && offset <= 10) begin
+          queued.push_back(fresh_id());
+          offer_timed(plain_insert(queued[queued.size() - 1]), cycle + offset, RESULT_INSERTED);
+          offset++;
+        end
+      end
+      if (!enable && cycle >= next_offer && queued.size() < 6) begin
+        queued.push_back(fresh_id());
+        offer_intended(plain_insert(queued[queued.size() - 1]), RESULT_INSERTED);
+        next_offer = cycle + 11;
+      end
+    end
+    wait_updates_done(400);
+
+    if (status_edge < 0) begin
+      fail($sformatf("no status within %0d cycles for the insert waiting under rule 4 at ENABLE %0d",
+                     PARK_WAIT_CYCLES, enable));
+    end
+    if (queued.size() != 6) begin
+      fail($sformatf("only %0d inserts were queued behind the insert waiting under rule 4", queued.size()));
+    end
+    waited = status_edge - accept_edge;
+    note($sformatf({"insert waiting under rule 4 at ENABLE %0d: status %0d cycles after its accept, %0d rounds, ",
+                    "%0.2f cycles each"},
+                   enable, waited, rounds, real'(waited) / rounds));
+    if (status_edge >= 0 && (waited < 13 * rounds || waited > 14 * rounds + 64)) begin
+      fail($sformatf({"the insert waiting under rule 4 at ENABLE %0d through %0d rounds took %0d cycles, not 13 to ",
+                      "14 a round"}, enable, rounds, waited));
+    end
+    if (enable) begin
+      shortest = 1000;
+      longest = 0;
+      for (int position = 1; position < writes.size(); position++) begin
+        int gap;
+        gap = int'(writes[position] - writes[position - 1]);
+        shortest = gap < shortest ? gap : shortest;
+        longest = gap > longest ? gap : longest;
+        if (gap < 13 || gap > 14) begin
+          fail($sformatf({"rounds for the insert waiting under rule 4 wrote the lanes after edges %0d and %0d, ",
+                          "%0d cycles apart"}, writes[position - 1], writes[position], gap));
+        end
+      end
+      note($sformatf("%0d round writes while the insert waited under rule 4, %0d to %0d cycles apart",
+                     writes.size(), shortest, longest));
+    end
+
+    set_enable(1'b1);
+    foreach (colliding[k]) begin
+      ids.push_back(colliding[k]);
+    end
+    foreach (queued[position]) begin
+      ids.push_back(queued[position]);
+    end
+    lookups_on_every_lane(ids);
+    reset_matrices();
+  endtask
+
+  // A CLEAR written while an insert waits under rule 4. F1 to F4 and G1 to G4 fill the slots of two families that
+  // share none, and F5, G5 and G6 go to the stash in one unbroken stream of updates, so that no round runs. The
+  // stream goes on with changes of an unlisted instrument until the CLEAR write's access edge C is known. The
+  // delete of G1 at C + 1 leaves a deleted record in one of G's slots, the insert of F6 at C + 2 waits under
+  // rule 4, and a change of F1 at C + 3 is queued behind it. The rounds run on while the clear waits, and the
+  // first round for G5 or G6 fills G1's record with two broadcasts, so F6 then goes to the stash by rule 3. The
+  // clear starts once the queue is empty, so the ports stay low from C + 2 until at least 256 cycles after the
+  // change's status, and F6 and the change are gone afterwards.
+  task automatic clear_wait_case(input bit enable);
+    logic [31:0]  first [6];
+    logic [31:0]  second [6];
+    logic [31:0]  ghost;
+    logic [23:0]  low_bits;
+    logic [191:0] waiting;
+    logic [191:0] behind;
+    logic [31:0]  ids [$];
+    longint       access;
+    longint       waiting_status;
+    longint       last_status;
+    longint       order_open;
+    longint       update_open;
+    int           request;
+    int           ghost_version;
+    bit           shared;
+
+    colliding_matrices();
+    if (!enable) begin
+      set_enable(1'b0);
+    end
+    do begin
+      low_bits = 24'($urandom);
+      shared = 1'b0;
+      for (int way = 0; way < WAYS; way++) begin
+        shared |= model.index_of(way, {8'd1, low_bits}) == model.index_of(way, {8'd1, 24'h61_d3_0e});
+      end
+    end while (shared);
+    for (int k = 0; k < 6; k++) begin
+      first[k] = {8'(k + 1), 24'h61_d3_0e};
+      second[k] = {8'(k + 1), low_bits};
+    end
+    ghost = fresh_id();
+    ghost_version = 1;
+    for (int k = 0; k < 4; k++) begin
+      offer_intended(plain_insert(first[k]), RESULT_INSERTED);
+      offer_intended(plain_insert(second[k]), RESULT_INSERTED);
+    end
+    wait_updates_done(200);
+
+    waiting = plain_insert(first[5]);
+    behind = entry_update(make_entry(first[0], 0, 0, 0, 3'd3, 3'd0, 9'd2, 1'b1), OP_STATE_CHANGE);
+    access = -1;
+    waiting_status = -1;
+    last_status = -1;
+    order_open = -1;
+    update_open = -1;
+    request = request_numbers + ring_offers.size();
+    fork
+      begin
+        offer_intended(plain_insert(first[4]), RESULT_INSERTED);
+        offer_intended(plain_insert(second[4]), RESULT_INSERTED);
+        offer_intended(plain_insert(second[5]), RESULT_INSERTED);
+        while (access < 0) begin
+          if (update_offers.size() == 0) begin
+            offer_timed(entry_update(make_entry(ghost, 0, 0, 0, 3'd1, 3'd0, 9'(ghost_version), 1'b1), OP_STATE_CHANGE),
+                        cycle + 2, RESULT_UNKNOWN);
+            ghost_version++;
+          end
+          if (request_position(request) >= 0) begin
+            access = access_edge_of(requests[request_position(request)].rise_ps);
+          end
+          @(negedge clk);
+        end
+        offer_timed(entry_update(make_entry(second[0], 0, 0, 0, 3'd0, 3'd0, 9'd2, 1'b0), OP_ENTRY_WRITE), access + 1,
+                    RESULT_DELETED);
+        offer_timed(waiting, access + 2, RESULT_INSERTED);
+        offer_timed(behind, access + 3, RESULT_REPLACED);
+        while (cycle < access + 2) begin
+          @(negedge clk);
+        end
+        for (int step = 0; step < 2000 && (update_open < 0 || (enable && order_open < 0)); step++) begin
+          if (status_valid === 1'b1) begin
+            last_status = cycle;
+            if (status_data[27:0] == waiting[UPDATE_SEQUENCE_LSB +: 28]) begin
+              waiting_status = cycle;
+            end
+          end
+          if (order_ready[0] === 1'b1 && order_open < 0) begin
+            order_open = cycle;
+          end
+          if (update_ready === 1'b1 && cycle >= access + 3) begin
+            update_open = cycle;
+          end
+          @(negedge clk);
+        end
+      end
+    join_none
+    clear_table(enable);
+    while (update_open < 0 && cycle < clear_sent + 2500) begin
+      @(negedge clk);
+    end
+    wait_updates_done(100);
+
+    note($sformatf({"CLEAR at edge %0d with ENABLE %0d: the waiting insert's status at edge %0d, the last at %0d, ",
+                    "update ready back after edge %0d, order ready after edge %0d"}, access, enable, waiting_status,
+                   last_status, update_open, order_open));
+    if (waiting_status < 0) begin
+      fail($sformatf("no status for the insert that waited under rule 4 when CLEAR was written at edge %0d", access));
+    end else if (update_open < last_status + 256) begin
+      fail($sformatf({"update ready back after edge %0d, less than 256 cycles after the status at edge %0d of the ",
+                      "last update queued before the CLEAR written at edge %0d"}, update_open, last_status, access));
+    end
+    if (enable && order_open < last_status + 256) begin
+      fail($sformatf("order ready high after edge %0d, during the clear written at edge %0d", order_open, access));
+    end
+
+    set_enable(1'b1);
+    for (int k = 0; k < 6; k++) begin
+      ids.push_back(first[k]);
+      ids.push_back(second[k]);
+    end
+    lookups_on_every_lane(ids);
+    reset_matrices();
+  endtask
+
+  // A CLEAR written while rounds run and no insert waits. With ENABLE at 0 rounds need no tokens, so the chain of
+  // the fifth family member starts one edge after its status S and a round is due every 8 edges from S + 1. For
+  // a CLEAR write performed at edge C the round due at C + 1 may start and none due from C + 2 on may. Each
+  // round moves the victim pointer, which the clear keeps, so the rounds show in the victim of the first round
+  // after the family is loaded again with ENABLE at 1. The model runs the rounds due up to C + 1 and its victim
+  // is deleted at the edge after that round's lane write. The first delete finds the queue empty, so a lane
+  // write of its own (ready low after edge U + 8) means the victim was not in the stash and the pointer is not
+  // the model's. The victim one pointer step the other way is deleted next, and only when that one is in the
+  // stash did the round at C + 1 not start. A round that started at C + 1 ends its broadcasts at C + 7, so the
+  // clear's 256 broadcasts end at C + 263 at the earliest and the lanes are empty afterwards. A core reset sets
+  // both pointers to 0 before the first attempt and after any attempt that left the model's pointer behind or
+  // ahead. Attempts go on until rounds were due at each of C + 1 to C + 8. The directed run ends with this case, and
+  // the clear_rounds run holds it alone.
+  task automatic clear_round_case();
+    logic [31:0]  family [5];
+    logic [31:0]  ids [$];
+    logic [31:0]  carried;
+    logic [31:0]  victim;
+    logic [31:0]  other_victim;
+    logic [191:0] last_insert;
+    longint       chain_begin;
+    longint       access;
+    longint       due;
+    longint       update_open;
+    longint       first_accept;
+    longint       launch;
+    int           lead;
+    int           target;
+    int           request;
+    int           rounds;
+    int           offset;
+    int           other_way;
+    int           attempt;
+    int           low;
+    bit           taken;
+    bit           first_wrote;
+    bit           resync;
+    bit           met [int];
+
+    for (int k = 0; k < 5; k++) begin
+      family[k] = {8'(k + 1), 24'h19_c7_5a};
+      ids.push_back(family[k]);
+    end
+    resync = 1'b1;
+    lead = -1;
+    for (attempt = 0; attempt < 40 && met.size() < 8; attempt++) begin
+      if (resync) begin
+        pulse_reset(1'b1, 1'b0);
+        wait_ready(1000);
+        colliding_matrices();
+      end
+      set_enable(1'b0);
+      chain_version.delete();
+      for (int k = 0; k < 4; k++) begin
+        offer_intended(chain_insert(family[k], 9'd1), RESULT_INSERTED);
+      end
+      last_insert = chain_insert(family[4], 9'd1);
+      offer_intended(last_insert, RESULT_INSERTED);
+      status_edge_of(last_insert, 200, chain_begin);
+
+      // CLEAR part-way through the chain
+      // A write launched just after a ring edge leaves in the next ring slot, so its access edge follows the
+      // launch by a lead that changes little from one attempt to the next. Ring edges are 5 clk edges apart,
+      // and the launch is the first of them that the last lead puts at the lowest offset still missing.
+      target = 1;
+      while (met.exists(target)) begin
+        target++;
+      end
+      for (int slot = 0; slot < 16; slot++) begin
+        @(posedge ring_clk);
+        @(negedge clk);
+        if (cycle >= chain_begin + 2 && (lead < 0 || (cycle + lead - chain_begin - 1 + target) % 8 == 0)) begin
+          break;
+        end
+      end
+      launch = cycle;
+      request = request_numbers + ring_offers.size();
+      access = -1;
+      rounds = 0;
+      update_open = -1;
+      fork
+        begin
+          while (request_position(request) < 0) begin
+            @(negedge clk);
+          end
+          access = access_edge_of(requests[request_position(request)].rise_ps);
+          for (due = chain_begin + 1; due <= access; due += 8) begin
+            void'(model.run_round());
+            rounds++;
+          end
+          if (due == access + 1) begin
+            void'(model.run_round());
+          end
+          while (cycle < access + 3) begin
+            @(negedge clk);
+          end
+          while (update_ready !== 1'b1 && cycle < access + 1000) begin
+            @(negedge clk);
+          end
+          update_open = cycle;
+        end
+      join_none
+      clear_table(1'b0);
+      while (update_open < 0 && cycle < clear_sent + 1100) begin
+        @(negedge clk);
+      end
+      offset = int'(due - access);
+      lead = int'(access - launch);
+      taken = offset == 1;
+      met[offset] = 1'b1;
+
+      // nothing left in the lanes
+      set_enable(1'b1);
+      lookups_on_every_lane(ids);
+
+      // the victim pointer, through the first round after the clear
+      chain_mark();
+      for (int k = 0; k < 5; k++) begin
+        offer_intended(chain_insert(family[k], 9'd1), RESULT_INSERTED);
+      end
+      wait_updates_done(200);
+      for (int step = 0; step < 200 && order_ready[0] !== 1'b0; step++) begin
+        @(negedge clk);
+      end
+      void'(model.next_round(carried, victim));
+      other_way = (model.victim_pointer + (taken ? WAYS - 1 : 1)) % WAYS;
+      other_victim = entry_id(model.entry_at(other_way, model.index_of(other_way, carried)));
+      void'(model.run_round());
+      chain_rounds++;
+      offer_timed(chain_delete(victim), cycle + 1, RESULT_DELETED);
+      offer_timed(chain_delete(other_victim), cycle + 2, RESULT_DELETED);
+      while (update_offers.size() > 0) begin
+        @(negedge clk);
+      end
+      first_accept = updates[updates.size() - 2].accept_edge;
+      low = 0;
+      first_wrote = 1'b0;
+      while (cycle < first_accept + 20) begin
+        @(negedge clk);
+        if (order_ready[0] === 1'b0) begin
+          low++;
+          first_wrote |= cycle == first_accept + 8;
+        end
+      end
+
+      note($sformatf({"CLEAR written at edge %0d, %0d rounds from edge %0d before it, the next due at edge %0d ",
+                      "(C + %0d) %s, update ready back after edge %0d (C + %0d)"},
+                     access, rounds, chain_begin + 1, due, offset,
+                     first_wrote != taken ? "started" : "did not start",
+                     update_open, update_open - access));
+      if (first_wrote && !taken) begin
+        fail($sformatf({"a round due at edge %0d, C + %0d for a CLEAR written at edge C = %0d, started while the ",
+                        "clear waited: the delete of %h, the victim of the first round after the clear, wrote a ",
+                        "lane SRAM"}, due, offset, access, victim));
+      end
+      if (first_wrote && taken && low != 1) begin
+        fail($sformatf({"more rounds than the one due at edge %0d ran before the clear written at edge %0d: ",
+                        "neither %h nor %h, the victims with and without that round, was in the stash after the ",
+                        "first round after the clear"}, due, access, victim, other_victim));
+      end
+      if (!first_wrote && taken && update_open < access + 263) begin
+        fail($sformatf({"update ready back after edge %0d, too early for 256 clear broadcasts after the round ",
+                        "that started at edge %0d, one edge after the CLEAR written at edge %0d"},
+                       update_open, due, access));
+      end
+      chain_settle(0, "deletes of the first round's victim after a clear and of its neighbour");
+      resync = first_wrote;
+      clear_table(1'b1);
+    end
+    for (offset = 1; offset <= 8; offset++) begin
+      if (!met.exists(offset)) begin
+        fail($sformatf("no CLEAR write in %0d attempts came %0d edges before a round was due", attempt, offset));
+      end
+    end
+    reset_matrices();
+  endtask
+
   // An update of the entry that the next round carries, or of its victim, at each offset from the lane write of
   // the round before, called from the race run. A change of every other member follows it back to back. The
   // first update may meet the round, which is abandoned or ends its steps first, and no round runs inside the
   // batch, so the batch writes four lane SRAMs wherever the rounds have left the family. Every lane write beyond
   // the updates' is a round, and the model runs as many. The first update finds the queue empty, so its status
-  // leaves at U+7 and every lookup from U+10 sees it.
+  // leaves at U+7 and every lookup from U+10 sees it. Every lane looks up the carried entry and its victim, and
+  // neither may come back unknown at any edge.
   task automatic in_flight_sweep();
     logic [31:0] family [6];
     logic [31:0] other;
@@ -2558,6 +3145,10 @@ module rdl_unit_tb;
     wait_cycles(3);
     chain_mark();
     offer_intended(chain_insert(family[4], 9'd1), RESULT_INSERTED);
+    wait_updates_done(200);
+    for (int k = 0; k < 5; k++) begin
+      chain_watch[family[k]] = cycle + 3;
+    end
 
     batches = 0;
     for (int attempt = 0; attempt < 40 && batches < 24; attempt++) begin
@@ -2586,6 +3177,10 @@ module rdl_unit_tb;
         fail("no round wrote the lanes within 200 cycles, although the model holds an unparked stash entry");
         break;
       end
+      chain_pair[0] = carried;
+      chain_pair[1] = victim;
+      chain_pair_phase = batches % 2;
+      chain_pair_on = 1'b1;
       if (batches % 2 == 0) begin
         offer_timed(chain_change(carried), cycle + batches / 2, RESULT_REPLACED);
         offer_intended(chain_change(victim), RESULT_REPLACED);
@@ -2603,7 +3198,9 @@ module rdl_unit_tb;
     if (batches < 24) begin
       fail($sformatf("only %0d of 24 update batches met a running chain", batches));
     end
+    chain_pair_on = 1'b0;
     chain_settle(-1, "updates of the carried entry and its victim at every offset from a round");
+    chain_watch.delete();
     chain_stop(family, other);
   endtask
 
@@ -2654,19 +3251,19 @@ module rdl_unit_tb;
       offer_intended(entry_update(make_entry(colliding[k], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'(k), 1'b1),
                                   OP_ENTRY_WRITE), k < 7 ? RESULT_INSERTED : RESULT_TABLE_FULL);
     end
-    wait_updates_done(6000);
+    wait_updates_done(PARK_WAIT_CYCLES);
     count_ready_low(600, low);
     if (low != 0) begin
       fail($sformatf("%0d lane SRAM writes in 600 cycles after every stash entry was parked", low));
     end
 
-    // Four inserts write ways; each of the three stash entries then starts a chain of 32 rounds with one
-    // lane SRAM write each before its last victim is parked.
+    // Four inserts write ways, and each of the three stash entries then starts a chain of PARK_ROUNDS rounds
+    // with one lane SRAM write each before its last victim is parked.
     note($sformatf("%0d lane SRAM writes from the first colliding insert until every stash entry was parked",
                    ready_low_cycles - low_before));
-    if (ready_low_cycles - low_before != 4 + 3 * 32) begin
+    if (ready_low_cycles - low_before != 4 + 3 * PARK_ROUNDS) begin
       fail($sformatf("%0d lane SRAM writes until every stash entry was parked, expected %0d",
-                     ready_low_cycles - low_before, 4 + 3 * 32));
+                     ready_low_cycles - low_before, 4 + 3 * PARK_ROUNDS));
     end
     ids.delete();
     for (int k = 0; k < 10; k++) begin
@@ -3514,14 +4111,15 @@ module rdl_unit_tb;
 
     // Rounds swap the seven entries until every stash entry is parked. Each round writes a lane SRAM and
     // takes one cycle of order ready, so a window of 64 ready cycles shows that they have stopped.
-    for (int window = 0; window < 32; window++) begin
+    for (int window = 0; window <= PARK_CYCLES / 64; window++) begin
       count_ready_low(64, low);
       if (low == 0) begin
         break;
       end
     end
     if (low != 0) begin
-      fail("relocation rounds still run after 2048 cycles, so the stash entries were never parked");
+      fail($sformatf("relocation rounds still run after %0d cycles, so the stash entries were never parked",
+                     64 * (PARK_CYCLES / 64 + 1)));
     end
 
     for (int index = 0; index < 4; index++) begin
@@ -4761,9 +5359,9 @@ module rdl_unit_tb;
   endfunction
 
   // Called by the load run. Update writes into the ways drain the bucket to its floor, and three inserts of IDs
-  // that share every slot then go to the stash. The rounds that follow (three broadcasts each, 32 for each stash
-  // entry) wait for tokens. A model of the bucket, stepped at every edge with the gains at their phase and a
-  // spend for every write seen on order ready, predicts the start of each round, and each round write must hold
+  // that share every slot then go to the stash. The rounds that follow (three broadcasts each, PARK_ROUNDS for
+  // each stash entry) wait for tokens. A model of the bucket, stepped at every edge with the gains at their phase
+  // and a spend for every write seen on order ready, predicts the start of each round, and each round write must hold
   // ready low in exactly the predicted cycle.
   task automatic token_phase_case();
     logic [31:0] family [7];
@@ -4817,7 +5415,7 @@ module rdl_unit_tb;
                                   OP_ENTRY_WRITE), RESULT_INSERTED);
     end
     wait_updates_done(1000);
-    wait_cycles(2000);
+    wait_cycles(PARK_CYCLES);
     watching = 1'b0;
     finish = cycle;
     if (model.stash_listed() != 3) begin
@@ -4857,9 +5455,9 @@ module rdl_unit_tb;
     end
     note($sformatf("%0d rounds after the drain, %0d waited for a token, reset released at edge %0d",
                    rounds, waited, core_release_edge));
-    if (rounds != 3 * 32 || waited == 0) begin
+    if (rounds != 3 * PARK_ROUNDS || waited == 0) begin
       fail($sformatf("%0d rounds, %0d of them waiting for a token, expected %0d with at least one waiting",
-                     rounds, waited, 3 * 32));
+                     rounds, waited, 3 * PARK_ROUNDS));
     end
     reset_matrices();
   endtask
@@ -5049,7 +5647,9 @@ module rdl_unit_tb;
     void'($value$plusargs("max_reports=%d", max_reports));
     void'($urandom(seed));
     // The alarm cases wait for the ring to drift against the alarms, which takes up to about 100,000 cycles.
-    watchdog_ns = runs_alarm_cases(test_name) ? 240000.0 : 60000.0;
+    // The directed run parks full stash chains about a dozen times, which takes about 114,000 cycles. Its last case
+    // may need 40 attempts of about 950 cycles each, so a passing run can reach about 155,000.
+    watchdog_ns = runs_alarm_cases(test_name) ? 240000.0 : test_name == "directed" ? 200000.0 : 60000.0;
     fork
       begin
         #(watchdog_ns * period_ns);
@@ -5068,6 +5668,7 @@ module rdl_unit_tb;
     case (test_name)
       "workload": fork test_workload(); join
       "directed": fork test_directed(); join
+      "clear_rounds": fork clear_round_case(); join
       "race": fork test_race(); join
       "load": fork test_load(); join
       "ring": fork test_ring(); join
