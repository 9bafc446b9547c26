# A pin or the outline may differ from the database by one database unit, the
# rounding of a LEF coordinate written in microns, and by nothing more.
set tolerance_um 0.001
set lef_path $::env(LEF)
set blocked_layers $::env(BLOCKED_LAYERS)
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc finish {} {
  foreach message [lrange $::failures 0 19] {
    puts "abstract: $message"
  }
  if {[llength $::failures] > 20} {
    puts "abstract: and [expr {[llength $::failures] - 20}] more"
  }
  if {[llength $::failures]} {
    puts "ABSTRACT FAIL: [file tail $::lef_path] does not agree with the database"
    exit 1
  }
  puts "ABSTRACT PASS"
  exit 0
}

if {![file exists $lef_path]} {
  fail "no abstract at $lef_path"
  finish
}

# LEF
# Only the statements that an abstract of a block needs are read, one to a
# line. Any other line fails the check, so that nothing in the file goes
# unchecked.
set macros {}
set pins {}
set obstructions {}
set size {}
set origin {0 0}
set context {}
set pin ""
set layer ""
set number {-?[0-9]+(?:\.[0-9]+)?(?:[eE]-?[0-9]+)?}
set stream [open $lef_path]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  set top [lindex $context end]
  if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR) \S+ ;$} $text]} {
  } elseif {$text eq "UNITS" && $top eq ""} {
    lappend context units
  } elseif {[regexp {^DATABASE MICRONS [0-9]+ ;$} $text] && $top eq "units"} {
  } elseif {$text eq "END UNITS" && $top eq "units"} {
    set context [lrange $context 0 end-1]
  } elseif {[regexp {^MACRO (\S+)$} $text -> name] && $top eq ""} {
    lappend macros $name
    lappend context macro
  } elseif {[regexp {^(CLASS|SYMMETRY|SITE|FOREIGN) [^;]+ ;$} $text] && $top eq "macro"} {
  } elseif {[regexp "^ORIGIN ($number) ($number) ;$" $text -> x y] && $top eq "macro"} {
    set origin [list $x $y]
  } elseif {[regexp "^SIZE ($number) BY ($number) ;$" $text -> width height] && $top eq "macro"} {
    set size [list $width $height]
  } elseif {[regexp {^PIN (\S+)$} $text -> pin] && $top eq "macro"} {
    dict set pins $pin direction ""
    dict set pins $pin shapes {}
    lappend context pin
  } elseif {[regexp {^DIRECTION (\S+) ;$} $text -> direction] && $top eq "pin"} {
    dict set pins $pin direction $direction
  } elseif {[regexp {^(USE|SHAPE) \S+ ;$} $text] && $top eq "pin"} {
  } elseif {$text eq "PORT" && $top eq "pin"} {
    set layer ""
    lappend context port
  } elseif {$text eq "OBS" && $top eq "macro"} {
    set layer ""
    lappend context obs
  } elseif {[regexp {^LAYER (\S+) ;$} $text -> layer] && $top in {port obs}} {
  } elseif {[regexp "^RECT ($number) ($number) ($number) ($number) ;$" $text -> x1 y1 x2 y2]
            && $top in {port obs} && $layer ne ""} {
    set shape [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    if {$top eq "port"} {
      dict with pins $pin {
        lappend shapes $shape
      }
    } else {
      lappend obstructions $shape
    }
  } elseif {$text eq "END" && $top in {port obs}} {
    set context [lrange $context 0 end-1]
  } elseif {$top eq "pin" && $text eq "END $pin"} {
    set context [lrange $context 0 end-1]
  } elseif {$top eq "macro" && $text eq "END [lindex $macros end]"} {
    set context [lrange $context 0 end-1]
  } elseif {$text eq "END LIBRARY" && $top eq ""} {
  } else {
    fail "line $line_number is not read: $text"
  }
}
close $stream
if {[llength $context]} {
  fail "the file ends inside [lindex $context end]"
}
if {[llength $failures]} {
  finish
}

# DATABASE
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMin]) / $units}]
set die_y [expr {double([$die yMin]) / $units}]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

# OUTLINE
if {$macros ne [list [$block getName]]} {
  fail "the file holds the macros {$macros}, not [$block getName] alone"
}
if {[llength $size] != 2} {
  fail "the file gives no size"
} elseif {abs([lindex $size 0] - $die_width) > $tolerance_um || abs([lindex $size 1] - $die_height) > $tolerance_um} {
  fail "size [join $size { x }] um, the die is $die_width x $die_height um"
}

# Shapes of the file are moved to the database's frame.
proc placed {shape} {
  lassign $shape layer x1 y1 x2 y2
  lassign $::origin origin_x origin_y
  set dx [expr {$::die_x + $origin_x}]
  set dy [expr {$::die_y + $origin_y}]
  list $layer [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]
}

proc same {first second} {
  if {[lindex $first 0] ne [lindex $second 0]} {
    return 0
  }
  foreach a [lrange $first 1 end] b [lrange $second 1 end] {
    if {abs($a - $b) > $::tolerance_um} {
      return 0
    }
  }
  return 1
}

