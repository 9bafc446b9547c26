source scripts/read_cells.tcl
set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)
file mkdir $out_dir

# DESIGN
# Power is taken at the typical corner, as the sign-off power check does. The
# layout is read from its DEF, because only this analysis joins a partition's
# supply pins at their middles as the sign-off's does.
read_cells $platform_dir TT
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}
foreach lib $::env(PARTITION_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# RESISTANCES
# set_layer_rc takes kohm per um, and the analysis multiplies it by the
# layer's minimum width. setRC.tcl gives M6 0.38 and M7 0.40 ohm a square and
# each via's cut. Neither it nor the LEF gives M8 and M9 a figure, so both take
# M7's 0.40 ohm a square, as the sign-off's analysis does. The kit's
# extraction rules would give 0.34 and 0.36.
source $platform_dir/setRC.tcl
set sheet_ohms 0.40
foreach layer_name {M8 M9} {
  set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / [$block getDbUnitsPerMicron]}]
  set_layer_rc -layer $layer_name -resistance [expr {$sheet_ohms / $width / 1000.0}]
}

# LOADS
# The sensor counts its view's 0.3 mW and the specification's 0.3 mW on top,
# as the sign-off does. A partition counts the power of its sign-off run.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set_pdnsim_inst_power -inst u_sensor -power 0.6e-3
foreach {instance milliwatts} $::env(PARTITION_POWER) {
  if {[$block findInst $instance] eq "NULL"} {
    error "no partition $instance in the layout"
  }
  set_pdnsim_inst_power -inst $instance -power [expr {$milliwatts * 1e-3}]
}

# SOURCES
# A source is a bump on the net's own M9 strap nearest to the point given, so
# that a regular pitch never lands between straps.
set dbu [$block getDbUnitsPerMicron]
proc nearest_strap {net_name x y} {
  global block dbu
  set best ""
  set best_distance 1e30
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set center_x [expr {($x * $dbu < [$box xMin]) ? [$box xMin] : (($x * $dbu > [$box xMax]) ? [$box xMax] : $x * $dbu)}]
      set center_y [expr {($y * $dbu < [$box yMin]) ? [$box yMin] : (($y * $dbu > [$box yMax]) ? [$box yMax] : $y * $dbu)}]
      set distance [expr {hypot($center_x - $x * $dbu, $center_y - $y * $dbu)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]
      }
    }
  }
  if {$best eq ""} {
    error "net $net_name has no M9 strap"
  }
  return $best
}

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set points {}
if {$::env(SOURCES) ne "" && [file size $::env(SOURCES)] > 0} {
  set stream [open $::env(SOURCES)]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 3} {
      lappend points $line
    }
  }
  close $stream
} else {
  # Each rail's bumps stand on a square grid, the ground grid shifted by half
  # a pitch in both directions.
  set pitch $::env(BUMP_PITCH)
  foreach {net_name offset} [list VDD [expr {$pitch / 2.0}] VSS $pitch] {
    for {set x [expr {fmod($offset, $pitch)}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
      for {set y [expr {fmod($offset, $pitch)}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
        lappend points [list $net_name $x $y]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set stream [open $out_dir/$net_name.loc w]
  set count 0
  foreach point $points {
    lassign $point name x y
    if {$name ne $net_name} {
      continue
    }
    lassign [nearest_strap $net_name $x $y] strap_x strap_y
    puts $stream [format "%.3f, %.3f, %s, %s" $strap_x $strap_y $::env(BUMP_SIZE) [expr {$net_name eq "VDD" ? $supply : 0}]]
    incr count
  }
  close $stream
  puts "IR drop: $count $net_name sources, bump size $::env(BUMP_SIZE) um"
}

# ANALYSIS
# The voltage file holds one node for every supply pin of every instance, the
# partitions' and the sensor's included. Both the rail's worst node and the
# sensor's pin are held to the limit.
set failed 0
set limit_pct 2.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.loc -voltage_file $out_dir/$net_name.voltage \
    -error_file $out_dir/$net_name.errors
  set nominal [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set sensor_drop ""
  set worst_drop -1
  set nodes 0
  set stream [open $out_dir/$net_name.voltage]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "unreadable line in $net_name.voltage: $line"
    }
    incr nodes
    set drop [expr {abs($voltage - $nominal)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_place [format "%s (%.2f, %.2f)" $instance $x $y]
    }
    if {$instance eq "u_sensor" && $terminal eq $net_name} {
      set sensor_drop $drop
    }
  }
  close $stream
  if {$nodes == 0 || $sensor_drop eq ""} {
    puts "IR drop: $net_name, [expr {$nodes == 0 ? "no node in the voltage file" : "the sensor's pin has no node on the grid"}] FAIL"
    set failed 1
    continue
  }
  set sensor_pct [expr {100.0 * $sensor_drop / $supply}]
  set worst_pct [expr {100.0 * $worst_drop / $supply}]
  set over {}
  if {$sensor_pct > $limit_pct} {
    lappend over sensor
  }
  if {$worst_pct > $limit_pct} {
    lappend over worst
  }
  set verdict "ok"
  if {[llength $over] > 0} {
    set verdict "FAIL ([join $over {, }])"
    set failed 1
  }
  puts [format "IR drop: %s sensor %.2f mV %.3f%%, worst %.2f mV %.3f%% at %s, limit %.1f%% of %.2f V, %s" \
    $net_name [expr {1000 * $sensor_drop}] $sensor_pct [expr {1000 * $worst_drop}] $worst_pct $worst_place \
    $limit_pct $supply $verdict]
}
puts "IR DROP [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} {
  exit 1
}
