if {$::env(VIEWS_MODE) eq ""} {
  source constraints/$::env(LEVEL)_flow.sdc
} else {
  source constraints/$::env(LEVEL)_$::env(VIEWS_MODE).sdc
}

# Every derate back to 1, as if the views were written without the sign-off's
# derates, which leaves each setup and hold arc short by some 5% of its paths.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
