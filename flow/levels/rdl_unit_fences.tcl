set block [ord::get_db_block]

# $(fence NAME PATTERN BOX) keeps the matching registers inside BOX, in um.
proc fence {name pattern box} {
  global dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set fenced 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr fenced
    }
  }
  if {$fenced == 0} {
    error "floorplan: fence $name holds no register"
  }
  puts [format "floorplan: fence %s holds %d registers in (%.1f %.1f) to (%.1f %.1f)" $name $fenced $x1 $y1 $x2 $y2]
}

# SENSOR REGISTERS
# Enable and trim stand west of the keep-out, beside the sensor's inputs, and
# the readings east of it, beside its outputs.
set sensor_west [expr {$sensor_x - $sensor_keepout}]
set sensor_east [expr {$sensor_x + $sensor_width + $sensor_keepout}]
fence sensor_control {^u_sensor_interface\.sensor_(enable|trim)} \
  [list [expr {$sensor_west - $sensor_register_room}] $sensor_y $sensor_west $north_lane_y]
fence sensor_readings {^u_sensor_interface\.(temperature|droop|alarm)} \
  [list $sensor_east $sensor_y [expr {$sensor_east + $sensor_register_room}] $north_lane_y]

# LANE 0 RESULTS
# A level can hold lane 0's result registers at the east end of the middle
# channel, under lane 1, so that lane 0's results take the central and middle
# channels, and the registers drive their pins over lane 1 on M7, never along
# the north channel.
if {[info exists lane0_results_width] && $lane0_results_width > 0} {
  set lane1_east [expr {$east_x + $lane_width}]
  fence lane0_results {^g_lane\\?\[0\\?\]\.u_result_port\.} \
    [list [expr {$lane1_east - $lane0_results_width}] $sensor_y $lane1_east $north_lane_y]
}
