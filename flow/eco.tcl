set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
source $flow_dir/report.tcl
read_db $layout_dir/final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/layer_rc.tcl

# PARASITICS
# The ECO times the finished layout on the flow's own extraction. It never
# reads an earlier sign-off's, so that the result depends only on the
# finished layout and not on which runs came before it in the build.
foreach scene {SS FF} {
  read_spef -corner $scene $layout_dir/final.spef
}

proc read_extraction {} {
  global layout_dir
  extract_routed
  write_spef $layout_dir/eco.spef
  read_spef $layout_dir/eco.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set vt_limit 0.35
set hold_floor 1.0                ;# the flow's extraction reads hold at FF up to 1 ps better
# A level whose flow reads hold at FF better than the sign-off by more sets
# its own margin for the delay cells that the ECO shortens.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 2.0
}
set signoff_target 5.0            ;# rerouting the resized cells' nets moves slack by a few ps

# The flow's extraction reads the top's long M6 and M7 wires and its clock
# trunk up to 28% lighter than the sign-off's, and the top's worst paths up
# to 34 ps faster, so setup is judged 34 ps higher.
set extraction_margin 34.0
set setup_target [expr {$signoff_target + $extraction_margin}]

# CELL CHOICES
proc cell_parts {name} {
  if {[regexp {^(.+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive fraction suffix flavour]} {
    return [list $function $drive$fraction$suffix $flavour]
  }
  return {}
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc vt_share {} {
  global block
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  expr {double($slvt) / $cells}
}

# Faster flavours of the same size, then larger sizes in the cell's own and
# faster flavours, smallest first. Cells barred from use are never offered.
proc faster_flavours {name} {
  global db
  lassign [cell_parts $name] function drive flavour
  set choices {}
  foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {
    set master [$db findMaster ${function}x${drive}_ASAP7_75t_$faster]
    if {$master ne "NULL"} {
      lappend choices $master
    }
  }
  return $choices
}

proc larger_sizes {name} {
  global db dont_use
  set parts [cell_parts $name]
  if {$parts eq ""} {
    return {}
  }
  lassign $parts function drive flavour
  set own [$db findMaster $name]
  set flavours [lrange {R L SL} [lsearch {R L SL} $flavour] end]
  set choices {}
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      set candidate [$master getName]
      lassign [cell_parts $candidate] other_function other_drive other_flavour
      if {$other_function ne $function || $other_flavour ni $flavours} {
        continue
      }
      if {[$master getWidth] <= [$own getWidth] || [$master getHeight] != [$own getHeight]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $candidate]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend choices [list [$master getWidth] [lsearch {R L SL} $other_flavour] $master]
      }
    }
  }
  lmap choice [lsort -integer -index 0 [lsort -integer -index 1 $choices]] { lindex $choice 2 }
}

# TIMING PROBES
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes SS
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc driver_of {pin_name} {
  global block
  set net [get_nets -of_objects [get_pins $pin_name]]
  set db_net [$block findNet [get_full_name $net]]
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc setup_worst {} {
  sta::worst_slack -max -scene SS
}

proc hold_worst {} {
  sta::worst_slack -min -scene FF
}

# The worst slack in ps at one pin, from paths whose slack comes in seconds.
proc pin_slack {pin side scene} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -to $pin -group_path_count 1]
  expr {[llength $paths] ? 1e12 * [[lindex $paths 0] slack] : 1e9}
}

