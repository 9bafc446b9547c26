set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
read_db $layout_dir/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set output_register {u_sensor_interface.sensor_alarm$_SDFF_PP0_}
set alarm_register {u_sensor_interface.alarm$_SDFF_PP0_}
set sticky_register {u_register_block.alarm_sticky$_SDFFE_PP0P_}
set held_net_name eco_alarm_held
set held_n_net_name eco_alarm_held_n
set delayed_net_name eco_alarm_held_n_delayed
set hold_floor 10.0               ;# on placement estimates, which read the short new nets roughly

# TIMING
# Both modes at both corners. The database as it was keeps its own scenes
# beside those of the changed one, and both are timed with the flow's
# extraction, so that each path is compared like for like.
set ::clock_tree_built 1
source $flow_dir/layer_rc.tcl
set modes {func shift}
set scene_corners {SS FF}
foreach mode $modes {
  read_sdc -mode $mode constraints/${level}_$mode.sdc
}

proc define_scenes {state spef} {
  global modes scene_corners slow_libraries fast_libraries
  foreach corner $scene_corners {
    read_spef -name ${state}_$corner $spef
  }
  foreach mode $modes {
    define_scene ${state}_${mode}_SS -mode $mode -liberty $slow_libraries -spef ${state}_SS
    define_scene ${state}_${mode}_FF -mode $mode -liberty $fast_libraries -spef ${state}_FF
  }
}

proc worst_slack {scene delay args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup and hold at the output register and through each net that the change
# touches, one figure for each scene.
proc changed_paths {state} {
  global modes scene_corners output_register probe_nets
  set figures {}
  foreach mode $modes {
    foreach corner $scene_corners {
      set scene ${state}_${mode}_$corner
      set probes [list "$output_register/D" [list -to [get_pins $output_register/D]]]
      foreach net $probe_nets {
        if {[get_nets -quiet $net] ne ""} {
          lappend probes "through $net" [list -through [get_nets $net]]
        }
      }
      foreach {label selection} $probes {
        dict set figures $mode $corner $label \
          [list [worst_slack $scene max {*}$selection] [worst_slack $scene min {*}$selection]]
      }
    }
  }
  return $figures
}

define_scenes before $layout_dir/eco.spef

# CONE OF THE OUTPUT REGISTER
# The next value of sensor_alarm is a NOR2 of the inverted first alarm register
# and the reset. The alarm input is traced back through buffers and inverters
# to the register's QN, so that its polarity is known, not assumed.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc source_register {net} {
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$driver getMTerm] getName] eq "QN"} {
      return [list [$inst getName] $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
}

set output_inst [$block findInst $output_register]
set sticky_inst [$block findInst $sticky_register]
if {$output_inst eq "NULL" || $sticky_inst eq "NULL" || [$block findInst $alarm_register] eq "NULL"} {
  error "eco: the alarm registers are not all in the database"
}
set gate [[driver_of [[$output_inst findITerm D] getNet]] getInst]
if {![string match NOR2x* [[$gate getMaster] getName]]} {
  error "eco: $output_register/D is driven by [[$gate getMaster] getName], not a NOR2"
}
set alarm_input NULL
foreach pin {A B} {
  lassign [source_register [[$gate findITerm $pin] getNet]] register inversions
  if {$register eq $alarm_register && $inversions % 2 == 0} {
    set alarm_input [$gate findITerm $pin]
  }
}
if {$alarm_input eq "NULL"} {
  error "eco: no input of [$gate getName] carries the inverted first alarm register"
}
set alarm_net [$alarm_input getNet]
set sticky_net [[$sticky_inst findITerm QN] getNet]
set probe_nets [list [$alarm_net getName] [$sticky_net getName] $held_net_name $held_n_net_name]
puts "eco: $output_register/D from [$gate getName] ([[$gate getMaster] getName]),\
  alarm on [[$alarm_input getMTerm] getName] by net [$alarm_net getName], ALARM\[0\] inverted on net [$sticky_net getName]"

set before [changed_paths before]

# BASE LAYERS
# Every cell keeps its master, place and orientation, and the obstructions over
# the sensor stay. The stage stops if either has changed.
proc base_layers {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list $cells [lsort $obstructions]
}
set base_before [base_layers]

# SPARES
# A spare is free while its inputs hang on a tie cell and its output on
# nothing. The cluster chosen is the one whose free NAND2 and inverter need
# the least new wire to the nets they join, counted to each net's nearest pin.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc nearest_pin {net point {skip NULL}} {
  set nearest ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set gap [distance $point [list $x $y]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
  }
  return $nearest
}

proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        return 0
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\w+_(\d+)$} [$inst getName] -> index] && [is_free_spare $inst]} {
    set master [[$inst getMaster] getName]
    foreach {kind pattern} {nand NAND2x* inverter INVx* buffer BUFx*} {
      if {[string match $pattern $master] && ![dict exists $clusters $index $kind]} {
        dict set clusters $index $kind $inst
      }
    }
  }
}

