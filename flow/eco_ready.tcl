set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
source $flow_dir/report.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set name $::env(ECO_NAME)

set ready_registers {g_lane*.u_order_port.order_ready* u_update_port.update_ready*}
set pipeline_register {core_rst_stage$_DFF_P_}
set top_reset_register {top_rst$_DFF_P_}
set sensor_instance u_sensor
set hold_target 10.0              ;# the flow's hold margin, on the flow's extraction
set delay_cell HB2xp67_ASAP7_75t_R
set repeater_cell BUFx4f_ASAP7_75t_R
set repeater_distance 40.0        ;# um from the pipeline register to a gate that gets a repeater
set repeater_step 120.0           ;# um of route for each repeater

# TIMING
# Both modes at both corners, on the flow's extraction of the start and then
# of the result. The sensor's views give its outputs 0 ps at the earliest, so
# its reading registers are held to hold at SS as well as at FF.
set ::clock_tree_built 1
source $flow_dir/layer_rc.tcl
set modes {func shift}
foreach mode $modes {
  read_sdc -mode $mode $::env(ECO_SDC_DIR)/${level}_$mode.sdc
}
foreach corner {SS FF} {
  read_spef -name start_$corner $::env(ECO_START_SPEF)
}
proc define_scenes {state} {
  global modes slow_libraries fast_libraries fast_scenes slow_scenes
  foreach mode $modes {
    define_scene ${state}_${mode}_SS -mode $mode -liberty $slow_libraries -spef ${state}_SS
    define_scene ${state}_${mode}_FF -mode $mode -liberty $fast_libraries -spef ${state}_FF
  }
  set fast_scenes [lmap mode $modes { string cat ${state}_${mode}_FF }]
  set slow_scenes [lmap mode $modes { string cat ${state}_${mode}_SS }]
}
define_scenes start

proc worst_slack {scenes delay args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -scenes $scenes -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The sensor's reading registers, each with its worst hold slack in ps at
# either corner.
proc sensor_ends {} {
  global fast_scenes slow_scenes sensor_instance
  set ends {}
  foreach end [find_timing_paths -from [get_cells $sensor_instance] -path_delay min -scenes [concat $fast_scenes $slow_scenes] \
    -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [get_property $end slack]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

proc report_figures {label} {
  global fast_scenes slow_scenes sensor_instance
  set ends [sensor_ends]
  set worst ""
  dict for {pin slack} $ends {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "eco: %s, %d sensor reading pins, worst hold %.1f ps, sensor setup %.1f ps at SS" \
    $label [dict size $ends] $worst [worst_slack $slow_scenes max -from [get_cells $sensor_instance]]]
  puts [format "eco: %s, whole top setup %.1f ps at SS, hold %.1f ps at FF" \
    $label [worst_slack $slow_scenes max] [worst_slack $fast_scenes min]]
  return $ends
}

set start_ends [report_figures start]
dict for {pin slack} $start_ends {
  puts [format "eco: start, %s hold %.1f ps" $pin $slack]
}

# READIES
# Each ready register's next state is a gate of the top reset register's
# output and the ready condition. The gate's reset input moves to the first
# pipeline register's output of the same polarity, so the ready falls one
# edge ahead of the logic that it guards. Polarity is traced through buffers
# and inverters, never assumed.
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

set registers {}
foreach pattern $ready_registers {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
}
if {[llength $registers] != 5} {
  error "eco: [llength $registers] ready registers found, not 5"
}

set pipeline [$block findInst $pipeline_register]
if {$pipeline eq "NULL" || [$block findInst $top_reset_register] eq "NULL"} {
  error "eco: the core reset pipeline registers are not in the database"
}
set pipeline_net [[$pipeline findITerm QN] getNet]

# The gate is the first cell ahead of the register's data pin that is not a
# buffer or inverter. Every cell between them, and the gate itself, must feed
# ready registers alone, so that the edit changes nothing else.
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc feeds_only {net registers} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[lsearch $registers $load] >= 0} {
      continue
    }
    if {![is_repeater $load] || ![feeds_only [[$load findITerm Y] getNet] $registers]} {
      return 0
    }
  }
  return 1
}

set gates {}
foreach register $registers {
  set net [[$register findITerm D] getNet]
  set gate [[driver_of $net] getInst]
  while {[is_repeater $gate]} {
    set net [[$gate findITerm A] getNet]
    set gate [[driver_of $net] getInst]
  }
  if {![feeds_only $net $registers]} {
    error "eco: [$gate getName] also feeds logic other than the ready registers"
  }
  if {[lsearch $gates $gate] < 0} {
    lappend gates $gate
  }
}

