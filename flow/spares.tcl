# SPARE KINDS
# One cluster holds each kind once, beside a tie cell that holds every input
# low. ASAP7 has no mux, so the AND-OR gate serves as one, with a spare
# inverter for the select.
set spare_kinds {
  flop SDFHx1_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R
  andor AO22x1_ASAP7_75t_R
  inverter INVx2_ASAP7_75t_R
  buffer BUFx2_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock_port clk

proc is_placed_logic {inst} {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    return 0
  }
  expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Cluster sites are spaced evenly along a serpentine through the placed
# logic. Busy areas get more of them, and at the top they land in the strips
# and channels where its own cells stand.
proc spare_sites {block logic clusters} {
  set low_y [lindex [[lindex $logic 0] getLocation] 1]
  set high_y $low_y
  foreach inst $logic {
    set y [lindex [$inst getLocation] 1]
    set low_y [expr {min($low_y, $y)}]
    set high_y [expr {max($high_y, $y)}]
  }
  set bands [expr {max(1, int(round(sqrt($clusters))))}]
  set band [expr {max(1, ($high_y - $low_y + 1) / $bands + 1)}]
  set ordered [serpentine $logic $band]
  set count [llength $ordered]
  set sites {}
  for {set index 0} {$index < $clusters} {incr index} {
    set center [lindex $ordered [expr {int(($index + 0.5) * $count / $clusters)}]]
    lappend sites [$center getLocation]
  }
  return $sites
}

proc place_spares {block} {
  global spare_kinds spare_tie spare_clock_port
  set db [ord::get_db]

  # COUNT
  # About 1% of the placed logic, rounded to whole clusters.
  set logic {}
  foreach inst [$block getInsts] {
    if {[is_placed_logic $inst]} {
      lappend logic $inst
    }
  }
  set kinds [expr {[llength $spare_kinds] / 2}]
  if {[info exists ::spare_count]} {
    set target $::spare_count
  } else {
    set target [expr {int(round(0.01 * [llength $logic]))}]
  }
  set clusters [expr {int(round(double($target) / $kinds))}]
  if {$clusters == 0} {
    puts "spares: none for [llength $logic] placed cells"
    return
  }

  # CLOCK
  set clock_bterm [$block findBTerm $spare_clock_port]
  if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
    error "spares: no net on clock port $spare_clock_port"
  }
  set clock_net [$clock_bterm getNet]

  set masters {}
  foreach {kind name} [concat $spare_kinds [list tie $spare_tie]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    dict set masters $kind $master
  }

  # CLUSTERS
  # Cells start side by side on the site's row, and detailed placement
  # legalizes them later in the stage.
  set index 0
  foreach site [spare_sites $block $logic $clusters] {
    lassign $site x y
    set tie [odb::dbInst_create $block [dict get $masters tie] spare_tie_$index]
    set tie_net [odb::dbNet_create $block spare_low_$index]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind name} $spare_kinds {
      set inst [odb::dbInst_create $block [dict get $masters $kind] spare_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
      lappend members $inst
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      # A spare flop stays free of dont_touch, which would stop the tree
      # builder from joining it to the clock tree.
      if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    # Repair would buffer or split a tie net of this fanout. Held, it is only
    # reported as a constant output with many pins.
    $tie_net setDoNotTouch 1
    incr index
  }
  puts "spares: $clusters clusters of $kinds kinds, [expr {$clusters * $kinds}] spares for [llength $logic] placed cells"
}
