# The rows give way to the sensor keep-out along the south edge, so the core
# grows by that band and utilization is met over the rows that remain.
lassign [partition_core $target_utilization $core_aspect] core_width core_height
set core_height [expr {$core_height + [snap [expr {$sensor_keepout - $core_margin}] $grid_y]}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# M4 TRACKS
# The result pins on the east edge are on M4. Lanes 2 and 3 stand mirrored
# across the 10 um middle channel from lanes 0 and 1, and only this offset puts
# the pins of both rows on the top's M4 tracks.
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_track_offset -y_pitch 0.048

# SRAM ROW
# The ways stand in pairs that face each other across a channel of hashing,
# compare and hold-buffer logic. Pins are on the west edge, so the first of
# each pair is mirrored (MY). The row clears the south keep-out band.
set srams [find_macros $sram_master]
lassign [macro_size $sram_master] sram_width sram_height
set pairs [expr {([llength $srams] + 1) / 2}]
set channel [expr {floor(($core_width - [llength $srams] * $sram_width) / $pairs / $grid_x) * $grid_x}]
# The memories' M4 pins lie 0.012 um above a multiple of the pitch, so the row
# sits just under the first row boundary clear of the keep-out, on those tracks.
set sram_y [expr {[snap_up $sensor_keepout $grid_y] - fmod(0.012 - $m4_track_offset + 0.048, 0.048)}]
set x $core_margin
for {set way 0} {$way < [llength $srams]} {incr way} {
  set sram [lindex $srams $way]
  set orientation [lindex $sram_orientations [expr {$way % [llength $sram_orientations]}]]
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $orientation
  set x [expr {$x + $sram_width}]
  if {$way % 2 == 0} {
    set x [expr {$x + $channel}]
  }
}
puts [format "floorplan: %d SRAMs at y %.2f um, channels of %.2f um" [llength $srams] $sram_y $channel]

# SENSOR KEEP-OUT
# At the top the sensor lies against the south edge of lanes 0 and 2 (lane 2
# is mirrored), so no row starts within the keep-out of that edge.
clear_rows 0 0 [expr {$core_right + $core_margin}] $sensor_keepout
