set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

read_verilog $::env(NETLIST)
link_design $level
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site asap7sc7p5t
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R

# Outline grid: rows and the M4 pitch meet every 2.16 um, sites and the M3 and M5 pitches every 0.432 um.
set grid_x 0.432
set grid_y 2.16

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core of a partition from the synthesized area, the scan flops it will get and
# its taps. A fixed height, where given, takes the place of the aspect ratio.
proc partition_core {target aspect {fixed_height 0}} {
  global grid_x grid_y row_height tap_distance tap_master
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set cell_area [expr {$cell_area + [master_area [$db findMaster $twin]] - [master_area $master]}]
    }
  }
  set tap_area [master_area [$db findMaster $tap_master]]

  # Taps depend on the outline, so the estimate is repeated until it settles.
  set taps 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target}]
    if {$fixed_height > 0} {
      set height $fixed_height
      set width [snap [expr {$core_area / $height}] $grid_x]
    } else {
      set width [snap [expr {sqrt($core_area / $aspect)}] $grid_x]
      set height [snap [expr {$width * $aspect}] $grid_y]
    }
    set rows [expr {int($height / $row_height)}]
    set taps [expr {$rows * (int($width / (2.0 * $tap_distance)) + 3)}]
  }
  set estimate [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]
  puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, about %d taps" $cell_area $macro_area $taps]
  puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%% for a target of %.1f%%" $width $height $estimate [expr {100.0 * $target}]]
  return [list $width $height]
}

# Rows are cut back from a box in microns, so that no cell, tap or end cap can
# stand in it. A plain placement blockage would stop the placer's check on the
# taps that the tap step puts under it.
proc clear_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]] left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set west_sites [expr {($left - $origin_x) / $site_width}]
    set east_start [expr {$origin_x + (($right - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {first second} {
  return [string compare -nocase [$first getName] [$second getName]]
}

proc macro_size {master_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# OUTLINE AND MACROS
source $flow_dir/levels/${level}_floorplan.tcl

# PINS
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
# A level can take every signal pin from an earlier abstract of itself, shape
# for shape, so that its own abstract stays the same.
proc place_pins_from_abstract {lef} {
  set stream [open $lef]
  set lines [split [read $stream] \n]
  close $stream
  set placed 0
  set name ""
  foreach line $lines {
    if {$name eq ""} {
      regexp {^  PIN (\S+)$} $line -> name
      set body ""
      continue
    }
    if {$line ne "  END $name"} {
      append body $line \n
      continue
    }
    if {[regexp {USE SIGNAL} $body]} {
      if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $body -> layer x1 y1 x2 y2]} {
        error "floorplan: pin $name of $lef has no layer and shape"
      }
      place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      incr placed
    }
    set name ""
  }
  set ports [llength [get_ports *]]
  if {$placed != $ports} {
    error "floorplan: $lef places $placed pins of $ports"
  }
  puts "floorplan: $placed pins placed from $lef"
}

if {[info exists pin_abstract]} {
  place_pins_from_abstract $pin_abstract
} else {
  foreach group $pin_groups {
    lassign $group side from to patterns
    set length [expr {$side in {top bottom} ? $die_width : $die_height}]
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        lappend names [get_full_name $port]
      }
    }
    if {[llength $names] == 0} {
      error "floorplan: pin group $patterns matches no port"
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side [expr {$from * $length}] [expr {$to * $length}]]
  }
  if {![info exists pin_min_distance]} {
    set pin_min_distance 2          ;# tracks
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance \
    -min_distance_in_tracks -corner_avoidance 2
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
scan_swap $block $scan_enable

# FENCES
# They go last, because the scan swap makes each register anew.
if {[file exists $flow_dir/levels/${level}_fences.tcl]} {
  source $flow_dir/levels/${level}_fences.tcl
}

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
