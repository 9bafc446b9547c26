# PORT BUFFERS
# The sign-off wants a buffer between every switching port and the logic, so
# each port whose net reaches anything else gets one of its own. Repair can
# take such a buffer into the logic that it rebuilds, so a level whose
# settings give rebuffer_ports has the stages that repair look again
# afterwards. Release 1.1's levels leave it out, so that their layouts keep
# their checksums.
proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [[lindex $cell 0] is_buffer]}]
}

proc clock_port_nets {block} {
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [$block findNet [get_full_name $source]]
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc buffer_bare_ports {block clock_nets} {
  set port_buffer BUFx2_ASAP7_75t_R
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net in $clock_nets || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_input -net_name port_input
    } else {
      insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_output -net_name port_output
    }
    incr buffered
  }
  return $buffered
}
