# SIZE
set target_utilization 0.56
set utilization_tolerance 0.03    ;# after placement, with scan flops and repair buffers
set core_aspect [expr {120.0 / 121.0}]
set core_margin 1.08

# MACROS
set sram_master fakeram_256x128
set sram_orientations {MY R0}     ;# way by way, repeated
set sensor_keepout 4.0
set macro_halo 2.0

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set m4_track_offset 0.040         ;# own M4 grid, see the floorplan
set pin_layer_vertical M5
set supply_pin_layer M6

# POWER
set grid_script grid_partition.tcl

# PINS
# Side and span as fractions of the edge, from the west or south corner. Orders
# enter by the west edge above the SRAMs, and the configuration bus by the same
# edge below them, over the first way. That edge faces the west strip in lanes
# 0 and 2 and the central channel in lanes 1 and 3. Results leave by the east
# edge above the SRAMs. The broadcast enters by the SRAM edge, between the
# second pair of ways, which faces the middle channel in every lane, so that
# lanes 0 and 2, and lanes 1 and 3, take it from one wire.
set pin_groups {
  {left 0.62 0.70 {cfg_*}}
  {left 0.76 0.88 {order_*}}
  {top 0.40 0.50 {clk rst scan_*}}
  {bottom 0.64 0.84 {broadcast_*}}
  {right 0.75 0.97 {result_*}}
}

# SCAN
set scan_enable scan_en
set scan_chains {
  {clk {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
}
set synchronizer_first_stages {}

# PLACEMENT
set place_density 0.62
set tap_distance 25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
