# CLOCKS
# The 1.1 GHz grade's constraints set func_period ahead of this file.
if {![info exists func_period]} {
  set func_period 1000
}
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period $func_period
  set ring_period 5000
}

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN MODE
if {$sdc_mode eq "func"} {
  # Functional mode: the tester holds scan_en low, so only capture paths are timed
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: the tester holds scan_en high, so only the chains are timed
  set_case_analysis 1 [get_ports scan_en]
}

# BOUNDARY
set_load 10 [all_outputs]

# Timing views are written without drivers, because the model would otherwise
# count the clock port's driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Order lanes, west
set_input_delay {*}$core -max 400 [get_ports {order*_valid order*_data*}]
set_input_delay {*}$core -min 0 [get_ports {order*_valid order*_data*}]
set_output_delay {*}$core -max 400 [get_ports order*_ready]
set_output_delay {*}$core -min 0 [get_ports order*_ready]

# Results, east
set_output_delay {*}$core -max 450 [get_ports result*]
set_output_delay {*}$core -min 0 [get_ports result*]

# Updates and status, north
set_input_delay {*}$core -max 550 [get_ports {update_valid update_data*}]
set_input_delay {*}$core -min 0 [get_ports {update_valid update_data*}]
set_output_delay {*}$core -max 550 [get_ports {update_ready status*}]
set_output_delay {*}$core -min 0 [get_ports {update_ready status*}]

# Register ring, south
set_input_delay {*}$ring -max 2250 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 2250 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Sensor alarm, south
set_output_delay {*}$core -max 500 [get_ports sensor_alarm]
set_output_delay {*}$core -min 0 [get_ports sensor_alarm]

# Scan, south
# Scan ports take 40% of their clock's period outside the unit in shift. In
# func the tester samples nothing on them, so they keep 10% and the chain ends,
# which cross the die from the lanes and the sequencer to the south pins, get
# the rest. The layout times them at 1 GHz with the 10% of func, which leaves
# them 900 ps against the 6 ns of shift, so it is the harder of the two modes.
# Chain 15 is the ring_clk chain, the others run on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [format {scan_in[%d]} $chain]
  lappend core_scan_out [format {scan_out[%d]} $chain]
}
set scan_share [expr {$sdc_mode eq "shift" ? 0.4 : 0.1}]
set core_scan_budget [expr {$scan_share * $core_period}]
set ring_scan_budget [expr {$scan_share * $ring_period}]

set_input_delay {*}$core -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max $ring_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max $ring_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

if {$sdc_mode eq "flow"} {
  # The layout sees scan_en as a port on clk. It changes only between shift and
  # capture, at least one shift period (10 ns) ahead of the next edge.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # Hold stays at the launch edge of the scan_en multicycle above.
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  # The ring chain takes scan_en too. It settles a shift period ahead, so its
  # path to the ring_clk registers gets one ring period, not the crossing bound.
  set_max_delay 5000 -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# CLOCK CROSSINGS
# The ring bridge's held words and handshakes cross into clk only behind a
# two-register synchronizer. Bound them to one core period to keep the held
# word settled before the synchronized handshake reads it.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizer takes a crossing at either edge, so it has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound holds for the response and handshake that cross back into ring_clk.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The synchronizer takes a crossing at either edge, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n reach only the first stage of the reset synchronizers,
# which must see them within one core period.
set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The reset synchronizers take an edge in any cycle, so the raw resets have no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
