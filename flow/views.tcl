set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
set stage $::env(VIEWS_STAGE)
set database $layout_dir/$stage.odb
read_db $database
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# The partitions' views serve both modes. The unit's model is written for
# each mode, from that mode's constraints.
set mode $::env(VIEWS_MODE)
if {$mode eq ""} {
  set name ${level}_$corner
} else {
  set name ${level}_${mode}_$corner
}

# CONSTRAINTS
# Each corner is written from a session of its own, because with several
# corners loaded the fast view takes the slow clock to output. The constraints
# leave out the input drivers, which the model would count into every arc.
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp $views_dir/$name.sdc
set stream [open $views_dir/$name.sdc]
set written [read $stream]
close $stream
if {[string match *set_driving_cell* $written]} {
  error "views: the constraints still set input drivers"
}

# PARASITICS
# The sign-off extracts a level with other via resistances and coupling than
# the flow, which moved partition ports by up to 21 ps. The views take the
# sign-off's extraction where its report lists this very layout, by checksum,
# so that the next level is timed on the parasitics that this one is signed
# off with, whatever the files' dates.
set parasitics $layout_dir/$stage.spef
set signoff_dir $::env(SIGNOFF_PARASITICS)
if {$signoff_dir ne "" && [file exists $signoff_dir/$corner.spef] && [file exists $signoff_dir/../report.json]} {
  set stream [open $signoff_dir/../report.json]
  set report [read $stream]
  close $stream
  set layout_sum [lindex [exec sha256sum $layout_dir/$stage.def] 0]
  if {[string first "\"$layout_dir/$stage.def\": \"$layout_sum\"" $report] >= 0} {
    set parasitics $signoff_dir/$corner.spef
  }
}
read_spef $parasitics
set stream [open $views_dir/$name.parasitics w]
puts $stream $parasitics
close $stream
puts "views: $name from $stage.odb and $parasitics"

# TIMING MODEL
# Every arc takes 3 ps of margin toward pessimism. Against flat timing the
# written tables were up to 2.2 ps optimistic, from interpolation and from the
# lumped load that stands for the wire at each port.
set library $views_dir/$name.lib
write_timing_model -library_name $name -cell_name $level $library
set settings [file join $flow_dir levels $::env(VARIANT) ${level}_views.tcl]
if {$::env(VARIANT) ne "" && [file exists $settings]} {
  source $settings
}
set margin_options {}
if {[info exists late_port_margin] && [dict exists $late_port_margin $corner]} {
  dict for {port margin} [dict get $late_port_margin $corner] {
    lappend margin_options --late-port $port=$margin
  }
}
puts [exec python3 scripts/view_margin.py --margin 3 {*}$margin_options $library]

# ABSTRACT
# The abstract is replaced when the layout is newer or its text changes. A new
# extraction alone leaves it, because the next level's floorplan depends on it.
if {$corner eq "SS" && $mode in {"" func}} {
  set lef $views_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef.new
  if {[file exists $lef] && [file mtime $lef] > [file mtime $database] && ![catch {exec cmp -s $lef $lef.new}]} {
    file delete $lef.new
  } else {
    file rename -force $lef.new $lef
  }
}
