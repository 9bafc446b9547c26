diff --git a/tb/rdl_model_pkg.sv b/tb/rdl_model_pkg.sv
index 1acc6e3..e7975b6 100644
--- a/tb/rdl_model_pkg.sv
+++ b/tb/rdl_model_pkg.sv
@@ -686,4 +686,99 @@ package rdl_model_pkg;
 
   endclass
 
+  // SENSOR ALARM
+  // The alarm path at every clk edge: the core reset synchronizer and pipeline, SENSOR_CONTROL[0], the enable
+  // register beside the sensor, the sensor's behavioural model, the first alarm register, ALARM[0] and the
+  // sensor_alarm register.
+  class rdl_alarm_model;
+    longint     edge_number;
+    int         reset_edges;      // edges in a row at which the registers took their reset values
+    bit         known;            // a core reset has reached every register and the sensor's outputs
+    logic [3:0] reset_pipeline;
+    bit         control_enable;
+    bit         sensor_enable;
+    logic [7:0] sensor_count;
+    bit         sensor_alarm;
+    bit         first;
+    bit         sticky;
+    bit         alarm_out;
+    bit         sticky_after [longint];
+
+    function new();
+      edge_number = 0;
+      reset_edges = 0;
+      known = 1'b0;
+      reset_pipeline = '0;
+      control_enable = 1'b0;
+      sensor_enable = 1'b0;
+      sensor_count = '0;
+      sensor_alarm = 1'b0;
+      first = 1'b0;
+      sticky = 1'b0;
+      alarm_out = 1'b0;
+    endfunction
+
+    function rdl_alarm_model copy();
+      rdl_alarm_model twin;
+      twin = new();
+      twin.edge_number = edge_number;
+      twin.reset_edges = reset_edges;
+      twin.known = known;
+      twin.reset_pipeline = reset_pipeline;
+      twin.control_enable = control_enable;
+      twin.sensor_enable = sensor_enable;
+      twin.sensor_count = sensor_count;
+      twin.sensor_alarm = sensor_alarm;
+      twin.first = first;
+      twin.sticky = sticky;
+      twin.alarm_out = alarm_out;
+      foreach (sticky_after[at_edge]) begin
+        twin.sticky_after[at_edge] = sticky_after[at_edge];
+      end
+      return twin;
+    endfunction
+
+    // One edge. rst_n is its value at the edge; a write of SENSOR_CONTROL or a clear of ALARM[0] is performed
+    // at the edge.
+    function void step(longint at_edge, bit rst_n, bit control_write, bit control_value, bit clear);
+      bit in_reset;
+      bit next_sensor_alarm;
+      in_reset = reset_pipeline[3];
+
+      // behavioural sensor: alarm while its count is 8'hff, everything 0 while disabled
+      next_sensor_alarm = sensor_enable && sensor_count == 8'hff;
+      sensor_count = sensor_enable ? sensor_count + 8'd1 : 8'd0;
+
+      if (in_reset) begin
+        alarm_out = 1'b0;
+        sticky = 1'b0;
+        first = 1'b0;
+        sensor_enable = SENSOR_CONTROL_RESET[0];
+        control_enable = SENSOR_CONTROL_RESET[0];
+        reset_edges++;
+      end else begin
+        alarm_out = first | sticky;
+        sticky = first | (sticky & !clear);
+        first = sensor_alarm;
+        sensor_enable = control_enable;
+        if (control_write) begin
+          control_enable = control_value;
+        end
+        reset_edges = 0;
+      end
+      sensor_alarm = next_sensor_alarm;
+      reset_pipeline = {reset_pipeline[2:0], !rst_n};
+      if (reset_edges >= 2) begin
+        known = 1'b1;
+      end
+
+      edge_number = at_edge;
+      sticky_after[at_edge] = sticky;
+      if (sticky_after.exists(at_edge - 512)) begin
+        sticky_after.delete(at_edge - 512);
+      end
+    endfunction
+
+  endclass
+
 endpackage
diff --git a/tb/rdl_unit_tb.sv b/tb/rdl_unit_tb.sv
index cbbeb1a..aaf131c 100644
--- a/tb/rdl_unit_tb.sv
+++ b/tb/rdl_unit_tb.sv
@@ -46,6 +46,37 @@ module rdl_unit_tb;
     return value;
   endfunction
 
+  // ALARM LAPS
+  // An alarm case fits an alarm when a ring edge falls in one clk period before the alarm, less the case's
+  // offset. The ring phase at the alarm moves by the drift modulo the period from one alarm to the next, so
+  // the most alarms that can pass before a case fits is the number of moves after which the window, shifted
+  // back by each, has covered the whole ring period. A drift near half the period (5004 ps at 909 ps) needs
+  // about 90. The first alarm after a case can also pass for lack of lead time, which the limit allows for.
+  localparam int ALARM_PASSES = 64;         // alarms in a row that may pass before a case fits one
+
+  function automatic int alarm_laps(longint candidate);
+    bit     covered [];
+    longint drift;
+    longint start;
+    longint count;
+    drift = (256 * clk_period_ps) % candidate;
+    covered = new[candidate];
+    count = 0;
+    for (int lap = 0; lap < ALARM_PASSES; lap++) begin
+      start = ((candidate - (lap * drift) % candidate)) % candidate;
+      for (longint place = 0; place < clk_period_ps; place++) begin
+        if (!covered[(start + place) % candidate]) begin
+          covered[(start + place) % candidate] = 1'b1;
+          count++;
+        end
+      end
+      if (count == candidate) begin
+        return lap;
+      end
+    end
+    return ALARM_PASSES;
+  endfunction
+
   // The sensor's alarm and droop count repeat every 256 clk cycles, and the sensor cases wait for the ring
   // edges to drift against them. A period that moves the ring phase by less than 50 ps in 256 cycles (5019 and
   // 5020 ps at 1.0 ns) would take them hundreds of alarms, so it is not drawn, and neither is a whole number
@@ -53,7 +84,8 @@ module rdl_unit_tb;
   function automatic bit ring_period_usable(longint candidate);
     longint drift;
     drift = (256 * clk_period_ps) % candidate;
-    return candidate % clk_period_ps != 0 && drift >= 50 && candidate - drift >= 50;
+    return candidate % clk_period_ps != 0 && drift >= 50 && candidate - drift >= 50
+           && alarm_laps(candidate) < ALARM_PASSES;
   endfunction
 
   initial begin
@@ -86,6 +118,12 @@ module rdl_unit_tb;
           candidates--;
         end
       end
