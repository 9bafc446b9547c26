lassign [macro_size $lane_master] lane_width lane_height
lassign [macro_size $sequencer_master] sequencer_width sequencer_height
lassign [macro_size $sensor_master] sensor_width sensor_height

# OUTLINE
# The width follows from two lane columns, the channel between them and the
# side strips, and the height from the aspect ratio.
set die_width [snap_up [expr {2 * $lane_width + $channel + 2 * $side_strip}] $grid_x]
set die_height [snap_up [expr {$die_width * $die_aspect}] $grid_y]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SENSOR AND PARTITIONS
# The sensor fills the middle channel under lane 0, where the SRAMs of lanes 0
# and 2 meet, and the lanes are stacked on its edges. The lanes' M4 pins must
# meet the top's M4 tracks both in lanes 0 and 1 and, mirrored, in lanes 2 and
# 3, which fixes the sensor's height to a few nanometres. Columns go on the site
# and track grid, so the channel between them comes out at or just under its
# width.
set west_x [snap_up $side_strip $grid_x]
set east_x [expr {floor(($west_x + $lane_width + $channel) / $grid_x) * $grid_x}]
set sensor_x [snap [expr {$west_x + $sensor_site * $lane_width - $sensor_width / 2}] $grid_x]

set m4_pitch 0.048
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_offset [expr {double([lindex [$m4_grid getGridY] 0]) / $dbu}]
set lane_pin_offset ""
foreach mterm [[[ord::get_db] findMaster $lane_master] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M4"} {
        set lane_pin_offset [expr {fmod(([$shape yMin] + [$shape yMax]) / 2.0 / $dbu, $m4_pitch)}]
      }
    }
  }
}
if {$lane_pin_offset eq ""} {
  error "floorplan: the lane has no M4 pin to align"
}
set sensor_y [expr {$die_height - $north_strip - $sequencer_height - $channel - $lane_height - $sensor_height}]
set sensor_y [expr {$sensor_y - fmod($sensor_y - $m4_offset - $lane_pin_offset + 10 * $m4_pitch, $m4_pitch)}]
set sensor [[ord::get_db_block] findInst u_sensor]
$sensor setOrient R0
$sensor setLocation [expr {round($sensor_x * $dbu)}] [expr {round($sensor_y * $dbu)}]
$sensor setPlacementStatus FIRM

set north_lane_y [expr {$sensor_y + $sensor_height}]
set south_lane_y [expr {$sensor_y - $lane_height}]
set sequencer_x [snap [expr {($die_width - $sequencer_width) / 2}] $grid_x]