proc failing_setup_cells {{slack 0.0}} {
  set cells {}
  foreach end [find_timing_paths -path_delay max -scenes SS -slack_max $slack -group_path_count 100 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set net [[ord::get_db_block] findNet [get_full_name [$pin net]]]
      if {[is_logic $inst] && [$net getSigType] ne "CLOCK" && [lsearch $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc swap {inst master} {
  global changed
  if {![dict exists $changed $inst]} {
    dict set changed $inst [$inst getMaster]
  }
  $inst swapMaster $master
}

proc try_sizes {inst accept} {
  set original [$inst getMaster]
  foreach master [larger_sizes [$original getName]] {
    $inst swapMaster $master
    if {[{*}$accept]} {
      $inst swapMaster $original
      swap $inst $master
      return $master
    }
  }
  $inst swapMaster $original
  return NULL
}

proc setup_gain {} {
  global setup_before hold_floor slew_before
  expr {[setup_worst] > $setup_before + 0.5 && [hold_worst] >= $hold_floor
        && [llength [slew_violators]] <= $slew_before}
}

proc net_pins {inst} {
  global block
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      lappend pins [$load getName]
    }
    foreach port [[$iterm getNet] getBTerms] {
      lappend pins [$port getName]
    }
  }
  return $pins
}

proc slew_clean {} {
  global repair_pins setup_floor hold_floor slew_other
  set violators [slew_violators]
  foreach pin $repair_pins {
    if {[lsearch -exact $violators $pin] >= 0} {
      return 0
    }
  }
  set others [llength [lmap pin $violators { if {$pin in $repair_pins} continue; set pin }]]
  expr {$others <= $slew_other && [setup_worst] >= $setup_floor && [hold_worst] >= $hold_floor}
}

proc pin_location {pin} {
  global block
  lassign [[$block findITerm $pin] getAvgXY] found x y
  list $x $y
}


# ROUTING SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set repeater_cell BUFx6f_ASAP7_75t_SL

puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps at FF, %d pins over the slew limit, SLVT %.1f%%" \
  [setup_worst] [hold_worst] [llength [slew_violators]] [expr {100 * [vt_share]}]]

# ROUNDS
# The router also moves wires beside the ones it routes again, so a round can
# leave a new miss on a neighbour. Each round after the first is judged on the
# extraction of the last one, until nothing fails or nothing more can change.
set touched_total 0
foreach round {1 2 3} {
  set changed {}
  set resized {}

  # SETUP BY THRESHOLD VOLTAGE
  # Same-size swaps keep every pin where it is, so no net is routed again.
  set swaps 0
  foreach pass {1 2} {
    foreach inst [failing_setup_cells] {
      set choices [faster_flavours [[$inst getMaster] getName]]
      if {$choices eq ""} {
        continue
      }
      set master [lindex $choices 0]
      if {[string match *_SL [$master getName]] && [vt_share] >= $vt_limit - 0.001} {
        continue
      }
      swap $inst $master
      incr swaps
    }
  }
  puts [format "eco: round %d, %d threshold swaps on failing setup paths, setup %.1f ps" $round $swaps [setup_worst]]

  # SETUP BY HOLD CELLS
  # Hold repair before routing can leave more delay on a path than its hold at
  # FF needs once routed. On a data pin that still misses setup, each delay
  # cell of its path takes the next shorter one, down to a plain buffer, while
  # that pin's hold at FF keeps its floor and margin.
  foreach end [expr {[setup_worst] < $setup_target ? [find_timing_paths -path_delay max -scenes SS \
    -slack_max $setup_target -group_path_count 500 -endpoint_path_count 1] : {}}] {
    set pin [$end pin]
    foreach path_pin [[$end path] pins] {
      if {[sta::pin_direction $path_pin] ne "output" || [$path_pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$path_pin instance]]
      set original [$inst getMaster]
      if {![regexp {^HB(\d)xp67_ASAP7_75t_(R|L|SL)$} [$original getName] -> delay flavour]} {
        continue
      }
      set shorter [expr {$delay > 1 ? "HB[expr {$delay - 1}]xp67_ASAP7_75t_$flavour" : "BUFx2_ASAP7_75t_$flavour"}]
      set setup_before [pin_slack $pin max SS]
      $inst swapMaster [$db findMaster $shorter]
      if {[pin_slack $pin max SS] > $setup_before + 0.5 && [pin_slack $pin min FF] >= $hold_floor + $eco_hold_margin
          && [hold_worst] >= $hold_floor} {
        $inst swapMaster $original
        swap $inst [$db findMaster $shorter]
        lappend resized $inst
        puts [format "eco: hold cell %s %s -> %s, setup %.1f ps at %s" [$inst getName] [$original getName] \
          $shorter [pin_slack $pin max SS] [get_full_name $pin]]
      } else {
        $inst swapMaster $original
      }
    }
  }

  # SETUP BY SIZE
  # Cells on the paths that still fail are sized up one at a time, and a size
  # stays only where it gains setup without costing hold or the slew limits.
  foreach pass {1 2 3} {
    if {[setup_worst] >= $setup_target} {
      break
    }
    foreach inst [failing_setup_cells $setup_target] {
      set setup_before [setup_worst]
      set slew_before [llength [slew_violators]]
      set master [try_sizes $inst setup_gain]
      if {$master ne "NULL"} {
        lappend resized $inst
        puts [format "eco: %s sized to %s, setup %.1f ps" [$inst getName] [$master getName] [setup_worst]]
      }
    }
  }

  # SLEW
  # Each driver of a net over the limit first takes a faster flavour of its
  # own size, then a larger size, until no pin of the net or the driver is over
  # the limit and no other pin, setup or hold gets worse.
  set drivers {}
  foreach pin [slew_violators] {
    set inst [driver_of $pin]
    if {$inst ne "NULL" && [is_logic $inst] && [lsearch $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  foreach inst $drivers {
    set repair_pins [concat [net_pins $inst] [lmap iterm [$inst getITerms] { $iterm getName }]]
    set violators [slew_violators]
    set slew_other [llength [lmap pin $violators { if {$pin in $repair_pins} continue; set pin }]]
    set setup_floor [expr {min(0.0, [setup_worst])}]
    set original [$inst getMaster]
    set fixed NULL
    foreach master [faster_flavours [$original getName]] {
      if {[string match *_SL [$master getName]] && [vt_share] >= $vt_limit - 0.001} {
        continue
      }
      $inst swapMaster $master
      if {[slew_clean]} {
        $inst swapMaster $original
        swap $inst $master
        set fixed $master
        break
      }
    }
    if {$fixed eq "NULL"} {
      $inst swapMaster $original
      set fixed [try_sizes $inst slew_clean]
      if {$fixed ne "NULL"} {
        lappend resized $inst
      }
    }
    puts [format "eco: slew driver %s %s -> %s" [$inst getName] [$original getName] \
      [expr {$fixed eq "NULL" ? "unchanged" : [$fixed getName]}]]
  }

  # REPEATERS
  # A net whose far loads stay over the limit with the strongest driver is
  # held back by its wire alone. It gets one repeater halfway between the
  # driver and those loads, which is legalized and routed with the resized cells.
  set repeater_nets {}
  foreach pin [slew_violators] {
    set iterm [$block findITerm $pin]
    if {[driver_of $pin] eq "NULL" || $iterm eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    dict lappend repeater_nets [[$iterm getNet] getName] $pin
  }

  set resized [lsort -unique $resized]
  puts [format "eco: round %d, %d cells changed, %d of them to another footprint, %d nets for repeaters, setup %.1f ps, hold %.1f ps, %d slew pins, SLVT %.1f%%" \
    $round [dict size $changed] [llength $resized] [dict size $repeater_nets] [setup_worst] [hold_worst] \
    [llength [slew_violators]] [expr {100 * [vt_share]}]]
  foreach inst [dict keys $changed] {
    puts [format "eco: %s %s -> %s" [$inst getName] [[dict get $changed $inst] getName] [[$inst getMaster] getName]]
  }
  if {[llength $resized] == 0 && [dict size $repeater_nets] == 0} {
    break
  }

  # RESIZED CELLS
  # The resized cells go back to their old masters until the global router's
  # incremental session is open, so that it sees them change. Every other
  # cell is locked while they are legalized, and only their own nets are
  # routed again.
  set new_masters {}
  foreach inst $resized {
    dict set new_masters $inst [$inst getMaster]
    $inst swapMaster [dict get $changed $inst]
  }
  remove_fillers
  global_route -start_incremental -allow_congestion
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dict for {inst master} $new_masters {
    $inst swapMaster $master
  }
  dict for {net_name pins} $repeater_nets {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [pin_location [$iterm getName]] start_x start_y
      }
    }
    set end_x 0
    set end_y 0
    foreach pin $pins {
      lassign [pin_location $pin] x y
      set end_x [expr {$end_x + $x / [llength $pins]}]
      set end_y [expr {$end_y + $y / [llength $pins]}]
    }
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {($start_x + $end_x) / 2.0 / $units}] [expr {($start_y + $end_y) / 2.0 / $units}]]
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $pins] -location $location \
      -buffer_name eco_repeater -net_name eco_net]
    set repeater [$block findInst [get_full_name $repeater]]
    lappend resized $repeater
    puts [format "eco: repeater %s at %.1f %.1f um for %s" [$repeater getName] {*}$location $pins]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched_nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch $touched_nets $net] < 0} {
        lappend touched_nets $net
      }
    }
  }
  foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $layout_dir/eco_route_drc.rpt -verbose 1

  # The router can leave a short among the moved neighbours in the crowded
  # corner of the north channel. The nets that it names lose their wires and
  # are routed again.
  foreach attempt {1 2 3} {
    set stream [open $layout_dir/eco_route_drc.rpt]
    set report [read $stream]
    close $stream
    set shorted [lsort -unique [regexp -all -inline {net:\S+} $report]]
    if {$shorted eq ""} {
      break
    }
    puts "eco: routing again [llength $shorted] nets with violations"
    foreach source $shorted {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $layout_dir/eco_route_drc.rpt -verbose 1
  }
  filler_placement $fillers
  incr touched_total [llength $touched_nets]
  puts "eco: round $round, [llength $touched_nets] nets routed again"

  # EXTRACTION FOR THE NEXT ROUND
  read_extraction
  set setup_target [expr {$signoff_target + $extraction_margin}]
  puts [format "eco: round %d, setup %.1f ps at SS, hold %.1f ps at FF, %d pins over the slew limit" \
    $round [setup_worst] [hold_worst] [llength [slew_violators]]]
  if {[setup_worst] >= $extraction_margin && [hold_worst] >= $hold_floor && [llength [slew_violators]] == 0} {
    break
  }
}
global_connect
check_placement -verbose
puts "eco: $touched_total nets routed again in all"

# ROUTING CHECK
drt::check_drc -output_file $layout_dir/eco_drc.rpt
set stream [open $layout_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "eco: $violations routing violations"

# DATABASE, DEF AND NETLIST
write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def
write_verilog $layout_dir/eco.v

# EXTRACTED TIMING
# The stage's figures are read as the rounds read them. eco.spef keeps the
# flow's whole extraction.
read_extraction
report_stage eco
puts [format "eco: after, setup %.1f ps at SS and %.1f ps at FF, hold %.1f ps at SS and %.1f ps at FF, %d pins over the slew limit, SLVT %.1f%%" \
  [setup_worst] [sta::worst_slack -max -scene FF] [sta::worst_slack -min -scene SS] [hold_worst] \
  [llength [slew_violators]] [expr {100 * [vt_share]}]]
