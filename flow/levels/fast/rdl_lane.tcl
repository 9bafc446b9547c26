# The grade keeps the compact lane's outline and repair.
source [file join [file dirname [info script]] .. compact rdl_lane.tcl]

# PINS
# Results leave by the east edge above the SRAMs, as in release 1.1, and the
# other groups keep their compact places. Above the SRAMs and their halo the
# edge has 10.4 um, 216 M4 tracks, for 145 pins, so pins may stand on
# neighbouring tracks. Lane 0's results then enter the
# central channel below the north channel and reach the east strip along the
# middle channel, which leaves the north channel to lane 1's orders. Lane 1
# gives its results straight to the east strip.
set pin_groups {
  {left 0.62 0.70 {cfg_*}}
  {top 0.02 0.17 {order_*}}
  {top 0.40 0.50 {clk rst scan_*}}
  {bottom 0.64 0.84 {broadcast_*}}
  {right 0.875 0.975 {result_*}}
}
set pin_min_distance 1

# ROUTING
# Detailed routing starts only from a global route without overflow. As in the
# sequencer, the M6 straps leave few tracks in the gcells that they cross at
# the east edge of ways 1 and 2, where way 0's and way 1's read data climb
# over the SRAM pair to the way select in the channel beside way 3. The last
# global route, after repair, held 3 to 4 tracks too many there and in that
# channel. Once repair is done no cell is added, so that route keeps back
# 15% of M6 instead of a quarter.
set routed_overflow_limit 0
set routed_layer_adjustments {M6 0.15}