# The nets that carry the pipeline register's output through buffers and
# inverters, each with its number of inversions from QN and its depth.
proc repeater_tree {net inversions depth} {
  set tree [list $net $inversions $depth]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $load]} {
      set step [expr {[regexp {^(INV|CKINV)} [[$load getMaster] getName]] ? 1 : 0}]
      lappend tree {*}[repeater_tree [[$load findITerm Y] getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
    }
  }
  return $tree
}
set pipeline_tree [repeater_tree $pipeline_net 0 0]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Each gate input from the top reset takes the net of the pipeline register's
# tree nearest its root with the same polarity. The tree's far nets carry the
# partitions' long reset wires and are slow.
set rewired {}
foreach gate $gates {
  set reset_inputs {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [source_register [$iterm getNet]] register inversions
    if {$register eq $top_reset_register} {
      lappend reset_inputs $iterm $inversions
    }
  }
  if {[llength $reset_inputs] != 2} {
    error "eco: [$gate getName] ([[$gate getMaster] getName]) has [expr {[llength $reset_inputs] / 2}] inputs from $top_reset_register"
  }
  lassign $reset_inputs input inversions
  set source ""
  foreach {net net_inversions depth} $pipeline_tree {
    if {$net_inversions % 2 == $inversions % 2 && ($source eq "" || $depth < $best)} {
      set source $net
      set best $depth
    }
  }
  if {$source eq ""} {
    error "eco: no net of $pipeline_register's tree has the polarity that [$gate getName] reads"
  }
  lappend rewired $gate $input [$input getNet] $source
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

# EDIT
remove_fillers
global_route -start_incremental -allow_congestion
set changed_nets {}
foreach {gate input old_net source} $rewired {
  $input disconnect
  $input connect $source
  foreach net [list $old_net $source] {
    if {[lsearch $changed_nets $net] < 0} {
      lappend changed_nets $net
    }
  }
  puts "eco: [$gate getName]/[[$input getMTerm] getName] moved from [$old_net getName] to [$source getName]"
}

# The pipeline register sits by the reset pins, and the gates by their ports,
# so a far gate is driven through a chain of repeaters spread along the way,
# one for each repeater_step of distance. They are inserted from the gate back.
set added {}
foreach {gate input old_net source} $rewired {
  set from [center [[driver_of $source] getInst]]
  set to [center $gate]
  set gap [expr {double([distance $from $to]) / $dbu}]
  if {$gap <= $repeater_distance} {
    continue
  }
  set stages [expr {int(ceil($gap / $repeater_step))}]
  set pin [get_pins [$gate getName]/[[$input getMTerm] getName]]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {(2.0 * $stage - 1) / (2.0 * $stages)}]
    set location [list [expr {([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])) / $dbu}] \
      [expr {([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])) / $dbu}]]
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $pin -location $location \
      -buffer_name eco_ready_repeater -net_name eco_ready_reset]
    set repeater [$block findInst [get_full_name $repeater]]
    lappend added $repeater
    set pin [get_pins [$repeater getName]/A]
    puts [format "eco: repeater %s at %.1f %.1f um for %s" [$repeater getName] {*}$location [$gate getName]]
  }
  puts [format "eco: %s %.1f um from the driver of %s, %d repeaters" [$gate getName] $gap [$source getName] $stages]
}

# SENSOR HOLD
# Delay cells go in front of each reading register whose hold is under
# the target, one more a pass, on placement estimates for the new nets. Every
# cell of the start is locked while the new ones are legalized.
estimate_parasitics -placement
unset_dont_use $delay_cell
foreach pass {1 2 3 4 5 6} {
  set short {}
  dict for {pin slack} [sensor_ends] {
    if {$slack < $hold_target} {
      lappend short $pin
    }
  }
  if {$short eq ""} {
    break
  }
  foreach pin $short {
    set iterm [$block findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_sensor_hold -net_name eco_sensor_hold]
    lappend added [$block findInst [get_full_name $cell]]
  }
  estimate_parasitics -placement
  puts "eco: pass $pass, [llength $short] delay cells added"
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch $changed_nets $net] < 0} {
      lappend changed_nets $net
    }
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
# The nets that the router's report names lose their wires and are routed again.
detailed_route -output_drc $layout_dir/${name}_route_drc.rpt -verbose 1
foreach attempt {1 2 3} {
  set stream [open $layout_dir/${name}_route_drc.rpt]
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
  detailed_route -output_drc $layout_dir/${name}_route_drc.rpt -verbose 1
}
filler_placement $fillers
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $layout_dir/${name}_drc.rpt
set stream [open $layout_dir/${name}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "eco: $violations routing violations"
puts "eco: [llength $added] cells added, [llength $changed_nets] nets routed again"

# DATABASE, DEF AND NETLIST
write_db $layout_dir/$name.odb
write_def $layout_dir/$name.def
write_verilog $layout_dir/$name.v

# EXTRACTED TIMING
extract_routed
write_spef $layout_dir/$name.spef
foreach corner {SS FF} {
  read_spef -name result_$corner $layout_dir/$name.spef
}
define_scenes result
set result_ends [report_figures result]
set failing 0
dict for {pin slack} $result_ends {
  puts [format "eco: result, %s hold %.1f ps" $pin $slack]
  if {$slack < 0} {
    incr failing
  }
}
foreach register $registers {
  set pin [get_pins [$register getName]/D]
  puts [format "eco: result, %s, setup %.1f ps at SS, hold %.1f ps at FF" [$register getName] \
    [worst_slack $slow_scenes max -to $pin] [worst_slack $fast_scenes min -to $pin]]
}
if {$violations || $failing} {
  error "eco: $violations routing violations, $failing sensor reading pins fail hold"
}
