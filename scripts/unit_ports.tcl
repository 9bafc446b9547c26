source scripts/read_cells.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set source $::env(SOURCE)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)
file mkdir $out_dir

# DESIGN
# Flat, every level is linked from its own netlist. The model stands alone in
# a shell whose ports carry the unit's names, so that the same constraints
# apply to both.
read_cells $::env(PLATFORM_DIR) $corner
if {$source eq "flat"} {
  foreach netlist [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(SEQUENCER_NETLIST)] {
    read_verilog $netlist
  }
  link_design -hier rdl_unit
} elseif {$source eq "model"} {
  read_lef $::env(UNIT_VIEWS)/rdl_unit.lef
  read_liberty $::env(UNIT_LIBRARY)

  set names {}
  set declarations {}
  set stream [open $::env(TOP_NETLIST)]
  while {[gets $stream line] >= 0 && ![regexp {^\s*(wire|endmodule)\M} $line]} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    }
  }
  close $stream
  if {![llength $names]} {
    error "unit ports: no port declarations in $::env(TOP_NETLIST)"
  }
  set shell $out_dir/rdl_unit_shell.v
  set stream [open $shell w]
  puts $stream "module rdl_unit_shell ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  rdl_unit u_unit ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $shell
  link_design rdl_unit_shell
} else {
  error "unit ports: SOURCE must be flat or model, not $source"
}

# CONSTRAINTS
# The port budgets count from the clock source, as the model has no registers
# to take a mean arrival from. The clocks are propagated afterwards, and the
# parasitics are read once the SDC has set the port loads.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The raw resets are bounded from their pins with the clock latency left out,
# which no Liberty arc can carry. Both sessions time them as inputs of each
# clock instead, so that the model's arcs for them are still compared.
set resets [get_ports $::env(RESET_PORTS)]
unset_path_exceptions -setup -from $resets
set_input_delay 0 -clock clk $resets
set_input_delay 0 -clock ring_clk -add_delay $resets
set_false_path -from [get_clocks clk] -through $resets -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through $resets -to [get_clocks clk]

if {$source eq "flat"} {
  read_spef $::env(TOP_SPEF)
  foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $instance $::env(LANE_SPEF)
  }
  read_spef -path u_sequencer $::env(SEQUENCER_SPEF)
}

# SLACK AT EVERY PORT
# An input's setup and hold slack measure its setup and hold time, an output's
# setup and hold slack its late and early clock to output.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.2f $value]
}

set clocks {}
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    lappend clocks [get_full_name $clock_source]
  }
}
set stream [open $out_dir/ports.txt w]
puts $stream "# $source $mode $corner"
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} {
    continue
  }
  set pin [sta::get_port_pin $port]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $stream [format "rdl_unit %s %s %s %s" $name [get_property $port direction] [slack_text $setup] [slack_text $hold]]
  incr ports
}
close $stream
puts "unit ports: $source $mode $corner, $ports ports written"
