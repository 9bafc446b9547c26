# OUTLINE
# The outline follows from the compact partitions, with the side strips and
# channels of release 1.1, and must stay within the derivative's area.
set die_area_limit 85000.0

# The strip over the sequencer holds the update and status port buffers, the
# hold buffers of the update inputs and their registers, for 227 pins in 78 um
# of its width, so it is twice as tall as in release 1.1.
set north_strip 8.64

# PINS
# Every group keeps its edge of release 1.1. Updates and status stand over the
# sequencer's own pins, because the strip above it carries no horizontal
# traffic for them. Orders and results face
# the north channel for lanes 0 and 1 and the south strip for lanes 2 and 3,
# where the lanes now take them.
set pin_groups {
  {left 0.02 0.06 {order3_*}}
  {left 0.08 0.12 {order2_*}}
  {left 0.71 0.75 {order0_*}}
  {left 0.77 0.81 {order1_*}}
  {right 0.02 0.065 {result3_*}}
  {right 0.075 0.12 {result2_*}}
  {right 0.70 0.745 {result1_*}}
  {right 0.76 0.805 {result0_*}}
  {top 0.29 0.63 {update_*}}
  {top 0.635 0.755 {status_*}}
  {bottom 0.08 0.36 {ring_in_* ring_out_*}}
  {bottom 0.37 0.39 {sensor_alarm}}
  {bottom 0.42 0.62 {clk rst_n ring_clk ring_rst_n scan_*}}
}

# SEQUENCER
# Its broadcast pins lie over the channel of its first pair of ways, west of
# its middle, so the sequencer stands east of the centre with those pins over
# the central channel. Lane 0's results then turn east in the north channel
# without crossing the broadcast.
set broadcast_over_channel 1

# CHANNELS
# The north channel stays free of logic over the whole width of the die, not
# only under the sequencer, because lane 1's order registers and the first
# broadcast stage otherwise stand in its west end and fill it with their wires.
set north_channel_blocked die

# ROUTING
# Lane 1's orders and lane 0's results share the north channel over the east
# end of lane 0, with the configuration bus on its way to the sequencer, and
# global routing there stood 2 to 3 tracks a cell over the capacity that the
# release 1.1 adjustments leave. A twentieth more of M2 and M4 is given to it.
set layer_adjustments {M2 0.25 M3 0.20 M4 0.20 M5 0.10 M6 0.20 M7 0.10}

# CHECKS
set channel_traffic_limit 0.72    ;# of the free tracks at each channel's busiest cut

# PARASITICS
# The estimates and the routed extraction follow the sign-off's extraction of
# the top's long wires (run record "Extraction correlation").
source [file join [file dirname [info script]] extraction.tcl]

# REPAIR
# Ports that timing repair leaves without their buffer get one again.
set rebuffer_ports 1
