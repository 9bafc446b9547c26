diff --git a/tb/rdl_unit_tb.sv b/tb/rdl_unit_tb.sv
index 95b4096..098a8a2 100644
--- a/tb/rdl_unit_tb.sv
+++ b/tb/rdl_unit_tb.sv
@@ -3744,6 +3744,231 @@ module rdl_unit_tb;
     crossing_sweep(1'b1, 1'b1, steps, 3);
   endtask
 
+  // PORTS AT A CORE RESET
+  // rst_n falls at spread phases of the clk period while every lane and the update port offer at every edge.
+  localparam int PORT_RESET_PHASES = 32;        // resets in a run, one for each phase of the fall
+  localparam longint CLEAR_BROADCASTS = 256;    // the clear after a reset writes one index or slot a cycle
+
+  bit     port_watch = 1'b0;
+  bit     port_feed = 1'b0;
+  longint port_reset_edge = 0;                  // S, the first edge that samples rst_n low
+  longint port_release_edge = NEVER;            // R, the first edge that samples it high again
+  longint port_fall_offset = 0;                 // ps from edge S - 1 to the fall
+  longint order_return_edge = NEVER;            // first edge after the reset with order ready
+  longint update_return_edge = NEVER;
+  int     results_after_reset = 0;
+  int     statuses_after_reset = 0;
+  bit     order_early_seen = 1'b0;
+  bit     update_early_seen = 1'b0;
+  int     order_open_resets = 0;                // resets with order ready at edge S + 3
+  int     update_open_resets = 0;
+
+  // The ports are sampled at the rising edge itself, before its registers load, so the values are those that
+  // the edge takes.
+  always @(posedge clk) begin
+    if (port_watch) begin
+      port_edge_check((now_ps() - clk_low_ps) / clk_period_ps + 1);
+    end
+  end
+
+  function automatic void port_edge_check(longint edge_number);
+    bit    order_open;
+    bit    clear_over;
+    string place;
+
+    order_open = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      order_open |= order_ready[lane] === 1'b1;
+    end
+    place = $sformatf("S = edge %0d, rst_n fell %0d ps after edge %0d", port_reset_edge, port_fall_offset,
+                      port_reset_edge - 1);
+    if (edge_number == port_reset_edge + 3) begin
+      order_open_resets += order_open ? 1 : 0;
+      update_open_resets += (update_ready === 1'b1) ? 1 : 0;
+    end
+
+    // nothing accepted from S + 4 on
+    if (edge_number == port_reset_edge + 4) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (order_valid[lane] === 1'b1 && order_ready[lane] === 1'b1) begin
+          fail($sformatf("order%0d accepted at edge S + 4 of a core reset (%s)", lane, place));
+          order_early_seen = 1'b1;
+        end
+      end
+      if (update_valid === 1'b1 && update_ready === 1'b1) begin
+        fail($sformatf("update accepted at edge S + 4 of a core reset (%s)", place));
+        update_early_seen = 1'b1;
+      end
+    end
+
+    // ready low through the reset and the clear after it, reported once a reset for each port
+    if (edge_number < port_reset_edge + 4) begin
+      return;
+    end
+    clear_over = port_release_edge != NEVER && edge_number >= port_release_edge + 4 + CLEAR_BROADCASTS;
+    if (order_return_edge == NEVER && order_open) begin
+      if (clear_over) begin
+        order_return_edge = edge_number;
+      end else if (!order_early_seen) begin
+        fail($sformatf("order ready high at edge S + %0d of a core reset, before its clear could end (%s)",
+                       edge_number - port_reset_edge, place));
+        order_early_seen = 1'b1;
+      end
+    end
+    if (update_return_edge == NEVER && update_ready === 1'b1) begin
+      if (clear_over) begin
+        update_return_edge = edge_number;
+      end else if (!update_early_seen) begin
+        fail($sformatf("update ready high at edge S + %0d of a core reset, before its clear could end (%s)",
+                       edge_number - port_reset_edge, place));
+        update_early_seen = 1'b1;
+      end
+    end
+
+    // traffic after the reset
+    if (edge_number > order_return_edge) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        results_after_reset += (result_valid[lane] === 1'b1) ? 1 : 0;
+      end
+    end
+    if (edge_number > update_return_edge && status_valid === 1'b1) begin
+      statuses_after_reset++;
+    end
+  endfunction
+
+  // One update waits at the port at all times. The offer is made at the rising edge, so the driver at the
+  // falling edge always finds one.
+  task automatic port_update_feed();
+    while (port_feed) begin
+      if (update_offers.size() == 0) begin
+        if (listed_ids.size() < 40 || random_below(4) == 0) begin
+          shadow_offer(entry_update(random_entry(fresh_id(), 9'($urandom)), OP_ENTRY_WRITE), 0);
+        end else begin
+          shadow_offer(random_change(listed_ids[random_below(listed_ids.size())], 1'b1), 0);
+        end
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  function automatic bit clk_edge_instant(longint time_ps);
+    longint phase;
+    phase = (time_ps - clk_low_ps) % clk_period_ps;
+    return phase == 0 || phase == clk_period_ps - clk_low_ps;
+  endfunction
+
+  // A fall or rise at the instant of a clk edge would race the synchronizer, so neither is placed there.
+  task automatic port_reset_pulse(input longint offset_ps);
+    longint fall_ps;
+    longint rise_ps;
+
+    @(negedge clk);
+    fall_ps = clk_edge_time(cycle + 1) + offset_ps;
+    #(real'(fall_ps - now_ps()) / 1000.0);
+    if (now_ps() != fall_ps) begin
+      fail($sformatf("rst_n meant to fall at %0d ps fell at %0d ps", fall_ps, now_ps()));
+    end
+    port_reset_edge = clk_edge_after(fall_ps);
+    port_release_edge = NEVER;
+    port_fall_offset = offset_ps;
+    order_return_edge = NEVER;
+    update_return_edge = NEVER;
+    order_early_seen = 1'b0;
+    update_early_seen = 1'b0;
+    results_after_reset = 0;
+    statuses_after_reset = 0;
+    port_watch = 1'b1;
+    rst_n = 1'b0;
+
+    rise_ps = fall_ps + 4 * ((ring_period_ps > clk_period_ps) ? ring_period_ps : clk_period_ps)
+              + longint'(random_below(int'(clk_period_ps)));
+    if (clk_edge_instant(rise_ps)) begin
+      rise_ps++;
+    end
+    #(real'(rise_ps - now_ps()) / 1000.0);
+    port_release_edge = clk_edge_after(rise_ps);
+    rst_n = 1'b1;
+  endtask
+
+  task automatic test_reset_ready();
+    longint offsets [$];
+    longint order_return_min = NEVER;
+    longint order_return_max = 0;
+    longint update_return_min = NEVER;
+    longint update_return_max = 0;
+
+    for (int phase = 0; phase < PORT_RESET_PHASES; phase++) begin
+      longint offset;
+      offset = 1 + longint'(phase) * (clk_period_ps - 2) / (longint'(PORT_RESET_PHASES) - 1);
+      if (clk_edge_instant(clk_low_ps + offset)) begin
+        offset++;
+      end
+      offsets.push_back(offset);
+    end
+    offsets.shuffle();
+
+    unknown_percent = 10;
+    for (int lane = 0; lane < LANES; lane++) begin
+      generate_lookups[lane] = 1'b1;
+    end
+    port_feed = 1'b1;
+    fork
+      port_update_feed();
+    join_none
+    wait_cycles(40 + random_below(50));
+
+    foreach (offsets[index]) begin
+      port_reset_pulse(offsets[index]);
+      while ((order_return_edge == NEVER || update_return_edge == NEVER)
+             && cycle < port_release_edge + 4 + CLEAR_BROADCASTS + 200) begin
+        @(negedge clk);
+      end
+      if (order_return_edge == NEVER || update_return_edge == NEVER) begin
+        fail($sformatf("ports not ready again %0d edges after the core reset released at edge R = %0d (order %b, update %b)",
+                       cycle - port_release_edge, port_release_edge, order_return_edge != NEVER,
+                       update_return_edge != NEVER));
+        break;
+      end
+      if (order_return_edge - port_release_edge < order_return_min) begin
+        order_return_min = order_return_edge - port_release_edge;
+      end
+      if (order_return_edge - port_release_edge > order_return_max) begin
+        order_return_max = order_return_edge - port_release_edge;
+      end
+      if (update_return_edge - port_release_edge < update_return_min) begin
+        update_return_min = update_return_edge - port_release_edge;
+      end
+      if (update_return_edge - port_release_edge > update_return_max) begin
+        update_return_max = update_return_edge - port_release_edge;
+      end
+
+      // traffic again before the next reset
+      wait_cycles(30 + random_below(60));
+      if (results_after_reset == 0 || statuses_after_reset == 0) begin
+        fail($sformatf("%0d results and %0d status records after the core reset at edge S = %0d, expected traffic again",
+                       results_after_reset, statuses_after_reset, port_reset_edge));
+      end
+    end
+
+    port_watch = 1'b0;
+    port_feed = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      generate_lookups[lane] = 1'b0;
+    end
+    update_offers.delete();
+    wait_lookups_done();
+    wait_updates_done(2000);
+
+    note($sformatf("%0d core resets: order ready again at R + %0d to R + %0d, update ready at R + %0d to R + %0d",
+                   offsets.size(), order_return_min, order_return_max, update_return_min, update_return_max));
+    note($sformatf("ports ready at edge S + 3: order in %0d resets, update in %0d", order_open_resets,
+                   update_open_resets));
+    if (order_open_resets == 0 || update_open_resets == 0) begin
+      fail($sformatf("edge S + 4 went untested: order ready at S + 3 in %0d resets, update ready in %0d",
+                     order_open_resets, update_open_resets));
+    end
+  endtask
+
   // CONFIGURATION WRITE DURING TRAFFIC
   bit          watch_on = 1'b0;
   logic [31:0] watch_id = '0;
@@ -5672,8 +5897,9 @@ module rdl_unit_tb;
       "race": fork test_race(); join
       "load": fork test_load(); join
       "ring": fork test_ring(); join
-      "resets": fork test_resets(); join
+      "resets": fork begin test_resets(); if ($test$plusargs("reset_ready")) test_reset_ready(); end join
       "crossing": fork test_crossing(); join
+      "reset_ready": fork test_reset_ready(); join
       "sensor", "alarm_hold", "alarm_clear_present", "alarm_clear_race", "alarm_blind_clear", "alarm_read_clear",
       "alarm_core_reset", "alarm_reset_window", "alarm_ring_reset": fork alarm_tests(test_name); join
       "config": fork test_config(); join
