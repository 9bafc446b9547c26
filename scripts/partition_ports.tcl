source scripts/read_cells.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set source $::env(SOURCE)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)
file mkdir $out_dir

# DESIGN
# The partitions are either linked flat from their own netlists, or stand as
# the cells of their timing views, as the top's sign-off reads them.
read_cells $::env(PLATFORM_DIR) $corner
if {$source eq "flat"} {
  foreach netlist [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(SEQUENCER_NETLIST)] {
    read_verilog $netlist
  }
  link_design -hier rdl_unit
} elseif {$source eq "views"} {
  foreach {partition views} [list rdl_lane $::env(LANE_VIEWS) rdl_sequencer $::env(SEQUENCER_VIEWS)] {
    read_lef $views/$partition.lef
    read_liberty $views/${partition}_$corner.lib
  }
  read_verilog $::env(TOP_NETLIST)
  link_design rdl_unit
} else {
  error "partition ports: SOURCE must be flat or views, not $source"
}

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  if {$::source eq "flat"} {
    foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
      read_spef -path $instance $::env(LANE_SPEF)
    }
    read_spef -path u_sequencer $::env(SEQUENCER_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The port budgets are read before the tree is declared, so that they count
# from the clock source. After the tree they count from the register nearest
# the mean arrival, which is another register in each kind of session and
# would move every path from or to a top port.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The port loads set by the SDC are timed only once the parasitics are read again.
read_parasitics

# SLACK AT EVERY PARTITION PORT
# A view's port is a pin of its own. Flat, the port is a hierarchical pin, and
# every path through it passes the leaf pins on its far side: the loads inside
# the partition for an input, those outside for an output.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.2f $value]
}

proc worst {values} {
  set timed [lmap value $values { if {[slack_text $value] eq "inf"} continue; set value }]
  if {![llength $timed]} {
    return inf
  }
  return [tcl::mathfunc::min {*}$timed]
}

set stream [open $out_dir/ports.txt w]
puts $stream "# $source $mode $corner"
set ports 0
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_sequencer} {
  set pins [get_pins $instance/*]
  if {![llength $pins]} {
    error "partition ports: $instance has no pins"
  }
  foreach pin $pins {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    if {$port eq "clk"} {
      continue
    }
    if {$source eq "views"} {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
    } else {
      set setups {}
      set holds {}
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set leaf [$iterator next]
        set inside [string match $instance/* [get_full_name $leaf]]
        if {[$leaf is_leaf] && [get_property $leaf direction] eq "input" && $inside == ($direction eq "input")} {
          lappend setups [get_property $leaf slack_max]
          lappend holds [get_property $leaf slack_min]
        }
      }
      $iterator finish
      set setup [worst $setups]
      set hold [worst $holds]
    }
    puts $stream [format "%s %s %s %s %s" $instance $port $direction [slack_text $setup] [slack_text $hold]]
    incr ports
  }
}
close $stream
puts "partition ports: $source $mode $corner, $ports ports written"