+    end else if (runs_alarm_cases(clock_test) && !ring_period_usable(ring_period_ps)) begin
+      fail($sformatf({"+ring_period_ps=%0d can't serve the alarm cases with clk at %0d ps, because it is a whole ",
+                      "number of clk periods, drifts by less than 50 ps per alarm, or can let more than %0d alarms ",
+                      "pass before a case fits"},
+                     ring_period_ps, clk_period_ps, ALARM_PASSES));
+      $finish;
     end
     if (!$value$plusargs("ring_phase_ps=%d", ring_phase_ps)) begin
       ring_phase_ps = longint'(clock_hash(clock_seed, clock_test, 2) % 32'(clk_period_ps));
@@ -3643,31 +3681,793 @@ module rdl_unit_tb;
   // SENSOR
   // The sensor model gives temperature 256 + trim while enabled, a droop count that steps every cycle from the
   // first enabled edge, and an alarm while that count is 8'hff; every output is 0 while disabled.
-  longint alarm_pulses = 0;
-  longint alarm_last_rise = -1;
-  longint alarm_period = 0;
-  bit     alarm_previous = 1'b0;
-  bit     alarm_checks = 1'b0;
-  bit     sensor_off = 1'b0;        // the sensor test has held SENSOR_CONTROL.enable at 0 long enough
+
+  // Alarm scoreboard. Each state that the alarm path may be in is stepped at every clk edge and compared with
+  // sensor_alarm. There are two only after a clear that a ring reset may have dropped, until the port or a read
+  // of ALARM tells them apart.
+  typedef struct {
+    bit control_write;
+    bit control_value;
+    bit clear;
+    bit uncertain;              // the clear may not be performed
+  } alarm_event_t;
+
+  typedef enum {
+    ALARM_CLEAR,                // a clear of ALARM[0] at E - offset
+    ALARM_READ                  // a read of ALARM at E - offset
+  } alarm_action_t;
+
+  typedef struct {
+    alarm_action_t action;
+    int            offset;      // alarm edge less access edge
+    bit            recorded;    // ALARM[0] before the alarm
+  } alarm_case_t;
+
+  rdl_alarm_model alarm_states [$];
+  alarm_event_t   alarm_events [longint];
+  logic           alarm_trace [longint];      // sensor_alarm after each edge
+  bit             alarm_scoreboard = 1'b0;
+  bit             alarm_lost = 1'b0;          // a mismatch was reported; judged again after a core reset
+  bit             rst_n_at_edge = 1'b0;
+  string          alarm_case = "";
+  int             alarm_case_errors = 0;
+  bit             alarm_reset_first = 1'b0;   // start the next case with a core reset
+
+  initial begin
+    rdl_alarm_model start_state;
+    start_state = new();
+    alarm_states.push_back(start_state);
+  end
+
+  always @(posedge clk) begin
+    rst_n_at_edge = rst_n;
+  end
 
   always @(negedge clk) begin
