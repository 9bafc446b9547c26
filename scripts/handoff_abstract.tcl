read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set blocked_layers $::env(BLOCKED_LAYERS)

proc microns {value} {
  string trimright [string trimright [format %.4f [expr {double($value) / $::units}]] 0] .
}

proc rect {coordinates} {
  lassign $coordinates x_min y_min x_max y_max
  set x0 [$::die xMin]
  set y0 [$::die yMin]
  return "RECT [microns [expr {$x_min - $x0}]] [microns [expr {$y_min - $y0}]]\
    [microns [expr {$x_max - $x0}]] [microns [expr {$y_max - $y0}]] ;"
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc inside {coordinates others} {
  lassign $coordinates x_min y_min x_max y_max
  foreach other $others {
    lassign $other other_x_min other_y_min other_x_max other_y_max
    if {$x_min >= $other_x_min && $y_min >= $other_y_min && $x_max <= $other_x_max && $y_max <= $other_y_max} {
      return 1
    }
  }
  return 0
}

set stream [open $::env(LEF) w]
puts $stream "VERSION 5.8 ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "UNITS"
puts $stream "  DATABASE MICRONS $units ;"
puts $stream "END UNITS"
puts $stream ""
puts $stream "MACRO [$block getName]"
puts $stream "  CLASS BLOCK ;"
puts $stream "  ORIGIN 0 0 ;"
puts $stream "  FOREIGN [$block getName] 0 0 ;"
puts $stream "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $stream "  SYMMETRY X Y ;"

# PINS
# Every shape of every pin, supply pins included, as the database holds it.
set kept {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  puts $stream "  PIN $name"
  puts $stream "    DIRECTION [$bterm getIoType] ;"
  puts $stream "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [corners $box]
    }
    puts $stream "    PORT"
    dict for {layer boxes} $shapes {
      puts $stream "      LAYER $layer ;"
      foreach coordinates $boxes {
        puts $stream "        [rect $coordinates]"
        dict lappend kept $layer $coordinates
      }
    }
    puts $stream "    END"
  }
  puts $stream "  END $name"
}

# OBSTRUCTIONS
# The layers that the unit routes are blocked over the whole outline. Above
# them only the unit's own supply straps and vias are blocked, so that the
# chip can put its own power and wires between them. Straps come before vias,
# whose enclosures mostly lie inside a strap.
puts $stream "  OBS"
foreach layer $blocked_layers {
  puts $stream "    LAYER $layer ;"
  puts $stream "      [rect [corners $die]]"
}
set straps {}
set vias {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getTopLayer] getName] in $blocked_layers} {
          continue
        }
        foreach shape [$sbox getViaBoxes] {
          lappend vias [list [[$shape getTechLayer] getName] [$shape getTechLayer] [corners $shape]]
        }
      } else {
        lappend straps [list [[$sbox getTechLayer] getName] [$sbox getTechLayer] [corners $sbox]]
      }
    }
  }
}
set obstructions {}
foreach shape [concat $straps $vias] {
  lassign $shape layer tech_layer coordinates
  if {[$tech_layer getType] ne "ROUTING" || $layer in $blocked_layers} {
    continue
  }
  set covered {}
  if {[dict exists $kept $layer]} {
    set covered [dict get $kept $layer]
  }
  if {![inside $coordinates $covered]} {
    dict lappend kept $layer $coordinates
    dict lappend obstructions $layer $coordinates
  }
}
dict for {layer shapes} $obstructions {
  puts $stream "    LAYER $layer ;"
  foreach coordinates $shapes {
    puts $stream "      [rect $coordinates]"
  }
}
puts $stream "  END"
puts $stream "END [$block getName]"
puts $stream ""
puts $stream "END LIBRARY"
close $stream
puts "abstract: [$block getName] written to $::env(LEF)"
