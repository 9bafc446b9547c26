# LAYOUT
# The layout tool's own database holds the global routing guides as well as
# the wires, so it is read whole. A DEF goes through the shared reader.
set layout_file [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : $::env(DEF)}]
if {[file extension $layout_file] eq ".def"} {
  set ::env(DEF) $layout_file
  source [file join [file dirname [info script]] layout.tcl]
} else {
  set level $::env(LEVEL)
  set root_dir [file dirname [file dirname [file normalize [info script]]]]
  source $root_dir/flow/levels/$level.tcl
  if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
    source $root_dir/flow/levels/$::env(VARIANT)/$level.tcl
  }
  proc fail {message} {
    puts "FAIL: $message"
    exit 1
  }
  if {![file exists $layout_file]} {
    fail "no layout at $layout_file"
  }
  read_db $layout_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "no block in $layout_file"
  }
}
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set cut_step [expr {5 * $dbu}]
set detour_min_distance [expr {10 * $dbu}]

# PARTITIONS
set lanes {}
set sequencer ""
set repeaters {}
set partition_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {$master_name eq $lane_master} {
    lappend lanes $inst
    lappend partition_names [$inst getName]
  } elseif {$master_name eq $sequencer_master} {
    set sequencer $inst
    lappend partition_names [$inst getName]
  } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
    lappend repeaters $inst
  }
}
if {[llength $lanes] != 4 || $sequencer eq ""} {
  fail "the channels are undefined: [llength $lanes] lanes and [expr {$sequencer eq "" ? "no" : "a"}] sequencer in $layout_file"
}

# CHANNELS
# Each channel is the gap that the partitions leave, found from their placed
# boxes. Horizontal channels are cut by vertical lines, vertical ones by
# horizontal lines, every 5 um of the die's own grid.
set die [$block getDieArea]
set lanes_x1 [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] xMin}]]
set lanes_x2 [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] xMax}]]
set lanes_y1 [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
set lanes_y2 [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
set lanes_cx [expr {($lanes_x1 + $lanes_x2) / 2.0}]
set lanes_cy [expr {($lanes_y1 + $lanes_y2) / 2.0}]
set west_x2 $lanes_x1
set east_x1 $lanes_x2
set south_y2 $lanes_y1
set north_y1 $lanes_y2
foreach lane $lanes {
  set box [$lane getBBox]
  if {[$box xMin] + [$box xMax] < 2 * $lanes_cx} {
    set west_x2 [expr {max($west_x2, [$box xMax])}]
  } else {
    set east_x1 [expr {min($east_x1, [$box xMin])}]
  }
  if {[$box yMin] + [$box yMax] < 2 * $lanes_cy} {
    set south_y2 [expr {max($south_y2, [$box yMax])}]
  } else {
    set north_y1 [expr {min($north_y1, [$box yMin])}]
  }
}
set sequencer_box [$sequencer getBBox]

set channels [list \
  north horizontal [$sequencer_box xMin] $lanes_y2 [$sequencer_box xMax] [$sequencer_box yMin] \
  central vertical $west_x2 $lanes_y1 $east_x1 $lanes_y2 \
  middle horizontal $lanes_x1 $south_y2 $lanes_x2 $north_y1 \
  south horizontal [$die xMin] [$die yMin] [$die xMax] $lanes_y1 \
  west vertical [$die xMin] [$die yMin] $lanes_x1 [$die yMax] \
  east vertical $lanes_x2 [$die yMin] [$die xMax] [$die yMax]]
set channel_names {}
foreach {name direction x1 y1 x2 y2} $channels {
  if {$direction eq "horizontal"} {
    lassign [list $x1 $x2 $y1 $y2] along1 along2 across1 across2
  } else {
    lassign [list $y1 $y2 $x1 $x2] along1 along2 across1 across2
  }
  set first_cut [expr {$along1 / $cut_step + 1}]
  set last_cut [expr {($along2 - 1) / $cut_step}]
  if {$across2 <= $across1 || $last_cut < $first_cut} {
    fail [format "channel %s is empty (%.3f to %.3f um across, %.3f to %.3f um along)" $name \
      [expr {double($across1) / $dbu}] [expr {double($across2) / $dbu}] \
      [expr {double($along1) / $dbu}] [expr {double($along2) / $dbu}]]
  }
  dict set channel_info $name [dict create direction $direction along1 $along1 along2 $along2 \
    across1 $across1 across2 $across2 first $first_cut last $last_cut]
  lappend channel_names $name
  puts [format "channel %-8s %-10s %.3f to %.3f um wide, cuts from %.1f to %.1f um" $name $direction \
    [expr {double($across1) / $dbu}] [expr {double($across2) / $dbu}] \
    [expr {double($first_cut * $cut_step) / $dbu}] [expr {double($last_cut * $cut_step) / $dbu}]]
}

# SIGNAL GROUPS
# A net takes the group of the partition pin that its repeater tree reaches.
# Trees that reach no partition are named by the top port or the registers
# at their ends.
proc find_root {name} {
  global parent
  while {$parent($name) ne $name} {
    set parent($name) $parent($parent($name))
    set name $parent($name)
  }
  return $name
}

set signal_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  lappend signal_nets $net
  set parent([$net getName]) [$net getName]
}
foreach inst $repeaters {
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists parent([$net getName])]} {
      lappend ends [find_root [$net getName]]
    }
  }
  if {[llength $ends] == 2} {
    set parent([lindex $ends 0]) [lindex $ends 1]
  }
}

