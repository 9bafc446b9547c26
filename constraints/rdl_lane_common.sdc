# CLOCK
# The 1.1 GHz grade's constraints set func_period ahead of this file.
if {![info exists func_period]} {
  set func_period 1000
}
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $func_period
}

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN MODE
if {$sdc_mode eq "func"} {
  # Functional mode: the top holds scan_en low, so only capture paths are timed
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: the top holds scan_en high, so only the chains are timed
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

# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port meets a register of the top across at most 250 um of channel.
# Outside the lane that path spends the top register's clock to output or setup
# (65 or 36 ps, DFFHQNx1 at SS), the channel in two BUFx4 stages on M7 (about
# 200 ps) and up to 60 ps of skew between the two trees, about 325 ps in all.
# Holding 400 ps outside leaves the lane 570 ps.
set_input_delay {*}$core -max 400 [get_ports {rst order_* broadcast_* cfg_*}]
set_input_delay {*}$core -min 0 [get_ports {rst order_* broadcast_* cfg_*}]
set_output_delay {*}$core -max 400 [get_ports result_*]
set_output_delay {*}$core -min 0 [get_ports result_*]

# Scan
# In shift mode the top's scan ports take 4000 ps and the top's wiring to the
# lane up to 500 ps more. In the other modes scan ports get the 400 ps above.
if {$sdc_mode eq "shift"} {
  set scan_budget 4500
} else {
  set scan_budget 400
}
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

if {$sdc_mode eq "flow"} {
  # The layout sees scan_en as a port on clk. It changes only between shift and
  # capture, at least one shift period (10 ns) ahead of the next edge.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # Hold stays at the launch edge of the scan_en multicycle above.
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
