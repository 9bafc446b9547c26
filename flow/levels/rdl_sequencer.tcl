# SIZE
set target_utilization 0.56
set utilization_tolerance 0.03    ;# after placement, with scan flops and repair buffers
# The memories are 84 um tall and stand in one row.
set core_height 90.72
set core_margin 1.08

# MACROS
set sram_master fakeram_256x128
set sram_orientations {MY R0}     ;# way by way, repeated
set regfile_master fakeregfile_64x64
set regfile_orientations {MY}
set macro_halo 2.0

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

# POWER
set grid_script grid_partition.tcl

# PINS
# Side and span as fractions of the edge, from the west or south corner. The
# broadcast leaves straight down into the top's central channel, which lies
# under the middle of the south edge, so its pins keep to that span. The
# configuration bus comes up the top's west strip, so it reaches the sequencer
# at the west end of the edge.
set pin_groups {
  {top 0.05 0.62 {update_*}}
  {top 0.64 0.85 {status_*}}
  {bottom 0.01 0.05 {cfg_*}}
  {bottom 0.15 0.27 {clk rst scan_*}}
  {bottom 0.44 0.56 {broadcast_*}}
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