set group_order {
  {lane0 orders} {lane1 orders} {lane2 orders} {lane3 orders}
  {lane0 results} {lane1 results} {lane2 results} {lane3 results}
  broadcast cfg scan resets sensor clock other
}
proc group_rank {group} {
  global group_order
  return [lsearch -exact $group_order $group]
}

proc partition_pin_group {inst_name pin} {
  if {[regexp {^u_lane(\d+)$} $inst_name -> lane]} {
    if {[string match order_* $pin]} {
      return "lane$lane orders"
    }
    if {[string match result_* $pin]} {
      return "lane$lane results"
    }
  }
  foreach {pattern group} {broadcast_* broadcast cfg_* cfg scan_* scan rst resets clk clock} {
    if {[string match $pattern $pin]} {
      return $group
    }
  }
  return other
}

proc port_group {port} {
  if {[regexp {^(order|result)(\d+)_} $port -> kind lane]} {
    return "lane$lane ${kind}s"
  }
  foreach {pattern group} {scan_* scan *rst_n resets *clk clock sensor_* sensor} {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return other
}

proc register_group {inst_name} {
  if {[regexp {^g_lane\[(\d+)\]\.u_(order|result)_port\.} $inst_name -> lane kind]} {
    return "lane$lane ${kind}s"
  }
  foreach {pattern group} {
    u_write_broadcast.* broadcast u_register_block.cfg_* cfg u_sensor_interface.* sensor
    *reset*sync* resets lane_rst* resets top_rst* resets sequencer_rst* resets core_rst* resets
  } {
    if {[string match $pattern $inst_name]} {
      return $group
    }
  }
  return ""
}

foreach net $signal_nets {
  set root [find_root [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {$inst_name in $partition_names} {
      set candidate [partition_pin_group $inst_name [[$iterm getMTerm] getName]]
      set level_of_evidence 0
    } elseif {$master_name eq $sensor_master} {
      set candidate sensor
      set level_of_evidence 1
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      continue
    } else {
      set candidate [register_group $inst_name]
      set level_of_evidence 3
      if {$candidate eq ""} {
        continue
      }
    }
    lappend evidence($root) [list $level_of_evidence [group_rank $candidate] $candidate]
  }
  foreach bterm [$net getBTerms] {
    set candidate [port_group [$bterm getName]]
    lappend evidence($root) [list 2 [group_rank $candidate] $candidate]
  }
}
foreach net $signal_nets {
  set root [find_root [$net getName]]
  if {![info exists tree_group($root)]} {
    set tree_group($root) other
    if {[info exists evidence($root)]} {
      set tree_group($root) [lindex [lsort -integer -index 0 [lsort -integer -index 1 $evidence($root)]] 0 2]
    }
  }
  set net_group([$net getName]) $tree_group($root)
}

# ROUTING
# Routed wires are taken where the database has them, otherwise the global
# routing guides. A guide counts from the centre of its first gcell to the
# centre of its last, so a guide of one gcell crosses no cut.
set source [expr {[info exists ::env(ROUTING)] ? $::env(ROUTING) : "auto"}]
set wired 0
set guided 0
foreach net $signal_nets {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$source eq "auto"} {
  set source [expr {$wired > 0 ? "wires" : "guides"}]
}
if {($source eq "wires" && $wired == 0) || ($source eq "guides" && $guided == 0) || $source ni {wires guides}} {
  fail "no $source in $layout_file ($wired nets with wires, $guided with guides)"
}
puts "routing: $source, $wired of [llength $signal_nets] signal nets wired, $guided with guides"

proc add_crossings {net_name x1 y1 x2 y2 shrink} {
  global channel_info channel_names cut_step crossed
  foreach name $channel_names {
    set info [dict get $channel_info $name]
    if {[dict get $info direction] eq "horizontal"} {
      lassign [list $x1 $x2 [expr {($y1 + $y2) / 2}]] along1 along2 across
    } else {
      lassign [list $y1 $y2 [expr {($x1 + $x2) / 2}]] along1 along2 across
    }
    if {$across < [dict get $info across1] || $across > [dict get $info across2]} {
      continue
    }
    set along1 [expr {$along1 + $shrink}]
    set along2 [expr {$along2 - $shrink}]
    set first [expr {max([dict get $info first], $along1 / $cut_step + 1)}]
    set last [expr {min([dict get $info last], ($along2 - 1) / $cut_step)}]
    for {set cut $first} {$cut <= $last} {incr cut} {
      dict set crossed $name $cut 1
    }
  }
}

# Wires are read as centre lines between the points of each path. A via
# keeps the point and changes the layer; a new path or branch starts afresh.
set decoder [odb::new_dbWireDecoder]
foreach net $signal_nets {
  set name [$net getName]
  set crossed {}
  set length 0
  if {$source eq "wires"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set have_point 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$have_point && ($x != $point_x || $y != $point_y)} {
          set length [expr {$length + abs($x - $point_x) + abs($y - $point_y)}]
          add_crossings $name [expr {min($x, $point_x)}] [expr {min($y, $point_y)}] \
            [expr {max($x, $point_x)}] [expr {max($y, $point_y)}] 0
        }
        lassign [list 1 $x $y] have_point point_x point_y
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set have_point 0
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set gcell [expr {min([$box dx], [$box dy])}]
      set length [expr {$length + max([$box dx], [$box dy]) - $gcell}]
      add_crossings $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$gcell / 2}]
    }
  }
  set routed_length($name) $length
  dict for {channel_name cuts} $crossed {
    foreach cut [dict keys $cuts] {
      lappend cut_nets($channel_name,$cut) $name
    }
  }
}