# The edge that a pin shape touches: west, east, south or north, else none.
proc side {shape} {
  lassign $shape layer x1 y1 x2 y2
  set sides {}
  if {abs($x1 - $::die_x) <= $::tolerance_um} { lappend sides west }
  if {abs($x2 - $::die_x - $::die_width) <= $::tolerance_um} { lappend sides east }
  if {abs($y1 - $::die_y) <= $::tolerance_um} { lappend sides south }
  if {abs($y2 - $::die_y - $::die_height) <= $::tolerance_um} { lappend sides north }
  if {[llength $sides] == 1} {
    return [lindex $sides 0]
  }
  return none
}

# TRACKS
# Each routing layer's tracks in its own direction, as origin, count and step
# in microns.
set tracks {}
foreach grid [$block getTrackGrids] {
  set tech_layer [$grid getTechLayer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set count [$grid getNumGridPatternsY]
    set pattern getGridPatternY
  } else {
    set count [$grid getNumGridPatternsX]
    set pattern getGridPatternX
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [$grid $pattern $index] start lines step
    dict lappend tracks [$tech_layer getName] \
      [list [$tech_layer getDirection] [expr {double($start) / $units}] $lines [expr {double($step) / $units}]]
  }
}

proc on_track {shape} {
  lassign $shape layer x1 y1 x2 y2
  if {![dict exists $::tracks $layer]} {
    return 0
  }
  foreach pattern [dict get $::tracks $layer] {
    lassign $pattern direction start lines step
    if {$direction eq "HORIZONTAL"} {
      set centre [expr {($y1 + $y2) / 2.0}]
    } else {
      set centre [expr {($x1 + $x2) / 2.0}]
    }
    set index [expr {round(($centre - $start) / $step)}]
    if {$index >= 0 && $index < $lines && abs($start + $index * $step - $centre) <= $::tolerance_um} {
      return 1
    }
  }
  return 0
}

# PINS
set table {}
set seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set seen $name 1
  if {![dict exists $pins $name]} {
    fail "pin $name is missing"
    continue
  }
  if {[dict get $pins $name direction] ne [$bterm getIoType]} {
    fail "pin $name is [dict get $pins $name direction], the database has [$bterm getIoType]"
  }
  set database_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend database_shapes [list [[$box getTechLayer] getName] [expr {double([$box xMin]) / $units}] \
        [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
  set file_shapes [lmap shape [dict get $pins $name shapes] { placed $shape }]
  if {[llength $file_shapes] != [llength $database_shapes]} {
    fail "pin $name has [llength $file_shapes] shapes, the database [llength $database_shapes]"
    continue
  }
  foreach expected $database_shapes {
    set match -1
    foreach shape $file_shapes {
      if {[same $shape $expected]} {
        set match [lsearch -exact $file_shapes $shape]
        break
      }
    }
    if {$match < 0} {
      fail "pin $name: [lindex $expected 0] at [lrange $expected 1 end] is not in the file"
      continue
    }
    set file_shapes [lreplace $file_shapes $match $match]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }

  # Sides and tracks are judged on what the file gives.
  set shape [placed [lindex [dict get $pins $name shapes] 0]]
  set edge [side $shape]
  set expected_edge [side [lindex $database_shapes 0]]
  if {$edge ne $expected_edge} {
    fail "pin $name is on side $edge, the database has it on $expected_edge"
  }
  if {$edge eq "none"} {
    fail "pin $name touches no edge of the outline"
  }
  if {![on_track $shape]} {
    fail "pin $name lies off every [lindex $shape 0] track"
  }
  set bus [regsub {\[[0-9]+\]$} $name {}]
  lassign $shape layer x1 y1 x2 y2
  if {$edge in {west east}} {
    set position [expr {($y1 + $y2) / 2.0 - $die_y}]
  } else {
    set position [expr {($x1 + $x2) / 2.0 - $die_x}]
  }
  dict lappend table [list $edge $bus $layer] $position
}
foreach name [dict keys $pins] {
  if {![dict exists $seen $name]} {
    fail "pin $name is not in the database"
  }
}

# OBSTRUCTIONS
foreach layer $blocked_layers {
  set whole 0
  foreach shape $obstructions {
    lassign [placed $shape] shape_layer x1 y1 x2 y2
    if {$shape_layer eq $layer && $x1 <= $die_x + $tolerance_um && $y1 <= $die_y + $tolerance_um &&
        $x2 >= $die_x + $die_width - $tolerance_um && $y2 >= $die_y + $die_height - $tolerance_um} {
      set whole 1
    }
  }
  if {!$whole} {
    fail "$layer is not blocked over the whole outline"
  }
}

# REPORT
# Pins by side, one row for each bus, with their span along the edge.
set stream [open $::env(REPORT) w]
puts $stream [format "%-6s %-24s %-5s %5s %10s %10s" side pins layer count from_um to_um]
foreach edge {west north east south} {
  foreach key [lsort [dict keys $table]] {
    lassign $key key_edge bus layer
    if {$key_edge ne $edge} {
      continue
    }
    set positions [lsort -real [dict get $table $key]]
    puts $stream [format "%-6s %-24s %-5s %5d %10.3f %10.3f" $edge $bus $layer [llength $positions] \
      [lindex $positions 0] [lindex $positions end]]
  }
}
close $stream
puts [format "abstract: outline %.3f x %.3f um, %d pins, %d shapes blocked above %s" $die_width $die_height \
  [dict size $pins] [expr {[llength $obstructions] - [llength $blocked_layers]}] [lindex $blocked_layers end]]
finish
