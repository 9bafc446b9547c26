source scripts/read_cells.tcl

proc fail {message} {
  puts "compare: FAIL $message"
  exit 1
}

proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  fail "$name is not set"
}

set level [setting LEVEL]
set corner [setting CORNER]
set netlist [setting NETLIST]
set sdc [setting SDC]
set platform_dir [setting PLATFORM_DIR]
set spefs [dict create flow [setting FLOW_SPEF] signoff [setting SIGNOFF_SPEF]]
set path_count [setting PATHS 20]
set extra_lefs [setting EXTRA_LEFS {}]
set extra_libs [setting EXTRA_LIBS {}]
set allowance [setting ALLOWANCE {}]

# Setup is judged at the slow corner and hold at the fast one, as at sign-off.
switch $corner {
  SS { set side max; set check setup }
  FF { set side min; set check hold }
  default { fail "corner $corner is neither SS nor FF" }
}

foreach file [concat $netlist $sdc {*}[dict values $spefs] $extra_lefs $extra_libs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# SPEF TOTALS
# Each net gets its total capacitance in fF (couplings included, since the
# timer grounds them) and the sum of its resistors in ohms. Names lose their
# escapes, because the two writers escape differently.
proc spef_unit {line scales} {
  lassign $line - value unit
  if {![dict exists $scales $unit]} {
    fail "unknown SPEF unit in '$line'"
  }
  expr {$value * [dict get $scales $unit]}
}

proc spef_totals {file} {
  set stream [open $file]
  set names {}
  set totals {}
  set section header
  set cap_unit ""
  set res_unit ""
  while {[gets $stream line] >= 0} {
    switch -glob -- $line {
      {\*C_UNIT *} {
        set cap_unit [spef_unit $line {PF 1000.0 FF 1.0}]
      }
      {\*R_UNIT *} {
        set res_unit [spef_unit $line {OHM 1.0 KOHM 1000.0}]
      }
      {\*NAME_MAP*} {
        set section names
      }
      {\*D_NET *} {
        regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key capacitance
        if {[dict exists $names $key]} {
          set net [dict get $names $key]
        } else {
          set net [string map {\\ {}} $key]
        }
        set resistance 0.0
        set section net
      }
      {\*RES*} {
        set section resistors
      }
      {\*END*} {
        dict set totals $net [list [expr {$capacitance * $cap_unit}] [expr {$resistance * $res_unit}]]
        set section net
      }
      default {
        if {$section eq "resistors"} {
          if {[regexp {^\d+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set resistance [expr {$resistance + $value}]
          }
        } elseif {$section eq "names" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
          dict set names $key [string map {\\ {}} $name]
        }
      }
    }
  }
  close $stream
  if {$cap_unit eq "" || $res_unit eq "" || [dict size $totals] == 0} {
    fail "$file has no units or no nets"
  }
  return $totals
}

# Either side may be several files, read in order, each net taking its last
# reading, as the timer does.
set totals {}
dict for {source files} $spefs {
  set merged {}
  foreach file $files {
    set merged [dict merge $merged [spef_totals $file]]
  }
  dict set totals $source $merged
}

# NET MATCHING
read_cells $platform_dir $corner
foreach lef $extra_lefs {
  read_lef $lef
}
foreach library $extra_libs {
  read_liberty $library
}
read_verilog $netlist
link_design $level

set flow_nets [dict keys [dict get $totals flow]]
set signoff_nets [dict keys [dict get $totals signoff]]
set unmatched {}
foreach net $flow_nets {
  if {![dict exists $totals signoff $net]} {
    lappend unmatched "$net (flow only)"
  }
}
foreach net $signoff_nets {
  if {![dict exists $totals flow $net]} {
    lappend unmatched "$net (sign-off only)"
  } elseif {[sta::find_net $net] eq "NULL"} {
    lappend unmatched "$net (not in the netlist)"
  }
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] nets unmatched, first [lrange $unmatched 0 4]"
}

# RATIOS OVER ALL NETS
# A ratio is flow over sign-off. Nets that the sign-off reads as empty have
# none, so they are counted apart.
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return nan
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc ratios {nets} {
  global totals
  set capacitance {}
  set resistance {}
  set empty 0
  foreach net $nets {
    lassign [dict get $totals flow $net] flow_cap flow_res
    lassign [dict get $totals signoff $net] signoff_cap signoff_res
    if {$signoff_cap > 0} {
      lappend capacitance [expr {$flow_cap / $signoff_cap}]
    } else {
      incr empty
    }
    if {$signoff_res > 0} {
      lappend resistance [expr {$flow_res / $signoff_res}]
    }
  }
  list $capacitance $resistance $empty
}

proc ratio_line {label nets} {
  lassign [ratios $nets] capacitance resistance empty
  if {![llength $capacitance] || ![llength $resistance]} {
    fail "no ratios over $label"
  }
  format "%-10s %6d nets  C median %.3f range %.3f to %.3f  R median %.3f range %.3f to %.3f  (%d empty)" \
    $label [llength $nets] [median $capacitance] [tcl::mathfunc::min {*}$capacitance] \
    [tcl::mathfunc::max {*}$capacitance] [median $resistance] [tcl::mathfunc::min {*}$resistance] \
    [tcl::mathfunc::max {*}$resistance] $empty
}

# TIMING
# Each extraction is read before the constraints, so that the port budgets
# count from its own clock arrivals, and again after them, so that the port
# loads are timed.
set_cmd_units -time ps -capacitance fF -resistance kohm
set ::clock_tree_built 1

proc read_parasitics {source} {
  global spefs sdc
  foreach pass {constraints loads} {
    foreach file [dict get $spefs $source] {
      read_spef $file
    }
    if {$pass eq "constraints"} {
      read_sdc $sdc
    }
  }
}

# A path is kept as its pins and their arrivals. Every path end is read out at
# once, because the next search frees it.
proc path_record {end} {
  set pins {}
  set arrivals {}
  foreach point [get_property $end points] {
    lappend pins [get_full_name [get_property $point pin]]
    lappend arrivals [get_property $point arrival]
  }
  dict create pins $pins arrivals $arrivals slack [get_property $end slack] \
    arrival [sta::time_sta_ui [$end data_arrival_time]] required [sta::time_sta_ui [$end data_required_time]]
}

proc worst_paths {} {
  global side path_count
  set records {}
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 $path_count-1] {
    lappend records [path_record $end]
  }
  return $records
}

proc same_path {pins} {
  global side
  set through {}
  foreach name [lrange $pins 0 end-1] {
    lappend through -through [sta::find_pin $name]
  }
  set ends [find_timing_paths -path_delay $side {*}$through -to [sta::find_pin [lindex $pins end]]]
  if {![llength $ends]} {
    fail "path to [lindex $pins end] not found again"
  }
  path_record [lindex $ends 0]
}

set worst {}
set paths {}

read_parasitics flow
dict set worst flow [worst_slack -$side]
foreach record [worst_paths] {
  dict set paths [lindex [dict get $record pins] end] flow $record
}

read_parasitics signoff
dict set worst signoff [worst_slack -$side]
foreach record [worst_paths] {
  dict set paths [lindex [dict get $record pins] end] signoff $record
}
dict for {endpoint sources} $paths {
  if {![dict exists $sources signoff]} {
    dict set paths $endpoint signoff [same_path [dict get $sources flow pins]]
  }
}

read_parasitics flow
dict for {endpoint sources} $paths {
  if {![dict exists $sources flow]} {
    dict set paths $endpoint flow [same_path [dict get $sources signoff pins]]
  }
}
if {![dict size $paths]} {
  fail "no $check paths"
}

# PATHS
# Rows are the worst paths of either extraction, the sign-off's worst first.
# A positive difference means that the flow reads the path better than the
# sign-off does.
proc is_load {name} {
  set pin [sta::find_pin $name]
  if {[$pin is_top_level_port]} {
    return [expr {[sta::pin_direction $pin] eq "output"}]
  }
  expr {[sta::pin_direction $pin] eq "input"}
}

set rows {}
dict for {endpoint sources} $paths {
  lappend rows [list $endpoint [dict get $sources signoff slack] [dict get $sources flow] [dict get $sources signoff]]
}

puts [format "\n%s %s %s, %d paths, times in ps" $level $corner $check [llength $rows]]
puts [format "%9s %9s %7s %9s %9s %9s %7s  %s" flow signoff diff arrival required data share endpoint]
set differences {}
set shares {}
set stages {}
foreach row [lsort -real -index 1 $rows] {
  lassign $row endpoint - flow signoff
  set difference [expr {[dict get $flow slack] - [dict get $signoff slack]}]
  lappend differences $difference

  # The share is taken of the sign-off's data arrival, clock latency included.
  set share [expr {100.0 * $difference / [dict get $signoff arrival]}]
  lappend shares $share
  puts [format "%9.1f %9.1f %7.1f %9.1f %9.1f %9.1f %6.2f%%  %s" [dict get $flow slack] [dict get $signoff slack] \
    $difference [expr {[dict get $flow arrival] - [dict get $signoff arrival]}] \
    [expr {[dict get $flow required] - [dict get $signoff required]}] [dict get $signoff arrival] $share $endpoint]

  # A stage runs from the driver's input to the load, so it holds the cell
  # and the net. The first one starts at the path's first pin.
  if {[dict get $flow pins] ne [dict get $signoff pins]} {
    continue
  }
  set pins [dict get $flow pins]
  set from 0
  for {set i 1} {$i < [llength $pins]} {incr i} {
    if {![is_load [lindex $pins $i]]} {
      continue
    }
    set net [string map {\\ {}} [get_full_name [get_nets -of_objects [sta::find_pin [lindex $pins $i]]]]]
    set flow_delay [expr {[lindex [dict get $flow arrivals] $i] - [lindex [dict get $flow arrivals] $from]}]
    set signoff_delay [expr {[lindex [dict get $signoff arrivals] $i] - [lindex [dict get $signoff arrivals] $from]}]
    set from $i
    if {![dict exists $stages $net] || [lindex [dict get $stages $net] 0] < $signoff_delay - $flow_delay} {
      dict set stages $net [list [expr {$signoff_delay - $flow_delay}] $flow_delay $signoff_delay]
    }
  }
}

# NETS ON THE PATHS
# Listed by how much faster the flow reads their stage, a cell and its wire.
puts [format "\n%8s %8s %6s %8s %8s %6s %7s %7s %6s  %s" "C flow" signoff ratio "R flow" signoff ratio \
  "delay" signoff diff net]
foreach entry [lsort -real -decreasing -index 1 [lmap {net values} $stages { list $net [lindex $values 0] }]] {
  set net [lindex $entry 0]
  if {![dict exists $totals flow $net]} {
    fail "net $net of a path is in neither SPEF"
  }
  lassign [dict get $totals flow $net] flow_cap flow_res
  lassign [dict get $totals signoff $net] signoff_cap signoff_res
  lassign [dict get $stages $net] difference flow_delay signoff_delay
  puts [format "%8.2f %8.2f %6.3f %8.1f %8.1f %6.3f %7.1f %7.1f %6.1f  %s" $flow_cap $signoff_cap \
    [expr {$signoff_cap > 0 ? $flow_cap / $signoff_cap : 0}] $flow_res $signoff_res \
    [expr {$signoff_res > 0 ? $flow_res / $signoff_res : 0}] $flow_delay $signoff_delay $difference $net]
}

# SUMMARY
puts ""
puts "compare: [ratio_line {all nets} $flow_nets]"
puts "compare: [ratio_line {path nets} [dict keys $stages]]"
puts [format "compare: %s %s %s worst slack flow %.2f ps, sign-off %.2f ps; on %d paths flow minus sign-off median %.1f ps, largest %.1f ps" \
  $level $corner $check [dict get $worst flow] [dict get $worst signoff] [llength $differences] \
  [median $differences] [tcl::mathfunc::max {*}$differences]]
puts [format "compare: %s %s %s difference over the sign-off's data arrival median %.2f%%, range %.2f%% to %.2f%%" \
  $level $corner $check [median $shares] [tcl::mathfunc::min {*}$shares] [tcl::mathfunc::max {*}$shares]]

# An allowance turns the comparison into a check of the flow's margin.
if {$allowance ne "" && [tcl::mathfunc::max {*}$differences] > $allowance} {
  fail "the flow reads a path [format %.1f [tcl::mathfunc::max {*}$differences]] ps better than sign-off, over $allowance ps"
}