set gate_point [center $gate]
set best ""
dict for {index spares} $clusters {
  if {![dict exists $spares nand] || ![dict exists $spares inverter]} {
    continue
  }
  set nand_point [center [dict get $spares nand]]
  set inverter_point [center [dict get $spares inverter]]
  set wire [expr {[nearest_pin $alarm_net $nand_point $alarm_input] + [nearest_pin $sticky_net $nand_point]
                  + [distance $nand_point $inverter_point] + [distance $inverter_point $gate_point]}]
  if {$best eq "" || $wire < $best} {
    set best $wire
    set cluster $index
  }
}
if {$best eq ""} {
  error "eco: no spare cluster has a free NAND2 and inverter"
}
set nand [dict get $clusters $cluster nand]
set inverter [dict get $clusters $cluster inverter]
set tie_net [[$nand findITerm A] getNet]
puts [format "eco: spare cluster %s, %s and %s, about %.1f um of new wire" $cluster [$nand getName] \
  [$inverter getName] [expr {double($best) / $dbu}]]

# ROUTING SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Spares and their tie nets are dont_touch, which also bars their pins from a
# new net. It is lifted for the edit and set again after it.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# EDIT
# NAND2 of the inverted first alarm register and the inverted ALARM[0] gives
# their OR, whose inverse takes the alarm's place at the NOR2. The reset input
# stays, so the register keeps its reset and its scan connections.
global_route -start_incremental -allow_congestion
$tie_net setDoNotTouch 0
set held_net [odb::dbNet_create $block $held_net_name]
set held_n_net [odb::dbNet_create $block $held_n_net_name]
rewire [$nand findITerm A] $alarm_net
rewire [$nand findITerm B] $sticky_net
rewire [$nand findITerm Y] $held_net
rewire [$inverter findITerm A] $held_net
rewire [$inverter findITerm Y] $held_n_net
rewire $alarm_input $held_n_net
set changed_nets [list $alarm_net $sticky_net $held_net $held_n_net $tie_net]
set spares_used [list $nand $inverter]

# HOLD ON PLACEMENT ESTIMATES
# ALARM[0] lies far nearer the output register than the first alarm register
# does, so its new path may be short for hold at FF. Where it is, the cluster's
# spare buffer goes in front of the NOR2.
estimate_parasitics -placement
set hold_worst ""
foreach mode $modes {
  set slack [worst_slack before_${mode}_FF min -to [get_pins $output_register/D]]
  if {$hold_worst eq "" || $slack < $hold_worst} {
    set hold_worst $slack
  }
}
puts [format "eco: hold at %s/D %.1f ps at FF on placement estimates, floor %.1f ps" $output_register $hold_worst $hold_floor]
if {$hold_worst < $hold_floor} {
  if {![dict exists $clusters $cluster buffer]} {
    error "eco: hold at $output_register/D needs a buffer, and cluster $cluster has no free one"
  }
  set buffer [dict get $clusters $cluster buffer]
  set delayed_net [odb::dbNet_create $block $delayed_net_name]
  rewire [$buffer findITerm A] $held_n_net
  rewire [$buffer findITerm Y] $delayed_net
  rewire $alarm_input $delayed_net
  lappend changed_nets $delayed_net
  lappend spares_used $buffer
  lappend probe_nets $delayed_net_name
  puts "eco: [$buffer getName] added in front of [$gate getName]"
}
$tie_net setDoNotTouch 1

foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
# The router can stop on a pin it cannot reach beside the changed nets. The
# nets that its report names lose their wires and are routed again.
detailed_route -output_drc $layout_dir/alarm_eco_route_drc.rpt -verbose 1
foreach attempt {1 2 3} {
  set stream [open $layout_dir/alarm_eco_route_drc.rpt]
  set report [read $stream]
  close $stream
  set named [lsort -unique [regexp -all -inline {net:\S+} $report]]
  if {$named eq ""} {
    break
  }
  puts "eco: routing again [llength $named] nets with violations"
  foreach source $named {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $layout_dir/alarm_eco_route_drc.rpt -verbose 1
}

# CHECKS
if {[base_layers] ne $base_before} {
  error "eco: a cell or an obstruction has changed"
}
check_placement -verbose
drt::check_drc -output_file $layout_dir/alarm_eco_drc.rpt
set stream [open $layout_dir/alarm_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "eco: $violations routing violations"

# DATABASE, DEF AND NETLIST
# Extraction drops the router's patches, so every layout file is written first.
write_db $layout_dir/alarm_eco.odb
write_def $layout_dir/alarm_eco.def
write_verilog $layout_dir/alarm_eco.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/alarm_eco.spef
define_scenes after $layout_dir/alarm_eco.spef
set after [changed_paths after]

puts "eco: spares used: [join [lmap inst $spares_used { $inst getName }] {, }]"
puts "eco: nets changed: [join [lmap net $changed_nets { $net getName }] {, }]"
set failing 0
foreach mode $modes {
  foreach corner $scene_corners {
    dict for {label slacks} [dict get $after $mode $corner] {
      set old {new new}
      if {[dict exists $before $mode $corner $label]} {
        set old [dict get $before $mode $corner $label]
      }
      set line "eco: $mode $corner $label"
      foreach kind {setup hold} now $slacks was $old {
        if {$now eq ""} {
          append line ", $kind untimed"
          continue
        }
        if {[string is double -strict $was]} {
          set was [format %.1f $was]
        } elseif {$was eq ""} {
          set was untimed
        }
        append line [format ", %s %s -> %.1f ps" $kind $was $now]
        if {$now < 0} {
          incr failing
        }
      }
      puts $line
    }
  }
}
foreach mode $modes {
  puts [format "eco: whole design in %s, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $mode \
    [worst_slack after_${mode}_SS max] [worst_slack after_${mode}_FF min]]
}
if {$failing} {
  error "eco: $failing changed paths fail"
}