# TRACKS
# Free tracks of the top's signal layers in each 5 um window, after the
# supply rails, straps and via stacks and the layout's own obstructions.
# A track counts as free only where a straight wire runs the whole window.
lassign [split $signal_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level && [$layer getRoutingLevel] <= $top_level} {
    lappend routing_layers [$layer getName]
    set layer_direction([$layer getName]) [expr {[$layer getDirection] eq "HORIZONTAL" ? "horizontal" : "vertical"}]
    set half_width([$layer getName]) [expr {[$layer getWidth] / 2}]
    set blockers([$layer getName]) {}
  }
}
foreach grid [$block getTrackGrids] {
  set name [[$grid getTechLayer] getName]
  if {$name in $routing_layers} {
    set tracks($name) [lsort -integer -unique [expr {$layer_direction($name) eq "horizontal" ? [$grid getGridY] : [$grid getGridX]}]]
  }
}
foreach name $routing_layers {
  if {![info exists tracks($name)]} {
    fail "no tracks on $name in $layout_file"
  }
}

proc add_blocker {layer x1 y1 x2 y2} {
  global blockers
  set narrow [expr {min($x2 - $x1, $y2 - $y1)}]
  set spacing [$layer getSpacing $narrow [expr {max($x2 - $x1, $y2 - $y1)}]]
  lappend blockers([$layer getName]) [list $x1 $y1 $x2 $y2 $spacing]
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] in $routing_layers} {
          add_blocker [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set via_name [$via getName]
      if {![info exists via_boxes($via_name)]} {
        set via_boxes($via_name) {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
            lappend via_boxes($via_name) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      lassign [$sbox getViaXY] origin_x origin_y
      foreach item $via_boxes($via_name) {
        lassign $item layer x1 y1 x2 y2
        add_blocker $layer [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
    add_blocker $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The blockers of each channel are sorted out once, then every window of the
# channel is judged against that short list.
proc channel_blockers {name layer_name} {
  global channel_info blockers
  set info [dict get $channel_info $name]
  set kept {}
  foreach blocker $blockers($layer_name) {
    lassign $blocker x1 y1 x2 y2 spacing
    if {[dict get $info direction] eq "horizontal"} {
      set item [list $x1 $x2 $y1 $y2 $spacing]
    } else {
      set item [list $y1 $y2 $x1 $x2 $spacing]
    }
    lassign $item along1 along2 across1 across2
    if {$across2 + $spacing > [dict get $info across1] && $across1 - $spacing < [dict get $info across2] &&
        $along2 + $spacing > [dict get $info along1] && $along1 - $spacing < [dict get $info along2]} {
      lappend kept $item
    }
  }
  return $kept
}

proc free_tracks {name layer_name kept window1 window2} {
  global channel_info tracks half_width
  set info [dict get $channel_info $name]
  set half $half_width($layer_name)
  set inside {}
  foreach track $tracks($layer_name) {
    if {$track - $half >= [dict get $info across1] && $track + $half <= [dict get $info across2]} {
      lappend inside $track
    }
  }
  set blocked {}
  foreach item $kept {
    lassign $item along1 along2 across1 across2 spacing
    if {$along2 + $spacing <= $window1 || $along1 - $spacing >= $window2} {
      continue
    }
    set low [expr {$across1 - $spacing - $half}]
    set high [expr {$across2 + $spacing + $half}]
    foreach track $inside {
      if {$track > $low && $track < $high} {
        dict set blocked $track 1
      }
    }
  }
  return [list [llength $inside] [expr {[llength $inside] - [dict size $blocked]}]]
}

# CUTS
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Every cut, with its split by group, also goes to a table when one is asked for.
set table ""
if {[info exists ::env(CUTS_FILE)]} {
  set table [open $::env(CUTS_FILE) w]
  puts $table [join [list channel position_um nets signals free_tracks {*}[lmap group $group_order {string map {" " _} $group}]] ,]
}

set summary {}
foreach name $channel_names {
  set info [dict get $channel_info $name]
  set axis [expr {[dict get $info direction] eq "horizontal" ? "x" : "y"}]
  set layers {}
  foreach layer_name $routing_layers {
    if {$layer_direction($layer_name) eq [dict get $info direction]} {
      lappend layers $layer_name
    }
  }
  foreach layer_name $layers {
    set kept($layer_name) [channel_blockers $name $layer_name]
  }
  set busiest ""
  set busiest_nets -1
  set lowest_free ""
  puts ""
  puts "channel $name"
  for {set cut [dict get $info first]} {$cut <= [dict get $info last]} {incr cut} {
    set nets [expr {[info exists cut_nets($name,$cut)] ? [llength $cut_nets($name,$cut)] : 0}]
    set trees {}
    if {$nets > 0} {
      foreach net_name $cut_nets($name,$cut) {
        dict set trees [find_root $net_name] 1
      }
    }
    set window1 [expr {max([dict get $info along1], $cut * $cut_step - $cut_step / 2)}]
    set window2 [expr {min([dict get $info along2], $cut * $cut_step + $cut_step / 2)}]
    set free_total 0
    set layer_text {}
    foreach layer_name $layers {
      lassign [free_tracks $name $layer_name $kept($layer_name) $window1 $window2] all free
      set free_total [expr {$free_total + $free}]
      append layer_text [format " %s %d/%d" $layer_name $free $all]
      dict set cut_free $name $cut $layer_name $free
    }
    dict set cut_free $name $cut total $free_total
    if {$table ne ""} {
      set group_count {}
      if {$nets > 0} {
        foreach net_name $cut_nets($name,$cut) {
          dict incr group_count $net_group($net_name)
        }
      }
      set counts [lmap group $group_order {expr {[dict exists $group_count $group] ? [dict get $group_count $group] : 0}}]
      puts $table [join [list $name [um [expr {$cut * $cut_step}]] $nets [dict size $trees] $free_total {*}$counts] ,]
    }
    set share [expr {$free_total > 0 ? 100.0 * $nets / $free_total : 0.0}]
    puts [format "  %s = %6.1f um  nets %4d  signals %4d  free%s  total %4d  share %5.1f%%" \
      $axis [um [expr {$cut * $cut_step}]] $nets [dict size $trees] $layer_text $free_total $share]
    if {$nets > $busiest_nets} {
      set busiest $cut
      set busiest_nets $nets
      set busiest_signals [dict size $trees]
    }
    if {$lowest_free eq "" || $free_total < $lowest_free} {
      set lowest_free $free_total
    }
  }

  set free_total [dict get $cut_free $name $busiest total]
  set share [expr {$free_total > 0 ? 100.0 * $busiest_nets / $free_total : 0.0}]
  puts [format "busiest %s at %s = %.1f um: %d nets, %d signals, %d free tracks, %.1f%% of them" \
    $name $axis [um [expr {$busiest * $cut_step}]] $busiest_nets $busiest_signals $free_total $share]
  set group_count {}
  if {$busiest_nets > 0} {
    foreach net_name $cut_nets($name,$busiest) {
      dict incr group_count $net_group($net_name)
    }
  }
  foreach group $group_order {
    if {[dict exists $group_count $group]} {
      puts [format "  %-16s %4d" $group [dict get $group_count $group]]
    }
  }
  lappend summary [list $name $axis [um [expr {$busiest * $cut_step}]] $busiest_nets $busiest_signals $free_total $share $lowest_free]
}

if {$table ne ""} {
  close $table
}

# REPEATERS
# Every buffer, inverter and hold buffer of the top, and the cells that the
# repair steps added under their own names.
set repair_names {^(load_slew|hold|port_input|port_output|input|output|rebuffer|split|max_length|max_cap|wire|remap|clone|scan_out_buffer|eco_repeater)\d*}
set repeater_kinds {}
set repeater_places {}
set repeater_total 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set buffer [regexp {^(BUF|INV|HB)} $master_name]
  set repaired [regexp $repair_names $inst_name]
  if {!$buffer && !$repaired} {
    continue
  }
  incr repeater_total
  if {[string match clkbuf* $inst_name]} {
    set kind "clock tree"
  } elseif {$repaired} {
    regexp $repair_names $inst_name -> kind
  } else {
    set kind synthesis
  }
  dict incr repeater_kinds $kind
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach name $channel_names {
    set info [dict get $channel_info $name]
    if {[dict get $info direction] eq "horizontal"} {
      lassign [list $x $y] along across
    } else {
      lassign [list $y $x] along across
    }
    if {$along >= [dict get $info along1] && $along <= [dict get $info along2] &&
        $across >= [dict get $info across1] && $across <= [dict get $info across2]} {
      dict incr repeater_places $name
    }
  }
}
puts ""
puts "repeaters: $repeater_total outside the partitions"
foreach kind [lsort [dict keys $repeater_kinds]] {
  puts [format "  %-16s %5d" $kind [dict get $repeater_kinds $kind]]
}
foreach name $channel_names {
  puts [format "  in %-13s %5d" $name [expr {[dict exists $repeater_places $name] ? [dict get $repeater_places $name] : 0}]]
}

# DETOURS
# Routed length over the Manhattan distance from the driver to its farthest
# sink. Nets whose farthest sink lies within 10 um of the driver are left out,
# because a via stack and a pin jog alone give them a large ratio.
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set detours {}
set measured 0
set over {1.5 0 2.0 0 3.0 0}
foreach net $signal_nets {
  set name [$net getName]
  if {![info exists routed_length($name)] || $routed_length($name) == 0} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set place [pin_place $iterm]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver [list $pin_name {*}$place]
    } else {
      lappend sinks [list $pin_name {*}$place]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list [$bterm getName] {*}$place]
    } else {
      lappend sinks [list [$bterm getName] {*}$place]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    continue
  }
  lassign $driver driver_name driver_x driver_y
  set distance -1
  foreach sink $sinks {
    lassign $sink sink_name x y
    set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$reach > $distance} {
      set distance $reach
      set farthest $sink_name
    }
  }
  if {$distance < $detour_min_distance} {
    continue
  }
  incr measured
  set ratio [expr {double($routed_length($name)) / $distance}]
  foreach limit [dict keys $over] {
    if {$ratio > $limit} {
      dict incr over $limit
    }
  }
  lappend detours [list $ratio $name $net_group($name) [llength $sinks] [um $routed_length($name)] [um $distance] $driver_name $farthest]
}
puts ""
puts [format "detours: %d nets of 10 um or more, %d over 1.5, %d over 2, %d over 3" \
  $measured [dict get $over 1.5] [dict get $over 2.0] [dict get $over 3.0]]
foreach item [lrange [lsort -real -decreasing -index 0 $detours] 0 9] {
  lassign $item ratio name group sinks length distance driver_name farthest
  puts [format "  %5.2f  %-28s %-14s sinks %3d  %7.1f um over %6.1f um  %s to %s" \
    $ratio $name $group $sinks $length $distance $driver_name $farthest]
}

# SUMMARY
puts ""
puts [format "%-8s %-14s %6s %8s %6s %6s %12s" channel "busiest cut" nets signals free share "fewest free"]
foreach item $summary {
  lassign $item name axis position nets signals free share lowest
  puts [format "%-8s %s = %7.1f um %6d %8d %6d %5.1f%% %12d" $name $axis $position $nets $signals $free $share $lowest]
}
