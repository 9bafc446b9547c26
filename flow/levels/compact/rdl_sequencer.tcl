# SIZE
set target_utilization 0.72
set utilization_tolerance 0.02
# The check holds at least 70% once placed with scan, and allows the tree and
# hold buffers up to 77% after routing.
set utilization_range {0.70 0.77}

# PINS
# At 72% the ways' channels narrow to 19 um, and the two inner ways stand back
# to back under the middle of the south edge. The broadcast leaves over the
# channel of the first pair instead, where its output registers stand, because
# the strip under the memories is too thin for them and their wires. The top
# stands the sequencer with these pins over its central channel, which also
# brings the configuration bus up from lanes 1 and 3, so the bus enters just
# east of the broadcast instead of at the west end of the edge, and no longer
# runs along the north channel.
set pin_groups {
  {top 0.05 0.62 {update_*}}
  {top 0.64 0.85 {status_*}}
  {bottom 0.47 0.51 {cfg_*}}
  {bottom 0.15 0.27 {clk rst scan_*}}
  {bottom 0.345 0.465 {broadcast_*}}
}

# ROUTING
set layer_adjustments {M2 0.15 M4 0.15 M6 0.15}

# REPAIR
# Ports that timing repair leaves without their buffer get one again.
set rebuffer_ports 1