-    if (alarm_checks) begin
-      if (sensor_alarm && !alarm_previous) begin
-        if (alarm_last_rise >= 0) begin
-          alarm_period = cycle - alarm_last_rise;
-        end
-        alarm_last_rise = cycle;
-        alarm_pulses++;
+    alarm_step();
+  end
+
+  function automatic void alarm_step();
+    alarm_event_t   happening;
+    rdl_alarm_model skipped [$];
+    rdl_alarm_model matching [$];
+    rdl_alarm_model other;
+
+    happening = '{default: 1'b0};
+    if (alarm_events.exists(cycle)) begin
+      happening = alarm_events[cycle];
+      alarm_events.delete(cycle);
+    end
+    foreach (alarm_states[position]) begin
+      if (happening.clear && happening.uncertain && !alarm_lost) begin
+        other = alarm_states[position].copy();
+        other.step(cycle, rst_n_at_edge, happening.control_write, happening.control_value, 1'b0);
+        skipped.push_back(other);
+      end
+      alarm_states[position].step(cycle, rst_n_at_edge, happening.control_write, happening.control_value,
+                                  happening.clear);
+    end
+    foreach (skipped[position]) begin
+      alarm_states.push_back(skipped[position]);
+    end
+    alarm_trace[cycle] = sensor_alarm;
+    if (alarm_trace.exists(cycle - 8192)) begin
+      alarm_trace.delete(cycle - 8192);
+    end
+
+    // every state is the same from the second reset edge on, and after a mismatch one is followed
+    if (alarm_states[0].reset_edges >= 2 || alarm_lost) begin
+      while (alarm_states.size() > 1) begin
+        void'(alarm_states.pop_back());
       end
-      if (sensor_alarm && alarm_previous) begin
-        fail("sensor_alarm high for more than one cycle");
+    end
+    if (alarm_states[0].reset_edges >= 2) begin
+      alarm_lost = 1'b0;
+    end
+    if (!alarm_scoreboard || alarm_lost || !alarm_states[0].known) begin
+      return;
+    end
+    foreach (alarm_states[position]) begin
+      if (alarm_states[position].alarm_out === sensor_alarm) begin
+        matching.push_back(alarm_states[position]);
       end
-    end else if (sensor_alarm && sensor_off && !core_blackout) begin
-      fail("sensor_alarm high while the sensor is disabled");
     end
-    alarm_previous = sensor_alarm;
+    if (matching.size() == 0) begin
+      fail($sformatf("%s: sensor_alarm %b after edge %0d, expected %b", alarm_case, sensor_alarm, cycle,
+                     alarm_states[0].alarm_out));
+      alarm_lost = 1'b1;
+    end else begin
+      alarm_states = matching;
+    end
+  endfunction
+
+  // A read of ALARM performed at an edge returns ALARM[0] as it was before that edge.
+  function automatic void alarm_read_judge(longint performed_edge, bit value, string what);
+    rdl_alarm_model matching [$];
+    if (!alarm_scoreboard || alarm_lost) begin
+      return;
+    end
+    foreach (alarm_states[position]) begin
+      if (alarm_states[position].sticky_after.exists(performed_edge - 1)
+          && alarm_states[position].sticky_after[performed_edge - 1] == value) begin
+        matching.push_back(alarm_states[position]);
+      end
+    end
+    if (matching.size() == 0) begin
+      fail($sformatf("%s: ALARM read at edge %0d gave %b, expected %b", what, performed_edge, value, !value));
+      alarm_lost = 1'b1;
+    end else begin
+      alarm_states = matching;
+    end
+  endfunction
+
+  function automatic void alarm_expect_trace(longint from, longint to, bit value, string what);
+    for (longint at_edge = from; at_edge <= to; at_edge++) begin
+      if (!alarm_trace.exists(at_edge) || alarm_trace[at_edge] !== value) begin
+        fail($sformatf("%s: sensor_alarm %b after edge %0d, expected %b from edge %0d to %0d", what,
+                       alarm_trace.exists(at_edge) ? alarm_trace[at_edge] : 1'bx, at_edge, value, from, to));
+        return;
+      end
+    end
+  endfunction
+
+  // Returns once the scoreboard has judged the edge. A caller that comes from a ring edge can find the clk edge
+  // already counted but not yet judged, so the trace decides.
+  task automatic alarm_wait_edge(input longint at_edge);
+    while (cycle < at_edge) begin
+      @(negedge clk);
+    end
+    #(0.25 * period_ns);
+    while (!alarm_trace.exists(at_edge)) begin
+      @(negedge clk);
+      #(0.25 * period_ns);
+    end
+  endtask
+
+  // Edges at which the first alarm register will load 1, with the accesses already offered and no reset.
+  function automatic void alarm_edges_ahead(input longint until_edge, output longint edges [$]);
+    rdl_alarm_model future;
+    alarm_event_t   happening;
+    future = alarm_states[0].copy();
+    edges.delete();
+    for (longint at_edge = future.edge_number + 1; at_edge <= until_edge; at_edge++) begin
+      happening = alarm_events.exists(at_edge) ? alarm_events[at_edge] : '{default: 1'b0};
+      future.step(at_edge, 1'b1, happening.control_write, happening.control_value,
+                  happening.clear && !happening.uncertain);
+      if (future.first) begin
+        edges.push_back(at_edge);
+      end
+    end
+  endfunction
+
+  // TIMED RING ACCESS
+  // A request offered at a ring edge is driven at the next falling edge and taken at the rising edge after it.
+  // The request line rises at the ring edge after that, and the access is performed at the fourth clk edge
+  // after the line rises (Interface, Ring timing).
+  function automatic longint ring_rise_from(longint time_ps);
+    longint first;
+    first = clk_low_ps + ring_phase_ps;
+    if (time_ps <= first) begin
+      return first;
+    end
+    return first + ((time_ps - first + ring_period_ps - 1) / ring_period_ps) * ring_period_ps;
+  endfunction
+
+  // An access can fall at an edge when a request line can rise in the clk period before its fourth edge back.
+  function automatic bit alarm_slot_at(longint at_edge);
+    return ring_rise_from(clk_edge_time(at_edge - 4)) < clk_edge_time(at_edge - 3);
+  endfunction
+
+  // The least number of cycles from a read of ALARM to the clear that software sends once the read's response
+  // is back: more than six ring_clk periods and three clk periods (Interface, Clearing by software)
+  function automatic longint alarm_read_to_clear();
+    return (6 * ring_period_ps) / clk_period_ps + 4;
+  endfunction
+
+  // The ring half raises a request only once the last one's acknowledge has fallen, a few ring cycles after its
+  // response, so a timed request waits for that.
+  task automatic alarm_ring_quiet();
+    bit busy;
+    forever begin
+      busy = ring_offers.size() > 0 || !ring_checks_on() || core_reset_near();
+      foreach (requests[position]) begin
+        busy |= requests[position].state inside {REQUEST_SENT, REQUEST_TAKEN};
+      end
+      if (!busy) begin
+        break;
+      end
+      @(posedge ring_clk);
+    end
+    repeat (4) @(posedge ring_clk);
+  endtask
+
+  // Offers a request at the first ring edge whose access edge is the target or later.
+  task automatic alarm_send(input bit write, input logic [9:0] address, input logic [31:0] data,
+                            input longint target, input bit uncertain, output longint performed_edge,
+                            output int number);
+    alarm_event_t happening;
+    alarm_ring_quiet();
+    @(posedge ring_clk);
+    while (access_edge_here() < target) begin
+      @(posedge ring_clk);
+    end
+    performed_edge = access_edge_here();
+    ring_send(write, address, data, number);
+    happening = alarm_events.exists(performed_edge) ? alarm_events[performed_edge] : '{default: 1'b0};
+    if (write && address == REG_SENSOR_CONTROL) begin
+      happening.control_write = 1'b1;
+      happening.control_value = data[0];
+    end
+    if (write && address == REG_ALARM && data[0]) begin
+      happening.clear = 1'b1;
+      happening.uncertain = uncertain;
+    end
+    alarm_events[performed_edge] = happening;
+  endtask
+
+  // One process performs every timed access, which keeps the bench small where the simulator expands tasks at
+  // each call.
+  typedef struct {
+    bit          write;
+    logic [9:0]  address;
+    logic [31:0] data;
+    longint      target;
+    bit          uncertain;   // a clear that a ring reset may drop: sent, and not waited for
+  } alarm_order_t;
+
+  alarm_order_t alarm_order;
+  bit           alarm_order_busy = 1'b0;
+  longint       alarm_order_edge;
+  int           alarm_order_number;
+  request_t     alarm_order_request;
+
+  initial begin
+    forever begin
+      wait (alarm_order_busy);
+      alarm_send(alarm_order.write, alarm_order.address, alarm_order.data, alarm_order.target, alarm_order.uncertain,
+                 alarm_order_edge, alarm_order_number);
+      if (!alarm_order.uncertain) begin
+        ring_wait(alarm_order_number, 200, alarm_order_request);
+        if (alarm_order_request.state != REQUEST_ANSWERED || alarm_order_request.error) begin
+          fail($sformatf("%s: ring %s of address %h at edge %0d: state %0d error %b", alarm_case,
+                         alarm_order.write ? "write" : "read", alarm_order.address, alarm_order_edge,
+                         alarm_order_request.state, alarm_order_request.error));
+        end
+      end
+      alarm_order_busy = 1'b0;
+    end
   end
 
+  task automatic alarm_order_run(input alarm_order_t order);
+    alarm_order = order;
+    alarm_order_busy = 1'b1;
+    wait (!alarm_order_busy);
+  endtask
+
+  task automatic alarm_access(input bit write, input logic [9:0] address, input logic [31:0] data,
+                              input longint target, output longint performed_edge, output logic [31:0] response);
+    alarm_order_run('{write: write, address: address, data: data, target: target, uncertain: 1'b0});
+    performed_edge = alarm_order_edge;
+    response = alarm_order_request.data;
+  endtask
+
+  task automatic alarm_write(input logic [9:0] address, input logic [31:0] data, input longint target,
+                             output longint performed_edge);
+    logic [31:0] response;
+    alarm_access(1'b1, address, data, target, performed_edge, response);
+  endtask
+
+  task automatic alarm_read(input longint target, input string what, output longint performed_edge,
+                            output bit value);
+    logic [31:0] response;
+    alarm_access(1'b0, REG_ALARM, 32'h0, target, performed_edge, response);
+    value = response[0];
+    alarm_read_judge(performed_edge, value, what);
+  endtask
+
+  task automatic alarm_read_expect(input bit expected, input string what);
+    longint performed_edge;
+    bit     value;
+    alarm_read(cycle, what, performed_edge, value);
+    if (value != expected) begin
+      fail($sformatf("%s: ALARM read at edge %0d gave %b, expected %b", what, performed_edge, value, expected));
+    end
+  endtask
+
+  // Enables the sensor and returns the edge at which its first alarm loads the first alarm register.
+  task automatic alarm_enable(output longint first_alarm);
+    longint enabled;
+    longint alarms [$];
+    alarm_write(REG_SENSOR_CONTROL, {25'b0, 6'h15, 1'b1}, cycle, enabled);
+    alarm_edges_ahead(enabled + 300, alarms);
+    first_alarm = alarms.size() > 0 ? alarms[0] : NEVER;
+    if (alarms.size() == 0) begin
+      fail($sformatf("%s: no alarm expected after the sensor was enabled at edge %0d", alarm_case, enabled));
+    end
+  endtask
+
+  // Holds a reset low from just before the edge for the specification's minimum length, 4 ring_clk periods;
+  // returns the first edge that samples rst_n high again.
+  task automatic alarm_reset_at(input longint reset_edge, input bit core, input bit ring, output longint release_edge);
+    if (cycle >= reset_edge - 1) begin
+      fail($sformatf("%s: too late for a reset at edge %0d", alarm_case, reset_edge));
+    end
+    alarm_wait_edge(reset_edge - 1);
+    if (core) begin
+      rst_n = 1'b0;
+    end
+    if (ring) begin
+      ring_rst_n = 1'b0;
+    end
+    #(4.0 * ring_period_ns);
+    rst_n = 1'b1;
+    ring_rst_n = 1'b1;
+    release_edge = cycle + 1;
+  endtask
+
+  // A read of ALARM offered in the first ring cycle after a reset. A core reset clears ALARM, and the read may
+  // meet it and get an error; a ring reset leaves ALARM as it was, and the read may be dropped.
+  task automatic alarm_first_read(input bit core, input bit ring, input bit expected);
+    int       number;
+    request_t request;
+    ring_send(1'b0, REG_ALARM, 32'h0, number);
+    ring_wait(number, 100, request);
+    if (request.state == REQUEST_ANSWERED && !request.error && request.data[0] != expected) begin
+      fail($sformatf("%s: first read after a reset gave ALARM %b, expected %b", alarm_case, request.data[0],
+                     expected));
+    end
+    if (request.state == REQUEST_ANSWERED && request.error && !core) begin
+      fail($sformatf("%s: first read after a ring reset alone answered with an error", alarm_case));
+    end
+    if (request.state != REQUEST_ANSWERED && !ring) begin
+      fail($sformatf("%s: first read after a core reset alone got no answer", alarm_case));
+    end
+  endtask
+
+  task automatic alarm_begin(input string name);
+    alarm_case = name;
+    alarm_case_errors = errors;
+    if (alarm_reset_first) begin
+      pulse_reset(1'b1, 1'b0);
+      wait_ready(1000);
+    end
+    alarm_scoreboard = 1'b1;
+  endtask
+
+  task automatic alarm_end();
+    alarm_wait_edge(cycle + 4);
+    note($sformatf("%s: %0d errors", alarm_case, errors - alarm_case_errors));
+    alarm_reset_first = 1'b1;
+  endtask
+
+  // CLEARS AND READS AGAINST AN ALARM
+  // Each case needs an alarm whose edge less the case's offset is an access edge. Alarms come every 256 cycles
+  // and access edges every 5 or 6, at a phase against the alarms that drifts by 256 clk periods modulo the ring
+  // period from one alarm to the next. An alarm that serves no waiting case passes and is recorded in ALARM[0].
+  task automatic alarm_cases_run(input alarm_case_t cases [$]);
+    longint alarms [$];
+    longint alarm_edge;
+    longint lead;
+    int     chosen;
+    int     passed;
+    passed = 0;
+    while (cases.size() > 0) begin
+      if (passed > ALARM_PASSES) begin
+        fail($sformatf("%s: %0d alarms passed with no case fitting them", alarm_case, passed));
+        return;
+      end
+      alarm_edges_ahead(cycle + 600, alarms);
+      if (alarms.size() == 0) begin
+        fail($sformatf("%s: no alarm ahead of edge %0d", alarm_case, cycle));
+        return;
+      end
+      alarm_edge = alarms[0];
+
+      // The case's access needs about 45 cycles from here, and a clear ahead of the alarm about 130 more.
+      chosen = -1;
+      foreach (cases[position]) begin
+        lead = (cases[position].recorded == 0 && alarm_states[0].sticky) ? 175 : 45;
+        if (alarm_slot_at(alarm_edge - cases[position].offset)
+            && alarm_edge - cases[position].offset > cycle + lead
+            && (chosen < 0 || cases[position].recorded == alarm_states[0].sticky)
+            && (cases[position].recorded == 0 || alarm_states[0].sticky)) begin
+          chosen = position;
+        end
+      end
+      if (chosen < 0) begin
+        alarm_wait_edge(alarm_edge + 2);
+        passed++;
+        continue;
+      end
+      passed = 0;
+      if (cases[chosen].action == ALARM_CLEAR) begin
+        alarm_clear_against(alarm_edge, cases[chosen].offset, cases[chosen].recorded);
+      end else begin
+        alarm_read_against(alarm_edge, cases[chosen].offset, cases[chosen].recorded);
+      end
+      cases.delete(chosen);
+    end
+  endtask
+
+  // Brings ALARM[0] to 0 well before the alarm, reading it first as software does.
+  task automatic alarm_clear_ahead(input longint alarm_edge);
+    longint performed_edge;
+    if (alarm_states[0].sticky) begin
+      alarm_read_expect(1'b1, $sformatf("%s: read ahead of the alarm at edge %0d", alarm_case, alarm_edge));
+      alarm_write(REG_ALARM, 32'h1, cycle, performed_edge);
+    end
+  endtask
+
+  // A clear at edge C = E - offset against an alarm that loads the first alarm register at E, judged by the table
+  // of Interface, Sensor: only a first alarm register low before C and before C + 1 ends the output.
+  task automatic alarm_clear_against(input longint alarm_edge, input int offset, input bit recorded);
+    longint clear_edge;
+    longint performed_edge;
+    bit     ends;
+    string  what;
+    string  outcome;
+
+    clear_edge = alarm_edge - offset;
+    what = $sformatf("%s: clear at E%s%0d with ALARM[0] %b before", alarm_case, offset > 0 ? "-" : "+",
+                     offset > 0 ? offset : -offset, recorded);
+    if (!recorded) begin
+      alarm_clear_ahead(alarm_edge);
+    end
+    if (alarm_states[0].sticky != recorded) begin
+      fail($sformatf("%s: ALARM[0] is %b ahead of the alarm", what, alarm_states[0].sticky));
+    end
+    alarm_write(REG_ALARM, 32'h1, clear_edge, performed_edge);
+    if (performed_edge != clear_edge) begin
+      fail($sformatf("%s: performed at edge %0d, not %0d", what, performed_edge, clear_edge));
+    end
+    alarm_wait_edge(clear_edge + 4);
+
+    ends = !(alarm_edge == clear_edge - 1 || alarm_edge == clear_edge);
+    if (recorded) begin
+      alarm_expect_trace(clear_edge - 2, clear_edge, 1'b1, {what, ", held up to C"});
+    end else if (alarm_edge < clear_edge) begin
+      alarm_expect_trace(alarm_edge, alarm_edge, 1'b0, {what, ", low up to E"});
+      alarm_expect_trace(alarm_edge + 1, clear_edge, 1'b1, {what, ", high from E + 1 to C"});
+    end
+    if (!ends) begin
+      alarm_expect_trace(clear_edge + 1, clear_edge + 4, 1'b1, {what, ", stays high"});
+    end else begin
+      alarm_expect_trace(clear_edge + 1, clear_edge + 1, 1'b0, {what, ", low after C + 1"});
+      if (alarm_edge == clear_edge + 1) begin
+        alarm_expect_trace(clear_edge + 2, clear_edge + 4, 1'b1, {what, ", high again from C + 2"});
+      end else if (alarm_edge == clear_edge + 2) begin
+        alarm_expect_trace(clear_edge + 2, clear_edge + 2, 1'b0, {what, ", low after C + 2"});
+        alarm_expect_trace(clear_edge + 3, clear_edge + 4, 1'b1, {what, ", high again from C + 3"});
+      end else if (alarm_edge < clear_edge) begin
+        alarm_expect_trace(clear_edge + 2, clear_edge + 4, 1'b0, {what, ", stays low"});
+      end
+    end
+    alarm_read_expect(!ends || alarm_edge > clear_edge, {what, ", ALARM after it"});
+    outcome = ends ? "sensor_alarm low after C + 1" : "no effect";
+    note($sformatf("%s at edge %0d: %s", what, clear_edge, outcome));
+  endtask
+
+  // A read at edge P = E - offset returns 1 only for P >= E + 2. After a 1, the clear follows the response as
+  // software sends it, and the output must have stayed high for at least 36 cycles.
+  task automatic alarm_read_against(input longint alarm_edge, input int offset, input bit recorded);
+    longint read_edge;
+    longint performed_edge;
+    longint clear_edge;
+    longint held;
+    bit     value;
+    string  what;
+
+    read_edge = alarm_edge - offset;
+    what = $sformatf("%s: read at E%s%0d with ALARM[0] %b before", alarm_case, offset > 0 ? "-" : "+",
+                     offset > 0 ? offset : -offset, recorded);
+    if (!recorded) begin
+      alarm_clear_ahead(alarm_edge);
+    end
+    alarm_read(read_edge, what, performed_edge, value);
+    if (performed_edge != read_edge) begin
+      fail($sformatf("%s: performed at edge %0d, not %0d", what, performed_edge, read_edge));
+    end
+    if (value != (recorded || read_edge >= alarm_edge + 2)) begin
+      fail($sformatf("%s: gave %b", what, value));
+    end
+    note($sformatf("%s at edge %0d: %b", what, read_edge, value));
+    if (!value) begin
+      return;
+    end
+    alarm_write(REG_ALARM, 32'h1, cycle, clear_edge);
+    alarm_wait_edge(clear_edge + 2);
+    if (clear_edge - read_edge < alarm_read_to_clear()) begin
+      fail($sformatf("%s: clear at edge %0d, only %0d cycles after the read, the least is %0d", what, clear_edge,
+                     clear_edge - read_edge, alarm_read_to_clear()));
+    end
+    if (!recorded) begin
+      held = 0;
+      while (alarm_trace.exists(alarm_edge + 1 + held) && alarm_trace[alarm_edge + 1 + held] === 1'b1) begin
+        held++;
+      end
+      if (held < alarm_read_to_clear() + 2) begin
+        fail($sformatf("%s: sensor_alarm held only %0d cycles, the least is %0d with ring_clk at %0d ps, clk at %0d ps",
+                       what, held, alarm_read_to_clear() + 2, ring_period_ps, clk_period_ps));
+      end
+      alarm_expect_trace(alarm_edge + 1, clear_edge, 1'b1, {what, ", high up to the clear"});
+    end
+    alarm_expect_trace(clear_edge + 1, clear_edge + 2, 1'b0, {what, ", low after the clear"});
+    alarm_read_expect(1'b0, {what, ", ALARM after the clear"});
+    note($sformatf("%s: cleared at edge %0d, %0d cycles after the read, sensor_alarm high for %0d cycles", what,
+                   clear_edge, clear_edge - read_edge, clear_edge - alarm_edge));
+  endtask
+
+  // ALARM CASES
+  // A one-cycle alarm holds the output through later alarms, a disabled sensor and a write of 0, until a clear.
+  task automatic alarm_hold();
+    longint alarms [$];
+    longint first_alarm;
+    longint performed_edge;
+    longint cleared;
+
+    alarm_enable(first_alarm);
+    alarm_edges_ahead(first_alarm + 2 * 256 + 10, alarms);
+    if (alarms.size() != 3) begin
+      fail($sformatf("alarm_hold: %0d alarms expected in 513 cycles", alarms.size()));
+    end
+    alarm_wait_edge(first_alarm + 2 * 256 + 4);
+    alarm_expect_trace(first_alarm - 3, first_alarm, 1'b0, "alarm_hold: low before the alarm");
+    alarm_expect_trace(first_alarm + 1, first_alarm + 2 * 256 + 4, 1'b1, "alarm_hold: held over three alarms");
+    alarm_read_expect(1'b1, "alarm_hold: ALARM while held");
+
+    alarm_write(REG_SENSOR_CONTROL, {25'b0, 6'h15, 1'b0}, cycle, performed_edge);
+    alarm_wait_edge(performed_edge + 300);
+    alarm_expect_trace(first_alarm + 1, performed_edge + 300, 1'b1, "alarm_hold: held with the sensor disabled");
+
+    alarm_write(REG_ALARM, 32'h0, cycle, performed_edge);
+    alarm_wait_edge(performed_edge + 4);
+    alarm_expect_trace(first_alarm + 1, performed_edge + 4, 1'b1, "alarm_hold: held after a write of 0");
+    alarm_read_expect(1'b1, "alarm_hold: ALARM after a write of 0");
+
+    alarm_write(REG_ALARM, 32'h1, cycle, cleared);
+    alarm_wait_edge(cleared + 300);
+    alarm_expect_trace(first_alarm + 1, cleared, 1'b1, "alarm_hold: held up to the clear");
+    alarm_expect_trace(cleared + 1, cleared + 300, 1'b0, "alarm_hold: low after the clear");
+    alarm_read_expect(1'b0, "alarm_hold: ALARM after the clear");
+  endtask
+
+  // Clears and reads against an alarm:
+  // - alarm_clear_present: while the first alarm register is high before C or before C + 1, which leaves the
+  //   output high;
+  // - alarm_clear_race: from two edges before to two edges after the alarm, with ALARM[0] at 1 and at 0;
+  // - alarm_blind_clear: without a read, 2 to 6 edges after the alarm, which cuts the output to a pulse of C - E
+  //   cycles and leaves ALARM at 0;
+  // - alarm_read_clear: reads from E to E + 3, each 1 followed by the clear that software sends.
+  function automatic void alarm_cases_of(input string name, output alarm_case_t cases [$]);
+    cases.delete();
+    if (name == "alarm_clear_present") begin
+      for (int offset = -1; offset <= 0; offset++) begin
+        cases.push_back('{action: ALARM_CLEAR, offset: offset, recorded: 1'b1});
+        cases.push_back('{action: ALARM_CLEAR, offset: offset, recorded: 1'b0});
+      end
+    end else if (name == "alarm_clear_race") begin
+      for (int offset = -2; offset <= 2; offset++) begin
+        cases.push_back('{action: ALARM_CLEAR, offset: offset, recorded: 1'b1});
+        cases.push_back('{action: ALARM_CLEAR, offset: offset, recorded: 1'b0});
+      end
+    end else if (name == "alarm_blind_clear") begin
+      for (int offset = -6; offset <= -2; offset++) begin
+        cases.push_back('{action: ALARM_CLEAR, offset: offset, recorded: 1'b0});
+      end
+    end else if (name == "alarm_read_clear") begin
+      for (int offset = -3; offset <= 0; offset++) begin
+        cases.push_back('{action: ALARM_READ, offset: offset, recorded: 1'b0});
+      end
+    end
+  endfunction
+
+  // A core reset alone, then both resets together, while the output is held: it falls at S + 4, ALARM reads 0
+  // and the sensor is disabled.
+  task automatic alarm_core_reset();
+    longint first_alarm;
+    longint reset_edge;
+    longint release_edge;
+    bit     ring;
+    for (int both = 0; both < 2; both++) begin
+      ring = both == 1;
+      alarm_enable(first_alarm);
+      reset_edge = first_alarm + 40;
+      alarm_reset_at(reset_edge, 1'b1, ring, release_edge);
+      alarm_first_read(1'b1, ring, 1'b0);
+      alarm_wait_edge(release_edge + 8);
+      alarm_expect_trace(first_alarm + 1, reset_edge + 3, 1'b1, "alarm_core_reset: held up to S + 3");
+      alarm_expect_trace(reset_edge + 4, release_edge + 8, 1'b0, "alarm_core_reset: low from S + 4");
+      wait_ready(1000);
+      alarm_read_expect(1'b0, "alarm_core_reset: ALARM after the reset");
+      register_expect(REG_SENSOR_CONTROL, SENSOR_CONTROL_RESET, 32'h7f, "alarm_core_reset: SENSOR_CONTROL");
+      wait_cycles(300);
+      alarm_expect_trace(release_edge, cycle - 1, 1'b0, "alarm_core_reset: low with the sensor disabled");
+    end
+  endtask
+
+  // Alarms at the edges of Interface, Sensor, Resets and the alarm, around the start S of a core reset, and one
+  // after its end.
+  task automatic alarm_reset_window();
+    longint first_alarm;
+    longint reset_edge;
+    longint release_edge;
+    int     alarm_places [5] = '{-3, 0, 1, 2, 3};
+    foreach (alarm_places[position]) begin
+      string what;
+      what = $sformatf("alarm_reset_window: alarm at S%s%0d", alarm_places[position] < 0 ? "-" : "+",
+                       alarm_places[position] < 0 ? -alarm_places[position] : alarm_places[position]);
+      alarm_enable(first_alarm);
+      reset_edge = first_alarm - alarm_places[position];
+      alarm_reset_at(reset_edge, 1'b1, 1'b0, release_edge);
+      alarm_wait_edge(release_edge + 8);
+      alarm_expect_trace(first_alarm - 2, first_alarm, 1'b0, {what, ", low up to E"});
+      if (first_alarm + 1 <= reset_edge + 3) begin
+        alarm_expect_trace(first_alarm + 1, reset_edge + 3, 1'b1, {what, ", high from E + 1 to S + 3"});
+      end
+      alarm_expect_trace(reset_edge + 4, release_edge + 8, 1'b0, {what, ", low from S + 4"});
+      wait_ready(1000);
+      alarm_read_expect(1'b0, {what, ", no alarm recorded"});
+    end
+
+    alarm_enable(first_alarm);
+    if (first_alarm < release_edge + 4) begin
+      fail($sformatf("alarm_reset_window: alarm at edge %0d before R + 4", first_alarm));
+    end
+    alarm_wait_edge(first_alarm + 40);
+    alarm_expect_trace(first_alarm - 2, first_alarm, 1'b0, "alarm_reset_window: alarm after R + 4, low up to E");
+    alarm_expect_trace(first_alarm + 1, first_alarm + 40, 1'b1, "alarm_reset_window: alarm after R + 4, held");
+    alarm_read_expect(1'b1, "alarm_reset_window: alarm after R + 4, ALARM");
+  endtask
+
+  // A ring reset alone leaves a held output and ALARM as they are. Against a clear, in every other clk cycle of
+  // its crossing, it may drop the response to a clear that was performed, which the next read of ALARM shows.
+  task automatic alarm_ring_reset();
+    longint   first_alarm;
+    longint   clear_edge;
+    longint   alarms [$];
+    int       number;
+    request_t request;
+    int       performed_unanswered;
+    int       not_performed;
+    bit       value;
+    longint   performed_edge;
+    rdl_alarm_model model_state;
+    string    outcome;
+
+    alarm_enable(first_alarm);
+    alarm_wait_edge(first_alarm + 40);
+    #(0.7 * ring_period_ns);
+    pulse_reset(1'b0, 1'b1);
+    alarm_first_read(1'b0, 1'b1, 1'b1);
+    alarm_read_expect(1'b1, "alarm_ring_reset: ALARM after a ring reset");
+    alarm_expect_trace(first_alarm + 1, cycle - 1, 1'b1, "alarm_ring_reset: held through a ring reset");
+
+    performed_unanswered = 0;
+    not_performed = 0;
+    for (int step = 0; step < 36; step += 2) begin
+      if (!alarm_states[0].sticky) begin
+        alarm_edges_ahead(cycle + 300, alarms);
+        alarm_wait_edge(alarms.size() > 0 ? alarms[0] + 2 : cycle + 300);
+      end
+      alarm_order_run('{write: 1'b1, address: REG_ALARM, data: 32'h1, target: cycle, uncertain: 1'b1});
+      clear_edge = alarm_order_edge;
+      number = alarm_order_number;
+      @(negedge ring_clk);
+      #(real'(step) * period_ns + 0.1);
+      pulse_reset(1'b0, 1'b1);
+      ring_wait(number, 300, request);
+      alarm_wait_edge(clear_edge + 2);
+      if (request.state == REQUEST_ANSWERED && request.error) begin
+        fail($sformatf("alarm_ring_reset: ring reset %0d cycles into a clear gave an error response", step));
+      end
+      // The model decides, the port first. The clear was performed in a state with ALARM[0] low after C. When
+      // the port leaves two states that agree from C + 1 on (an alarm at C - 1 or C), the clear had no effect
+      // that can be seen. The read is then held to the state that is left.
+      if (!alarm_trace.exists(clear_edge + 1)) begin
+        fail($sformatf("alarm_ring_reset: no sensor_alarm recorded after edge %0d at step %0d", clear_edge + 1,
+                       step));
+      end
+      if (alarm_states.size() == 2 && alarm_states[0].sticky == alarm_states[1].sticky
+          && alarm_states[0].first == alarm_states[1].first
+          && alarm_states[0].alarm_out == alarm_states[1].alarm_out) begin
+        void'(alarm_states.pop_back());
+        outcome = "no effect";
+      end else if (alarm_states.size() == 1) begin
+        outcome = "";
+      end else begin
+        outcome = "undecided";
+      end
+      model_state = alarm_states[0];
+      alarm_read(cycle, $sformatf("alarm_ring_reset: read after a ring reset %0d cycles into a clear", step),
+                 performed_edge, value);
+      if (alarm_states.size() != 1) begin
+        fail($sformatf("alarm_ring_reset: the clear %0d cycles before a ring reset is still undecided", step));
+      end
+      if (outcome == "undecided") begin
+        model_state = alarm_states[0];
+        outcome = "";
+      end
+      if (!model_state.sticky_after.exists(clear_edge) || !model_state.sticky_after.exists(performed_edge - 1)) begin
+        fail($sformatf("alarm_ring_reset: no model state for edges %0d and %0d at step %0d", clear_edge,
+                       performed_edge - 1, step));
+        continue;
+      end
+      if (outcome == "") begin
+        outcome = model_state.sticky_after[clear_edge] ? "not performed" : "performed";
+      end
+      if (value != model_state.sticky_after[performed_edge - 1]) begin
+        fail($sformatf("alarm_ring_reset: ring reset %0d cycles into a clear %s, ALARM read %b at edge %0d, expected %b",
+                       step, outcome, value, performed_edge, model_state.sticky_after[performed_edge - 1]));
+      end
+
+      if (outcome == "not performed") begin
+        not_performed++;
+        alarm_expect_trace(clear_edge - 1, clear_edge + 2, 1'b1,
+                           $sformatf("alarm_ring_reset: ring reset %0d cycles into a clear not performed", step));
+        if (request.state == REQUEST_ANSWERED) begin
+          fail($sformatf("alarm_ring_reset: clear answered at step %0d but not performed", step));
+        end
+      end else if (outcome == "performed") begin
+        alarm_expect_trace(clear_edge, clear_edge, 1'b1,
+                           $sformatf("alarm_ring_reset: ring reset %0d cycles into a clear performed", step));
+        alarm_expect_trace(clear_edge + 1, clear_edge + 1, 1'b0,
+                           $sformatf("alarm_ring_reset: ring reset %0d cycles into a clear performed", step));
+        if (request.state != REQUEST_ANSWERED) begin
+          performed_unanswered++;
+        end
+      end
+      note($sformatf("alarm_ring_reset: ring reset %0d cycles into the clear at edge %0d: %s, ALARM read %b", step,
+                     clear_edge, outcome, value));
+    end
+    if (performed_unanswered == 0 || not_performed == 0) begin
+      fail($sformatf("alarm_ring_reset: %0d clears performed unanswered and %0d not performed, expected some of each",
+                     performed_unanswered, not_performed));
+    end
+    note($sformatf("alarm_ring_reset: %0d clears performed with the response dropped, %0d not performed",
+                   performed_unanswered, not_performed));
+  endtask
+
+  string alarm_case_names [9] = '{"sensor", "alarm_hold", "alarm_clear_present", "alarm_clear_race",
+                                   "alarm_blind_clear", "alarm_read_clear", "alarm_core_reset",
+                                   "alarm_reset_window", "alarm_ring_reset"};
+
+  function automatic bit runs_alarm_cases(string name);
+    foreach (alarm_case_names[position]) begin
+      if (alarm_case_names[position] == name) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // The sensor test runs every alarm case after its own checks, each after a core reset.
+  task automatic alarm_run(input string name);
+    alarm_case_t cases [$];
+    longint      first_alarm;
+    alarm_begin(name);
+    case (name)
+      "sensor": sensor_checks();
+      "alarm_hold": alarm_hold();
+      "alarm_core_reset": alarm_core_reset();
+      "alarm_reset_window": alarm_reset_window();
+      "alarm_ring_reset": alarm_ring_reset();
+      default: begin
+        alarm_cases_of(name, cases);
+        alarm_enable(first_alarm);
+        alarm_cases_run(cases);
+      end
+    endcase
+    alarm_end();
+  endtask
+
+  task automatic alarm_tests(input string name);
+    foreach (alarm_case_names[position]) begin
+      if (name == "sensor" || alarm_case_names[position] == name) begin
+        alarm_run(alarm_case_names[position]);
+      end
+    end
+  endtask
+
   task automatic sensor_reading_expect(input bit enable, input logic [5:0] trim, output logic [7:0] droop);
     logic [31:0] data;
     bit          error;
@@ -3686,20 +4486,21 @@ module rdl_unit_tb;
 
   logic [5:0] trims [3] = '{6'h15, 6'h00, 6'h3f};
 
-  task automatic test_sensor();
+  task automatic sensor_checks();
     logic [7:0] first;
     logic [7:0] second;
+    longint     alarms [$];
+    longint     performed_edge;
+    longint     cleared;
 
     // disabled after reset: trim 0x20, every reading 0, no alarm
-    sensor_off = 1'b1;
     register_expect(REG_SENSOR_CONTROL, SENSOR_CONTROL_RESET, 32'h7f, "SENSOR_CONTROL");
     sensor_reading_expect(1'b0, 6'h20, first);
-    register_expect(REG_ALARM, 32'h0, 32'h1, "ALARM");
+    alarm_read_expect(1'b0, "ALARM");
 
     // enable and trim reach the sensor, and the droop count moves
-    sensor_off = 1'b0;
     foreach (trims[position]) begin
-      register_write(REG_SENSOR_CONTROL, {25'b0, trims[position], 1'b1});
+      alarm_write(REG_SENSOR_CONTROL, {25'b0, trims[position], 1'b1}, cycle, performed_edge);
       wait_cycles(5);
       sensor_reading_expect(1'b1, trims[position], first);
       wait_cycles(37);
@@ -3709,27 +4510,29 @@ module rdl_unit_tb;
       end
     end
 
-    // the alarm pulses once every 256 cycles on sensor_alarm and sets the sticky bit
-    alarm_checks = 1'b1;
-    wait_cycles(3 * 256 + 20);
-    if (alarm_pulses < 3 || alarm_period != 256) begin
-      fail($sformatf("%0d alarm pulses, %0d cycles apart, expected one every 256 cycles", alarm_pulses, alarm_period));
+    // From release 1.1 a one-cycle alarm holds sensor_alarm until ALARM[0] is cleared, so the pulse every 256
+    // cycles of 1.0.x gave way to the alarm model, which the scoreboard compares with the port at every edge.
+    alarm_edges_ahead(cycle + 3 * 256, alarms);
+    if (alarms.size() < 3) begin
+      fail($sformatf("%0d alarms expected in the next 768 cycles, expected 3", alarms.size()));
+    end else begin
+      alarm_wait_edge(alarms[2] + 20);
+      alarm_expect_trace(alarms[0] + 1, alarms[2] + 20, 1'b1, "sensor_alarm from the first alarm on");
     end
-    register_expect(REG_ALARM, 32'h1, 32'h1, "ALARM after an alarm");
+    alarm_read_expect(1'b1, "ALARM after an alarm");
 
-    // disable; the sticky bit stays until a 1 is written to it
-    register_write(REG_SENSOR_CONTROL, {25'b0, 6'h11, 1'b0});
+    // disable; the sticky bit and the output stay until a 1 is written to ALARM
+    alarm_write(REG_SENSOR_CONTROL, {25'b0, 6'h11, 1'b0}, cycle, performed_edge);
     wait_cycles(10);
-    alarm_checks = 1'b0;
-    sensor_off = 1'b1;
     sensor_reading_expect(1'b0, 6'h11, first);
-    register_expect(REG_ALARM, 32'h1, 32'h1, "ALARM with the sensor disabled");
-    register_write(REG_ALARM, 32'h0);
-    register_expect(REG_ALARM, 32'h1, 32'h1, "ALARM after writing 0");
-    register_write(REG_ALARM, 32'h1);
-    register_expect(REG_ALARM, 32'h0, 32'h1, "ALARM after writing 1");
+    alarm_read_expect(1'b1, "ALARM with the sensor disabled");
+    alarm_write(REG_ALARM, 32'h0, cycle, performed_edge);
+    alarm_read_expect(1'b1, "ALARM after writing 0");
+    alarm_write(REG_ALARM, 32'h1, cycle, cleared);
+    alarm_read_expect(1'b0, "ALARM after writing 1");
     wait_cycles(300);
-    register_expect(REG_ALARM, 32'h0, 32'h1, "ALARM with the sensor disabled for 300 cycles");
+    alarm_read_expect(1'b0, "ALARM with the sensor disabled for 300 cycles");
+    alarm_expect_trace(cleared + 1, cycle - 1, 1'b0, "sensor_alarm after the clear with the sensor disabled");
   endtask
 
   // FOUR-STATE RUN: a short reset, clear and traffic; every control output is checked for unknown values
@@ -4245,7 +5048,8 @@ module rdl_unit_tb;
     update_trace = $test$plusargs("update_trace");
     void'($value$plusargs("max_reports=%d", max_reports));
     void'($urandom(seed));
-    watchdog_ns = 60000.0;
+    // The alarm cases wait for the ring to drift against the alarms, which takes up to about 100,000 cycles.
+    watchdog_ns = runs_alarm_cases(test_name) ? 240000.0 : 60000.0;
     fork
       begin
         #(watchdog_ns * period_ns);
@@ -4269,7 +5073,8 @@ module rdl_unit_tb;
       "ring": fork test_ring(); join
       "resets": fork test_resets(); join
       "crossing": fork test_crossing(); join
-      "sensor": fork test_sensor(); join
+      "sensor", "alarm_hold", "alarm_clear_present", "alarm_clear_race", "alarm_blind_clear", "alarm_read_clear",
+      "alarm_core_reset", "alarm_reset_window", "alarm_ring_reset": fork alarm_tests(test_name); join
       "config": fork test_config(); join
       "random": fork test_random(); join
       "four_state": fork test_four_state(); join
