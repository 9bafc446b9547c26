source [file join [file dirname [info script]] layout.tcl]
set failures {}
set die [$block getDieArea]

# LAYERS
# The flow's layers must match the specification's limits for the level.
set limits [read [open $root_dir/signoff/$level.limits.toml]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set flow_top_layer [lindex [split $signal_layers -] 1]
puts "layers: signals to $flow_top_layer, supply pins on $supply_pin_layer; limits $top_layer and $top_supply_layer"
if {$flow_top_layer ne $top_layer || [lindex [split $clock_layers -] 1] ne $top_layer} {
  lappend failures "routing layers end on $flow_top_layer, the limit is $top_layer"
}
if {$supply_pin_layer ne $top_supply_layer} {
  lappend failures "supply pins on $supply_pin_layer, the limit is $top_supply_layer"
}
set top_routing_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set top_supply_level [[[$block getTech] findLayer $top_supply_layer] getRoutingLevel]

# OUTLINE
set die_width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
set die_height [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]
puts [format "outline: %.3f x %.3f um, %.0f um2, height over width %.4f" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
if {[info exists die_area_limit] && $die_width * $die_height > $die_area_limit} {
  lappend failures [format "die area %.0f um2 over %.0f" [expr {$die_width * $die_height}] $die_area_limit]
}
# The height is snapped up to the row and pin grid of 2.16 um.
if {[info exists die_aspect] && abs($die_height - $die_aspect * $die_width) > 2.16} {
  lappend failures [format "height %.3f um is not %.2f times the width" $die_height $die_aspect]
}

# PINS
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_side {box die} {
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend failures "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set level [[$box getTechLayer] getRoutingLevel]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[[$box getTechLayer] getName] ne $top_supply_layer} {
      lappend failures "supply pin $name on [[$box getTechLayer] getName]"
    }
    continue
  }
  if {$level > $top_routing_level} {
    lappend failures "pin $name on [[$box getTechLayer] getName]"
  }
  foreach group $pin_groups {
    lassign $group side from to patterns
    if {![matches_any $name $patterns]} {
      continue
    }
    incr checked
    set length [expr {$side in {top bottom} ? [$die dx] : [$die dy]}]
    set position [expr {$side in {top bottom} ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
    set fraction [expr {double($position) / $length}]
    if {[pin_side $box $die] ne $side || $fraction < $from - 0.01 || $fraction > $to + 0.01} {
      incr misplaced
      puts [format "pins: %s on %s at %.2f, expected %s %.2f to %.2f" $name [pin_side $box $die] $fraction $side $from $to]
    }
    break
  }
}
puts "pins: $checked signal pins checked against their sides, $misplaced misplaced"
if {$misplaced > 0} {
  lappend failures "$misplaced pins off their side or span"
}

# MACRO ORIENTATION
proc expect_orientations {insts orientations} {
  set wrong 0
  for {set index 0} {$index < [llength $insts]} {incr index} {
    set inst [lindex $insts $index]
    set expected [lindex $orientations [expr {$index % [llength $orientations]}]]
    if {[$inst getOrient] ne $expected} {
      puts "macros: [$inst getName] is [$inst getOrient], expected $expected"
      incr wrong
    }
  }
  return $wrong
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

set wrong 0
set macro_count 0
if {[info exists sram_master]} {
  set srams [macros_of $block $sram_master]
  incr macro_count [llength $srams]
  incr wrong [expect_orientations $srams $sram_orientations]
}
if {[info exists regfile_master]} {
  set regfiles [macros_of $block $regfile_master]
  incr macro_count [llength $regfiles]
  incr wrong [expect_orientations $regfiles $regfile_orientations]
}
if {[info exists partition_orientations]} {
  foreach {name orientation} $partition_orientations {
    set inst [$block findInst $name]
    incr macro_count
    if {$inst eq "NULL"} {
      lappend failures "no partition $name"
    } elseif {[$inst getOrient] ne $orientation} {
      puts "macros: $name is [$inst getOrient], expected $orientation"
      incr wrong
    }
  }
}
puts "macros: $macro_count checked, $wrong in the wrong orientation"
if {$macro_count == 0} {
  lappend failures "no macros found"
}
if {$wrong > 0} {
  lappend failures "$wrong macros in the wrong orientation"
}

# SCAN CHAINS
# Each chain is followed from its input port through the scan inputs, also
# across buffers and inverters, to its output port. Every register must be a
# scan flop in exactly one chain, and no chain may end on a synchronizer's
# first stage.
proc next_stage {net} {
  set frontier [list $net]
  set seen {}
  set found {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master_name [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master_name]} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set in_chains 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDF* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $master_name]} {
    lappend failures "register [$inst getName] is no scan flop"
  }
}
foreach group $scan_chains {
  foreach ports [lrange $group 1 end] {
    lassign $ports in_port out_port
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend failures "chain $in_port has no net"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    set last ""
    while {1} {
      set stages [next_stage $net]
      set flops [lsearch -all -inline -exact -index 0 $stages flop]
      set outputs [lsearch -all -inline -exact -index 0 $stages port]
      if {[llength $flops] == 1} {
        set flop [lindex $flops 0 1]
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
          break
        }
        continue
      }
      if {[llength $flops] == 0 && [lsearch -exact -index 1 $outputs $out_port] >= 0} {
        set end $out_port
      }
      break
    }
    puts "scan: $in_port to [expr {$end eq {} ? {nowhere} : $end}], $length flops"
    if {$end eq "" || $length == 0} {
      lappend failures "chain $in_port does not reach $out_port"
    } elseif {[matches_any [$last getName] $synchronizer_first_stages]} {
      lappend failures "chain $in_port ends on the synchronizer stage [$last getName]"
    }
    incr in_chains $length
  }
}
puts "scan: $in_chains of $scan_flops scan flops in chains"
if {$in_chains != $scan_flops} {
  lappend failures "[expr {$scan_flops - $in_chains}] scan flops outside the chains"
}

if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts "PASS"
