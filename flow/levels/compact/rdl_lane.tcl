# SIZE
# The lane is packed to 72%, and the tolerance keeps it at 70% or more once
# placed. The top's width follows from the lane's width and its height from
# the aspect ratio, so a lane a little wider than tall gives the top's strips
# their height: 2 um of lane width gives 3 um of height to share.
set target_utilization 0.72
set utilization_tolerance 0.02
# The check holds at least 70% once placed with scan, and allows the tree and
# hold buffers up to 77% after routing.
set utilization_range {0.70 0.77}
set core_aspect 0.97

# PINS
# In release 1.1 lane 1's orders came down the north end of the central
# channel and lane 0's results went up it, 275 of its 432 nets. On the
# compact die that end also holds the broadcast stages, so the orders now enter
# at the west end of the lane's north edge and the results leave at its east
# end. Lanes 0 and 1 then take them straight from the north channel, and the
# mirrored lanes 2 and 3 from the south strip, and the central channel keeps
# the broadcast and the configuration bus.
set pin_groups {
  {left 0.62 0.70 {cfg_*}}
  {top 0.02 0.17 {order_*}}
  {top 0.40 0.50 {clk rst scan_*}}
  {bottom 0.64 0.84 {broadcast_*}}
  {top 0.80 0.98 {result_*}}
}

# REPAIR
# Ports that timing repair leaves without their buffer get one again.
set rebuffer_ports 1