# A level can stand the sequencer with its broadcast pins straight over the
# central channel instead of centring it, so that the broadcast makes no turn
# in the north channel.
if {[info exists broadcast_over_channel] && $broadcast_over_channel} {
  set pins_x1 1e9
  set pins_x2 -1e9
  foreach mterm [[[ord::get_db] findMaster $sequencer_master] getMTerms] {
    if {![string match broadcast_* [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set pins_x1 [expr {min($pins_x1, double([$shape xMin]) / $dbu)}]
        set pins_x2 [expr {max($pins_x2, double([$shape xMax]) / $dbu)}]
      }
    }
  }
  if {$pins_x2 < $pins_x1} {
    error "floorplan: the sequencer has no broadcast pin"
  }
  set channel_middle [expr {($west_x + $lane_width + $east_x) / 2}]
  set sequencer_x [snap [expr {$channel_middle - ($pins_x1 + $pins_x2) / 2}] $grid_x]
}
set sequencer_y [expr {$north_lane_y + $lane_height + $channel}]
if {$south_lane_y < $core_margin + 10 || $sequencer_y + $sequencer_height > $die_height - $core_margin} {
  error "the partitions do not fit the outline"
}
set locations [dict create \
  u_sequencer [list $sequencer_x $sequencer_y] \
  u_lane0 [list $west_x $north_lane_y] u_lane1 [list $east_x $north_lane_y] \
  u_lane2 [list $west_x $south_lane_y] u_lane3 [list $east_x $south_lane_y]]
foreach {name orientation} $partition_orientations {
  lassign [dict get $locations $name] x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [[[ord::get_db_block] findInst $name] getBBox]
  if {abs([$box xMin] - round($x * $dbu)) > 0 || abs([$box yMin] - round($y * $dbu)) > 0} {
    error [format "floorplan: %s moved to (%.3f, %.3f) from (%.3f, %.3f)" $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $x $y]
  }
}
puts [format "floorplan: die %.3f x %.3f um, sensor at %.3f um, south strip %.3f um" \
  $die_width $die_height $sensor_y $south_lane_y]

# CHANNELS
# The channels stay free of logic while it is placed, and open again for the
# repeaters of their wires. The north channel carries lane 1's orders in its
# west half and lane 0's results in its east half, and the middle channel the
# broadcast to all four lanes. The central channel keeps its north end for the
# broadcast stages, the middle channel keeps room beside the sensor for its
# registers, and the strip under the foot of the central channel stays free for
# the wires that enter it.
if {[info exists north_channel_blocked] && $north_channel_blocked eq "die"} {
  create_blockage -region [list $west_x [expr {$north_lane_y + $lane_height}] [expr {$east_x + $lane_width}] $sequencer_y]
} else {
  create_blockage -region [list $sequencer_x [expr {$north_lane_y + $lane_height}] \
    [expr {$sequencer_x + $sequencer_width}] $sequencer_y]
}
set middle_blocked_x2 [expr {$east_x + $lane_width}]
if {[info exists lane0_results_width] && $lane0_results_width > 0} {
  set middle_blocked_x2 [expr {$middle_blocked_x2 - $lane0_results_width}]
}
create_blockage -region [list $east_x $sensor_y $middle_blocked_x2 $north_lane_y]
set central_x [expr {$west_x + $lane_width}]
create_blockage -region [list $central_x [expr {$south_lane_y + $lane_height}] $east_x \
  [expr {$north_lane_y + $lane_height - $broadcast_stage_room}]]
create_blockage -region [list $central_x $south_lane_y $east_x [expr {$south_lane_y + $lane_height}]]
create_blockage -region [list [expr {$central_x - $foot_room}] [expr {$south_lane_y - $foot_height}] \
  [expr {$east_x + $foot_room}] $south_lane_y]
create_blockage -region [list $west_x $sensor_y [expr {$sensor_x - $sensor_keepout - $sensor_register_room}] $north_lane_y]
create_blockage -region [list [expr {$sensor_x + $sensor_width + $sensor_keepout + $sensor_register_room}] $sensor_y \
  $central_x $north_lane_y]

# A level can keep the south strip's east end, under the corner of lane 3,
# free of logic while it is placed, so that the wires that turn north there
# into the east strip find their tracks.
if {[info exists south_corner_room]} {
  lassign $south_corner_room room_width room_height
  set lane3_east [expr {$east_x + $lane_width}]
  create_blockage -region [list [expr {$lane3_east - $room_width}] [expr {$south_lane_y - $room_height}] \
    $lane3_east $south_lane_y]
}

# SENSOR KEEP-OUT
# Cells keep their distance because rows around the sensor are cut back, and
# the partitions keep theirs by their own south keep-out.
clear_rows [expr {$sensor_x - $sensor_keepout}] [expr {$sensor_y - $sensor_keepout}] \
  [expr {$sensor_x + $sensor_width + $sensor_keepout}] [expr {$sensor_y + $sensor_height + $sensor_keepout}]
foreach layer_name $sensor_blocked_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create [ord::get_db_block] $layer \
    [expr {round($sensor_x * $dbu)}] [expr {round($sensor_y * $dbu)}] \
    [expr {round(($sensor_x + $sensor_width) * $dbu)}] [expr {round(($sensor_y + $sensor_height) * $dbu)}]
}
