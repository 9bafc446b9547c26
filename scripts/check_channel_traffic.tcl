# The check judges routed wires. ROUTING=guides gives an early look at a
# globally routed database.
if {![info exists ::env(ROUTING)]} {
  set ::env(ROUTING) wires
}
source [file join [file dirname [info script]] channel_cuts.tcl]

# LIMIT
# A fault run can give a settings file of its own, read after the level's.
if {[info exists ::env(EXTRA_SETTINGS)] && $::env(EXTRA_SETTINGS) ne ""} {
  source $::env(EXTRA_SETTINGS)
}
if {![info exists channel_traffic_limit]} {
  fail "the settings of $level give no channel_traffic_limit"
}
if {![string is double -strict $channel_traffic_limit] || $channel_traffic_limit <= 0 || $channel_traffic_limit > 1} {
  fail "channel_traffic_limit '$channel_traffic_limit' is no fraction of the free tracks"
}

# BUSIEST CUTS
# Only channels with a partition on both sides are judged. Where several cuts
# carry the most nets, the one with the fewest free tracks counts.
puts ""
set judged 0
set over {}
foreach name $channel_names {
  set info [dict get $channel_info $name]
  if {[dict get $info direction] eq "horizontal"} {
    lassign [list [$die yMin] [$die yMax] x] die_low die_high axis
  } else {
    lassign [list [$die xMin] [$die xMax] y] die_low die_high axis
  }
  set busiest_nets 0
  for {set cut [dict get $info first]} {$cut <= [dict get $info last]} {incr cut} {
    if {[info exists cut_nets($name,$cut)]} {
      set busiest_nets [expr {max($busiest_nets, [llength $cut_nets($name,$cut)])}]
    }
  }
  set worst_cut ""
  set worst_free ""
  for {set cut [dict get $info first]} {$cut <= [dict get $info last]} {incr cut} {
    set nets [expr {[info exists cut_nets($name,$cut)] ? [llength $cut_nets($name,$cut)] : 0}]
    set free [dict get $cut_free $name $cut total]
    if {$nets == $busiest_nets && ($worst_free eq "" || $free < $worst_free)} {
      set worst_cut $cut
      set worst_free $free
    }
  }
  set figure [format "channel traffic: %-8s %s = %6.1f um %5d nets %5d free" \
    $name $axis [um [expr {$worst_cut * $cut_step}]] $busiest_nets $worst_free]

  if {[dict get $info across1] <= $die_low || [dict get $info across2] >= $die_high} {
    puts "$figure  strip at the die edge, not judged"
    continue
  }
  incr judged
  if {$worst_free == 0} {
    fail "channel $name has no free track at its busiest cut"
  }
  if {$busiest_nets == 0} {
    fail "no net of $layout_file crosses channel $name"
  }
  set share [expr {double($busiest_nets) / $worst_free}]
  if {![string is double -strict $share]} {
    fail "channel $name gives no share of its free tracks ($busiest_nets nets, $worst_free free)"
  }
  set verdict ok
  if {$share > $channel_traffic_limit} {
    set verdict FAIL
    lappend over $name
  }
  puts [format "%s %6.2f%%  %s" $figure [expr {100.0 * $share}] $verdict]
}

# VERDICT
if {$judged == 0} {
  fail "no channel between partitions in $layout_file"
}
puts [format "channel traffic: %d channels between partitions, limit %.1f%% of the free tracks" \
  $judged [expr {100.0 * $channel_traffic_limit}]]
if {[llength $over] > 0} {
  fail "[llength $over] of $judged channels over the limit: [join $over {, }]"
}
puts "PASS"
