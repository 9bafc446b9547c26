// Self-checking testbench of the reference-data unit, driven and judged at its ports alone.
`timescale 1ns / 1ps

module rdl_unit_tb;

  import rdl_pkg::*;
  import rdl_model_pkg::*;

  localparam int LANES = 4;
  localparam int RESET_WINDOW = 5;      // clk edges for a reset to reach every port register
  localparam int RING_RESET_WINDOW = 3; // ring_clk edges for the same on the ring side

  // CLOCKS AND RESETS
  real    period_ns = 1.0;
  real    ring_period_ns = 5.0;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  longint cycle = 0;                    // rising edges of clk so far
  longint ring_cycle = 0;               // rising edges of ring_clk so far

  // Both clocks run on whole picoseconds, with the low half the longer one where the period is odd, because a
  // delay of half an odd period would round and change the period (0.909 ns gave 0.910 ns).
  longint clk_period_ps;
  longint clk_low_ps;
  longint ring_period_ps;
  longint ring_low_ps;
  longint ring_phase_ps;                // the first ring_clk rise lies this far after the first clk rise
  bit     clocks_set = 1'b0;

  // The ring clock's period and phase follow from the seed and the test name, so every run meets the crossings
  // at its own phase. They come from a hash rather than $urandom, which gate-level runs reseed.
  function automatic int unsigned clock_hash(int unsigned seed_value, string name, int unsigned salt);
    int unsigned value;
    value = 32'h811c_9dc5 ^ salt;
    for (int position = 0; position < name.len(); position++) begin
      value = (value ^ 32'(name[position])) * 32'h0100_0193;
    end
    value = (value ^ seed_value) * 32'h0100_0193;
    value ^= value >> 15;
    value *= 32'h2c1b_3c6d;
    value ^= value >> 12;
    value *= 32'h297a_2d39;
    value ^= value >> 15;
    return value;
  endfunction

  // The sensor's alarm and droop count repeat every 256 clk cycles, and the sensor cases wait for the ring
  // edges to drift against them. A period that moves the ring phase by less than 50 ps in 256 cycles (5019 and
  // 5020 ps at 1.0 ns) would take them hundreds of alarms, so it is not drawn, and neither is a whole number
  // of clk periods.
  function automatic bit ring_period_usable(longint candidate);
    longint drift;
    drift = (256 * clk_period_ps) % candidate;
    return candidate % clk_period_ps != 0 && drift >= 50 && candidate - drift >= 50;
  endfunction

  initial begin
    int    clock_seed;
    string clock_test;
    int    candidates;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_low_ps = (clk_period_ps + 1) / 2;
    period_ns = real'(clk_period_ps) / 1000.0;

    // period 5.000 to 5.025 ns, never a whole number of clk periods
    clock_seed = 1;
    clock_test = "workload";
    void'($value$plusargs("seed=%d", clock_seed));
    void'($value$plusargs("test=%s", clock_test));
    if (!$value$plusargs("ring_period_ps=%d", ring_period_ps)) begin
      candidates = 0;
      for (longint candidate = 5000; candidate <= 5025; candidate++) begin
        candidates += ring_period_usable(candidate) ? 1 : 0;
      end
      candidates = int'(clock_hash(clock_seed, clock_test, 1) % candidates);
      for (longint candidate = 5000; candidate <= 5025; candidate++) begin
        if (ring_period_usable(candidate)) begin
          if (candidates == 0) begin
            ring_period_ps = candidate;
          end
          candidates--;
        end
      end
    end
    if (!$value$plusargs("ring_phase_ps=%d", ring_phase_ps)) begin
      ring_phase_ps = longint'(clock_hash(clock_seed, clock_test, 2) % 32'(clk_period_ps));
    end
    ring_low_ps = (ring_period_ps + 1) / 2;
    ring_period_ns = real'(ring_period_ps) / 1000.0;
    $display("clocks: clk period %0d ps, ring_clk period %0d ps, phase %0d ps", clk_period_ps, ring_period_ps,
             ring_phase_ps);

    clocks_set = 1'b1;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_period_ps - clk_low_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_set);
    #(real'(clk_low_ps + ring_phase_ps) / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(real'(ring_period_ps - ring_low_ps) / 1000.0);
      ring_clk = 1'b0;
      #(real'(ring_low_ps) / 1000.0);
    end
  end

  // EDGE TIMES
  // Rising clk edge k lies at clk_low_ps + (k - 1) * clk_period_ps, the numbering of cycle. The time goes
  // through a real variable, because the simulator truncates $realtime to whole nanoseconds inside a cast.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // The first clk edge later than a time. A clk edge at the same instant samples the old value, so it does not
  // count (Interface of the reference-data unit, Ring timing).
  function automatic longint clk_edge_after(longint time_ps);
    if (time_ps < clk_low_ps) begin
      return 1;
    end
    return (time_ps - clk_low_ps) / clk_period_ps + 2;
  endfunction

  function automatic longint clk_edge_time(longint edge_number);
    return clk_low_ps + (edge_number - 1) * clk_period_ps;
  endfunction

  // The access of a request whose line rises at a ring edge, performed at the fourth clk edge after it
  function automatic longint access_edge_of(longint rise_ps);
    return clk_edge_after(rise_ps) + 3;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // PORTS
  logic                    scan_en = 1'b0;
  logic [15:0]             scan_in = '0;
  logic [15:0]             scan_out;
  logic                    order_valid [LANES];
  logic [ORDER_BITS-1:0]   order_data [LANES];
  logic                    order_ready [LANES];
  logic                    result_valid [LANES];
  logic [ORDER_BITS-1:0]   result_data [LANES];
  logic [VERDICT_BITS-1:0] result_verdict [LANES];
  logic                    update_valid = 1'b0;
  logic [UPDATE_BITS-1:0]  update_data = '0;
  logic                    update_ready;
  logic                    status_valid;
  logic [STATUS_BITS-1:0]  status_data;
  logic                    ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]    ring_in_data = '0;
  logic                    ring_out_valid;
  logic [RING_BITS-1:0]    ring_out_data;
  logic                    sensor_alarm;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      order_valid[lane] = 1'b0;
      order_data[lane] = '0;
    end
  end

  rdl_unit dut (
    .clk,
    .rst_n,
    .ring_clk,
    .ring_rst_n,
    .scan_en,
    .scan_in,
    .scan_out,
    .order0_valid(order_valid[0]),
    .order0_data(order_data[0]),
    .order0_ready(order_ready[0]),
    .order1_valid(order_valid[1]),
    .order1_data(order_data[1]),
    .order1_ready(order_ready[1]),
    .order2_valid(order_valid[2]),
    .order2_data(order_data[2]),
    .order2_ready(order_ready[2]),
    .order3_valid(order_valid[3]),
    .order3_data(order_data[3]),
    .order3_ready(order_ready[3]),
    .result0_valid(result_valid[0]),
    .result0_data(result_data[0]),
    .result0_verdict(result_verdict[0]),
    .result1_valid(result_valid[1]),
    .result1_data(result_data[1]),
    .result1_verdict(result_verdict[1]),
    .result2_valid(result_valid[2]),
    .result2_data(result_data[2]),
    .result2_verdict(result_verdict[2]),
    .result3_valid(result_valid[3]),
    .result3_data(result_data[3]),
    .result3_verdict(result_verdict[3]),
    .update_valid,
    .update_data,
    .update_ready,
    .status_valid,
    .status_data,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data,
    .sensor_alarm
  );

  // REPORTING
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  int     reports = 0;
  bit     ring_trace = 1'b0;            // +ring_trace prints every ring slot
  bit     update_trace = 1'b0;          // +update_trace prints every accepted update
  int     max_reports = 30;             // +max_reports=N prints more failures

  function automatic void fail(string message);
    errors++;
    if (reports < max_reports) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    reports++;
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  function automatic int random_below(int limit);
    return int'($urandom % unsigned'(limit));
  endfunction

  // SCOREBOARD STATE
  rdl_model     model;
  rdl_lane_view view;

  typedef struct {
    logic [127:0] order;
    longint       earliest;
    logic [16:0]  intended;     // verdict the test means to provoke, when bit 16 is set
  } order_offer_t;

  typedef struct {
    logic [127:0] order;
    longint       accept_edge;
    bit           optional;     // accepted as a reset came, so it may give no result
    logic [16:0]  intended;
  } lookup_t;

  typedef struct {
    logic [191:0] update;
    longint       earliest;
    int           intended;     // result the test means to provoke, -1 for any
  } update_offer_t;

  typedef struct {
    logic [191:0] update;
    longint       accept_edge;
    result_t      result;
    bit           exact;        // found the sequencer idle, so every edge is fixed
    bit           lane_write;
    bit           sram_write;
    bit           optional;
    logic [31:0]  id;
  } update_t;

  typedef struct {
    logic [31:0] id;
    bit          listed;
    logic [8:0]  version;
    longint      accept_edge;
    longint      seen_edge;
  } probe_t;

  order_offer_t  order_offers [LANES][$];
  lookup_t       lookups [LANES][$];
  update_offer_t update_offers [$];
  update_t       updates [$];
  probe_t        probes [$];

  // Instruments listed by the bench's own updates, for the generators
  logic [31:0]   listed_ids [$];
  logic [8:0]    shadow_version [logic [31:0]];
  bit            shadow_listed [logic [31:0]];

  // Statistics
  longint lookups_accepted = 0;
  longint lookups_rejected = 0;
  longint updates_accepted = 0;
  longint latency_min = 1000;
  longint latency_max = 0;
  longint update_latency_max = 0;
  longint statuses_seen = 0;
  longint sram_writes_accepted = 0;   // lane SRAM writes of accepted updates and of the rounds they waited for
  bit     stash_used = 1'b0;      // the stash held an entry since the last clear

  // Dynamic lookup generation
  bit     generate_lookups [LANES];
  int     unknown_percent = 5;
  logic [31:0] probe_id [LANES];
  longint probe_until [LANES];
  int     probe_next = 0;
  int     probe_lanes = 1;
  bit     probe_updates = 1'b0;     // lanes below probe_lanes look up each updated instrument
  logic [27:0] next_tag = '0;

  // Checks of the ready ports
  bit     expect_ready_low [longint];
  bit     disabled = 1'b0;          // CONTROL.ENABLE is 0
  bit     check_ready_disabled = 1'b0;

  // Core reset tracking
  bit     core_reset_seen = 1'b0;
  longint core_window_end = -1;     // edges up to here may still give old results
  bit     core_blackout = 1'b1;     // outputs must be quiet, from the window to the end of the clear
  bit     core_released = 1'b0;
  real    core_release_time = 0.0;
  longint ready_low_cycles = 0;     // cycles with CONTROL.ENABLE at 1 and the order ports not ready
  bit     first_reset_done = 1'b0;  // no output is judged before the first reset has reached it

  // The design's own assertions judge internal state, which is random or
  // unknown until the first core reset has reached every register.
  initial begin
    $assertoff;
  end

  // CORE PORT MONITOR AND DRIVERS
  always @(negedge clk) begin
    core_step();
  end

  task automatic core_step();
    // reset edges
    if (!rst_n && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      core_released = 1'b0;
      core_window_end = cycle + RESET_WINDOW;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int position = 0; position < lookups[lane].size(); position++) begin
          lookups[lane][position].optional = 1'b1;
        end
      end
      foreach (updates[position]) begin
        updates[position].optional = 1'b1;
      end
    end
    if (core_reset_seen && cycle == core_window_end) begin
      if (!first_reset_done) begin
        $asserton;
      end
      first_reset_done = 1'b1;
      core_blackout = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        lookups[lane].delete();
      end
      updates.delete();
      probes.delete();
      expect_ready_low.delete();
      model.reset();
      view = new();
      listed_ids.delete();
      shadow_version.delete();
      shadow_listed.delete();
      stash_used = 1'b0;
      disabled = 1'b0;
    end
    if (rst_n && core_reset_seen) begin
      core_reset_seen = 1'b0;
      core_released = 1'b1;
      core_release_time = $realtime;
    end

    if (first_reset_done) begin
      check_unknown_outputs();
      check_results();
      check_status();
      check_ready();
    end
    if (first_reset_done && !core_blackout && !disabled && order_ready[0] === 1'b0) begin
      ready_low_cycles++;
    end
    drive_orders();
    drive_update();
    finish_probes();
    if (cycle % 1024 == 0) begin
      view.forget_before(cycle - 64);
    end
  endtask

  function automatic void check_unknown_outputs();
    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown(order_ready[lane]) || $isunknown(result_valid[lane])) begin
        fail($sformatf("lane %0d ready or result valid unknown", lane));
      end
    end
    if ($isunknown(update_ready) || $isunknown(status_valid) || $isunknown(sensor_alarm)) begin
      fail("update ready, status valid or sensor alarm unknown");
    end
  endfunction

  // RESULTS
  function automatic void check_results();
    logic [15:0] expected [$];
    lookup_t     lookup;
    bit          quiet;
    bit          matched;
    string       text;

    quiet = core_blackout && cycle > core_window_end;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!result_valid[lane]) begin
        continue;
      end
      if (quiet && !rst_n) begin
        fail($sformatf("lane %0d result valid during core reset", lane));
        continue;
      end
      if (quiet) begin
        fail($sformatf("lane %0d result valid during the clear after reset", lane));
        continue;
      end
      if (lookups[lane].size() == 0) begin
        fail($sformatf("lane %0d result with no lookup in flight: order %h", lane, result_data[lane]));
        continue;
      end
      lookup = lookups[lane].pop_front();
      if (cycle - lookup.accept_edge < latency_min) begin
        latency_min = cycle - lookup.accept_edge;
      end
      if (cycle - lookup.accept_edge > latency_max) begin
        latency_max = cycle - lookup.accept_edge;
      end
      if (cycle - lookup.accept_edge != 6) begin
        fail($sformatf("lane %0d latency %0d cycles, expected 6 (accepted at edge %0d)",
                       lane, cycle - lookup.accept_edge, lookup.accept_edge));
      end
      if (result_data[lane] !== lookup.order) begin
        fail($sformatf("lane %0d result data %h, expected the order %h", lane, result_data[lane], lookup.order));
      end
      view.verdicts(lookup.order, lookup.accept_edge, expected);
      matched = 1'b0;
      foreach (expected[position]) begin
        matched |= result_verdict[lane] === expected[position];
      end
      if (lookup.intended[16] && !(lookup.intended[15:0] inside {expected})) begin
        fail($sformatf("the model does not allow verdict %h that the test meant for ID %h (seen %h, model %p)",
                       lookup.intended[15:0], lookup.order[31:0], result_verdict[lane], expected));
      end
      if (!matched) begin
        text = "";
        foreach (expected[position]) begin
          text = {text, $sformatf(" %h", expected[position])};
        end
        fail($sformatf("lane %0d verdict %h for ID %h accepted at edge %0d, expected one of:%s",
                       lane, result_verdict[lane], lookup.order[31:0], lookup.accept_edge, text));
      end
      if (result_verdict[lane][VERDICT_REJECT]) begin
        lookups_rejected++;
      end
      foreach (probes[position]) begin
        if (probes[position].id == lookup.order[31:0] && lookup.accept_edge > probes[position].accept_edge
            && lookup.accept_edge < probes[position].seen_edge) begin
          if (probes[position].listed ? (!result_verdict[lane][VERDICT_UNKNOWN]
                                         && result_verdict[lane][15:7] == probes[position].version)
                                      : result_verdict[lane][VERDICT_UNKNOWN]) begin
            probes[position].seen_edge = lookup.accept_edge;
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      while (lookups[lane].size() > 0 && lookups[lane][0].optional && cycle >= core_window_end) begin
        void'(lookups[lane].pop_front());
      end
      if (lookups[lane].size() > 0 && cycle > lookups[lane][0].accept_edge + 6 && !lookups[lane][0].optional) begin
        fail($sformatf("lane %0d no result for the lookup accepted at edge %0d", lane, lookups[lane][0].accept_edge));
        void'(lookups[lane].pop_front());
      end
    end
  endfunction

  // Update latency, measured at the ports: the first accept edge whose lookup sees the update, less the
  // update's accept edge, plus one, because the lanes are written one edge after the first lookup that sees
  // the change (U + 10 and U + 11 in Interface of the reference-data unit, Updates and the lanes).
  function automatic void finish_probes();
    longint latency;
    while (probes.size() > 0 && cycle > probes[0].accept_edge + 40) begin
      if (probes[0].seen_edge == NEVER) begin
        fail($sformatf("no lookup saw the update of ID %h accepted at edge %0d",
                       probes[0].id, probes[0].accept_edge));
      end else begin
        latency = probes[0].seen_edge - probes[0].accept_edge + 1;
        if (latency > update_latency_max) begin
          update_latency_max = latency;
        end
        if (latency > 12) begin
          fail($sformatf("update of ID %h accepted at edge %0d first seen at edge %0d, latency %0d",
                         probes[0].id, probes[0].accept_edge, probes[0].seen_edge, latency));
        end
      end
      void'(probes.pop_front());
    end
  endfunction

  // STATUS RECORDS
  function automatic void check_status();
    update_t update;
    bit      quiet;

    quiet = core_blackout && cycle > core_window_end;
    if (!status_valid) begin
      if (updates.size() > 0 && updates[0].exact && !updates[0].optional && cycle > updates[0].accept_edge + 7) begin
        fail($sformatf("no status at edge %0d for the update accepted at edge %0d with the sequencer idle",
                       updates[0].accept_edge + 7, updates[0].accept_edge));
        updates[0].exact = 1'b0;
      end
      while (updates.size() > 0 && updates[0].optional && cycle >= core_window_end) begin
        void'(updates.pop_front());
      end
      return;
    end
    if (quiet) begin
      fail("status valid during a core reset or the clear after it");
      return;
    end
    if (updates.size() == 0) begin
      fail($sformatf("status %h with no update outstanding", status_data));
      return;
    end
    update = updates.pop_front();
    statuses_seen++;
    if (clear_stream_on) begin
      clear_stream_statuses[update.id] = cycle;
    end
    if (status_data[27:0] != update.update[UPDATE_SEQUENCE_LSB +: 28]) begin
      fail($sformatf("status sequence %h, expected %h", status_data[27:0], update.update[UPDATE_SEQUENCE_LSB +: 28]));
    end
    if (status_data[31:28] != 4'(update.result)) begin
      fail($sformatf("status result %0d for sequence %h (ID %h, opcode %0d), expected %0d",
                     status_data[31:28], status_data[27:0], update.id,
                     update.update[UPDATE_OPCODE_LSB +: 4], update.result));
    end
    if (update.exact && cycle != update.accept_edge + 7) begin
      fail($sformatf("status of sequence %h at edge %0d, expected edge %0d",
                     status_data[27:0], cycle, update.accept_edge + 7));
    end
    if (update.lane_write) begin
      view.confirm(update.id, cycle + 3);
    end
  endfunction

  // READY
  function automatic void check_ready();
    bit quiet;
    quiet = core_blackout && cycle > core_window_end;
    if (quiet) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (order_ready[lane] && !rst_n) begin
          fail($sformatf("lane %0d ready during core reset", lane));
        end
      end
      if (update_ready && !rst_n) begin
        fail("update ready during core reset");
      end
      if (rst_n && core_released && (order_ready[0] || update_ready)) begin
        core_blackout = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (order_ready[lane] != order_ready[0]) begin
            fail("the order ready ports did not rise together after the clear");
          end
        end
      end
      return;
    end
    for (int lane = 1; lane < LANES; lane++) begin
      if (order_ready[lane] != order_ready[0]) begin
        fail($sformatf("order ready of lane %0d differs from lane 0", lane));
      end
    end
    if (expect_ready_low.exists(cycle + 1)) begin
      if (order_ready[0]) begin
        fail($sformatf("order ready high before edge %0d, at which a lane SRAM write would meet the lookup",
                       cycle + 1));
      end
      expect_ready_low.delete(cycle + 1);
    end
    if (check_ready_disabled && disabled && order_ready[0]) begin
      fail("order ready high while CONTROL.ENABLE is 0");
    end
  endfunction

  // ORDER DRIVERS
  function automatic logic [127:0] random_order(logic [31:0] id);
    logic [127:0] entry;
    logic [31:0]  price;
    logic [31:0]  quantity;
    logic [31:0]  lower;
    logic [31:0]  upper;
    logic [31:0]  span;
    next_tag++;
    if (model.lookup(id, entry)) begin
      lower = entry[ENTRY_LOWER_LSB +: 32];
      upper = entry[ENTRY_UPPER_LSB +: 32];
      span = (upper > lower) ? upper - lower : 32'd16;
      case (random_below(8))
        0: price = lower - 32'(random_below(64)) - 1;
        1: price = upper + 32'(random_below(64)) + 1;
        2: price = lower;
        3: price = upper;
        default: price = lower + ($urandom % (span + 1));
      endcase
      quantity = (random_below(6) == 0) ? 32'(entry[ENTRY_MAX_QTY_LSB +: 16]) + 32'(random_below(3))
                                        : 32'($urandom % (32'(entry[ENTRY_MAX_QTY_LSB +: 16]) + 1));
    end else begin
      price = $urandom;
      quantity = $urandom % 1000;
    end
    return make_order(id, price, quantity, 4'($urandom), next_tag);
  endfunction

  function automatic logic [31:0] pick_lookup_id(int lane);
    if (probe_until[lane] >= cycle + 1 && lane < probe_lanes) begin
      return probe_id[lane];
    end
    if (listed_ids.size() == 0 || random_below(100) < unknown_percent) begin
      return $urandom;
    end
    return listed_ids[random_below(listed_ids.size())];
  endfunction

  function automatic void drive_orders();
    for (int lane = 0; lane < LANES; lane++) begin
      if (order_offers[lane].size() == 0 && generate_lookups[lane]) begin
        order_offer_t offer;
        offer.order = random_order(pick_lookup_id(lane));
        offer.earliest = 0;
        offer.intended = '0;
        order_offers[lane].push_back(offer);
      end
      if (order_offers[lane].size() > 0 && order_offers[lane][0].earliest <= cycle + 1) begin
        order_valid[lane] = 1'b1;
        order_data[lane] = order_offers[lane][0].order;
        if (order_ready[lane] === 1'b1) begin
          lookup_t lookup;
          lookup.order = order_offers[lane][0].order;
          lookup.accept_edge = cycle + 1;
          lookup.optional = core_reset_seen || !rst_n;
          lookup.intended = order_offers[lane][0].intended;
          lookups[lane].push_back(lookup);
          lookups_accepted++;
          void'(order_offers[lane].pop_front());
        end
      end else begin
        order_valid[lane] = 1'b0;
      end
    end
  endfunction

  // UPDATE DRIVER
  bit     clear_stream_on = 1'b0;       // the CLEAR case records the accept and status edges of every update
  longint clear_stream_accepts [logic [31:0]];
  longint clear_stream_statuses [logic [31:0]];

  function automatic void drive_update();
    update_t update;
    result_t result;
    if (update_offers.size() == 0 || update_offers[0].earliest > cycle + 1) begin
      update_valid = 1'b0;
      return;
    end
    update_valid = 1'b1;
    update_data = update_offers[0].update;
    if (update_ready !== 1'b1) begin
      return;
    end
    update.update = update_offers[0].update;
    update.accept_edge = cycle + 1;
    update.exact = updates.size() == 0;
    update.optional = core_reset_seen || !rst_n;
    update.id = update.update[31:0];
    result = model.apply_update(update.update);
    if (update_offers[0].intended >= 0 && int'(result) != update_offers[0].intended) begin
      fail($sformatf("the model gives result %0d for sequence %h, the test meant %0d",
                     result, update.update[UPDATE_SEQUENCE_LSB +: 28], update_offers[0].intended));
    end
    void'(update_offers.pop_front());
    update.result = result;
    update.lane_write = model.lane_write;
    update.sram_write = model.sram_write;
    sram_writes_accepted += (model.sram_write ? 1 : 0) + model.round_sram_writes;
    if (model.rounds_run > 0 || result == RESULT_TABLE_FULL) begin
      update.exact = 1'b0;
    end
    if (model.lane_write && !model.sram_write) begin
      stash_used = 1'b1;
    end
    if (model.lane_write) begin
      void'(view.change(update.id, model.lane_listed, model.lane_entry, update.accept_edge + 10));
      if (update.exact && probe_updates) begin
        probe_t probe;
        probe.id = update.id;
        probe.listed = model.lane_listed;
        probe.version = entry_version(model.lane_entry);
        probe.accept_edge = update.accept_edge;
        probe.seen_edge = NEVER;
        probes.push_back(probe);
      end
    end
    if (probe_updates && update.exact) begin
      probe_id[probe_next] = update.id;
      probe_until[probe_next] = update.accept_edge + 14;
      probe_next = (probe_next + 1) % probe_lanes;
    end
    if (update.exact && model.sram_write && !stash_used && !disabled) begin
      expect_ready_low[update.accept_edge + 9] = 1'b1;
    end
    if (update_trace) begin
      $display("update at edge %0d: %h result %0d exact %b lane write %b sram %b listed %b entry %h", update.accept_edge,
               update.update, result, update.exact, update.lane_write, update.sram_write, model.lane_listed,
               model.lane_entry);
    end
    if (clear_stream_on) begin
      clear_stream_accepts[update.id] = update.accept_edge;
    end
    updates.push_back(update);
    updates_accepted++;
  endfunction

  // RING WORDS
  function automatic logic [47:0] ring_word(logic [2:0] hop, bit response, bit write, bit error,
                                            logic [9:0] address, logic [31:0] data);
    logic [47:0] word;
    word = '0;
    word[RING_HOP_LSB +: 3] = hop;
    word[RING_RESPONSE_BIT] = response;
    word[RING_WRITE_BIT] = write;
    word[RING_ERROR_BIT] = error;
    word[RING_ADDRESS_LSB +: 10] = address;
    word[RING_DATA_LSB +: 32] = data;
    return word;
  endfunction

  typedef enum {
    REQUEST_SENT,
    REQUEST_TAKEN,
    REQUEST_ANSWERED,
    REQUEST_DROPPED,
    REQUEST_UNCERTAIN           // sent as a ring reset ended: answered or dropped
  } request_state_t;

  typedef struct {
    int             number;
    logic [47:0]    word;
    request_state_t state;
    bit             error;
    bit             own_slot;
    logic [31:0]    data;
    longint         answer_cycle;
    longint         rise_ps;    // the ring edge at which the request line rises, if taken when sent
  } request_t;

  typedef struct {
    bit          valid;
    logic [47:0] word;
  } ring_slot_t;

  ring_slot_t ring_offers [$];
  request_t   requests [$];
  int         request_numbers = 0;
  ring_slot_t ring_sent = '{valid: 1'b0, word: '0};
  bit         ring_reset_seen = 1'b1;
  longint     ring_reset_edge = 0;
  longint     ring_release_edge = -1;
  bit         ring_released = 1'b0;
  longint     forwarded_words = 0;
  bit         ring_last_forwarded = 1'b0;
  longint     forward_gap_cycle = -1;   // first slot after forwarded words that was left empty
  bit         ring_random_traffic = 1'b0;

  always @(negedge ring_clk) begin
    ring_step();
  end

  function automatic bit ring_checks_on();
    if (ring_reset_seen) begin
      return 1'b0;
    end
    return ring_released && ring_cycle > ring_release_edge + RING_RESET_WINDOW + 1;
  endfunction

  function automatic bit core_reset_near();
    return !rst_n || core_reset_seen || ($realtime - core_release_time) < 10.0 * ring_period_ns;
  endfunction

  task automatic ring_step();
    ring_slot_t out_word;
    ring_slot_t in_word;
    bit         ours;
    bit         matched;
    ours = 1'b0;

    out_word.valid = ring_out_valid;
    out_word.word = ring_out_data;
    in_word = ring_sent;
    if (ring_trace) begin
      $display("ring %0d (clk %0d): in %b %h out %b %h rst_n %b ring_rst_n %b", ring_cycle, cycle, in_word.valid,
               in_word.word, out_word.valid, out_word.word, rst_n, ring_rst_n);
    end

    // ring reset edges
    if (!ring_rst_n && !ring_reset_seen) begin
      ring_reset_seen = 1'b1;
      ring_released = 1'b0;
      ring_reset_edge = ring_cycle;
      foreach (requests[position]) begin
        if (requests[position].state inside {REQUEST_SENT, REQUEST_TAKEN, REQUEST_UNCERTAIN}) begin
          requests[position].state = REQUEST_DROPPED;
        end
      end
    end
    if (ring_rst_n && ring_reset_seen) begin
      ring_reset_seen = 1'b0;
      ring_released = 1'b1;
      ring_release_edge = ring_cycle;
    end

    if (ring_reset_seen && ring_cycle >= ring_reset_edge + RING_RESET_WINDOW && out_word.valid) begin
      fail($sformatf("ring output valid during ring reset: %h", out_word.word));
    end

    if (ring_checks_on() && $isunknown(ring_out_valid)) begin
      fail("ring output valid unknown");
    end

    if (ring_checks_on()) begin
      ours = in_word.valid && !in_word.word[RING_RESPONSE_BIT] && in_word.word[RING_HOP_LSB +: 3] == 3'd0;
      if (in_word.valid && !ours) begin
        logic [47:0] expected;
        expected = in_word.word;
        expected[RING_HOP_LSB +: 3] = in_word.word[RING_HOP_LSB +: 3] - 3'd1;
        forwarded_words++;
        if (!out_word.valid || out_word.word !== expected) begin
          fail($sformatf("ring word %h forwarded as %h (valid %b), expected %h",
                         in_word.word, out_word.word, out_word.valid, expected));
        end
      end else begin
        if (!in_word.valid && ring_last_forwarded) begin
          forward_gap_cycle = ring_cycle;
        end
        matched = 1'b0;
        if (ours) begin
          matched = ring_request_arrives(in_word.word, out_word);
        end
        if (!matched && out_word.valid) begin
          ring_response(out_word.word);
        end
      end
    end else if (out_word.valid && out_word.word[RING_RESPONSE_BIT] && out_word.word[RING_HOP_LSB +: 3] == 3'd0) begin
      // Around a ring reset a response can still leave; it must belong to a request.
      void'(ring_match(out_word.word, 1'b1));
    end

    ring_last_forwarded = in_word.valid && !ours;

    // drive the next slot
    if (ring_offers.size() > 0) begin
      ring_sent = ring_offers.pop_front();
    end else if (ring_random_traffic && random_below(3) == 0) begin
      ring_sent.valid = 1'b1;
      ring_sent.word = $urandom;
      ring_sent.word[47:16] = $urandom;
      if (!ring_sent.word[RING_RESPONSE_BIT] && ring_sent.word[RING_HOP_LSB +: 3] == 3'd0) begin
        ring_sent.word[RING_HOP_LSB +: 3] = 3'd1 + 3'(random_below(7));
      end
    end else begin
      ring_sent.valid = 1'b0;
      ring_sent.word = ring_in_data;
    end
    ring_in_valid = ring_sent.valid;
    ring_in_data = ring_sent.word;
    if (ring_sent.valid && !ring_sent.word[RING_RESPONSE_BIT] && ring_sent.word[RING_HOP_LSB +: 3] == 3'd0) begin
      request_t request;
      request.number = request_numbers++;
      request.word = ring_sent.word;
      request.state = ring_reset_seen ? REQUEST_DROPPED : ring_checks_on() ? REQUEST_SENT : REQUEST_UNCERTAIN;
      request.error = 1'b0;
      request.own_slot = 1'b0;
      request.data = '0;
      request.answer_cycle = -1;
      request.rise_ps = now_ps() + ring_low_ps + ring_period_ps;
      requests.push_back(request);
    end
  endtask

  // A request for this unit reached the ring output register's edge; returns 1 when the slot answered it.
  function automatic bit ring_request_arrives(logic [47:0] word, ring_slot_t out_word);
    bit pending;
    int newest;
    pending = 1'b0;
    newest = -1;
    foreach (requests[position]) begin
      if (requests[position].state == REQUEST_TAKEN) begin
        pending = 1'b1;
      end
      if (requests[position].state == REQUEST_SENT && requests[position].word == word) begin
        newest = position;
      end
    end
    if (newest < 0) begin
      return 1'b0;
    end
    if (out_word.valid && out_word.word[RING_RESPONSE_BIT] && out_word.word[RING_ERROR_BIT]
        && out_word.word[RING_HOP_LSB +: 3] == 3'd0
        && out_word.word[RING_WRITE_BIT] == word[RING_WRITE_BIT]
        && out_word.word[RING_ADDRESS_LSB +: 10] == word[RING_ADDRESS_LSB +: 10]
        && (pending || core_reset_near())) begin
      requests[newest].state = REQUEST_ANSWERED;
      requests[newest].error = 1'b1;
      requests[newest].own_slot = 1'b1;
      requests[newest].answer_cycle = ring_cycle;
      return 1'b1;
    end
    if (pending) begin
      fail($sformatf("request %h arrived while one was pending and got no error in its own slot (slot %b %h)",
                     word, out_word.valid, out_word.word));
      requests[newest].state = REQUEST_DROPPED;
      return 1'b0;
    end
    requests[newest].state = REQUEST_TAKEN;
    return 1'b0;
  endfunction

  function automatic void ring_response(logic [47:0] word);
    if (!word[RING_RESPONSE_BIT] || word[RING_HOP_LSB +: 3] != 3'd0) begin
      fail($sformatf("ring output %h in a slot that had nothing to forward", word));
      return;
    end
    if (!ring_match(word, 1'b0)) begin
      fail($sformatf("response %h with no request pending", word));
    end
  endfunction

  // The oldest request that the response can answer: taken ones first, then uncertain ones
  function automatic bit ring_match(logic [47:0] word, bit dropped_too);
    for (int pass = 0; pass < 2; pass++) begin
      foreach (requests[position]) begin
        if (((pass == 0 && requests[position].state == REQUEST_TAKEN)
             || (pass == 1 && (requests[position].state == REQUEST_UNCERTAIN
                               || (dropped_too && requests[position].state == REQUEST_DROPPED))))
            && requests[position].word[RING_WRITE_BIT] == word[RING_WRITE_BIT]
            && requests[position].word[RING_ADDRESS_LSB +: 10] == word[RING_ADDRESS_LSB +: 10]) begin
          requests[position].state = REQUEST_ANSWERED;
          requests[position].error = word[RING_ERROR_BIT];
          requests[position].data = word[RING_DATA_LSB +: 32];
          requests[position].answer_cycle = ring_cycle;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // RING ACCESS FOR TESTS
  // Sends one request for this unit and waits for its answer; state tells what came back.
  task automatic ring_send(input bit write, input logic [9:0] address, input logic [31:0] data, output int number);
    ring_slot_t slot;
    slot.valid = 1'b1;
    slot.word = ring_word(3'd0, 1'b0, write, 1'b0, address, data);
    number = request_numbers + ring_offers.size();
    foreach (ring_offers[position]) begin
      if (!(ring_offers[position].valid && !ring_offers[position].word[RING_RESPONSE_BIT]
            && ring_offers[position].word[RING_HOP_LSB +: 3] == 3'd0)) begin
        number--;
      end
    end
    ring_offers.push_back(slot);
  endtask

  function automatic int request_position(int number);
    foreach (requests[position]) begin
      if (requests[position].number == number) begin
        return position;
      end
    end
    return -1;
  endfunction

  task automatic ring_wait(input int number, input int limit, output request_t request);
    int position;
    request.state = REQUEST_SENT;
    for (int step = 0; step < limit; step++) begin
      @(posedge ring_clk);
      position = request_position(number);
      if (position >= 0 && requests[position].state inside {REQUEST_ANSWERED, REQUEST_DROPPED}) begin
        request = requests[position];
        return;
      end
    end
    position = request_position(number);
    if (position >= 0) begin
      request = requests[position];
    end
  endtask

  task automatic ring_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                             output request_t request);
    int number;
    ring_send(write, address, data, number);
    ring_wait(number, 200, request);
    if (request.state != REQUEST_ANSWERED) begin
      fail($sformatf("no answer to the ring %s of address %h", write ? "write" : "read", address));
    end
  endtask

  longint last_write_rise_ps = -1;

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    request_t request;
    int       first;

    // Lookups may see a mask from the edge its write is sent, and must see it once the response is out.
    first = -1;
    if (address >= REG_STATE_MASK_BASE && address < REG_PHASE_MASK_BASE + 10'd4) begin
      first = (address < REG_PHASE_MASK_BASE) ? 2 * int'(address - REG_STATE_MASK_BASE)
                                              : 8 + 2 * int'(address - REG_PHASE_MASK_BASE);
      view.change_mask(first, data[15:0], cycle + 1);
      view.change_mask(first + 1, data[31:16], cycle + 1);
    end
    ring_access(1'b1, address, data, request);
    last_write_rise_ps = request.rise_ps;
    if (first >= 0) begin
      view.confirm_mask(first, cycle + 1);
      view.confirm_mask(first + 1, cycle + 1);
    end
    if (request.state == REQUEST_ANSWERED && request.error != !register_listed(address)) begin
      fail($sformatf("write of %h to address %h answered with error %b", data, address, request.error));
    end
    if (request.state == REQUEST_ANSWERED && !request.error && request.data != data) begin
      fail($sformatf("write response to address %h carries %h, expected the write data %h", address, request.data, data));
    end
    if (register_listed(address)) begin
      model.write_register(address, data);
      if (address == REG_CONTROL) begin
        disabled = !data[0];
      end
    end
  endtask

  task automatic register_read(input logic [9:0] address, output logic [31:0] data, output bit error);
    request_t request;
    ring_access(1'b0, address, 32'h0, request);
    data = request.data;
    error = request.state != REQUEST_ANSWERED || request.error;
  endtask

  task automatic register_expect(input logic [9:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    bit          error;
    register_read(address, data, error);
    if (error) begin
      fail($sformatf("read of %s (%h) answered with an error", what, address));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %s (%h) gave %h, expected %h", what, address, data & mask, expected & mask));
    end
  endtask

  // SEQUENCES USED BY SEVERAL TESTS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(input int limit);
    for (int step = 0; step < limit; step++) begin
      @(negedge clk);
      if (order_ready[0] === 1'b1 && update_ready === 1'b1 && !core_blackout) begin
        return;
      end
    end
    fail($sformatf("ports not ready within %0d cycles", limit));
  endtask

  task automatic wait_lookups_done();
    for (int step = 0; step < 2000; step++) begin
      bit busy;
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        busy |= order_offers[lane].size() > 0 || lookups[lane].size() > 0 || generate_lookups[lane];
      end
      if (!busy) begin
        return;
      end
      @(negedge clk);
    end
    fail("lookups still in flight after 2000 cycles");
  endtask

  task automatic wait_updates_done(input int limit);
    for (int step = 0; step < limit; step++) begin
      if (update_offers.size() == 0 && updates.size() == 0) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("updates still outstanding after %0d cycles: %0d offered, %0d without status",
                   limit, update_offers.size(), updates.size()));
  endtask

  task automatic start_unit();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(10.0 * ring_period_ns);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ready(1000);
    wait_cycles(4 * int'(ring_period_ns / period_ns));
  endtask

  task automatic offer_update(input logic [191:0] update, input longint earliest);
    update_offer_t offer;
    offer.update = update;
    offer.earliest = earliest;
    offer.intended = -1;
    update_offers.push_back(offer);
  endtask

  task automatic offer_intended(input logic [191:0] update, input result_t intended);
    update_offer_t offer;
    offer.update = update;
    offer.earliest = 0;
    offer.intended = int'(intended);
    update_offers.push_back(offer);
  endtask

  task automatic offer_timed(input logic [191:0] update, input longint earliest, input result_t intended);
    update_offer_t offer;
    offer.update = update;
    offer.earliest = earliest;
    offer.intended = int'(intended);
    update_offers.push_back(offer);
  endtask

  task automatic offer_order(input int lane, input logic [127:0] order, input longint earliest);
    order_offer_t offer;
    offer.order = order;
    offer.earliest = earliest;
    offer.intended = '0;
    order_offers[lane].push_back(offer);
  endtask

  logic [27:0] next_sequence = 28'h100;

  function automatic logic [191:0] entry_update(logic [127:0] entry, logic [3:0] opcode);
    next_sequence++;
    return make_update(entry, opcode, next_sequence);
  endfunction

  function automatic logic [127:0] random_entry(logic [31:0] id, logic [8:0] version);
    logic [31:0] lower;
    lower = 32'd1000 + ($urandom % 100000);
    return make_entry(id, lower, lower + 32'd50 + ($urandom % 5000), 16'd1 + 16'($urandom % 2000),
                      3'($urandom), 3'($urandom), version, 1'b1);
  endfunction

  // An instrument whose insert the model places in a way, so the stash stays empty
  function automatic logic [31:0] fresh_id();
    logic [31:0] id;
    int          way;
    int          slot;
    forever begin
      id = $urandom;
      if (id != 0 && !shadow_version.exists(id) && !model.locate(id, way, slot) && model.free_way(id) >= 0) begin
        return id;
      end
    end
  endfunction

  // Enqueue an update and track what the generators may look up
  task automatic shadow_offer(input logic [191:0] update, input longint earliest);
    logic [31:0] id;
    id = update[31:0];
    offer_update(update, earliest);
    if (update[UPDATE_OPCODE_LSB +: 4] == 4'd0 && update[191:160] == '0) begin
      if (!shadow_version.exists(id)) begin
        listed_ids.push_back(id);
      end
      shadow_version[id] = update[ENTRY_VERSION_LSB +: 9];
      shadow_listed[id] = update[ENTRY_VALID_BIT];
    end else if (update[UPDATE_OPCODE_LSB +: 4] <= 4'd3 && update[191:160] == '0) begin
      shadow_version[id] = update[ENTRY_VERSION_LSB +: 9];
    end
  endtask

  task automatic preload(input int count);
    for (int index = 0; index < count; index++) begin
      logic [31:0] id;
      id = fresh_id();
      shadow_offer(entry_update(random_entry(id, 9'($urandom)), OP_ENTRY_WRITE), 0);
      while (update_offers.size() > 0) begin
        @(negedge clk);
      end
    end
    wait_updates_done(2000);
  endtask

  // A random change for a listed instrument, newer unless asked otherwise
  function automatic logic [191:0] random_change(logic [31:0] id, bit newer);
    logic [127:0] image;
    logic [3:0]   opcode;
    logic [8:0]   version;
    version = newer ? shadow_version[id] + 9'd1 + 9'(random_below(4)) : shadow_version[id] - 9'(random_below(3));
    opcode = 4'(random_below(4));
    if (opcode == OP_ENTRY_WRITE) begin
      image = random_entry(id, version);
    end else begin
      image = {$urandom, $urandom, $urandom, $urandom};
      image[ENTRY_ID_LSB +: 32] = id;
      image[ENTRY_VERSION_LSB +: 9] = version;
      if (opcode == OP_COLLAR_CHANGE) begin
        image[ENTRY_LOWER_LSB +: 32] = 32'd1000 + ($urandom % 100000);
        image[ENTRY_UPPER_LSB +: 32] = image[ENTRY_LOWER_LSB +: 32] + 32'd100 + ($urandom % 5000);
      end
    end
    return entry_update(image, opcode);
  endfunction

  task automatic set_masks_random();
    for (int word = 0; word < 8; word++) begin
      logic [31:0] value;
      value = $urandom & $urandom & $urandom;
      register_write(REG_STATE_MASK_BASE + 10'(word), value);
    end
  endtask

  task automatic lookups_of(input logic [31:0] ids [$]);
    foreach (ids[position]) begin
      offer_order(position % LANES, random_order(ids[position]), 0);
    end
    wait_lookups_done();
  endtask

  // CONTROL HELPERS
  task automatic set_enable(input bit enable);
    if (enable) begin
      check_ready_disabled = 1'b0;
    end
    register_write(REG_CONTROL, {31'b0, enable});
    disabled = !enable;
    check_ready_disabled = !enable;
  endtask

  // Start a clear and wait for CONTROL.CLEAR to fall; the table is empty afterwards.
  longint clear_sent = 0;

  task automatic clear_table(input bit enable);
    logic [31:0] data;
    bit          error;
    clear_sent = cycle;
    register_write(REG_CONTROL, {30'b0, 1'b1, enable});
    // One CLEAR write starts one clear of 256 broadcasts, so the ports are back well within 512 cycles.
    fork
      begin
        while (update_ready !== 1'b1 && cycle < clear_sent + 2000) begin
          @(negedge clk);
        end
        if (cycle > clear_sent + 512) begin
          fail($sformatf("update ready back %0d cycles after a CLEAR write: the clear ran more than once",
                         cycle - clear_sent));
        end
      end
    join_none
    model.clear();
    view.clear_table();
    listed_ids.delete();
    shadow_version.delete();
    shadow_listed.delete();
    stash_used = 1'b0;
    // A read that still finds the clear running proves it was running when the read was sent.
    for (int step = 0; step < 40; step++) begin
      bit ready_at_send;
      ready_at_send = order_ready[0] || update_ready;
      register_read(REG_CONTROL, data, error);
      if (!error && !data[1]) begin
        if (step == 0) begin
          fail("CONTROL.CLEAR reads 0 right after a clear was started");
        end
        return;
      end
      if (ready_at_send) begin
        fail("a port was ready during a clear started from CONTROL");
      end
    end
    fail("CONTROL.CLEAR still reads 1 long after a clear was started");
  endtask

  task automatic write_matrices(input logic [255:0] matrices [WAYS]);
    for (int way = 0; way < WAYS; way++) begin
      for (int word = 0; word < 8; word++) begin
        register_write(REG_H3_BASE + 10'(8 * way + word), matrices[way][32 * word +: 32]);
      end
    end
  endtask

  // Matrices whose rows 24 to 31 are zero, so IDs that differ only in the top byte share every slot
  task automatic colliding_matrices();
    logic [255:0] matrices [WAYS];
    set_enable(1'b0);
    for (int way = 0; way < WAYS; way++) begin
      matrices[way] = H3_RESET[way];
      matrices[way][255:192] = '0;
    end
    write_matrices(matrices);
    clear_table(1'b0);
    set_enable(1'b1);
  endtask

  task automatic reset_matrices();
    logic [255:0] matrices [WAYS];
    set_enable(1'b0);
    for (int way = 0; way < WAYS; way++) begin
      matrices[way] = H3_RESET[way];
    end
    write_matrices(matrices);
    clear_table(1'b0);
    set_enable(1'b1);
  endtask

  // Count the cycles in which the order ports are not ready
  task automatic count_ready_low(input int length, output int low);
    low = 0;
    repeat (length) begin
      @(negedge clk);
      low += order_ready[0] ? 0 : 1;
    end
  endtask

  // WORKLOAD
  longint window_start = -1;
  longint window_end = -1;
  longint window_lookups = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (order_valid[lane] && order_ready[lane] && cycle + 1 >= window_start && cycle + 1 < window_end) begin
        window_lookups++;
      end
    end
  end

  task automatic test_workload();
    int updates_total;
    set_masks_random();
    for (int word = 0; word < 4; word++) begin
      register_write(REG_PHASE_MASK_BASE + 10'(word), $urandom & $urandom & $urandom);
    end
    preload(400);
    wait_cycles(300);

    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b1;
    end
    probe_lanes = 2;
    probe_updates = 1'b1;
    unknown_percent = 5;
    wait_cycles(16);

    // One update every 8 cycles; the window holds every edge from the first update to 8 cycles after the last.
    updates_total = 480;
    window_start = cycle + 4;
    window_end = window_start + 8 * updates_total;
    $display("FIGURE workload_start_ns %0.0f", $realtime + 3.0 * period_ns);
    for (int index = 0; index < updates_total; index++) begin
      logic [191:0] update;
      logic [31:0]  id;
      while (cycle + 3 < window_start + 8 * index) begin
        @(negedge clk);
      end
      case (random_below(20))
        0: begin
          id = fresh_id();
          update = entry_update(random_entry(id, 9'($urandom)), OP_ENTRY_WRITE);
        end
        1: begin
          id = listed_ids[random_below(listed_ids.size())];
          if (shadow_listed[id]) begin
            update = entry_update(make_entry(id, 0, 0, 0, 0, 0, shadow_version[id] + 9'd1, 1'b0), OP_ENTRY_WRITE);
          end else begin
            update = entry_update(random_entry(id, shadow_version[id] + 9'd1), OP_ENTRY_WRITE);
          end
        end
        default: begin
          do begin
            id = listed_ids[random_below(listed_ids.size())];
          end while (!shadow_listed[id]);
          update = random_change(id, 1'b1);
        end
      endcase
      shadow_offer(update, window_start + 8 * index);
    end
    while (cycle < window_end) begin
      @(negedge clk);
    end
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b0;
    end
    wait_lookups_done();
    wait_updates_done(200);
    wait_cycles(50);

    $display("FIGURE lookups_per_cycle %0.4f", real'(window_lookups) / real'(window_end - window_start));
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    $display("FIGURE lookup_latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE update_latency_cycles %0d", update_latency_max);
    $display("FIGURE cycles %0d", window_end - window_start);
    if (real'(window_lookups) / real'(window_end - window_start) < 3.5) begin
      fail($sformatf("%0d lookups in %0d cycles is below 3.5 a cycle", window_lookups, window_end - window_start));
    end
    if (latency_max > 10 || latency_max != latency_min) begin
      fail($sformatf("lookup latency from %0d to %0d cycles", latency_min, latency_max));
    end
    if (update_latency_max > 12 || update_latency_max == 0) begin
      fail($sformatf("update latency %0d cycles", update_latency_max));
    end
  endtask

  // DIRECTED CHECKS
  task automatic expect_lookup(input int lane, input logic [127:0] order, input logic [15:0] verdict);
    order_offer_t offer;
    offer.order = order;
    offer.earliest = 0;
    offer.intended = {1'b1, verdict};
    order_offers[lane].push_back(offer);
  endtask

  function automatic logic [15:0] known(logic [8:0] version, logic [6:0] bits);
    return {version, bits[6:1] != 0 ? bits | 7'd1 : bits};
  endfunction

  // RESULTS OF ONE INSTRUMENT BY ACCEPT EDGE
  // Only the unknown bit and the version are kept, because the orders differ from lane to lane.
  bit          trace_on = 1'b0;
  logic [31:0] trace_id = '0;
  logic [9:0]  trace_seen [longint];

  always @(negedge clk) begin
    if (trace_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_valid[lane] && result_data[lane][31:0] == trace_id) begin
          if (trace_seen.exists(cycle - 6)
              && trace_seen[cycle - 6] != {result_verdict[lane][1], result_verdict[lane][15:7]}) begin
            fail($sformatf("lanes disagree on ID %h accepted at edge %0d", trace_id, cycle - 6));
          end
          trace_seen[cycle - 6] = {result_verdict[lane][1], result_verdict[lane][15:7]};
        end
      end
    end
  end

  task automatic expect_seen(input longint from, input longint to, input bit listed, input logic [8:0] version,
                             input string what);
    for (longint at = from; at <= to; at++) begin
      if (trace_seen.exists(at) && trace_seen[at] != {!listed, listed ? version : 9'd0}) begin
        fail($sformatf("lookup of ID %h accepted at edge %0d saw unknown %b version %0d, expected %s",
                       trace_id, at, trace_seen[at][9], trace_seen[at][8:0], what));
      end
    end
  endtask

  task automatic lookups_on_every_lane(input logic [31:0] ids [$]);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (ids[position]) begin
        offer_order(lane, random_order(ids[position]), 0);
      end
    end
    wait_lookups_done();
  endtask

  // Stash-only insert at U with every lane looking the instrument up in every cycle, then a newer write at U+7.
  // Lookups up to U+9 see the table before each write and from U+10 the table after it.
  task automatic stash_write_edges(input logic [31:0] id);
    longint first;
    longint second;
    listed_ids.delete();
    listed_ids.push_back(id);
    unknown_percent = 0;
    trace_id = id;
    trace_seen.delete();
    trace_on = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b1;
    end
    wait_cycles(5);
    offer_intended(entry_update(make_entry(id, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd5, 1'b1), OP_ENTRY_WRITE),
                   RESULT_INSERTED);
    while (update_offers.size() > 0) begin
      @(negedge clk);
    end
    first = updates[updates.size() - 1].accept_edge;
    if (model.sram_write) begin
      fail("the model places the insert in a way, the test needs the stash");
    end
    offer_timed(entry_update(make_entry(id, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd6, 1'b1), OP_ENTRY_WRITE),
                first + 7, RESULT_REPLACED);
    while (update_offers.size() > 0) begin
      @(negedge clk);
    end
    second = updates[updates.size() - 1].accept_edge;
    wait_cycles(30);
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b0;
    end
    wait_lookups_done();
    trace_on = 1'b0;
    listed_ids.delete();
    if (second != first + 7) begin
      fail($sformatf("the newer write was accepted at edge %0d, %0d cycles after the insert", second, second - first));
    end
    if (!trace_seen.exists(first + 9)) begin
      fail($sformatf("no lookup accepted at edge %0d, although the insert at edge %0d writes only the stash",
                     first + 9, first));
    end
    expect_seen(first - 4, first + 9, 1'b0, 9'd0, "unknown");
    expect_seen(first + 10, second + 9, 1'b1, 9'd5, "version 5");
    expect_seen(second + 10, second + 30, 1'b1, 9'd6, "version 6");
    if (!trace_seen.exists(first + 10) || !trace_seen.exists(second + 10)) begin
      fail("no lookup at the first edge that must see a write");
    end
  endtask

  // Revival of a deleted record in the stash, counted under rule 3 with its own slot as free. With the record
  // and one empty slot free it is inserted in place; the next insert then finds one free slot, waits under
  // rule 4 and ends as table full once the rounds have parked every stash entry.
  task automatic revival_case();
    logic [31:0] colliding [10];
    int          record_slot;
    logic [31:0] revived;
    logic [31:0] family [5];
    logic [8:0]  version;
    logic [31:0] ids [$];

    colliding_matrices();
    for (int k = 0; k < 10; k++) begin
      colliding[k] = {8'(k + 1), 24'h4e_61_3c};
    end
    for (int k = 0; k < 8; k++) begin
      offer_intended(entry_update(make_entry(colliding[k], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                  OP_ENTRY_WRITE), k < 7 ? RESULT_INSERTED : RESULT_TABLE_FULL);
    end
    wait_updates_done(4000);

    record_slot = -1;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      if (model.stash_state[slot] == SLOT_LISTED) begin
        record_slot = slot;
      end
    end
    if (record_slot < 0 || model.free_stash_slots() != 1) begin
      fail($sformatf("the model's stash holds %0d free slots, the test needs one", model.free_stash_slots()));
      reset_matrices();
      return;
    end
    revived = entry_id(model.stash_entry[record_slot]);

    // back to back, so that no round runs between them
    offer_intended(entry_update(make_entry(revived, 0, 0, 0, 3'd0, 3'd0, 9'd2, 1'b0), OP_ENTRY_WRITE), RESULT_DELETED);
    offer_intended(entry_update(make_entry(revived, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd3, 1'b1), OP_ENTRY_WRITE),
                   RESULT_INSERTED);
    offer_intended(entry_update(make_entry(colliding[8], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                OP_ENTRY_WRITE), RESULT_TABLE_FULL);
    wait_updates_done(6000);

    // A revival that finds only its own slot free waits under rule 4, since the delete before it unparked the
    // stash. Three rounds first move the free slot below a listed one: two in the chains of the colliding
    // entries, then one that moves F5 into the record that the delete of F1 left in way 0. The revival's
    // rounds take its record as their spare slot, so it ends as a new insert refused with table full. A stale
    // write of the same ID in that state waits for nothing.
    for (int k = 0; k < 5; k++) begin
      family[k] = {8'(k + 1), 24'h7b_09_d2};
    end
    for (int k = 0; k < 4; k++) begin
      offer_intended(entry_update(make_entry(family[k], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                  OP_ENTRY_WRITE), RESULT_INSERTED);
    end
    version = entry_version(model.stash_entry[2]);
    offer_intended(entry_update(make_entry(entry_id(model.stash_entry[2]), 0, 0, 0, 3'd0, 3'd0, version + 9'd1, 1'b0),
                                OP_ENTRY_WRITE), RESULT_DELETED);
    offer_intended(entry_update(make_entry(family[4], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                OP_ENTRY_WRITE), RESULT_INSERTED);
    offer_intended(entry_update(make_entry(family[0], 0, 0, 0, 3'd0, 3'd0, 9'd2, 1'b0), OP_ENTRY_WRITE),
                   RESULT_DELETED);
    offer_intended(entry_update(make_entry(colliding[9], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                OP_ENTRY_WRITE), RESULT_INSERTED);
    while (update_offers.size() > 0) begin
      @(negedge clk);
    end
    // The insert of colliding[9] still waits for its rounds, so the updates below join the queue behind it.
    if (model.rounds_run != 3 || model.free_stash_slot(-1) != 2 || model.stash_state[3] != SLOT_LISTED) begin
      fail($sformatf("the model ran %0d rounds and left stash slot %0d free, the test needs 3 rounds and slot 2",
                     model.rounds_run, model.free_stash_slot(-1)));
    end else begin
      revived = entry_id(model.stash_entry[3]);
      version = entry_version(model.stash_entry[3]);
      offer_intended(entry_update(make_entry(revived, 0, 0, 0, 3'd0, 3'd0, version + 9'd1, 1'b0), OP_ENTRY_WRITE),
                     RESULT_DELETED);
      offer_intended(entry_update(make_entry({8'd11, 24'h4e_61_3c}, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                  OP_ENTRY_WRITE), RESULT_INSERTED);
      offer_intended(entry_update(make_entry(revived, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, version, 1'b1),
                                  OP_ENTRY_WRITE), RESULT_STALE);
      offer_intended(entry_update(make_entry(revived, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, version + 9'd2, 1'b1),
                                  OP_ENTRY_WRITE), RESULT_TABLE_FULL);
    end
    wait_updates_done(6000);
    for (int k = 0; k < 5; k++) begin
      ids.push_back(family[k]);
    end
    ids.push_back({8'd11, 24'h4e_61_3c});
    for (int k = 0; k < 10; k++) begin
      ids.push_back(colliding[k]);
    end
    lookups_on_every_lane(ids);
    reset_matrices();
  endtask

  // Write A, delete A, insert C over A's record (rule 2), and A comes back as a new insert with its old version.
  task automatic reclaimed_record_case();
    logic [31:0] colliding [5];
    logic [31:0] ids [$];
    colliding_matrices();
    for (int k = 0; k < 5; k++) begin
      colliding[k] = {8'(k + 1), 24'h6b_2d_45};
      ids.push_back(colliding[k]);
    end
    for (int k = 0; k < 4; k++) begin
      offer_intended(entry_update(make_entry(colliding[k], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                  OP_ENTRY_WRITE), RESULT_INSERTED);
    end
    offer_intended(entry_update(make_entry(colliding[0], 0, 0, 0, 3'd0, 3'd0, 9'd2, 1'b0), OP_ENTRY_WRITE),
                   RESULT_DELETED);
    // a delete of the deleted record: unknown when newer, stale otherwise
    offer_intended(entry_update(make_entry(colliding[0], 0, 0, 0, 3'd0, 3'd0, 9'd3, 1'b0), OP_ENTRY_WRITE),
                   RESULT_UNKNOWN);
    offer_intended(entry_update(make_entry(colliding[0], 0, 0, 0, 3'd0, 3'd0, 9'd2, 1'b0), OP_ENTRY_WRITE),
                   RESULT_STALE);
    offer_intended(entry_update(make_entry(colliding[4], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                OP_ENTRY_WRITE), RESULT_INSERTED);
    offer_intended(entry_update(make_entry(colliding[0], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                OP_ENTRY_WRITE), RESULT_INSERTED);
    wait_updates_done(400);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 5; k++) begin
        expect_lookup(lane, make_order(colliding[k], 32'd50, 32'd5, 4'd1, 28'(16 * lane + k)), known(9'd1, 7'b0));
      end
    end
    wait_lookups_done();
    reset_matrices();
  endtask

  // INSERT AT THE EDGE THAT A CLEAR CLOSES THE UPDATE PORT
  // Inserts are offered from the earliest edge at which the CLEAR write lets update ready fall, each as soon as
  // the one before is taken, until ready is seen low. The one accepted at the last edge before ready falls is
  // in the queue, so it is applied before the clear and gone afterwards. The one offered in the first cycle
  // with ready low waits for the end of the clear, which starts after the queued insert's status record and
  // takes 256 broadcasts, and is applied after it. The first offer is not earlier, so that the last insert
  // before the fall reaches an idle sequencer, except in the last attempt, which starts one edge earlier so
  // that two inserts are queued. Ready must fall at the edge that the CLEAR write's ring edge gives (Interface
  // of the reference-data unit, Clear).
  longint      port_closed = -1;
  int          clear_request = -1;
  longint      clear_rise_ps = -1;      // the CLEAR write's request line, as the stream timed it
  int          clear_lead = 3;          // first offer, in edges after the CLEAR write is performed
  logic [31:0] clear_stream_ids [$];

  task automatic clear_insert_offer(input longint earliest);
    logic [31:0] id;
    id = fresh_id();
    clear_stream_ids.push_back(id);
    offer_timed(entry_update(random_entry(id, 9'd1), OP_ENTRY_WRITE), earliest, RESULT_INSERTED);
  endtask

  task automatic clear_insert_stream();
    longint first_offer;
    while (request_position(clear_request) < 0) begin
      @(negedge clk);
    end
    clear_rise_ps = requests[request_position(clear_request)].rise_ps;
    first_offer = access_edge_of(clear_rise_ps) + clear_lead;
    while (cycle + 2 < first_offer) begin
      @(negedge clk);
    end
    clear_insert_offer(first_offer);
    for (int step = 0; step < 400 && port_closed < 0; step++) begin
      @(negedge clk);
      if (update_ready === 1'b0 && cycle + 1 >= first_offer) begin
        port_closed = cycle;
      end
      if (update_offers.size() == 0) begin
        clear_insert_offer(0);
      end
    end
  endtask

  task automatic clear_meets_update();
    for (int attempt = 0; attempt < 3; attempt++) begin
      logic [31:0] ids [$];
      logic [31:0] refused;
      longint      access;
      longint      closing;
      longint      clear_start;
      bit          last_hit;
      bit          early_hit;
      bit          refused_hit;

      wait_ready(600);
      port_closed = -1;
      clear_rise_ps = -1;
      clear_lead = attempt == 2 ? 2 : 3;
      clear_stream_ids.delete();
      clear_stream_accepts.delete();
      clear_stream_statuses.delete();
      clear_stream_on = 1'b1;
      clear_request = request_numbers + ring_offers.size();
      fork
        clear_insert_stream();
      join_none
      clear_table(1'b1);
      wait_updates_done(600);
      clear_stream_on = 1'b0;

      // one ring edge times both the offers and the expected edge
      if (clear_rise_ps != last_write_rise_ps) begin
        fail($sformatf("the CLEAR write's request line rose at %0d ps, and the insert stream was timed from %0d ps",
                       last_write_rise_ps, clear_rise_ps));
      end
      access = access_edge_of(clear_rise_ps);
      closing = access + 3;
      note($sformatf("CLEAR write performed at edge %0d, update ready low after edge %0d, %0d inserts offered",
                     access, port_closed, clear_stream_ids.size()));
      if (port_closed != closing) begin
        fail($sformatf({"update port closed by CLEAR after edge %0d, expected after edge %0d, because the write's ",
                        "request line rose at %0d ps and the write is performed at edge %0d"},
                       port_closed, closing, clear_rise_ps, access));
      end

      // the inserts accepted up to the edge before ready fell, and the one refused after it
      last_hit = 1'b0;
      early_hit = attempt != 2;
      refused_hit = 1'b0;
      clear_start = -1;
      refused = clear_stream_ids[clear_stream_ids.size() - 1];
      foreach (clear_stream_ids[position]) begin
        logic [31:0] id;
        id = clear_stream_ids[position];
        if (clear_stream_accepts.exists(id) && clear_stream_accepts[id] <= port_closed && port_closed >= 0) begin
          ids.push_back(id);
          last_hit |= clear_stream_accepts[id] == port_closed;
          early_hit |= clear_stream_accepts[id] == port_closed - 1;
          if (clear_stream_statuses.exists(id) && clear_stream_statuses[id] > clear_start) begin
            clear_start = clear_stream_statuses[id];
          end
        end
      end
      if (port_closed >= 0 && clear_stream_accepts.exists(refused)
          && clear_stream_accepts[refused] > port_closed + 1) begin
        refused_hit = 1'b1;
        ids.push_back(refused);
        if (clear_stream_accepts[refused] < port_closed + 256 || clear_start < 0
            || clear_stream_accepts[refused] < clear_start + 256) begin
          fail($sformatf({"the insert refused at edge %0d was accepted at edge %0d, while the clear was still ",
                          "running (last queued status at edge %0d)"},
                         port_closed + 1, clear_stream_accepts[refused], clear_start));
        end
      end
      if (!last_hit || !early_hit || !refused_hit) begin
        fail($sformatf({"inserts around the closing edge missed: ready low after edge %0d, insert accepted there %b, ",
                        "one edge before %b, refused after it %b"},
                       port_closed, last_hit, early_hit, refused_hit));
      end
      lookups_on_every_lane(ids);
    end
  endtask

  task automatic test_directed();
    logic [31:0]  ids [8];
    logic [127:0] entries [8];
    logic [31:0]  id;
    logic [31:0]  other;
    logic [127:0] entry;
    logic [127:0] image;
    logic [31:0]  colliding [9];

    // DELETED RECORDS, FIRST WHILE THE ROUND AND VICTIM POINTERS ARE AT THEIR RESET VALUES
    revival_case();
    reclaimed_record_case();

    // MASKS: state s bars types s and s+8, phase p bars types 15-p and 7-p
    for (int word = 0; word < 4; word++) begin
      logic [15:0] low;
      logic [15:0] high;
      low = (16'h0101 << (2 * word));
      high = (16'h0101 << (2 * word + 1));
      register_write(REG_STATE_MASK_BASE + 10'(word), {high, low});
      low = (16'h8080 >> (2 * word));
      high = (16'h8080 >> (2 * word + 1));
      register_write(REG_PHASE_MASK_BASE + 10'(word), {high, low});
    end

    // INSTRUMENTS IN EVERY STATE AND PHASE
    for (int k = 0; k < 8; k++) begin
      ids[k] = fresh_id();
      entries[k] = make_entry(ids[k], 32'd1000 + 32'(100 * k), 32'd2000 + 32'(100 * k), 16'd100 + 16'(k),
                              3'(k), 3'(7 - k), 9'(7 + k), 1'b1);
      offer_intended(entry_update(entries[k], OP_ENTRY_WRITE), RESULT_INSERTED);
      while (update_offers.size() > 0) begin
        @(negedge clk);
      end
    end
    wait_updates_done(200);

    // every type against every state and phase mask
    for (int k = 0; k < 8; k++) begin
      for (int order_type = 0; order_type < 16; order_type++) begin
        logic [6:0] bits;
        bits = '0;
        bits[2] = (order_type == k) || (order_type == k + 8);
        bits[3] = (order_type == 15 - (7 - k)) || (order_type == 7 - (7 - k));
        expect_lookup((k + order_type) % LANES,
                      make_order(ids[k], 32'd1500 + 32'(100 * k), 32'd50, 4'(order_type), 28'(16 * k + order_type)),
                      known(9'(7 + k), bits));
      end
    end

    // collars and quantity at and across their bounds, instrument 1: type 0 is free of bars
    entry = entries[1];
    expect_lookup(0, make_order(ids[1], 32'd1099, 32'd1, 4'd0, 28'h1), known(9'd8, 7'b0010000));
    expect_lookup(1, make_order(ids[1], 32'd1100, 32'd1, 4'd0, 28'h2), known(9'd8, 7'b0000000));
    expect_lookup(2, make_order(ids[1], 32'd2100, 32'd101, 4'd0, 28'h3), known(9'd8, 7'b0000000));
    expect_lookup(3, make_order(ids[1], 32'd2101, 32'd1, 4'd0, 28'h4), known(9'd8, 7'b0100000));
    expect_lookup(0, make_order(ids[1], 32'd1500, 32'd102, 4'd0, 28'h5), known(9'd8, 7'b1000000));
    expect_lookup(1, make_order(ids[1], 32'd1500, 32'h0001_0000, 4'd0, 28'h6), known(9'd8, 7'b1000000));
    expect_lookup(2, make_order(ids[1], 32'd0, 32'hffff_ffff, 4'd1, 28'h7), known(9'd8, 7'b1011100));
    expect_lookup(3, make_order(ids[1], 32'hffff_ffff, 32'd0, 4'd9, 28'h8), known(9'd8, 7'b0101100));
    expect_lookup(0, make_order(32'hdead_beef, 32'd1500, 32'd1, 4'd0, 28'h9), 16'h0003);
    expect_lookup(1, make_order(32'd0, 32'd0, 32'd0, 4'd0, 28'ha), 16'h0003);
    wait_lookups_done();

    // unsigned collars above 2^31
    id = fresh_id();
    offer_intended(entry_update(make_entry(id, 32'h8000_0000, 32'hf000_0000, 16'hffff, 3'd1, 3'd1, 9'd511, 1'b1),
                                OP_ENTRY_WRITE), RESULT_INSERTED);
    wait_updates_done(100);
    expect_lookup(0, make_order(id, 32'h7fff_ffff, 32'hffff, 4'd0, 28'hb), known(9'd511, 7'b0010000));
    expect_lookup(1, make_order(id, 32'hf000_0001, 32'h1_0000, 4'd0, 28'hc), known(9'd511, 7'b1100000));
    expect_lookup(2, make_order(id, 32'h8000_0000, 32'hffff, 4'd0, 28'hd), known(9'd511, 7'b0000000));
    wait_lookups_done();

    // RESULT CODES
    id = fresh_id();
    other = fresh_id();
    entry = make_entry(id, 32'd500, 32'd600, 16'd10, 3'd0, 3'd0, 9'd10, 1'b1);
    offer_intended(entry_update(entry, OP_ENTRY_WRITE), RESULT_INSERTED);
    entry = make_entry(id, 32'd700, 32'd800, 16'd20, 3'd0, 3'd0, 9'd11, 1'b1);
    offer_intended(entry_update(entry, OP_ENTRY_WRITE), RESULT_REPLACED);
    offer_intended(entry_update(entry, OP_ENTRY_WRITE), RESULT_STALE);
    offer_intended(entry_update(make_entry(id, 32'd1, 32'd2, 16'd3, 3'd4, 3'd5, 9'd5, 1'b1), OP_ENTRY_WRITE),
                   RESULT_STALE);
    wait_updates_done(200);

    // changes take their own field and version and keep the rest; the other fields of the image are noise
    image = {$urandom, $urandom, $urandom, $urandom};
    image[31:0] = id;
    image[ENTRY_STATE_LSB +: 3] = 3'd6;
    image[ENTRY_VERSION_LSB +: 9] = 9'd12;
    offer_intended(entry_update(image, OP_STATE_CHANGE), RESULT_REPLACED);
    wait_updates_done(100);
    expect_lookup(0, make_order(id, 32'd750, 32'd20, 4'd0, 28'h10), known(9'd12, 7'b0000000));
    expect_lookup(1, make_order(id, 32'd750, 32'd20, 4'd6, 28'h11), known(9'd12, 7'b0000100));
    expect_lookup(2, make_order(id, 32'd699, 32'd21, 4'd14, 28'h12), known(9'd12, 7'b1010100));
    wait_lookups_done();
    image = {$urandom, $urandom, $urandom, $urandom};
    image[31:0] = id;
    image[ENTRY_PHASE_LSB +: 3] = 3'd2;
    image[ENTRY_VERSION_LSB +: 9] = 9'd13;
    offer_intended(entry_update(image, OP_PHASE_CHANGE), RESULT_REPLACED);
    image = {$urandom, $urandom, $urandom, $urandom};
    image[31:0] = id;
    image[ENTRY_LOWER_LSB +: 32] = 32'd300;
    image[ENTRY_UPPER_LSB +: 32] = 32'd400;
    image[ENTRY_VERSION_LSB +: 9] = 9'd14;
    offer_intended(entry_update(image, OP_COLLAR_CHANGE), RESULT_REPLACED);
    image[ENTRY_VERSION_LSB +: 9] = 9'd14;
    offer_intended(entry_update(image, OP_STATE_CHANGE), RESULT_STALE);
    wait_updates_done(200);
    // phase 2 bars types 13 and 5, state 6 bars 6 and 14
    expect_lookup(0, make_order(id, 32'd350, 32'd20, 4'd0, 28'h13), known(9'd14, 7'b0000000));
    expect_lookup(1, make_order(id, 32'd401, 32'd20, 4'd13, 28'h14), known(9'd14, 7'b0101000));
    expect_lookup(2, make_order(id, 32'd299, 32'd21, 4'd6, 28'h15), known(9'd14, 7'b1010100));
    wait_lookups_done();

    // unknown instruments, deletes and the deleted record
    for (int opcode = 1; opcode < 4; opcode++) begin
      offer_intended(entry_update(make_entry(other, 0, 0, 0, 0, 0, 9'd1, 1'b1), 4'(opcode)), RESULT_UNKNOWN);
    end
    offer_intended(entry_update(make_entry(other, 0, 0, 0, 0, 0, 9'd1, 1'b0), OP_ENTRY_WRITE), RESULT_UNKNOWN);
    offer_intended(entry_update(make_entry(id, 0, 0, 0, 0, 0, 9'd14, 1'b0), OP_ENTRY_WRITE), RESULT_STALE);
    offer_intended(entry_update(make_entry(id, 0, 0, 0, 0, 0, 9'd15, 1'b0), OP_ENTRY_WRITE), RESULT_DELETED);
    wait_updates_done(200);
    expect_lookup(0, make_order(id, 32'd350, 32'd20, 4'd0, 28'h16), 16'h0003);
    wait_lookups_done();
    offer_intended(entry_update(make_entry(id, 32'd1, 32'd9, 16'd9, 3'd0, 3'd0, 9'd15, 1'b1), OP_ENTRY_WRITE),
                   RESULT_STALE);
    offer_intended(entry_update(make_entry(id, 32'd1, 32'd9, 16'd9, 3'd0, 3'd0, 9'd10, 1'b1), OP_ENTRY_WRITE),
                   RESULT_STALE);
    offer_intended(entry_update(make_entry(id, 32'd1, 32'd9, 16'd9, 3'd3, 3'd0, 9'd16, 1'b1), OP_STATE_CHANGE),
                   RESULT_UNKNOWN);
    wait_updates_done(200);
    expect_lookup(1, make_order(id, 32'd5, 32'd5, 4'd0, 28'h17), 16'h0003);
    wait_lookups_done();
    offer_intended(entry_update(make_entry(id, 32'd1, 32'd9, 16'd9, 3'd0, 3'd0, 9'd16, 1'b1), OP_ENTRY_WRITE),
                   RESULT_INSERTED);
    wait_updates_done(200);
    expect_lookup(2, make_order(id, 32'd5, 32'd5, 4'd1, 28'h18), known(9'd16, 7'b0000000));
    wait_lookups_done();

    // malformed: every opcode above 3, and reserved bits
    for (int opcode = 4; opcode < 16; opcode++) begin
      offer_intended(entry_update(make_entry(id, 32'd0, 32'd0, 16'd0, 3'd7, 3'd7, 9'd100, 1'b1), 4'(opcode)),
                     RESULT_MALFORMED);
    end
    for (int bit_position = 160; bit_position < 192; bit_position += 7) begin
      logic [191:0] update;
      update = entry_update(make_entry(id, 32'd0, 32'd0, 16'd0, 3'd7, 3'd7, 9'd100, 1'b1), OP_ENTRY_WRITE);
      update[bit_position] = 1'b1;
      offer_intended(update, RESULT_MALFORMED);
    end
    wait_updates_done(400);
    expect_lookup(3, make_order(id, 32'd5, 32'd5, 4'd1, 28'h19), known(9'd16, 7'b0000000));
    wait_lookups_done();

    // VERSIONS MODULO 512
    id = fresh_id();
    offer_intended(entry_update(make_entry(id, 32'd10, 32'd20, 16'd5, 3'd0, 3'd0, 9'd508, 1'b1), OP_ENTRY_WRITE),
                   RESULT_INSERTED);
    offer_intended(entry_update(make_entry(id, 0, 0, 0, 3'd0, 3'd0, 9'd511, 1'b1), OP_STATE_CHANGE), RESULT_REPLACED);
    offer_intended(entry_update(make_entry(id, 0, 0, 0, 3'd0, 3'd0, 9'd2, 1'b1), OP_STATE_CHANGE), RESULT_REPLACED);
    offer_intended(entry_update(make_entry(id, 0, 0, 0, 3'd0, 3'd0, 9'd258, 1'b1), OP_STATE_CHANGE), RESULT_STALE);
    offer_intended(entry_update(make_entry(id, 0, 0, 0, 3'd0, 3'd0, 9'd257, 1'b1), OP_PHASE_CHANGE), RESULT_REPLACED);
    offer_intended(entry_update(make_entry(id, 0, 0, 0, 3'd0, 3'd0, 9'd257, 1'b1), OP_PHASE_CHANGE), RESULT_STALE);
    offer_intended(entry_update(make_entry(id, 32'd10, 32'd20, 0, 3'd0, 3'd0, 9'd0, 1'b1), OP_COLLAR_CHANGE),
                   RESULT_REPLACED);
    wait_updates_done(300);
    expect_lookup(0, make_order(id, 32'd15, 32'd5, 4'd1, 28'h20), known(9'd0, 7'b0000000));
    wait_lookups_done();

    // types 1 to 6 are barred by no mask in state 0 and phase 0

    // TWO UPDATES OF ONE INSTRUMENT IN CONSECUTIVE CYCLES, WITH LOOKUPS ON EVERY LANE
    id = fresh_id();
    listed_ids.delete();
    offer_intended(entry_update(make_entry(id, 32'd100, 32'd200, 16'd50, 3'd0, 3'd0, 9'd1, 1'b1), OP_ENTRY_WRITE),
                   RESULT_INSERTED);
    wait_updates_done(100);
    listed_ids.push_back(id);
    unknown_percent = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b1;
    end
    wait_cycles(5);
    offer_intended(entry_update(make_entry(id, 0, 0, 0, 3'd6, 3'd0, 9'd2, 1'b1), OP_STATE_CHANGE), RESULT_REPLACED);
    offer_intended(entry_update(make_entry(id, 0, 0, 0, 3'd0, 3'd2, 9'd3, 1'b1), OP_PHASE_CHANGE), RESULT_REPLACED);
    wait_updates_done(100);
    wait_cycles(20);
    offer_intended(entry_update(make_entry(id, 32'd150, 32'd160, 0, 3'd0, 3'd0, 9'd5, 1'b1), OP_COLLAR_CHANGE),
                   RESULT_REPLACED);
    offer_intended(entry_update(make_entry(id, 0, 0, 0, 3'd1, 3'd0, 9'd4, 1'b1), OP_STATE_CHANGE), RESULT_STALE);
    wait_updates_done(100);
    wait_cycles(20);
    offer_intended(entry_update(make_entry(id, 0, 0, 0, 3'd0, 3'd0, 9'd6, 1'b0), OP_ENTRY_WRITE), RESULT_DELETED);
    offer_intended(entry_update(make_entry(id, 32'd1, 32'd2, 16'd3, 3'd0, 3'd0, 9'd7, 1'b1), OP_ENTRY_WRITE),
                   RESULT_INSERTED);
    wait_updates_done(100);
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b0;
    end
    wait_lookups_done();
    expect_lookup(0, make_order(id, 32'd2, 32'd3, 4'd1, 28'h21), known(9'd7, 7'b0000000));
    wait_lookups_done();

    // INSERT WITH AN EMPTY WAY SLOT WHILE THE STASH HAS ONE FREE SLOT, THEN TABLE FULL
    colliding_matrices();
    for (int k = 0; k < 9; k++) begin
      colliding[k] = {8'(k + 1), 24'h5a_c3_17};
    end
    for (int k = 0; k < 6; k++) begin
      offer_intended(entry_update(make_entry(colliding[k], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'(k), 1'b1),
                                  OP_ENTRY_WRITE), RESULT_INSERTED);
    end
    wait_updates_done(200);
    stash_write_edges(colliding[6]);
    wait_updates_done(200);
    if (model.stash_listed() != 3) begin
      fail($sformatf("the model holds %0d stash entries, the test needs 3", model.stash_listed()));
    end
    id = 32'h0a5a_c316;
    offer_intended(entry_update(make_entry(id, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1), OP_ENTRY_WRITE),
                   RESULT_INSERTED);
    wait_updates_done(100);
    offer_intended(entry_update(make_entry(colliding[7], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                OP_ENTRY_WRITE), RESULT_TABLE_FULL);
    wait_updates_done(4000);
    for (int k = 0; k < 8; k++) begin
      expect_lookup(k % LANES, make_order(colliding[k], 32'd50, 32'd5, 4'd1, 28'(k)),
                    k < 7 ? known(9'(k), 7'b0) : 16'h0003);
    end
    expect_lookup(0, make_order(id, 32'd50, 32'd5, 4'd1, 28'h30), known(9'd1, 7'b0));
    wait_lookups_done();
    reset_matrices();

    clear_meets_update();
    relocation_chain_case();
  endtask

  // RACE
  task automatic race_updates(input int count, input int spacing, input int jitter);
    for (int index = 0; index < count; index++) begin
      logic [31:0] id;
      logic [191:0] update;
      int          gap;
      while (update_offers.size() > 0) begin
        @(negedge clk);
      end
      id = listed_ids[random_below(listed_ids.size())];
      if (!shadow_listed[id]) begin
        update = entry_update(random_entry(id, shadow_version[id] + 9'd1), OP_ENTRY_WRITE);
      end else if (jitter > 0 && random_below(16) == 0) begin
        update = entry_update(make_entry(id, 0, 0, 0, 0, 0, shadow_version[id] + 9'd1, 1'b0), OP_ENTRY_WRITE);
      end else begin
        update = random_change(id, 1'b1);
      end
      gap = spacing + (jitter > 0 ? random_below(jitter) : 0);
      if (jitter > 0 && random_below(10) == 0) begin
        gap = 1;
      end
      shadow_offer(update, cycle + gap);
    end
    wait_updates_done(400);
    wait_cycles(20);
  endtask

  // An update accepted at each offset from a round's lane write, so that it meets every step of the next round.
  // Each finds the queue empty, so its status must leave at U+7 and its lane write be seen from U+10.
  task automatic round_offset_sweep();
    for (int offset = 0; offset < 12; offset++) begin
      longint low_edge;
      logic [31:0] id;
      int     waited;
      wait_updates_done(200);
      waited = 0;
      while (order_ready[0] !== 1'b0 && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 200) begin
        fail("no relocation round wrote the lanes within 200 cycles");
        return;
      end
      low_edge = cycle + 1;
      id = listed_ids[random_below(listed_ids.size())];
      shadow_offer(random_change(id, 1'b1), low_edge + 1 + offset);
      while (update_offers.size() > 0) begin
        @(negedge clk);
      end
      if (updates.size() == 0 || updates[updates.size() - 1].accept_edge != low_edge + 1 + offset
          || !updates[updates.size() - 1].exact) begin
        fail($sformatf("the update meant for %0d cycles after a round's lane write did not find the queue empty",
                       offset + 1));
      end
    end
    wait_updates_done(200);
  endtask

  task automatic test_race();
    int low;

    // plain table: every lane looks up the same eight instruments
    for (int k = 0; k < 8; k++) begin
      shadow_offer(entry_update(random_entry(fresh_id(), 9'($urandom)), OP_ENTRY_WRITE), 0);
      while (update_offers.size() > 0) begin
        @(negedge clk);
      end
    end
    wait_updates_done(200);
    unknown_percent = 0;
    probe_lanes = 2;
    probe_updates = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b1;
    end
    race_updates(300, 8, 14);

    // rounds running: three colliding entries wait in the stash while updates arrive in every cycle of a round
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b0;
    end
    probe_updates = 1'b0;
    wait_lookups_done();
    colliding_matrices();
    for (int k = 0; k < 7; k++) begin
      shadow_offer(entry_update(random_entry({8'(k + 1), 24'h31_41_59}, 9'd1), OP_ENTRY_WRITE), 0);
    end
    wait_updates_done(200);
    probe_updates = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b1;
    end
    // Rounds alone give one lane write per token, every 8 cycles; updates 9 cycles apart then meet every
    // cycle of that cadence.
    count_ready_low(80, low);
    note($sformatf("%0d lane SRAM writes in 80 cycles of relocation rounds alone", low));
    if (low < 5) begin
      fail($sformatf("only %0d lane SRAM writes in 80 cycles: relocation rounds are not running", low));
    end
    if (low > 14) begin
      fail($sformatf("%0d lane SRAM writes in 80 cycles of rounds: more than a full bucket and one token in 8 cycles",
                     low));
    end
    round_offset_sweep();
    fork
      count_ready_low(9 * 40 + 40, low);
      race_updates(40, 9, 0);
    join
    note($sformatf("%0d lane SRAM writes while 40 updates met relocation rounds", low));

    // PACING: entries wait in the stash while an update arrives every 8 cycles
    // A delete unparks the stash and frees one slot; the two entries left keep asking for rounds, which
    // must find no token because every update spends the one that the bucket gains in its 8 cycles.
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b0;
    end
    probe_updates = 1'b0;
    wait_lookups_done();
    begin
      logic [31:0] deleted;
      logic [31:0] normal [$];
      longint      first_update;
      real         rate;
      deleted = listed_ids[0];
      offer_intended(entry_update(make_entry(deleted, 0, 0, 0, 0, 0, shadow_version[deleted] + 9'd1, 1'b0),
                                  OP_ENTRY_WRITE), RESULT_DELETED);
      for (int k = 0; k < 16; k++) begin
        logic [31:0] id;
        id = fresh_id();
        normal.push_back(id);
        shadow_offer(entry_update(random_entry(id, 9'd1), OP_ENTRY_WRITE), 0);
        while (update_offers.size() > 0) begin
          @(negedge clk);
        end
      end
      wait_updates_done(200);
      listed_ids = normal;
      probe_updates = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        generate_lookups[lane] = 1'b1;
      end
      wait_cycles(40);
      first_update = cycle + 4;
      for (int k = 0; k < 120; k++) begin
        shadow_offer(random_change(normal[random_below(normal.size())], 1'b1), first_update + 8 * k);
      end
      window_lookups = 0;
      window_start = first_update + 8;
      window_end = first_update + 8 * 120;
      while (cycle < window_end + 20) begin
        @(negedge clk);
      end
      rate = real'(window_lookups) / real'(window_end - window_start);
      note($sformatf("%0.4f lookups a cycle with entries waiting in the stash and an update every 8 cycles", rate));
      $display("FIGURE stash_waiting_lookups_per_cycle %0.4f", rate);
      // One round may still take a token gained between two updates as the pattern settles.
      if (window_lookups < 4 * ((window_end - window_start) * 7 / 8 - 1)) begin
        fail($sformatf("%0d lookups in %0d cycles: relocation rounds took lane cycles that the updates' tokens did not pay for",
                       window_lookups, window_end - window_start));
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b0;
    end
    probe_updates = 1'b0;
    wait_lookups_done();
    wait_updates_done(200);
    drained_bucket_case(1'b1);
    drained_bucket_case(1'b0);
    reset_matrices();
    in_flight_sweep();
    $display("FIGURE race_update_latency_cycles %0d", update_latency_max);
  endtask

  // DRAINED TOKEN BUCKET
  // Back-to-back inserts write the lane SRAMs once every 4 cycles, twice the rate at which the bucket gains
  // tokens, so 49 of them leave it at most one token above its floor of -8. The last insert (B5) finds its
  // own slots and all but one stash slot taken and waits under rule 4 for one round, which moves a stash
  // entry into the deleted record that the delete of A1 left in way 0. With lookups enabled that round
  // needs a token, and the eighth gain after the last update's write comes at least 57 cycles later.
  // With lookups disabled it starts as soon as the engine is free.
  task automatic drained_bucket_case(input bit enable);
    logic [31:0]  family_a [7];
    logic [31:0]  family_b [5];
    logic [191:0] update;
    logic [27:0]  last_write_sequence;
    logic [27:0]  waiting_sequence;
    longint       last_write_status;
    longint       waiting_status;
    longint       writes_before;
    longint       start;
    int           low;

    if (!enable) begin
      set_enable(1'b0);
    end
    clear_table(enable);
    for (int k = 0; k < 7; k++) begin
      family_a[k] = {8'(k + 1), 24'h5e_27_b4};
    end
    for (int k = 0; k < 5; k++) begin
      family_b[k] = {8'(k + 1), 24'h19_d0_6a};
    end

    writes_before = sram_writes_accepted;
    for (int k = 0; k < 7; k++) begin
      offer_intended(entry_update(make_entry(family_a[k], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                  OP_ENTRY_WRITE), RESULT_INSERTED);
    end
    for (int k = 0; k < 4; k++) begin
      offer_intended(entry_update(make_entry(family_b[k], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                  OP_ENTRY_WRITE), RESULT_INSERTED);
    end
    offer_intended(entry_update(make_entry(family_a[0], 0, 0, 0, 3'd0, 3'd0, 9'd2, 1'b0), OP_ENTRY_WRITE),
                   RESULT_DELETED);
    for (int k = 0; k < 40; k++) begin
      update = entry_update(random_entry($urandom | 32'h1, 9'd1), OP_ENTRY_WRITE);
      offer_intended(update, RESULT_INSERTED);
    end
    last_write_sequence = update[UPDATE_SEQUENCE_LSB +: 28];
    update = entry_update(make_entry(family_b[4], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1), OP_ENTRY_WRITE);
    waiting_sequence = update[UPDATE_SEQUENCE_LSB +: 28];
    offer_intended(update, RESULT_INSERTED);

    // Ready is counted until two cycles after B5's status, before any later round can have written.
    start = cycle;
    low = 0;
    last_write_status = -1;
    waiting_status = -1;
    while (waiting_status < 0 && cycle < start + 3000) begin
      @(negedge clk);
      low += order_ready[0] ? 0 : 1;
      if (status_valid && status_data[27:0] == last_write_sequence) begin
        last_write_status = cycle;
      end
      if (status_valid && status_data[27:0] == waiting_sequence) begin
        waiting_status = cycle;
      end
    end
    repeat (2) begin
      @(negedge clk);
      low += order_ready[0] ? 0 : 1;
    end
    if (waiting_status < 0 || last_write_status < 0) begin
      fail("no status for the insert that waits for a round after the bucket was drained");
    end else if (model.rounds_run != 1 || model.round_sram_writes != 1) begin
      fail($sformatf("the model ran %0d rounds for the waiting insert, the test needs one that writes a way",
                     model.rounds_run));
    end else if (enable) begin
      note($sformatf("round %0d cycles after the last update drained the bucket, %0d lane SRAM writes for %0d",
                     waiting_status - last_write_status, low, sram_writes_accepted - writes_before));
      if (waiting_status - last_write_status < 57) begin
        fail($sformatf("the waiting insert finished %0d cycles after the update that drained the bucket: its round ran without a token",
                       waiting_status - last_write_status));
      end
      if (low != sram_writes_accepted - writes_before) begin
        fail($sformatf("%0d cycles without order ready for %0d lane SRAM writes of updates and their round",
                       low, sram_writes_accepted - writes_before));
      end
    end else begin
      note($sformatf("round %0d cycles after the last update drained the bucket, lookups disabled",
                     waiting_status - last_write_status));
      if (waiting_status - last_write_status >= 57) begin
        fail($sformatf("the waiting insert finished %0d cycles after the update that drained the bucket: rounds waited for tokens while CONTROL.ENABLE was 0",
                       waiting_status - last_write_status));
      end
    end
    wait_updates_done(200);
    if (!enable) begin
      set_enable(1'b1);
    end
  endtask

  // RELOCATION CHAINS AND PARKING
  // Lane SRAM writes are counted at the order ready ports from a mark and held against the model: the writes of
  // the updates plus one for each round. A chain has ended once no write has come for 100 cycles, longer than
  // a bucket at its floor of -8 takes to gain a token again.
  longint      chain_low_mark = 0;
  longint      chain_write_mark = 0;
  int          chain_rounds = 0;      // rounds the model has run since the mark
  logic [8:0]  chain_version [logic [31:0]];

  task automatic chain_mark();
    chain_low_mark = ready_low_cycles;
    chain_write_mark = sram_writes_accepted;
    chain_rounds = 0;
  endtask

  task automatic chain_settle(input int rounds_meant, input string what);
    int     quiet;
    int     rounds;
    longint expected;
    wait_updates_done(600);
    quiet = 0;
    for (int step = 0; step < 4000 && quiet < 100; step++) begin
      @(negedge clk);
      quiet = (order_ready[0] === 1'b1) ? quiet + 1 : 0;
    end
    rounds = model.settle();
    if (rounds_meant >= 0 && rounds != rounds_meant) begin
      fail($sformatf("the model runs %0d rounds after %s, the test means %0d", rounds, what, rounds_meant));
    end
    expected = sram_writes_accepted - chain_write_mark + chain_rounds + rounds;
    note($sformatf("%0d lane SRAM writes for %s, %0d expected", ready_low_cycles - chain_low_mark, what, expected));
    if (ready_low_cycles - chain_low_mark != expected) begin
      fail($sformatf("%0d lane SRAM writes for %s, expected %0d from %0d of updates and %0d of rounds",
                     ready_low_cycles - chain_low_mark, what, expected, sram_writes_accepted - chain_write_mark,
                     chain_rounds + rounds));
    end
    chain_mark();
  endtask

  function automatic logic [191:0] chain_insert(logic [31:0] id, logic [8:0] version);
    chain_version[id] = version;
    return entry_update(make_entry(id, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, version, 1'b1), OP_ENTRY_WRITE);
  endfunction

  function automatic logic [191:0] chain_delete(logic [31:0] id);
    chain_version[id]++;
    return entry_update(make_entry(id, 0, 0, 0, 3'd0, 3'd0, chain_version[id], 1'b0), OP_ENTRY_WRITE);
  endfunction

  function automatic logic [191:0] chain_change(logic [31:0] id);
    chain_version[id]++;
    return entry_update(make_entry(id, 0, 0, 0, 3'(chain_version[id]), 3'd0, chain_version[id], 1'b1), OP_STATE_CHANGE);
  endfunction

  function automatic logic [31:0] stash_resident();
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      if (model.stash_state[slot] == SLOT_LISTED) begin
        return entry_id(model.stash_entry[slot]);
      end
    end
    return '0;
  endfunction

  // Core reset, colliding matrices, and lookups of the family and of an instrument that shares none of its slots
  task automatic chain_start(input logic [23:0] low_bits, output logic [31:0] family [6], output logic [31:0] other);
    bit shared;
    pulse_reset(1'b1, 1'b0);
    wait_ready(1000);
    colliding_matrices();
    chain_version.delete();
    for (int k = 0; k < 6; k++) begin
      family[k] = {8'(k + 1), low_bits};
    end
    do begin
      other = fresh_id();
      shared = 1'b0;
      for (int way = 0; way < WAYS; way++) begin
        shared |= model.index_of(way, other) == model.index_of(way, family[0]);
      end
    end while (shared);
    listed_ids.delete();
    for (int k = 0; k < 6; k++) begin
      listed_ids.push_back(family[k]);
    end
    listed_ids.push_back(other);
    unknown_percent = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b1;
    end
  endtask

  task automatic chain_stop(input logic [31:0] family [6], input logic [31:0] other);
    logic [31:0] ids [$];
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b0;
    end
    wait_lookups_done();
    listed_ids.delete();
    ids.push_back(other);
    for (int k = 0; k < 6; k++) begin
      ids.push_back(family[k]);
    end
    lookups_on_every_lane(ids);
    reset_matrices();
  endtask

  // Chains of relocation rounds from the reset values of both pointers, called from the directed run. Four
  // family members fill their slots in every way and the fifth starts a chain of 32 rounds of three broadcasts,
  // with every lane looking the family up in every cycle. Updates of the parked entry keep it parked, a delete
  // unparks it, and a change part-way through a chain keeps its count. The entry left in the stash after each
  // chain follows from the victim pointer, which a round of two broadcasts leaves where it is; a delete of that
  // entry writes only the stash, and its deleted record there must be found by the updates after it.
  task automatic relocation_chain_case();
    logic [31:0] family [6];
    logic [31:0] other;
    logic [31:0] resident;
    logic [31:0] neighbour;
    logic [31:0] listed [$];
    logic [8:0]  version;
    longint      start;

    chain_start(24'h2c_9e_53, family, other);
    chain_mark();
    offer_intended(chain_insert(other, 9'd1), RESULT_INSERTED);
    for (int k = 0; k < 5; k++) begin
      offer_intended(chain_insert(family[k], 9'd1), RESULT_INSERTED);
    end
    offer_intended(chain_change(family[4]), RESULT_REPLACED);
    chain_settle(32, "a new stash entry changed before its first round");

    // the parked entry stays parked through a change of every member
    for (int k = 0; k < 5; k++) begin
      offer_intended(chain_change(family[k]), RESULT_REPLACED);
    end
    chain_settle(0, "changes of every member with the stash entry parked");

    // a delete in way 2 unparks, and one round of two broadcasts fills its record
    neighbour = entry_id(model.way_entry[2][model.index_of(2, family[0])]);
    offer_intended(chain_delete(neighbour), RESULT_DELETED);
    chain_settle(1, "a delete in way 2");
    offer_intended(chain_insert(family[5], 9'd1), RESULT_INSERTED);
    chain_settle(32, "an insert into the stash after a round of two broadcasts");

    // the deleted record of the parked entry, searched by updates that each follow one of another instrument
    resident = stash_resident();
    neighbour = entry_id(model.way_entry[0][model.index_of(0, family[0])]);
    offer_intended(chain_delete(resident), RESULT_DELETED);
    version = chain_version[resident];
    offer_intended(chain_change(neighbour), RESULT_REPLACED);
    offer_intended(entry_update(make_entry(resident, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, version, 1'b1),
                                OP_ENTRY_WRITE), RESULT_STALE);
    offer_intended(chain_change(neighbour), RESULT_REPLACED);
    offer_intended(entry_update(make_entry(resident, 0, 0, 0, 3'd0, 3'd0, version, 1'b0), OP_ENTRY_WRITE),
                   RESULT_STALE);
    offer_intended(chain_change(neighbour), RESULT_REPLACED);
    offer_intended(entry_update(make_entry(resident, 0, 0, 0, 3'd2, 3'd0, version + 9'd1, 1'b1), OP_STATE_CHANGE),
                   RESULT_UNKNOWN);
    offer_intended(chain_change(neighbour), RESULT_REPLACED);
    offer_intended(chain_insert(resident, version + 9'd1), RESULT_INSERTED);
    chain_settle(32, "a delete and a revival of the stash entry");

    // a delete of another instrument unparks, and changes of every member part-way through the chain
    for (int k = 0; k < 6; k++) begin
      logic [127:0] entry;
      if (model.lookup(family[k], entry)) begin
        listed.push_back(family[k]);
      end
    end
    offer_intended(chain_delete(other), RESULT_DELETED);
    start = cycle;
    while (ready_low_cycles - chain_low_mark < 4 && cycle < start + 400) begin
      @(negedge clk);
    end
    foreach (listed[position]) begin
      offer_intended(chain_change(listed[position]), RESULT_REPLACED);
    end
    chain_settle(32, "a delete of another instrument and changes part-way through the chain");

    chain_stop(family, other);
  endtask

  // An update of the entry that the next round carries, or of its victim, at each offset from the lane write of
  // the round before, called from the race run. A change of every other member follows it back to back. The
  // first update may meet the round, which is abandoned or ends its steps first, and no round runs inside the
  // batch, so the batch writes four lane SRAMs wherever the rounds have left the family. Every lane write beyond
  // the updates' is a round, and the model runs as many. The first update finds the queue empty, so its status
  // leaves at U+7 and every lookup from U+10 sees it.
  task automatic in_flight_sweep();
    logic [31:0] family [6];
    logic [31:0] other;
    logic [31:0] carried;
    logic [31:0] victim;
    int          rounds_seen;
    int          batches;
    longint      start;

    chain_start(24'h71_0b_e6, family, other);
    offer_intended(chain_insert(other, 9'd1), RESULT_INSERTED);
    for (int k = 0; k < 4; k++) begin
      offer_intended(chain_insert(family[k], 9'd1), RESULT_INSERTED);
    end
    wait_updates_done(200);
    wait_cycles(3);
    chain_mark();
    offer_intended(chain_insert(family[4], 9'd1), RESULT_INSERTED);

    batches = 0;
    for (int attempt = 0; attempt < 40 && batches < 24; attempt++) begin
      wait_updates_done(200);
      wait_cycles(3);
      start = cycle;
      while (order_ready[0] === 1'b1 && cycle < start + 200) begin
        @(negedge clk);
      end
      // one more cycle, so that the monitor has counted the write just seen
      @(negedge clk);
      rounds_seen = int'(ready_low_cycles - chain_low_mark - (sram_writes_accepted - chain_write_mark));
      while (chain_rounds < rounds_seen && model.run_round()) begin
        chain_rounds++;
      end
      if (chain_rounds != rounds_seen) begin
        fail($sformatf("%0d rounds wrote the lanes, the model can run only %0d", rounds_seen, chain_rounds));
        break;
      end
      if (!model.next_round(carried, victim)) begin
        offer_intended(chain_delete(other), RESULT_DELETED);
        offer_intended(chain_insert(other, chain_version[other] + 9'd1), RESULT_INSERTED);
        continue;
      end
      if (cycle > start + 200) begin
        fail("no round wrote the lanes within 200 cycles, although the model holds an unparked stash entry");
        break;
      end
      if (batches % 2 == 0) begin
        offer_timed(chain_change(carried), cycle + batches / 2, RESULT_REPLACED);
        offer_intended(chain_change(victim), RESULT_REPLACED);
      end else begin
        offer_timed(chain_change(victim), cycle + batches / 2, RESULT_REPLACED);
        offer_intended(chain_change(carried), RESULT_REPLACED);
      end
      for (int k = 0; k < 5; k++) begin
        if (family[k] != carried && family[k] != victim) begin
          offer_intended(chain_change(family[k]), RESULT_REPLACED);
        end
      end
      batches++;
    end
    if (batches < 24) begin
      fail($sformatf("only %0d of 24 update batches met a running chain", batches));
    end
    chain_settle(-1, "updates of the carried entry and its victim at every offset from a round");
    chain_stop(family, other);
  endtask

  // LOAD
  task automatic test_load();
    logic [31:0] ids [$];
    logic [31:0] colliding [10];
    logic [255:0] matrices [WAYS];
    int          low;
    longint      low_before;

    set_enable(1'b0);
    fork
      begin
        logic [31:0] data;
        bit          error;
        wait_cycles(400);
        register_read(REG_QUEUE, data, error);
        if (error || data[6:0] == 0 || data[6:0] > 7'd64) begin
          fail($sformatf("QUEUE reads %0d (error %b) while updates arrive back to back", data[6:0], error));
        end
      end
    join_none
    while (ids.size() < 950) begin
      logic [31:0] id;
      id = $urandom;
      if (id != 0 && !(id inside {ids})) begin
        ids.push_back(id);
        offer_intended(entry_update(random_entry(id, 9'($urandom)), OP_ENTRY_WRITE), RESULT_INSERTED);
      end
    end
    wait_updates_done(20000);
    if (model.listed_count() != 950) begin
      fail($sformatf("the model lists %0d instruments after the load", model.listed_count()));
    end
    set_enable(1'b1);
    wait_cycles(50);
    for (int k = 0; k < 50; k++) begin
      ids.push_back($urandom);
    end
    lookups_of(ids);

    // colliding IDs: rounds must stop once every stash entry is parked
    colliding_matrices();
    low_before = ready_low_cycles;
    for (int k = 0; k < 10; k++) begin
      colliding[k] = {8'(k + 1), 24'h27_18_28};
      offer_intended(entry_update(make_entry(colliding[k], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'(k), 1'b1),
                                  OP_ENTRY_WRITE), k < 7 ? RESULT_INSERTED : RESULT_TABLE_FULL);
    end
    wait_updates_done(6000);
    count_ready_low(600, low);
    if (low != 0) begin
      fail($sformatf("%0d lane SRAM writes in 600 cycles after every stash entry was parked", low));
    end

    // Four inserts write ways; each of the three stash entries then starts a chain of 32 rounds with one
    // lane SRAM write each before its last victim is parked.
    note($sformatf("%0d lane SRAM writes from the first colliding insert until every stash entry was parked",
                   ready_low_cycles - low_before));
    if (ready_low_cycles - low_before != 4 + 3 * 32) begin
      fail($sformatf("%0d lane SRAM writes until every stash entry was parked, expected %0d",
                     ready_low_cycles - low_before, 4 + 3 * 32));
    end
    ids.delete();
    for (int k = 0; k < 10; k++) begin
      ids.push_back(colliding[k]);
    end
    lookups_of(ids);

    // a delete unparks, and the freed slot takes a stash entry
    offer_intended(entry_update(make_entry(colliding[0], 0, 0, 0, 0, 0, 9'd1, 1'b0), OP_ENTRY_WRITE), RESULT_DELETED);
    wait_updates_done(100);
    wait_cycles(400);
    offer_intended(entry_update(make_entry(colliding[8], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd3, 1'b1),
                                OP_ENTRY_WRITE), RESULT_INSERTED);
    wait_updates_done(4000);
    lookups_of(ids);

    // a clear empties the table and ends parking
    clear_table(1'b1);
    lookups_of(ids);
    reset_matrices();
    offer_intended(entry_update(make_entry(colliding[0], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                OP_ENTRY_WRITE), RESULT_INSERTED);
    wait_updates_done(100);
    lookups_of(ids);

    // EVERY H3 WORD AND EVERY ENTRY BIT, IN EVERY WAY OF EVERY LANE
    // Each way takes another way's reset matrix, so every word of every lane copy changes. Entries have every
    // field random, and the masks bar one type for each state and phase.
    set_enable(1'b0);
    for (int way = 0; way < WAYS; way++) begin
      matrices[way] = H3_RESET[(way + 1) % WAYS];
    end
    write_matrices(matrices);
    clear_table(1'b0);
    for (int word = 0; word < 4; word++) begin
      register_write(REG_STATE_MASK_BASE + 10'(word), {16'h0002 << (2 * word), 16'h0001 << (2 * word)});
      register_write(REG_PHASE_MASK_BASE + 10'(word), {16'h0200 << (2 * word), 16'h0100 << (2 * word)});
    end
    ids.delete();
    while (ids.size() < 600) begin
      logic [31:0] id;
      id = $urandom;
      if (id != 0 && !(id inside {ids})) begin
        ids.push_back(id);
        offer_intended(entry_update(make_entry(id, $urandom, $urandom, 16'($urandom), 3'($urandom), 3'($urandom),
                                               9'($urandom), 1'b1), OP_ENTRY_WRITE), RESULT_INSERTED);
      end
    end
    wait_updates_done(20000);
    set_enable(1'b1);
    wait_cycles(50);
    lookups_on_every_lane(ids);
    for (int way = 0; way < WAYS; way++) begin
      int taken;
      taken = 0;
      for (int index = 0; index < 256 && taken < 24; index++) begin
        if (model.way_state[way][index] == SLOT_LISTED) begin
          for (int lane = 0; lane < LANES; lane++) begin
            boundary_lookups(lane, model.way_entry[way][index]);
          end
          taken++;
        end
      end
      if (taken < 24) begin
        fail($sformatf("the model holds only %0d entries in way %0d", taken, way));
      end
    end
    wait_lookups_done();
    reset_matrices();
    token_phase_case();
  endtask

  // Orders at each collar and at the maximum quantity, and one step past them, of types that the state and
  // phase bar, so that every bit of the entry decides some verdict bit.
  task automatic boundary_lookups(input int lane, input logic [127:0] entry);
    logic [31:0] id;
    logic [31:0] lower;
    logic [31:0] upper;
    logic [31:0] max_qty;
    logic [3:0]  state_type;
    logic [3:0]  phase_type;
    id = entry[ENTRY_ID_LSB +: 32];
    lower = entry[ENTRY_LOWER_LSB +: 32];
    upper = entry[ENTRY_UPPER_LSB +: 32];
    max_qty = 32'(entry[ENTRY_MAX_QTY_LSB +: 16]);
    state_type = 4'(entry[ENTRY_STATE_LSB +: 3]);
    phase_type = 4'(8 + entry[ENTRY_PHASE_LSB +: 3]);
    next_tag++;
    offer_order(lane, make_order(id, lower, max_qty, state_type, next_tag), 0);
    offer_order(lane, make_order(id, upper, max_qty + 32'd1, phase_type, next_tag), 0);
    offer_order(lane, make_order(id, lower - 32'd1, max_qty - 32'd1, 4'($urandom), next_tag), 0);
    offer_order(lane, make_order(id, upper + 32'd1, $urandom, 4'($urandom), next_tag), 0);
  endtask

  // RING AND REGISTERS
  task automatic ring_forward(input bit valid, input logic [47:0] word);
    ring_slot_t slot;
    slot.valid = valid;
    slot.word = word;
    ring_offers.push_back(slot);
  endtask

  task automatic wait_ring_idle();
    while (ring_offers.size() > 0) begin
      @(negedge ring_clk);
    end
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic test_ring();
    logic [31:0] data;
    bit          error;
    request_t    request;
    int          first;
    int          second;
    logic [9:0]  unlisted [$];
    logic [255:0] matrices [WAYS];
    logic [31:0] counted_ids [$];

    // RESET VALUES
    register_expect(REG_CONTROL, 32'h1, 32'h3, "CONTROL");
    register_expect(REG_QUEUE, 32'h0, 32'h7f, "QUEUE");
    register_expect(REG_SENSOR_CONTROL, SENSOR_CONTROL_RESET, 32'h7f, "SENSOR_CONTROL");
    register_expect(REG_LOOKUP_COUNT, 32'h0, '1, "LOOKUP_COUNT");
    register_expect(REG_REJECT_COUNT, 32'h0, '1, "REJECT_COUNT");
    register_expect(REG_UPDATE_COUNT, 32'h0, '1, "UPDATE_COUNT");
    for (int word = 0; word < 8 * WAYS; word++) begin
      register_expect(REG_H3_BASE + 10'(word), H3_RESET[word / 8][32 * (word % 8) +: 32], '1, "H3");
    end
    for (int word = 0; word < 8; word++) begin
      register_expect(REG_STATE_MASK_BASE + 10'(word), 32'h0, '1, "mask");
    end

    // WRITE AND READ BACK
    for (int word = 0; word < 8; word++) begin
      logic [31:0] value;
      value = $urandom;
      register_write(REG_STATE_MASK_BASE + 10'(word), value);
      register_expect(REG_STATE_MASK_BASE + 10'(word), value, '1, "mask");
    end
    register_write(REG_SENSOR_CONTROL, 32'h0000_002b);
    register_expect(REG_SENSOR_CONTROL, 32'h0000_002b, 32'h7f, "SENSOR_CONTROL");
    set_enable(1'b0);
    register_expect(REG_CONTROL, 32'h0, 32'h3, "CONTROL");
    for (int way = 0; way < WAYS; way++) begin
      matrices[way] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    write_matrices(matrices);
    for (int word = 0; word < 8 * WAYS; word++) begin
      register_expect(REG_H3_BASE + 10'(word), matrices[word / 8][32 * (word % 8) +: 32], '1, "H3");
    end
    reset_matrices();
    register_expect(REG_CONTROL, 32'h1, 32'h3, "CONTROL");

    // COUNTERS
    // The inserts go round the shadow table, so the listed lookups take their
    // IDs from here.
    for (int k = 0; k < 3; k++) begin
      counted_ids.push_back(fresh_id());
      offer_intended(entry_update(random_entry(counted_ids[k], 9'd1), OP_ENTRY_WRITE), RESULT_INSERTED);
    end
    offer_intended(entry_update(random_entry(32'h1234_5678, 9'd1), 4'd9), RESULT_MALFORMED);
    wait_updates_done(100);
    for (int k = 0; k < 37; k++) begin
      offer_order(k % LANES, random_order(k % 3 == 0 ? $urandom : counted_ids[k % counted_ids.size()]), 0);
    end
    wait_lookups_done();
    register_expect(REG_LOOKUP_COUNT, 32'(lookups_accepted), '1, "LOOKUP_COUNT");
    register_expect(REG_REJECT_COUNT, 32'(lookups_rejected), '1, "REJECT_COUNT");
    register_expect(REG_UPDATE_COUNT, 32'(updates_accepted), '1, "UPDATE_COUNT");
    register_write(REG_LOOKUP_COUNT, 32'hffff_ffff);
    register_write(REG_REJECT_COUNT, 32'h1);
    register_write(REG_UPDATE_COUNT, 32'h0);
    register_expect(REG_LOOKUP_COUNT, 32'h0, '1, "LOOKUP_COUNT after a write");
    register_expect(REG_REJECT_COUNT, 32'h0, '1, "REJECT_COUNT after a write");
    register_expect(REG_UPDATE_COUNT, 32'h0, '1, "UPDATE_COUNT after a write");

    // WRITES TO READ-ONLY REGISTERS ARE ANSWERED AND IGNORED
    register_write(REG_QUEUE, 32'h7f);
    register_write(REG_SENSOR_READING, 32'hffff_ffff);
    register_expect(REG_QUEUE, 32'h0, 32'h7f, "QUEUE after a write");

    // UNLISTED ADDRESSES
    unlisted = '{10'h008, 10'h010, 10'h03f, 10'h068, 10'h07f, 10'h080, 10'h200, 10'h3ff};
    foreach (unlisted[position]) begin
      register_read(unlisted[position], data, error);
      if (!error) begin
        fail($sformatf("read of unlisted address %h answered without error", unlisted[position]));
      end
      ring_access(1'b1, unlisted[position], 32'hffff_ffff, request);
      if (!request.error) begin
        fail($sformatf("write to unlisted address %h answered without error", unlisted[position]));
      end
    end
    for (int word = 0; word < 8; word++) begin
      register_expect(REG_STATE_MASK_BASE + 10'(word), model.read_configuration(REG_STATE_MASK_BASE + 10'(word)),
                      '1, "mask after unlisted writes");
    end
    register_expect(REG_CONTROL, 32'h1, 32'h3, "CONTROL after unlisted writes");
    register_expect(REG_SENSOR_CONTROL, 32'h0000_002b, 32'h7f, "SENSOR_CONTROL after unlisted writes");

    // FORWARDING, HOP COUNTS MODULO 8
    for (int hop = 0; hop < 8; hop++) begin
      ring_forward(1'b1, ring_word(3'(hop), 1'b1, hop[0], hop == 3, 10'(hop * 37), $urandom));
      if (hop > 0) begin
        ring_forward(1'b1, ring_word(3'(hop), 1'b0, hop[1], 1'b0, 10'(hop * 91), $urandom));
      end
      ring_forward(1'b0, '0);
    end
    ring_random_traffic = 1'b1;
    repeat (300) @(negedge ring_clk);
    ring_random_traffic = 1'b0;
    wait_ring_idle();

    // SATURATED RING: the response waits for the first empty slot and no word is lost
    ring_send(1'b0, REG_STATE_MASK_BASE, 32'h0, first);
    for (int k = 0; k < 40; k++) begin
      ring_forward(1'b1, ring_word(3'(1 + k % 7), k[0], 1'b1, 1'b0, 10'(k), $urandom));
    end
    ring_forward(1'b0, '0);
    wait_ring_idle();
    ring_wait(first, 50, request);
    if (request.state != REQUEST_ANSWERED || request.error
        || request.data != model.read_configuration(REG_STATE_MASK_BASE)) begin
      fail($sformatf("read through a saturated ring answered %0d error %b data %h", request.state, request.error,
                     request.data));
    end
    if (request.answer_cycle != forward_gap_cycle) begin
      fail($sformatf("response left at ring edge %0d, the first empty slot was at edge %0d",
                     request.answer_cycle, forward_gap_cycle));
    end

    // A REQUEST WHILE ONE IS PENDING: ERROR IN ITS OWN SLOT
    ring_send(1'b0, REG_STATE_MASK_BASE + 10'd1, 32'h0, first);
    ring_send(1'b1, REG_STATE_MASK_BASE + 10'd2, 32'h5555_aaaa, second);
    ring_wait(second, 10, request);
    if (request.state != REQUEST_ANSWERED || !request.error || !request.own_slot) begin
      fail("a request sent while one was pending got no error in its own slot");
    end
    ring_wait(first, 200, request);
    if (request.state != REQUEST_ANSWERED || request.error
        || request.data != model.read_configuration(REG_STATE_MASK_BASE + 10'd1)) begin
      fail("the pending request was not answered correctly after a second one was refused");
    end
    register_expect(REG_STATE_MASK_BASE + 10'd2, model.read_configuration(REG_STATE_MASK_BASE + 10'd2), '1,
                    "mask not written by a refused request");

    // the same inside a saturated stream
    ring_send(1'b0, REG_SENSOR_CONTROL, 32'h0, first);
    for (int k = 0; k < 30; k++) begin
      if (k == 12) begin
        ring_forward(1'b1, ring_word(3'd0, 1'b0, 1'b0, 1'b0, REG_CONTROL, 32'h0));
      end else begin
        ring_forward(1'b1, ring_word(3'(1 + k % 7), 1'b0, 1'b0, 1'b0, 10'(k), $urandom));
      end
    end
    ring_forward(1'b0, '0);
    wait_ring_idle();
    ring_wait(first, 50, request);
    if (request.state != REQUEST_ANSWERED || request.error || request.data[6:0] != 7'h2b) begin
      fail("read of SENSOR_CONTROL through a saturated ring with a refused request not answered correctly");
    end
    foreach (requests[position]) begin
      if (requests[position].word[RING_ADDRESS_LSB +: 10] == REG_CONTROL && !requests[position].word[RING_WRITE_BIT]
          && requests[position].number > first && (!requests[position].own_slot || !requests[position].error)) begin
        fail("request inside a saturated stream while one was pending got no error in its own slot");
      end
    end

    register_neighbours();
  endtask

  // RESETS
  // Background traffic for the reset tests: lookups on every lane, an update every few cycles and ring words
  bit background_updates = 1'b0;

  task automatic background_update_loop();
    while (background_updates) begin
      logic [31:0] id;
      if (update_offers.size() == 0) begin
        if (listed_ids.size() < 40 || random_below(4) == 0) begin
          shadow_offer(entry_update(random_entry(fresh_id(), 9'($urandom)), OP_ENTRY_WRITE), cycle + 1 + random_below(12));
        end else begin
          id = listed_ids[random_below(listed_ids.size())];
          if (shadow_listed[id]) begin
            shadow_offer(random_change(id, 1'b1), cycle + 1 + random_below(12));
          end
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic traffic(input bit on);
    unknown_percent = 10;
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = on;
    end
    ring_random_traffic = on;
    if (on) begin
      background_updates = 1'b1;
      fork
        background_update_loop();
      join_none
    end else begin
      background_updates = 1'b0;
      update_offers.delete();
      wait_lookups_done();
      wait_updates_done(2000);
      wait_ring_idle();
    end
  endtask

  // Hold a reset low for its minimum length: 4 periods of the slower clock.
  task automatic pulse_reset(input bit core, input bit ring);
    real length_ns;
    length_ns = 4.0 * ((ring_period_ns > period_ns) ? ring_period_ns : period_ns);
    if (core) begin
      rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
    end
    if (ring) begin
      ring_rst_n = 1'b1;
    end
  endtask

  // Offer a ring request in the first ring cycle after a reset, and judge its answer.
  // A write that the ring reset may have dropped leaves either value (also_expected).
  task automatic first_ring_access(input bit core_reset, input bit ring_reset, input logic [31:0] expected,
                                   input logic [31:0] also_expected);
    int       number;
    request_t request;
    logic [31:0] data;
    bit          error;
    ring_send(1'b0, REG_SENSOR_CONTROL, 32'h0, number);
    ring_wait(number, 100, request);
    if (request.state == REQUEST_ANSWERED && !request.error && request.data[6:0] != expected[6:0]
        && request.data[6:0] != also_expected[6:0]) begin
      fail($sformatf("first ring read after a reset gave %h, expected %h: a stale response",
                     request.data[6:0], expected[6:0]));
    end
    if (request.state == REQUEST_ANSWERED && request.error && !core_reset) begin
      fail("first ring read after a ring reset alone answered with an error");
    end
    if (request.state != REQUEST_ANSWERED && !ring_reset) begin
      fail("first ring read after a core reset alone got no answer");
    end
    register_read(REG_SENSOR_CONTROL, data, error);
    if (error || (data[6:0] != expected[6:0] && data[6:0] != also_expected[6:0])
        || (request.state == REQUEST_ANSWERED && !request.error && request.data[6:0] != data[6:0])) begin
      fail($sformatf("SENSOR_CONTROL read %h (error %b) after a reset, expected %h", data[6:0], error, expected[6:0]));
    end
  endtask

  task automatic test_resets();
    int       number;
    request_t request;

    // CORE RESET ALONE IN MID-TRAFFIC, ACCESSES IN THE FIRST CYCLE AFTER IT
    register_write(REG_SENSOR_CONTROL, 32'h15);
    traffic(1'b1);
    wait_cycles(300);
    #(0.3 * period_ns);
    pulse_reset(1'b1, 1'b0);
    first_ring_access(1'b1, 1'b0, SENSOR_CONTROL_RESET, SENSOR_CONTROL_RESET);
    wait_cycles(400);
    register_write(REG_SENSOR_CONTROL, 32'h17);
    wait_cycles(200);

    // RING RESET ALONE IN MID-TRAFFIC
    #(0.7 * ring_period_ns);
    pulse_reset(1'b0, 1'b1);
    first_ring_access(1'b0, 1'b1, 32'h17, 32'h17);
    wait_cycles(300);

    // BOTH TOGETHER
    #(0.45 * period_ns);
    pulse_reset(1'b1, 1'b1);
    first_ring_access(1'b1, 1'b1, SENSOR_CONTROL_RESET, SENSOR_CONTROL_RESET);
    wait_cycles(400);
    traffic(1'b0);

    // CORE RESET WITH A RING REQUEST PENDING: EXACTLY ONE ERROR RESPONSE
    // The reset falls half a ring period before the request is taken, so the ring half takes it while the
    // core half is already in reset.
    ring_send(1'b1, REG_SENSOR_CONTROL, 32'h33, number);
    while (request_position(number) < 0) begin
      @(negedge ring_clk);
    end
    pulse_reset(1'b1, 1'b0);
    ring_wait(number, 300, request);
    if (request.state != REQUEST_ANSWERED || !request.error) begin
      fail($sformatf("request pending at a core reset answered %0d error %b, expected one error response",
                     request.state, request.error));
    end
    wait_ready(1000);
    repeat (60) @(negedge ring_clk);
    register_expect(REG_SENSOR_CONTROL, SENSOR_CONTROL_RESET, 32'h7f, "SENSOR_CONTROL after a core reset");

    // RING RESET WITH A REQUEST PENDING: DROPPED, AND THE NEXT ONE ANSWERED
    ring_send(1'b1, REG_SENSOR_CONTROL, 32'h35, number);
    repeat (2) @(negedge ring_clk);
    pulse_reset(1'b0, 1'b1);
    first_ring_access(1'b0, 1'b1, 32'h35, SENSOR_CONTROL_RESET);

    // lookups and updates after all of it
    traffic(1'b1);
    wait_cycles(500);
    traffic(1'b0);
    counter_carries();
  endtask

  // A reset in every clk cycle of a register write crossing between the clocks
  task automatic crossing_sweep(input bit core, input bit ring, input int steps, input int stride);
    logic [31:0] previous;
    previous = SENSOR_CONTROL_RESET;
    for (int step = 0; step < steps; step += stride) begin
      int          number;
      request_t    request;
      logic [31:0] value;
      logic [31:0] data;
      bit          error;

      value = 32'(2 * (step % 64) + 1);
      @(negedge ring_clk);
      ring_send(1'b1, REG_SENSOR_CONTROL, value, number);
      @(negedge ring_clk);
      #(real'(step) * period_ns + 0.1);
      pulse_reset(core, ring);
      ring_wait(number, 300, request);
      if (request.state == REQUEST_ANSWERED && !request.error && request.data != value) begin
        fail($sformatf("reset %0d clk cycles into a write: response carries %h, expected %h", step, request.data, value));
      end
      if (request.state == REQUEST_ANSWERED && request.error && !core) begin
        fail($sformatf("ring reset %0d clk cycles into a write gave an error response", step));
      end
      if (request.state != REQUEST_ANSWERED && !ring) begin
        fail($sformatf("core reset %0d clk cycles into a write: no response", step));
      end
      if (core) begin
        wait_ready(1000);
      end
      repeat (8) @(negedge ring_clk);
      register_read(REG_SENSOR_CONTROL, data, error);
      if (error) begin
        fail($sformatf("read after a reset %0d clk cycles into a write answered with an error", step));
      end else if (core && data[6:0] != SENSOR_CONTROL_RESET[6:0]) begin
        fail($sformatf("SENSOR_CONTROL %h after a core reset %0d clk cycles into a write", data[6:0], step));
      end else if (!core && data[6:0] != value[6:0] && data[6:0] != previous[6:0]) begin
        fail($sformatf("SENSOR_CONTROL %h after a ring reset %0d clk cycles into a write of %h", data[6:0], step, value));
      end
      previous = data;
    end
  endtask

  task automatic test_crossing();
    int       number;
    request_t request;
    real      start;
    int       steps;

    // length of one write crossing, in clk cycles
    @(negedge ring_clk);
    ring_send(1'b1, REG_SENSOR_CONTROL, 32'h7, number);
    @(negedge ring_clk);
    start = $realtime;
    ring_wait(number, 100, request);
    steps = int'(($realtime - start) / period_ns) + 2;
    note($sformatf("a register write takes %0d clk cycles from the ring input to its response", steps));
    crossing_sweep(1'b1, 1'b0, steps, 1);
    crossing_sweep(1'b0, 1'b1, steps, 1);
    crossing_sweep(1'b1, 1'b1, steps, 3);
  endtask

  // CONFIGURATION WRITE DURING TRAFFIC
  bit          watch_on = 1'b0;
  logic [31:0] watch_id = '0;
  int          watch_bit = 0;
  longint      watch_old_last = -1;
  longint      watch_new_first = NEVER;

  always @(negedge clk) begin
    if (watch_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_valid[lane] && result_data[lane][31:0] == watch_id) begin
          if (result_verdict[lane][watch_bit]) begin
            if (cycle - 6 < watch_new_first) begin
              watch_new_first = cycle - 6;
            end
          end else if (cycle - 6 > watch_old_last) begin
            watch_old_last = cycle - 6;
          end
        end
      end
    end
  end

  task automatic mask_switch(input logic [9:0] address, input logic [31:0] value, input int verdict_bit,
                             input logic [31:0] id, input logic [3:0] order_type);
    watch_id = id;
    watch_bit = verdict_bit;
    watch_old_last = -1;
    watch_new_first = NEVER;
    watch_on = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 200; k++) begin
        order_offer_t offer;
        offer.order = make_order(id, 32'd1500, 32'd1, order_type, 28'(k));
        offer.earliest = 0;
        offer.intended = '0;
        order_offers[lane].push_back(offer);
      end
    end
    wait_cycles(30);
    register_write(address, value);
    wait_lookups_done();
    watch_on = 1'b0;
    if (watch_new_first == NEVER || watch_old_last < 0) begin
      fail($sformatf("the mask write at %h was not seen to switch during the lookups", address));
    end else if (watch_old_last >= watch_new_first) begin
      fail($sformatf("lanes disagree on the edge of the mask write at %h: old mask at edge %0d, new at edge %0d",
                     address, watch_old_last, watch_new_first));
    end else begin
      note($sformatf("mask at %h switched between edges %0d and %0d on every lane", address, watch_old_last,
                     watch_new_first));
    end
  endtask

  task automatic test_config();
    logic [31:0] id;
    id = fresh_id();
    offer_intended(entry_update(make_entry(id, 32'd1000, 32'd2000, 16'd100, 3'd5, 3'd3, 9'd1, 1'b1), OP_ENTRY_WRITE),
                   RESULT_INSERTED);
    wait_updates_done(100);
    // state 5 sits in the high half of word 2, phase 3 in the high half of word 1
    mask_switch(REG_STATE_MASK_BASE + 10'd2, 32'h0400_0000, VERDICT_STATE_BAR, id, 4'd10);
    mask_switch(REG_PHASE_MASK_BASE + 10'd1, 32'h0002_0000, VERDICT_PHASE_BAR, id, 4'd1);

    // Reads of every H3 word pass over the cfg_ bus too. They must leave every copy as it is, which the
    // inserts and lookups below show for the sequencer's copy.
    for (int word = 0; word < 8 * WAYS; word++) begin
      register_expect(REG_H3_BASE + 10'(word), model.read_configuration(REG_H3_BASE + 10'(word)), '1, "H3 word");
    end

    // random masks under random traffic
    preload(60);
    traffic(1'b1);
    ring_random_traffic = 1'b0;
    for (int k = 0; k < 12; k++) begin
      register_write(REG_STATE_MASK_BASE + 10'(random_below(8)), $urandom & $urandom);
      wait_cycles(random_below(40));
    end
    traffic(1'b0);

    stash_beside_way_writes();
    h3_bit_sweep();
  endtask

  // REGISTER NEIGHBOURS (ring run)
  // Every register holds a value of its own, so a write that lands on a one-bit neighbour shows at readback,
  // and in the lanes' copies through lookups. A stray write into a copy is undone by the next write of the
  // copy's own address, so the listed registers are written once in ascending and once in descending order.
  logic [31:0] expected_value [logic [9:0]];
  logic [31:0] expected_mask [logic [9:0]];
  logic [9:0]  register_list [$];

  function automatic bit counter_register(logic [9:0] address);
    return address inside {REG_LOOKUP_COUNT, REG_REJECT_COUNT, REG_UPDATE_COUNT};
  endfunction

  // Write data that leaves the register at its expected value
  function automatic logic [31:0] keeping_data(logic [9:0] address);
    if (address inside {REG_QUEUE, REG_SENSOR_READING}) begin
      return ~expected_value[address];
    end
    if (address == REG_ALARM) begin
      return 32'hffff_fffe;
    end
    return expected_value[address];
  endfunction

  task automatic listed_write(input logic [9:0] address, input logic [31:0] data);
    register_write(address, data);
    if (counter_register(address)) begin
      expected_value[address] = '0;
    end else if (address == REG_ALARM) begin
      expected_value[address] = data[0] ? 32'h0 : expected_value[address];
    end else if (!(address inside {REG_QUEUE, REG_SENSOR_READING})) begin
      expected_value[address] = data;
    end
  endtask

  task automatic complement_read(input logic [9:0] address, input string what);
    request_t request;
    ring_access(1'b0, address, ~expected_value[address], request);
    if (request.state != REQUEST_ANSWERED) begin
      return;
    end
    if (request.error) begin
      fail($sformatf("%s: read of %h answered with an error", what, address));
    end else if ((request.data & expected_mask[address]) !== (expected_value[address] & expected_mask[address])) begin
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, request.data & expected_mask[address],
                     expected_value[address] & expected_mask[address]));
    end
  endtask

  task automatic unlisted_access(input logic [9:0] address, input logic [31:0] data);
    request_t request;
    ring_access(1'b1, address, data, request);
    if (request.state == REQUEST_ANSWERED && (!request.error || request.data !== data)) begin
      fail($sformatf("write of %h to unlisted address %h answered with error %b and data %h", data, address,
                     request.error, request.data));
    end
    ring_access(1'b0, address, data, request);
    if (request.state == REQUEST_ANSWERED && (!request.error || request.data !== 32'h0)) begin
      fail($sformatf("read of unlisted address %h answered with error %b and data %h", address, request.error,
                     request.data));
    end
  endtask

  task automatic readback_all(input bit counters, input string what);
    foreach (register_list[position]) begin
      if (counters || !counter_register(register_list[position])) begin
        complement_read(register_list[position], what);
      end
    end
  endtask

  // Matrices whose rows 8 to 31 cancel within each nibble bit, so the IDs of group g below share index
  // 0x11 << g (rotated by the way) in every way. Way w is rotated left by w bits, which keeps the 32 words
  // distinct.
  task automatic neighbour_matrices(output logic [255:0] matrices [WAYS]);
    logic [7:0] rows [32];
    for (int row = 0; row < 32; row++) begin
      rows[row] = (row < 8) ? 8'(1 << row) : H3_RESET[1][8 * row +: 8];
    end
    for (int position = 0; position < 4; position++) begin
      rows[28 + position] = '0;
      for (int nibble = 2; nibble < 7; nibble++) begin
        rows[28 + position] ^= rows[4 * nibble + position];
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      for (int row = 0; row < 32; row++) begin
        matrices[way][8 * row +: 8] = 8'({rows[row], rows[row]} >> (8 - way));
      end
    end
  endtask

  // Four entries in every way. In each way, the IDs' nibbles span all four bits at every nibble position, so
  // a wrong row in any word of a lane's copy moves at least one lookup to another index. States and phases
  // cover every code, and each order type is looked up on every lane.
  task automatic lane_copies_check(input string what);
    logic [31:0] ids [$];
    logic [31:0] id;
    int          way;
    clear_table(1'b0);
    set_enable(1'b1);
    expected_value[REG_CONTROL] = 32'h1;
    for (int group = 0; group < 4; group++) begin
      for (int target = 0; target < WAYS; target++) begin
        id = {{6{4'(1 << ((group + target) % 4))}}, 8'h11 << group};
        way = model.free_way(id);
        if (way != target) begin
          fail($sformatf("%s: the model places ID %h in way %0d, the check needs way %0d", what, id, way, target));
        end
        offer_intended(entry_update(make_entry(id, 32'd1000, 32'd2000, 16'd100, 3'(4 * group + target),
                                               3'(7 - (4 * group + target)), 9'(4 * group + target + 1), 1'b1),
                                    OP_ENTRY_WRITE), RESULT_INSERTED);
        while (update_offers.size() > 0) begin
          @(negedge clk);
        end
        ids.push_back(id);
      end
    end
    wait_updates_done(200);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (ids[position]) begin
        for (int order_type = 0; order_type < 16; order_type++) begin
          offer_order(lane, make_order(ids[position], 32'd1500, 32'd10, 4'(order_type),
                                       28'(16 * position + order_type)), 0);
        end
      end
    end
    wait_lookups_done();
  endtask

  task automatic register_neighbours();
    logic [255:0] matrices [WAYS];
    logic [31:0]  id;
    logic [127:0] entry;
    logic [9:0]   address;
    logic [9:0]   neighbour;
    logic [31:0]  data;
    bit           error;
    bit           unlisted_done [logic [9:0]];
    longint       lookups_before;
    longint       rejects_before;
    longint       updates_before;

    wait_ring_idle();
    register_list.delete();
    for (int word = 0; word < 1024; word++) begin
      if (register_listed(10'(word))) begin
        register_list.push_back(10'(word));
        expected_mask[10'(word)] = '1;
      end
    end
    expected_mask[REG_CONTROL] = 32'h3;
    expected_mask[REG_QUEUE] = 32'h7f;
    expected_mask[REG_SENSOR_CONTROL] = 32'h7f;
    expected_mask[REG_SENSOR_READING] = 32'h7_ffff;
    expected_mask[REG_ALARM] = 32'h1;

    // counters from zero, with every lookup of an unknown ID
    register_write(REG_LOOKUP_COUNT, 32'h0);
    register_write(REG_REJECT_COUNT, 32'h0);
    register_write(REG_UPDATE_COUNT, 32'h0);
    lookups_before = lookups_accepted;
    rejects_before = lookups_rejected;
    updates_before = updates_accepted;
    for (int k = 0; k < 11; k++) begin
      do begin
        id = $urandom;
      end while (model.lookup(id, entry));
      offer_order(k % LANES, random_order(id), 0);
    end
    wait_lookups_done();
    for (int k = 0; k < 3; k++) begin
      offer_intended(entry_update(random_entry(32'h0bad_0000 + 32'(k), 9'd1), 4'd7), RESULT_MALFORMED);
    end
    wait_updates_done(100);
    wait_cycles(4);
    expected_value[REG_LOOKUP_COUNT] = 32'(lookups_accepted - lookups_before);
    expected_value[REG_REJECT_COUNT] = 32'(lookups_rejected - rejects_before);
    expected_value[REG_UPDATE_COUNT] = 32'(updates_accepted - updates_before);

    // distinct values, with the sensor off so that its readings are 0
    set_enable(1'b0);
    expected_value[REG_CONTROL] = 32'h0;
    expected_value[REG_QUEUE] = 32'h0;
    expected_value[REG_SENSOR_READING] = 32'h0;
    listed_write(REG_SENSOR_CONTROL, 32'h0000_002a);
    for (int word = 0; word < 8; word++) begin
      listed_write(REG_STATE_MASK_BASE + 10'(word), $urandom);
    end
    neighbour_matrices(matrices);
    for (int word = 0; word < 8 * WAYS; word++) begin
      listed_write(REG_H3_BASE + 10'(word), matrices[word / 8][32 * (word % 8) +: 32]);
    end
    register_read(REG_ALARM, data, error);
    expected_value[REG_ALARM] = {31'b0, data[0]};

    // ascending pass
    foreach (register_list[position]) begin
      address = register_list[position];
      if (!counter_register(address)) begin
        listed_write(address, keeping_data(address));
      end
      complement_read(address, "first read after a write");
      complement_read(address, "second read");
      for (int bit_position = 0; bit_position < 10; bit_position++) begin
        neighbour = address ^ (10'd1 << bit_position);
        if (!register_listed(neighbour) && !unlisted_done.exists(neighbour)) begin
          unlisted_access(neighbour, ~expected_value[address]);
          unlisted_done[neighbour] = 1'b1;
        end
      end
    end

    // counters, each written while its neighbours count something
    listed_write(REG_UPDATE_COUNT, 32'hffff_ffff);
    complement_read(REG_UPDATE_COUNT, "first read after a write");
    complement_read(REG_UPDATE_COUNT, "second read");
    complement_read(REG_LOOKUP_COUNT, "LOOKUP_COUNT after a write of UPDATE_COUNT");
    complement_read(REG_REJECT_COUNT, "REJECT_COUNT after a write of UPDATE_COUNT");
    offer_intended(entry_update(random_entry(32'h0bad_0010, 9'd1), 4'd8), RESULT_MALFORMED);
    wait_updates_done(100);
    wait_cycles(4);
    expected_value[REG_UPDATE_COUNT] = 32'h1;
    listed_write(REG_REJECT_COUNT, 32'hffff_ffff);
    complement_read(REG_REJECT_COUNT, "first read after a write");
    complement_read(REG_REJECT_COUNT, "second read");
    complement_read(REG_UPDATE_COUNT, "UPDATE_COUNT after a write of REJECT_COUNT");
    listed_write(REG_LOOKUP_COUNT, 32'hffff_ffff);
    complement_read(REG_LOOKUP_COUNT, "first read after a write");
    complement_read(REG_LOOKUP_COUNT, "second read");
    complement_read(REG_UPDATE_COUNT, "UPDATE_COUNT after a write of LOOKUP_COUNT");

    readback_all(1'b1, "readback after the ascending pass");
    lane_copies_check("ascending pass");

    // descending pass
    set_enable(1'b0);
    expected_value[REG_CONTROL] = 32'h0;
    for (int position = register_list.size() - 1; position >= 0; position--) begin
      address = register_list[position];
      if (!counter_register(address)) begin
        listed_write(address, keeping_data(address));
      end
    end
    readback_all(1'b0, "readback after the descending pass");
    lane_copies_check("descending pass");
  endtask

  // STASH SLOTS BESIDE WAY WRITES (config run)
  // Only a clear at an index below 4 also writes the stash slot of that number. With three entries parked
  // in the stash, inserts write every way at indexes 0 to 3.
  task automatic stash_beside_way_writes();
    logic [255:0] matrices [WAYS];
    logic [31:0]  ids [$];
    logic [31:0]  id;
    int           way;
    int           low;

    // the low byte alone gives the index in every way
    set_enable(1'b0);
    for (int target = 0; target < WAYS; target++) begin
      matrices[target] = '0;
      for (int row = 0; row < 8; row++) begin
        matrices[target][8 * row +: 8] = 8'(1 << row);
      end
    end
    write_matrices(matrices);
    clear_table(1'b0);
    set_enable(1'b1);

    // seven IDs on one index: four fill the ways, three go to the stash
    for (int k = 0; k < 7; k++) begin
      id = {8'(k + 1), 16'h5a3c, 8'h80};
      offer_intended(entry_update(make_entry(id, 32'd1000, 32'd2000, 16'd100, 3'(k), 3'(k), 9'(k + 1), 1'b1),
                                  OP_ENTRY_WRITE), RESULT_INSERTED);
      ids.push_back(id);
    end
    wait_updates_done(200);
    if (model.stash_listed() != 3) begin
      fail($sformatf("the model holds %0d stash entries, the test needs 3", model.stash_listed()));
    end

    // Rounds swap the seven entries until every stash entry is parked. Each round writes a lane SRAM and
    // takes one cycle of order ready, so a window of 64 ready cycles shows that they have stopped.
    for (int window = 0; window < 32; window++) begin
      count_ready_low(64, low);
      if (low == 0) begin
        break;
      end
    end
    if (low != 0) begin
      fail("relocation rounds still run after 2048 cycles, so the stash entries were never parked");
    end

    for (int index = 0; index < 4; index++) begin
      for (int target = 0; target < WAYS; target++) begin
        id = {8'(target + 1), 16'hc3a5, 8'(index)};
        way = model.free_way(id);
        if (way != target) begin
          fail($sformatf("the model places ID %h in way %0d, the test needs way %0d", id, way, target));
        end
        offer_intended(entry_update(make_entry(id, 32'd1000, 32'd2000, 16'd100, 3'd0, 3'd0, 9'd1, 1'b1),
                                    OP_ENTRY_WRITE), RESULT_INSERTED);
        while (update_offers.size() > 0) begin
          @(negedge clk);
        end
        ids.push_back(id);
      end
    end
    wait_updates_done(200);
    lookups_on_every_lane(ids);
  endtask

  // H3 MATRIX BITS (config run)
  // For each way in turn, the ways below it map every ID to index 0, where one filler each sits, so the 32
  // IDs with a single bit set land in that way at the index of their row. The rows are distinct and their
  // complement follows, so every matrix bit and every ID bit reaches the index at 0 and at 1.
  task automatic h3_bit_sweep();
    logic [255:0] matrices [WAYS];
    logic [255:0] rows;
    logic [31:0]  ids [$];
    int           way;

    for (int row = 0; row < 32; row++) begin
      rows[8 * row +: 8] = 8'(7 * row + 1);
    end
    for (int target = 0; target < WAYS; target++) begin
      matrices[target] = model.matrix[target];
    end
    for (int target = WAYS - 1; target >= 0; target--) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        set_enable(1'b0);
        for (int lower = 0; lower < target; lower++) begin
          matrices[lower] = '0;
        end
        matrices[target] = polarity ? ~rows : rows;
        for (int word = 0; word < 8 * WAYS; word++) begin
          if (model.matrix[word / 8][32 * (word % 8) +: 32] != matrices[word / 8][32 * (word % 8) +: 32]) begin
            register_write(REG_H3_BASE + 10'(word), matrices[word / 8][32 * (word % 8) +: 32]);
          end
        end
        clear_table(1'b0);
        set_enable(1'b1);

        ids.delete();
        for (int filler = 0; filler < target; filler++) begin
          ids.push_back(32'h3 << filler);
        end
        for (int row = 0; row < 32; row++) begin
          ids.push_back(32'h1 << row);
        end
        foreach (ids[position]) begin
          way = model.free_way(ids[position]);
          if (way != (position < target ? position : target)) begin
            fail($sformatf("the model places ID %h in way %0d, the test needs way %0d", ids[position], way,
                           position < target ? position : target));
          end
          offer_intended(entry_update(make_entry(ids[position], 32'd1000, 32'd2000, 16'd100, 3'd0, 3'd0,
                                                 9'(position + 1), 1'b1), OP_ENTRY_WRITE), RESULT_INSERTED);
          while (update_offers.size() > 0) begin
            @(negedge clk);
          end
        end
        wait_updates_done(200);
        lookups_on_every_lane(ids);
      end
    end
    reset_matrices();
  endtask

  // RANDOM MIX
  task automatic random_update();
    logic [31:0]  id;
    logic [191:0] update;
    int           kind;
    kind = random_below(100);
    id = listed_ids.size() > 0 ? listed_ids[random_below(listed_ids.size())] : fresh_id();
    if (kind < 15 || listed_ids.size() < 20) begin
      update = entry_update(random_entry(fresh_id(), 9'($urandom)), OP_ENTRY_WRITE);
    end else if (kind < 20) begin
      update = entry_update(random_entry($urandom, 9'($urandom)), 4'(random_below(4)));
      update[UPDATE_OPCODE_LSB +: 4] = 4'(4 + random_below(12));
    end else if (kind < 23) begin
      update = entry_update(random_entry(id, 9'($urandom)), OP_ENTRY_WRITE);
      update[160 + random_below(32)] = 1'b1;
    end else if (kind < 28) begin
      update = entry_update(random_entry($urandom | 32'h1, 9'($urandom)), 4'(1 + random_below(3)));
    end else if (!shadow_listed[id]) begin
      update = entry_update(random_entry(id, shadow_version[id] + 9'(1 + random_below(200))), OP_ENTRY_WRITE);
    end else if (kind < 35) begin
      update = entry_update(make_entry(id, 0, 0, 0, 0, 0, shadow_version[id] + 9'd1, 1'b0), OP_ENTRY_WRITE);
    end else if (kind < 45) begin
      update = random_change(id, 1'b0);
    end else begin
      update = random_change(id, 1'b1);
    end
    shadow_offer(update, cycle + 1 + random_below(random_below(2) == 0 ? 3 : 20));
  endtask

  task automatic test_random();
    set_masks_random();
    for (int word = 0; word < 4; word++) begin
      register_write(REG_PHASE_MASK_BASE + 10'(word), $urandom & $urandom);
    end
    preload(150);
    unknown_percent = 8;
    probe_lanes = 4;
    probe_updates = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b1;
    end
    ring_random_traffic = 1'b1;
    fork
      begin
        for (int k = 0; k < 500; k++) begin
          while (update_offers.size() > 0) begin
            @(negedge clk);
          end
          random_update();
        end
      end
      begin
        for (int k = 0; k < 10; k++) begin
          logic [9:0] address;
          wait_cycles(100 + random_below(200));
          address = REG_STATE_MASK_BASE + 10'(random_below(8));
          if (random_below(2) == 0) begin
            register_write(address, $urandom & $urandom);
          end else begin
            register_expect(address, model.read_configuration(address), '1, "mask");
          end
        end
      end
    join
    wait_updates_done(2000);
    wait_cycles(20);
    ring_random_traffic = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b0;
    end
    wait_lookups_done();
    wait_updates_done(2000);
    register_expect(REG_UPDATE_COUNT, 32'(updates_accepted), '1, "UPDATE_COUNT");
    register_expect(REG_LOOKUP_COUNT, 32'(lookups_accepted), '1, "LOOKUP_COUNT");
    register_expect(REG_REJECT_COUNT, 32'(lookups_rejected), '1, "REJECT_COUNT");
    register_expect(REG_QUEUE, 32'h0, 32'h7f, "QUEUE");
  endtask

  // SENSOR
  // The sensor model gives temperature 256 + trim while enabled, a droop count that steps every cycle from the
  // first enabled edge, and an alarm while that count is 8'hff; every output is 0 while disabled.
  longint alarm_pulses = 0;
  longint alarm_last_rise = -1;
  longint alarm_period = 0;
  bit     alarm_previous = 1'b0;
  bit     alarm_checks = 1'b0;
  bit     sensor_off = 1'b0;        // the sensor test has held SENSOR_CONTROL.enable at 0 long enough

  always @(negedge clk) begin
    if (alarm_checks) begin
      if (sensor_alarm && !alarm_previous) begin
        if (alarm_last_rise >= 0) begin
          alarm_period = cycle - alarm_last_rise;
        end
        alarm_last_rise = cycle;
        alarm_pulses++;
      end
      if (sensor_alarm && alarm_previous) begin
        fail("sensor_alarm high for more than one cycle");
      end
    end else if (sensor_alarm && sensor_off && !core_blackout) begin
      fail("sensor_alarm high while the sensor is disabled");
    end
    alarm_previous = sensor_alarm;
  end

  task automatic sensor_reading_expect(input bit enable, input logic [5:0] trim, output logic [7:0] droop);
    logic [31:0] data;
    bit          error;
    register_read(REG_SENSOR_READING, data, error);
    droop = data[17:10];
    if (error) begin
      fail("read of SENSOR_READING answered with an error");
    end else if (!enable && data[18:0] != '0) begin
      fail($sformatf("SENSOR_READING %h with the sensor disabled, expected 0", data[18:0]));
    end else if (enable && data[9:0] != 10'd256 + 10'(trim)) begin
      fail($sformatf("SENSOR_READING temperature %0d with trim %0d, expected %0d", data[9:0], trim, 256 + trim));
    end else if (enable && data[18] != (data[17:10] == 8'hff)) begin
      fail($sformatf("SENSOR_READING alarm %b with droop %h", data[18], data[17:10]));
    end
  endtask

  logic [5:0] trims [3] = '{6'h15, 6'h00, 6'h3f};

  task automatic test_sensor();
    logic [7:0] first;
    logic [7:0] second;

    // disabled after reset: trim 0x20, every reading 0, no alarm
    sensor_off = 1'b1;
    register_expect(REG_SENSOR_CONTROL, SENSOR_CONTROL_RESET, 32'h7f, "SENSOR_CONTROL");
    sensor_reading_expect(1'b0, 6'h20, first);
    register_expect(REG_ALARM, 32'h0, 32'h1, "ALARM");

    // enable and trim reach the sensor, and the droop count moves
    sensor_off = 1'b0;
    foreach (trims[position]) begin
      register_write(REG_SENSOR_CONTROL, {25'b0, trims[position], 1'b1});
      wait_cycles(5);
      sensor_reading_expect(1'b1, trims[position], first);
      wait_cycles(37);
      sensor_reading_expect(1'b1, trims[position], second);
      if (second == first) begin
        fail("the droop reading did not move between two reads");
      end
    end

    // the alarm pulses once every 256 cycles on sensor_alarm and sets the sticky bit
    alarm_checks = 1'b1;
    wait_cycles(3 * 256 + 20);
    if (alarm_pulses < 3 || alarm_period != 256) begin
      fail($sformatf("%0d alarm pulses, %0d cycles apart, expected one every 256 cycles", alarm_pulses, alarm_period));
    end
    register_expect(REG_ALARM, 32'h1, 32'h1, "ALARM after an alarm");

    // disable; the sticky bit stays until a 1 is written to it
    register_write(REG_SENSOR_CONTROL, {25'b0, 6'h11, 1'b0});
    wait_cycles(10);
    alarm_checks = 1'b0;
    sensor_off = 1'b1;
    sensor_reading_expect(1'b0, 6'h11, first);
    register_expect(REG_ALARM, 32'h1, 32'h1, "ALARM with the sensor disabled");
    register_write(REG_ALARM, 32'h0);
    register_expect(REG_ALARM, 32'h1, 32'h1, "ALARM after writing 0");
    register_write(REG_ALARM, 32'h1);
    register_expect(REG_ALARM, 32'h0, 32'h1, "ALARM after writing 1");
    wait_cycles(300);
    register_expect(REG_ALARM, 32'h0, 32'h1, "ALARM with the sensor disabled for 300 cycles");
  endtask

  // FOUR-STATE RUN: a short reset, clear and traffic; every control output is checked for unknown values
  task automatic test_four_state();
    bit inject;
    inject = $test$plusargs("inject_x");
    preload(4);
    register_expect(REG_CONTROL, 32'h1, 32'h3, "CONTROL");
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b1;
    end
    if (inject) begin
      @(negedge clk);
      force order_valid[0] = 1'bx;
      wait_cycles(3);
      release order_valid[0];
    end
    wait_cycles(40);
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b0;
    end
    wait_lookups_done();
  endtask

  // TIMED REGISTER ACCESS
  // A request offered at a ring edge is driven at the falling edge and taken at the next rising edge. The
  // request line rises one ring edge later, and the access is performed at the fourth clk edge after that
  // (Interface of the reference-data unit, Ring timing). No other request may be on the ring, and the last
  // handshake must be over.
  function automatic longint access_edge_here();
    return access_edge_of(now_ps() + 2 * ring_period_ps);
  endfunction

  // Called at a rising ring edge
  task automatic timed_access_here(input bit write, input logic [9:0] address, input logic [31:0] data,
                                   output longint performed, output logic [31:0] value);
    int       number;
    request_t request;

    performed = access_edge_here();
    ring_send(write, address, data, number);
    ring_wait(number, 200, request);
    value = request.data;
    if (request.state != REQUEST_ANSWERED || request.error) begin
      fail($sformatf("timed %s of address %h got no answer or an error", write ? "write" : "read", address));
    end else if (write && register_listed(address)) begin
      model.write_register(address, data);
    end
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic timed_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                              output longint performed, output logic [31:0] value);
    @(posedge ring_clk);
    timed_access_here(write, address, data, performed, value);
  endtask

  // A read performed at the first edge congruent to one of the targets modulo period, which it then removes.
  // The access edges of the coming ring edges are worked out ahead. Their residues repeat after period times
  // clk_period_ps over the greatest common divisor with ring_period_ps ring edges, so a target that none of
  // those reaches is never reached, and the read fails rather than being left out.
  function automatic longint ring_edges_to_target(ref longint targets [$], input int period,
                                                  output int chosen);
    longint laps;
    longint common;
    longint rest;
    longint access;
    common = ring_period_ps;
    rest = longint'(period) * clk_period_ps;
    while (rest != 0) begin
      longint next;
      next = common % rest;
      common = rest;
      rest = next;
    end
    laps = longint'(period) * clk_period_ps / common;
    chosen = -1;
    for (longint ahead = 0; ahead < laps; ahead++) begin
      access = access_edge_of(now_ps() + (ahead + 2) * ring_period_ps);
      foreach (targets[position]) begin
        if ((((access - targets[position]) % period) + period) % period == 0) begin
          chosen = position;
          return ahead;
        end
      end
    end
    return -1;
  endfunction

  task automatic timed_read_at(input logic [9:0] address, ref longint targets [$], input int period,
                               output longint performed, output logic [31:0] value);
    int     chosen;
    longint ahead;
    longint target;
    @(posedge ring_clk);
    ahead = ring_edges_to_target(targets, period, chosen);
    if (chosen < 0) begin
      fail($sformatf("no ring edge gives an access at edge %0d modulo %0d with ring_clk at %0d ps, clk at %0d ps",
                     targets[0], period, ring_period_ps, clk_period_ps));
      targets.delete();
      return;
    end
    target = targets[chosen];
    targets.delete(chosen);
    repeat (ahead) @(posedge ring_clk);
    if ((((access_edge_here() - target) % period) + period) % period != 0) begin
      fail($sformatf("timed read for edge %0d modulo %0d would be performed at edge %0d", target, period,
                     access_edge_here()));
    end
    timed_access_here(1'b0, address, 32'h0, performed, value);
  endtask

  // SENSOR REGISTER BITS
  // Called by the sensor run ahead of its own checks. Every bit of SENSOR_CONTROL is walked with ones and zeros
  // with the sensor disabled and enabled, and every reading is compared with the model's outputs at the edge of
  // the access: temperature 256 + trim, droop counting from the enabling write, and the alarm at droop 255.
  // Temperature bits 6, 7 and 9 are 0 for every trim, so only a stuck-at-1 can be seen there. A core reset at
  // the end leaves the sensor as the sensor checks expect it.
  task automatic sensor_reading_at(input longint performed, input logic [31:0] value, input bit enable,
                                   input logic [5:0] trim, input longint enabled);
    logic [31:0] expected;
    logic [7:0]  droop;
    expected = '0;
    if (enable) begin
      droop = 8'(performed - enabled - 4);
      expected[9:0] = 10'd256 + 10'(trim);
      expected[17:10] = droop;
      expected[18] = droop == 8'hff;
    end
    if (value !== expected) begin
      fail($sformatf("SENSOR_READING %h at edge %0d, expected %h (enable %b, trim %h, enabled at edge %0d)",
                     value, performed, expected, enable, trim, enabled));
    end
  endtask

  task automatic sensor_register_walk();
    logic [5:0]  trims [$];
    logic [7:0]  droops [$];
    longint      targets [$];
    logic [7:0]  seen_ones;
    logic [7:0]  seen_zeros;
    int          alarms;
    logic [31:0] value;
    longint      performed;
    longint      enabled;
    logic [5:0]  trim;

    for (int k = 0; k < 6; k++) begin
      trims.push_back(6'(1 << k));
      trims.push_back(~6'(1 << k));
    end
    droops = '{8'h00, 8'hff};
    for (int k = 0; k < 8; k++) begin
      droops.push_back(8'(1 << k));
      droops.push_back(~8'(1 << k));
    end

    // disabled: SENSOR_CONTROL reads back, every reading 0
    foreach (trims[position]) begin
      timed_access(1'b1, REG_SENSOR_CONTROL, {25'b0, trims[position], 1'b0}, performed, value);
      timed_access(1'b0, REG_SENSOR_CONTROL, 32'h0, performed, value);
      if (value !== {25'b0, trims[position], 1'b0}) begin
        fail($sformatf("SENSOR_CONTROL reads %h after a write of %h", value, {25'b0, trims[position], 1'b0}));
      end
      timed_access(1'b0, REG_SENSOR_READING, 32'h0, performed, value);
      sensor_reading_at(performed, value, 1'b0, trims[position], 0);
    end

    // enabled: the droop count starts 4 edges after the enabling write, and trim changes leave it running
    seen_ones = '0;
    seen_zeros = '0;
    alarms = 0;
    trim = 6'h00;
    timed_access(1'b1, REG_SENSOR_CONTROL, {25'b0, trim, 1'b1}, enabled, value);
    foreach (trims[position]) begin
      trim = trims[position];
      timed_access(1'b1, REG_SENSOR_CONTROL, {25'b0, trim, 1'b1}, performed, value);
      timed_access(1'b0, REG_SENSOR_CONTROL, 32'h0, performed, value);
      if (value !== {25'b0, trim, 1'b1}) begin
        fail($sformatf("SENSOR_CONTROL reads %h after a write of %h", value, {25'b0, trim, 1'b1}));
      end
      timed_access(1'b0, REG_SENSOR_READING, 32'h0, performed, value);
      sensor_reading_at(performed, value, 1'b1, trim, enabled);
    end

    // each droop bit one and zero against all the others, and the alarm
    foreach (droops[position]) begin
      targets.push_back(enabled + 4 + longint'(droops[position]));
    end
    while (targets.size() > 0) begin
      timed_read_at(REG_SENSOR_READING, targets, 256, performed, value);
      sensor_reading_at(performed, value, 1'b1, trim, enabled);
      seen_ones |= value[17:10];
      seen_zeros |= ~value[17:10];
      alarms += value[18] ? 1 : 0;
    end
    if (seen_ones != 8'hff || seen_zeros != 8'hff || alarms == 0) begin
      fail($sformatf("droop bits seen at 1 %b and at 0 %b, %0d alarms read", seen_ones, seen_zeros, alarms));
    end

    // disabled again: every output back to 0
    timed_access(1'b1, REG_SENSOR_CONTROL, {25'b0, trim, 1'b0}, performed, value);
    timed_access(1'b0, REG_SENSOR_READING, 32'h0, performed, value);
    sensor_reading_at(performed, value, 1'b0, trim, 0);

    pulse_reset(1'b1, 1'b0);
    wait_ready(1000);
    repeat (8) @(posedge ring_clk);
  endtask

  // TOKEN PHASE
  // Edge R in Interface of the reference-data unit, Resets and the alarm: the first that samples rst_n high
  // after it was low
  longint core_release_edge = -1;
  bit     rst_n_sampled = 1'b1;

  always @(posedge clk) begin
    if (rst_n && !rst_n_sampled) begin
      core_release_edge = cycle + 1;
    end
    rst_n_sampled = rst_n;
  end

  function automatic bit token_gain_at(longint at_edge);
    return at_edge >= core_release_edge + 11 && (at_edge - core_release_edge - 11) % 8 == 0;
  endfunction

  // Called by the load run. Update writes into the ways drain the bucket to its floor, and three inserts of IDs
  // that share every slot then go to the stash. The rounds that follow (three broadcasts each, 32 for each stash
  // entry) wait for tokens. A model of the bucket, stepped at every edge with the gains at their phase and a
  // spend for every write seen on order ready, predicts the start of each round, and each round write must hold
  // ready low in exactly the predicted cycle.
  task automatic token_phase_case();
    logic [31:0] family [7];
    longint      low_edges [$];
    bit          spent [longint];
    longint      start;
    longint      last_status;
    longint      finish;
    int          balance;
    int          balance_after [longint];
    longint      earliest;
    longint      predicted;
    int          rounds;
    int          waited;
    bit          watching;

    colliding_matrices();
    wait_cycles(100);
    for (int k = 0; k < 7; k++) begin
      family[k] = {8'(k + 1), 24'h6b_3c_91};
    end

    // ready low in the cycle after each edge, and the last status
    start = cycle;
    last_status = -1;
    watching = 1'b1;
    fork
      while (watching) begin
        @(negedge clk);
        if (order_ready[0] === 1'b0) begin
          low_edges.push_back(cycle);
        end
        if (status_valid) begin
          last_status = cycle;
        end
      end
    join_none

    for (int k = 0; k < 4; k++) begin
      offer_intended(entry_update(make_entry(family[k], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                  OP_ENTRY_WRITE), RESULT_INSERTED);
    end
    for (int k = 0; k < 40; k++) begin
      offer_intended(entry_update(random_entry(fresh_id(), 9'd1), OP_ENTRY_WRITE), RESULT_INSERTED);
      while (update_offers.size() > 0) begin
        @(negedge clk);
      end
    end
    for (int k = 4; k < 7; k++) begin
      offer_intended(entry_update(make_entry(family[k], 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                  OP_ENTRY_WRITE), RESULT_INSERTED);
    end
    wait_updates_done(1000);
    wait_cycles(2000);
    watching = 1'b0;
    finish = cycle;
    if (model.stash_listed() != 3) begin
      fail($sformatf("the model holds %0d stash entries after the drain, the case needs 3", model.stash_listed()));
    end

    // bucket model, full at the start
    foreach (low_edges[position]) begin
      spent[low_edges[position] - 2] = 1'b1;
    end
    balance = 4;
    for (longint at_edge = start + 1; at_edge <= finish; at_edge++) begin
      balance += (token_gain_at(at_edge) ? 1 : 0) - (spent.exists(at_edge) ? 1 : 0);
      balance = balance > 4 ? 4 : balance < -8 ? -8 : balance;
      balance_after[at_edge] = balance;
    end

    // each round starts at the first edge allowed by the engine and the bucket
    rounds = 0;
    waited = 0;
    earliest = last_status + 1;
    foreach (low_edges[position]) begin
      if (low_edges[position] <= last_status) begin
        continue;
      end
      predicted = earliest;
      while (predicted < finish && balance_after[predicted - 1] <= 0) begin
        predicted++;
      end
      waited += predicted > earliest ? 1 : 0;
      if (low_edges[position] != predicted + 7) begin
        fail($sformatf("round %0d wrote the lane SRAMs with ready low after edge %0d, the bucket gives edge %0d",
                       rounds, low_edges[position], predicted + 7));
      end
      earliest = low_edges[position] - 7 + 8;
      rounds++;
    end
    note($sformatf("%0d rounds after the drain, %0d waited for a token, reset released at edge %0d",
                   rounds, waited, core_release_edge));
    if (rounds != 3 * 32 || waited == 0) begin
      fail($sformatf("%0d rounds, %0d of them waiting for a token, expected %0d with at least one waiting",
                     rounds, waited, 3 * 32));
    end
    reset_matrices();
  endtask

  // COUNTER CARRIES
  // Called by the resets run. The counters cannot be loaded, so lookups of unknown IDs on all four lanes and
  // malformed updates, both at the most the ports take, carry LOOKUP_COUNT and REJECT_COUNT into bit 17 and
  // UPDATE_COUNT into bit 13. Each is read with the unit quiet one count below the carry and one count after
  // it. QUEUE is read throughout and after short bursts, timed, and compared with the updates accepted and the
  // status records seen.
  localparam longint LOOKUP_CARRY = 64'd1 << 17;
  localparam longint UPDATE_CARRY = 64'd1 << 13;

  bit     queue_watch = 1'b0;
  longint queue_accepts [$];
  longint queue_statuses [$];

  always @(posedge clk) begin
    if (queue_watch && update_valid === 1'b1 && update_ready === 1'b1) begin
      queue_accepts.push_back(cycle + 1);
    end
    if (queue_watch && status_valid === 1'b1) begin
      queue_statuses.push_back(cycle);
    end
  end

  // Both lists are in edge order and each read asks for later edges, so counted edges are dropped.
  int     queue_accepts_counted = 0;
  int     queue_statuses_counted = 0;

  function automatic int queue_expected(longint performed);
    while (queue_accepts.size() > 0 && queue_accepts[0] <= performed - 4) begin
      void'(queue_accepts.pop_front());
      queue_accepts_counted++;
    end
    while (queue_statuses.size() > 0 && queue_statuses[0] <= performed + 3) begin
      void'(queue_statuses.pop_front());
      queue_statuses_counted++;
    end
    return queue_accepts_counted - queue_statuses_counted;
  endfunction

  task automatic counters_expect(input longint lookups, input longint rejects, input longint updates);
    register_expect(REG_LOOKUP_COUNT, 32'(lookups), '1, "LOOKUP_COUNT");
    register_expect(REG_REJECT_COUNT, 32'(rejects), '1, "REJECT_COUNT");
    register_expect(REG_UPDATE_COUNT, 32'(updates), '1, "UPDATE_COUNT");
  endtask

  task automatic counter_carries();
    longint      lookup_base;
    longint      reject_base;
    longint      update_base;
    longint      first_cycle;
    longint      performed;
    logic [31:0] value;
    logic [6:0]  queue_ones;
    logic [6:0]  queue_zeros;
    int          expected;
    int          reads;
    bit          feeding;

    clear_table(1'b1);
    register_write(REG_LOOKUP_COUNT, 32'hffff_ffff);
    register_write(REG_REJECT_COUNT, 32'hffff_ffff);
    register_write(REG_UPDATE_COUNT, 32'hffff_ffff);
    lookup_base = lookups_accepted;
    reject_base = lookups_rejected;
    update_base = updates_accepted;
    counters_expect(0, 0, 0);

    // both ports at their best rate
    first_cycle = cycle;
    queue_accepts.delete();
    queue_statuses.delete();
    queue_accepts_counted = 0;
    queue_statuses_counted = 0;
    queue_watch = 1'b1;
    unknown_percent = 100;
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b1;
    end
    feeding = 1'b1;
    fork
      while (feeding) begin
        if (update_offers.size() == 0) begin
          offer_intended(entry_update(random_entry($urandom, 9'd1), 4'd9), RESULT_MALFORMED);
        end
        @(negedge clk);
        if (updates_accepted - update_base >= UPDATE_CARRY - 128) begin
          feeding = 1'b0;
        end
      end
    join_none
    fork
      begin
        while (lookups_accepted - lookup_base < LOOKUP_CARRY - 64) begin
          @(negedge clk);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          generate_lookups[lane] = 1'b0;
        end
      end
    join_none

    // QUEUE, timed, until the queue has drained
    queue_ones = '0;
    queue_zeros = '0;
    reads = 0;
    while (feeding || update_offers.size() > 0 || updates.size() > 0) begin
      timed_access(1'b0, REG_QUEUE, 32'h0, performed, value);
      wait_cycles(4);
      expected = queue_expected(performed);
      if (value !== 32'(expected)) begin
        fail($sformatf("QUEUE %0d at edge %0d, expected %0d", value, performed, expected));
      end
      queue_ones |= value[6:0];
      queue_zeros |= ~value[6:0];
      reads++;
    end

    // short bursts, for the low values that the stream skips
    for (int burst = 2; burst < 12; burst++) begin
      repeat (burst) begin
        offer_intended(entry_update(random_entry($urandom, 9'd1), 4'd9), RESULT_MALFORMED);
      end
      timed_access(1'b0, REG_QUEUE, 32'h0, performed, value);
      wait_cycles(4);
      expected = queue_expected(performed);
      if (value !== 32'(expected)) begin
        fail($sformatf("QUEUE %0d at edge %0d after a burst of %0d, expected %0d", value, performed, burst, expected));
      end
      queue_ones |= value[6:0];
      queue_zeros |= ~value[6:0];
      reads++;
      wait_updates_done(1000);
    end
    queue_watch = 1'b0;
    note($sformatf("%0d timed reads of QUEUE, bits seen at 1 %b and at 0 %b", reads, queue_ones, queue_zeros));
    while (lookups_accepted - lookup_base < LOOKUP_CARRY - 64) begin
      @(negedge clk);
    end
    wait_lookups_done();
    wait_updates_done(1000);
    note($sformatf("%0d lookups and %0d updates in %0d cycles", lookups_accepted - lookup_base,
                   updates_accepted - update_base, cycle - first_cycle));

    // one below each carry, then across it
    for (longint k = lookups_accepted - lookup_base; k < LOOKUP_CARRY - 1; k++) begin
      offer_order(int'(k % LANES), random_order($urandom), 0);
    end
    for (longint k = updates_accepted - update_base; k < UPDATE_CARRY - 1; k++) begin
      offer_intended(entry_update(random_entry($urandom, 9'd1), 4'd9), RESULT_MALFORMED);
    end
    wait_lookups_done();
    wait_updates_done(1000);
    if (lookups_accepted - lookup_base != LOOKUP_CARRY - 1 || updates_accepted - update_base != UPDATE_CARRY - 1) begin
      fail($sformatf("%0d lookups and %0d updates before the carries, expected %0d and %0d",
                     lookups_accepted - lookup_base, updates_accepted - update_base, LOOKUP_CARRY - 1,
                     UPDATE_CARRY - 1));
    end
    counters_expect(lookups_accepted - lookup_base, lookups_rejected - reject_base, updates_accepted - update_base);
    offer_order(0, random_order($urandom), 0);
    offer_intended(entry_update(random_entry($urandom, 9'd1), 4'd9), RESULT_MALFORMED);
    wait_lookups_done();
    wait_updates_done(1000);
    if (lookups_rejected - reject_base != LOOKUP_CARRY) begin
      fail($sformatf("%0d of %0d lookups rejected with the table empty", lookups_rejected - reject_base, LOOKUP_CARRY));
    end
    counters_expect(lookups_accepted - lookup_base, lookups_rejected - reject_base, updates_accepted - update_base);
    unknown_percent = 5;
  endtask

  // MAIN
  initial begin
    real watchdog_ns;
    model = new();
    view = new();
    for (int lane = 0; lane < LANES; lane++) begin
      generate_lookups[lane] = 1'b0;
      probe_id[lane] = '0;
      probe_until[lane] = -1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ring_trace = $test$plusargs("ring_trace");
    update_trace = $test$plusargs("update_trace");
    void'($value$plusargs("max_reports=%d", max_reports));
    void'($urandom(seed));
    watchdog_ns = 60000.0;
    fork
      begin
        #(watchdog_ns * period_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns * period_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_unit();
    if (test_name == "sensor") begin
      fork sensor_register_walk(); join
    end
    // Each test runs in a process of its own, which the simulator compiles as a separate function. With every
    // test inlined into this block, one function held the whole bench and took over ten minutes to compile.
    case (test_name)
      "workload": fork test_workload(); join
      "directed": fork test_directed(); join
      "race": fork test_race(); join
      "load": fork test_load(); join
      "ring": fork test_ring(); join
      "resets": fork test_resets(); join
      "crossing": fork test_crossing(); join
      "sensor": fork test_sensor(); join
      "config": fork test_config(); join
      "random": fork test_random(); join
      "four_state": fork test_four_state(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
