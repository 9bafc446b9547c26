source [file join [file dirname [info script]] layout.tcl]

# Standard cells with taps, without fill and decap, and macros, over the core.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$used / $core_area}]
puts [format "utilization: %.1f%% of a %.3f x %.3f um core" [expr {100 * $utilization}] \
  [microns $block [$core dx]] [microns $block [$core dy]]]

if {![info exists target_utilization]} {
  puts "utilization: no target for $level"
  exit 0
}
if {[info exists utilization_range]} {
  lassign $utilization_range lowest highest
} else {
  set lowest [expr {$target_utilization - $utilization_tolerance}]
  set highest [expr {$target_utilization + $utilization_tolerance}]
}
if {$utilization < $lowest - 1e-9 || $utilization > $highest + 1e-9} {
  fail [format "utilization %.1f%% is outside %.1f%% to %.1f%%" [expr {100 * $utilization}] \
    [expr {100 * $lowest}] [expr {100 * $highest}]]
}
puts "PASS"
