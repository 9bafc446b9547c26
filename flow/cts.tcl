set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
source $flow_dir/report.tcl
read_db $layout_dir/place.odb
set block [ord::get_db_block]

read_sdc $::env(FLOW_SDC)
source $flow_dir/layer_rc.tcl
# The platform's clock estimate of 51 ohm/um is far above the M5 that clock
# wires mostly use.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK NETS
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net ne "NULL" && $net ni $clock_nets} {
      lappend clock_nets $net
    }
  }
}

# PORT BUFFERS
source $flow_dir/ports.tcl
set buffered [buffer_bare_ports $block $clock_nets]
puts "cts: $buffered ports buffered"
detailed_placement

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which reaches them well
# ahead of the registers and costs hold buffers. Their clock pins are taken off
# the net here and joined to the nearest leaf of the register tree afterwards.
# Partitions stay on the tree, which balances them by the insertion delay that
# their views state.
set held_masters {fakeram_* fakeregfile_* droop_temp_sensor}
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set held 0
  foreach pattern $held_masters {
    if {[string match $pattern $master]} {
      set held 1
    }
  }
  if {!$held} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held back"

# TREE
# Non-default rules on the tree stop timing repair with ODB-0445 later, so the
# tree keeps the default rule. The skew bound keeps the port registers within
# the 50 ps of the mean arrival that the sign-off allows at 1 GHz.
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 40
set tree_options {}
if {[info exists clock_sink_cluster_size]} {
  lappend tree_options -sink_clustering_size $clock_sink_cluster_size
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none {*}$tree_options
set_propagated_clock [all_clocks]

# Nets of the tree below a net that clock registers, through the buffers
# that the tree added. Nets that feed only clock gates come earlier in the
# tree, so they are left out.
proc tree_leaves {net} {
  set leaves {}
  set ends 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[get_property [get_pins [$iterm getName]] is_register_clock]} {
      incr ends
    }
  }
  if {$ends > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each macro clock pin gets a buffer of its own on the input of the nearest
# leaf buffer, so that it sits at the depth of the registers. A leaf buffer
# would be too weak for the pin's 25 fF on top of its own registers, and the
# new one is the strongest of the tree to keep the pin's slew well under 60 ps.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach held $macro_clocks {
  set root [lindex $held 1]
  if {![dict exists $leaves $root]} {
    dict set leaves $root [tree_leaves $root]
  }
}
set count 0
foreach held $macro_clocks {
  lassign $held iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    set leaf_driver [driver $leaf]
    if {$leaf_driver eq ""} {
      continue
    }
    lassign [[$leaf_driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_driver
      set best_distance $distance
    }
  }

  set leaf_buffer [$best getInst]
  if {![is_buffer $leaf_buffer]} {
    $iterm connect [$best getNet]
    continue
  }
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }
  incr count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_macro_buffer_$count]
  set net [odb::dbNet_create $block clock_macro_$count]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $parent
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$net getName] [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# SMALL CLOCKS
# The tree builder can leave a clock port that reaches ten registers or fewer
# without any buffer, which the sign-off reads as a missing tree.
foreach net $clock_nets {
  set direct 0
  foreach iterm [$net getITerms] {
    if {[get_property [get_pins [$iterm getName]] is_register_clock]} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] \
      -buffer_name clock_root_[$net getName] -net_name clock_root_[$net getName]
    puts "cts: [$net getName] drove $direct registers directly, buffer added"
  }
}

# TIMING REPAIR
# Port budgets count from the tree's mean arrival, so the constraints are read
# again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# PARTITION BALANCE
# The tree reads the partitions' views with the middle of their own trees as
# their insertion delay, since that is where their port registers lie (make
# file, tree views). Each partition's port registers, at its pin's arrival
# plus that middle, are compared here with the mean arrival of the top's
# registers that talk to them, at SS.
proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc tree_middle {master} {
  foreach library $::env(EXTRA_LIBS) {
    if {[file tail $library] ne "${master}_SS.lib"} {
      continue
    }
    set stream [open $library]
    set text [read $stream]
    close $stream
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s+cell_rise\(\w+\) \x7b\s+values\("([0-9.]+)} $kind]
      if {![regexp $pattern $text -> value($kind)]} {
        error "$library gives no ${kind}_clock_tree_path"
      }
    }
    return [expr {($value(min) + $value(max)) / 2.0}]
  }
  error "no SS view of $master among the libraries read"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {rdl_lane rdl_sequencer}} {
    continue
  }
  set name [$inst getName]
  set registers {}
  foreach pin [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin is_register_clock] && ![string match "u_lane*" $cell] && ![string match "u_sequencer*" $cell]} {
      lappend registers [get_full_name $pin]
    }
  }
  foreach pin [get_fanout -from [get_pins $name/* -filter "direction == output"] -endpoints_only] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set clock [get_pins -quiet $cell/CLK]
    if {$clock ne "" && ![string match "u_lane*" $cell] && ![string match "u_sequencer*" $cell]} {
      lappend registers [get_full_name $clock]
    }
  }
  set registers [lsort -unique $registers]
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [slow_arrival [get_pins $register]]}]
  }
  set top_mean [expr {$sum / [llength $registers]}]
  set middle [expr {[slow_arrival [get_pins $name/clk]] + [tree_middle $master]}]
  puts [format "cts: %s, %d top registers at %.1f ps, its port registers at %.1f ps, %+.1f ps apart at SS" \
    $name [llength $registers] $top_mean $middle [expr {$middle - $top_mean}]]
}

# The margin on hold covers what a partition loses against flat timing at the
# top. The platform bars the HB delay cells with every other xp cell, but they
# cut the hold buffers by a third, so hold repair may use them.
set setup_margin 5
set hold_margin 10
unset_dont_use {HB*xp67_ASAP7_75t_R}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {[info exists rebuffer_ports] && $rebuffer_ports} {
  set buffered [buffer_bare_ports $block $clock_nets]
  puts "cts: $buffered ports buffered again after repair"
}
detailed_placement
check_placement -verbose

write_db $layout_dir/cts.odb

estimate_parasitics -placement
report_stage cts
