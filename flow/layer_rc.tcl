source $platform_dir/setRC.tcl

# ESTIMATE CORRECTIONS
# A level's settings may replace the kit's values for estimates, per routing
# layer (layer_rc) and, as options of set_wire_rc, for the placement's signal
# and clock wires (wire_rc).
# Without them every value stays the kit's, so the layouts of release 1.1 do
# not move.
if {[info exists layer_rc]} {
  dict for {layer values} $layer_rc {
    set_layer_rc -layer $layer -resistance [dict get $values resistance] -capacitance [dict get $values capacitance]
  }
}
if {[info exists wire_rc]} {
  dict for {kind options} $wire_rc {
    set_wire_rc -$kind {*}$options
  }
}

# ROUTED EXTRACTION
# The finish and ECO stages extract through extract_routed. Where the level
# gives routed_capacitance (a factor per layer), the coupling and ground
# columns of that layer's tables in the kit's rules are scaled in a copy in
# the layout folder, and the extraction reads the copy. Resistance tables and
# the other layers stay as they are.
proc scaled_rules {source target factors} {
  set input [open $source]
  set output [open $target w]
  set layer ""
  set table ""
  set scaled {}
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal (\d+) (\S+)} $line -> number table]} {
      set layer M$number
    } elseif {[dict exists $factors $layer] && $table ne "RESOVER" && [llength $line] == 4
              && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling ground resistance
      set factor [dict get $factors $layer]
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$ground * $factor}] $resistance]
      dict set scaled $layer 1
    }
    puts $output $line
  }
  close $input
  close $output
  foreach layer [dict keys $factors] {
    if {![dict exists $scaled $layer]} {
      error "layer_rc: the rules in $source have no capacitance table of $layer"
    }
  }
  return $target
}

proc extract_routed {} {
  global platform_dir layout_dir routed_capacitance
  set rules $platform_dir/rcx_patterns.rules
  if {[info exists routed_capacitance]} {
    set rules [scaled_rules $rules $layout_dir/rcx_patterns_scaled.rules $routed_capacitance]
  }
  extract_parasitics -ext_model_file $rules
}
