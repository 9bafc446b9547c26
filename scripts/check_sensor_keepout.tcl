source [file join [file dirname [info script]] layout.tcl]

set sensor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sensor_master} {
    set sensor $inst
  }
}
if {$sensor eq ""} {
  fail "no $sensor_master in $def_file"
}
set dbu [$block getDbUnitsPerMicron]
set body [$sensor getBBox]
set keepout [expr {round($sensor_keepout * $dbu)}]

proc distance {box x1 y1 x2 y2} {
  set dx [expr {max(0, max([$box xMin] - $x2, $x1 - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y2, $y1 - [$box yMax]))}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# A box of a master, as placed with the instance's origin and orientation.
proc place_box {inst x1 y1 x2 y2} {
  lassign [$inst getOrigin] origin_x origin_y
  lassign [dict get {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}} [$inst getOrient]] sign_x sign_y
  set xa [expr {$origin_x + $sign_x * $x1}]
  set xb [expr {$origin_x + $sign_x * $x2}]
  set ya [expr {$origin_y + $sign_y * $y1}]
  set yb [expr {$origin_y + $sign_y * $y2}]
  return [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
}

# CELLS
# Cells of the top are taken as placed. A partition is read from its own
# layout, each of its instances moved by the partition's placement and
# orientation.
set nearest 1e30
set nearest_name ""
set partition_root [expr {[info exists ::env(PARTITION_ROOT)] ? $::env(PARTITION_ROOT) : "build"}]
set partition_stage [expr {[info exists ::env(PARTITION_STAGE)] ? $::env(PARTITION_STAGE) : "place"}]
foreach inst [$block getInsts] {
  if {$inst eq $sensor} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] in [list $lane_master $sequencer_master]} {
    set partition_def $partition_root/[$master getName]/layout/$partition_stage.def
    if {![file exists $partition_def]} {
      fail "no layout of [$master getName] at $partition_def"
    }
    if {![info exists partition_blocks([$master getName])]} {
      set partition_blocks([$master getName]) [read_layout $partition_def]
    }
    foreach child [$partition_blocks([$master getName]) getInsts] {
      set box [$child getBBox]
      lassign [place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set gap [distance $body $x1 $y1 $x2 $y2]
      if {$gap < $nearest} {
        set nearest $gap
        set nearest_name "[$inst getName]/[$child getName]"
      }
    }
    continue
  }
  set box [$inst getBBox]
  set gap [distance $body [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$gap < $nearest} {
    set nearest $gap
    set nearest_name [$inst getName]
  }
}
puts [format "keep-out: nearest cell %s at %.3f um, limit %.1f um" $nearest_name [expr {$nearest / $dbu}] $sensor_keepout]
set failures {}
if {$nearest < $keepout} {
  lappend failures "a cell lies within the keep-out"
}

# ROUTING
# Each blocked layer needs an obstruction over the whole body, from the
# sensor's own view or from the layout, and no signal wire may cross it.
foreach layer_name $sensor_blocked_layers {
  set covered 0
  foreach obstruction [[$sensor getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      lassign [place_box $sensor [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] x1 y1 x2 y2
      if {$x1 <= [$body xMin] && $y1 <= [$body yMin] && $x2 >= [$body xMax] && $y2 >= [$body yMax]} {
        set covered 1
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= [$body xMin] && [$box yMin] <= [$body yMin] && [$box xMax] >= [$body xMax] && [$box yMax] >= [$body yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend failures "$layer_name is open over the sensor"
  }
}

proc crosses {body x1 y1 x2 y2} {
  return [expr {min($x1, $x2) <= [$body xMax] && max($x1, $x2) >= [$body xMin] && min($y1, $y2) <= [$body yMax] && max($y1, $y2) >= [$body yMin]}]
}

# Wires are walked point by point. A path, a junction or a short starts a new
# run, and a via keeps its point for the next layer. The sensor's own M4 pins
# reach 0.24 um into its body from its west and east edges, so the wires that
# end on them are judged against the body less that depth.
set pin_depth [expr {round(0.24 * $dbu)}]
set inner [odb::Rect]
$inner init [expr {[$body xMin] + $pin_depth}] [$body yMin] [expr {[$body xMax] - $pin_depth}] [$body yMax]
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {[llength $previous] == 2 && $layer in $sensor_blocked_layers && [crosses $inner {*}$previous {*}$point]} {
        incr crossings
        puts "keep-out: [$net getName] crosses the sensor on $layer"
      }
      set previous $point
    }
  }
}
puts "keep-out: $crossings signal shapes on [join $sensor_blocked_layers {, }] over the sensor"
if {$crossings > 0} {
  lappend failures "signal wires cross the sensor"
}

if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts "PASS"
