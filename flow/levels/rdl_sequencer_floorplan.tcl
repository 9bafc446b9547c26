lassign [partition_core $target_utilization 1.0 $core_height] core_width core_height
# A derivative that replaces the sequencer in an earlier top keeps its die.
if {[info exists kept_die_width]} {
  set core_width [expr {$kept_die_width - 2 * $core_margin}]
}
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# MEMORY ROW
# From the west: the update queue's register files stacked in one column with
# their pins to the east, a channel for the input register and queue, then the
# master table's ways in pairs that face each other across hashing and merge
# channels. The row is flush with the north edge of the core, and the strip
# left at the south holds the broadcast and status output registers.
set regfiles [find_macros $regfile_master]
set srams [find_macros $sram_master]
lassign [macro_size $regfile_master] regfile_width regfile_height
lassign [macro_size $sram_master] sram_width sram_height
set pairs [expr {([llength $srams] + 1) / 2}]
set macro_width [expr {$regfile_width + [llength $srams] * $sram_width}]
set channel [expr {floor(($core_width - $macro_width) / ($pairs + 1) / $grid_x) * $grid_x}]

# Register files are 28 um tall, off the pin grid, so each sits on its own 2.16 um step.
set regfile_pitch [snap_up $regfile_height $grid_y]
set column_height [expr {max([llength $regfiles] * $regfile_pitch, $sram_height)}]
set row_y [expr {floor(($core_top - $column_height) / $grid_y) * $grid_y}]
set y $row_y
foreach regfile $regfiles {
  place_macro -macro_name [$regfile getName] -location [list $core_margin $y] -orientation [lindex $regfile_orientations 0]
  set y [expr {$y + $regfile_pitch}]
}

set x [expr {$core_margin + $regfile_width + $channel}]
set sram_y $row_y
for {set way 0} {$way < [llength $srams]} {incr way} {
  set sram [lindex $srams $way]
  set orientation [lindex $sram_orientations [expr {$way % [llength $sram_orientations]}]]
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $orientation
  set x [expr {$x + $sram_width}]
  if {$way % 2 == 0} {
    set x [expr {$x + $channel}]
  }
}
puts [format "floorplan: %d register files and %d SRAMs from y %.2f um, channels of %.2f um" \
  [llength $regfiles] [llength $srams] $sram_y $channel]
