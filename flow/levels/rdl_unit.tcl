# OUTLINE
set die_aspect 1.5
set core_margin 1.08
set channel 10.0
set side_strip 8.0                ;# order input and result output registers
set north_strip 4.32
set lane_master rdl_lane
set sequencer_master rdl_sequencer
set partition_orientations {u_lane0 R0 u_lane1 R0 u_lane2 MX u_lane3 MX u_sequencer R0}

# SENSOR
set sensor_master droop_temp_sensor
set sensor_keepout 4.0
set sensor_site 0.5               ;# along lane 0, over its back-to-back SRAM pair
set sensor_blocked_layers {M1 M2 M3 M4 M5}
set sensor_register_room 10.0     ;# beside the keep-out, for the sensor's registers
set broadcast_stage_room 25.0     ;# north end of the central channel
set foot_room 10.0                ;# free of cells beside the foot of the central channel
set foot_height 16.0

# MACROS
set macro_halo 1.0

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M9
# The partitions block M2 to M6, so the top routes its horizontal wires only in
# the channels and strips. Global routing keeps a quarter of M4 and a fifth of
# M6 back, and more of M2, whose tracks also serve the repeaters' pins, so that
# a placement that routes globally leaves the detailed router room. M5 and M7
# serve no cell's pins in the top's rows and carry straight vertical runs, M5
# at 6% and M7 at 2% of their tracks, so a tenth of them is kept back, which
# the north end of the central channel needs.
set layer_adjustments {M2 0.30 M3 0.20 M4 0.25 M5 0.10 M6 0.20 M7 0.10}
set overflow_limit 30            ;# before repair
set routed_overflow_limit 0      ;# where detailed routing starts

# POWER
set grid_script grid_top.tcl

# PINS
# Order and result pins face the registers that serve their lane. Lane 1's
# orders and lane 0's results share the north channel, one in each half, and
# lane 3's orders and lane 2's results share the south strip.
set pin_groups {
  {left 0.02 0.08 {order3_*}}
  {left 0.12 0.18 {order2_*}}
  {left 0.63 0.70 {order0_*}}
  {left 0.74 0.81 {order1_*}}
  {right 0.02 0.08 {result2_*}}
  {right 0.11 0.17 {result3_*}}
  {right 0.65 0.72 {result1_*}}
  {right 0.74 0.81 {result0_*}}
  {top 0.20 0.65 {update_*}}
  {top 0.67 0.80 {status_*}}
  {bottom 0.08 0.36 {ring_in_* ring_out_*}}
  {bottom 0.37 0.39 {sensor_alarm}}
  {bottom 0.42 0.62 {clk rst_n ring_clk ring_rst_n scan_*}}
}

# SCAN
# Lanes and the sequencer keep their own chains on scan_in[9:0].
set scan_enable scan_en
set scan_chains {
  {clk {scan_in[10] scan_out[10]} {scan_in[11] scan_out[11]} {scan_in[12] scan_out[12]} {scan_in[13] scan_out[13]} {scan_in[14] scan_out[14]}}
  {ring_clk {scan_in[15] scan_out[15]}}
}
set synchronizer_first_stages {*.stage1*}

# PLACEMENT
set place_density 0.55
set tap_distance 25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
