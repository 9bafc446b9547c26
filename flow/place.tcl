set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
source $flow_dir/report.tcl
source $flow_dir/scan.tcl
read_db $layout_dir/grid.odb
set block [ord::get_db_block]

# A constraint that matches nothing stops the stage.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|matches nothing).*$} $sdc_messages line]} {
  error "constraints: $line"
}
source $flow_dir/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# FIRST PLACEMENT
global_placement -density $place_density -skip_io

# SCAN CHAINS
scan_stitch $block $scan_chains $synchronizer_first_stages

# TIMING-DRIVEN PLACEMENT
# The pins are fixed by now. With -skip_io the placer would drop its timing and
# routability aims.
global_placement -incremental -timing_driven -routability_driven -density $place_density

# SPARES
source $flow_dir/spares.tcl
place_spares $block

# CHANNELS
# Placement blockages of the floorplan keep logic out of the channels between
# partitions. Repeaters follow their wires, so the blockages go before repair.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# REPAIR
# Setup is repaired at SS with ideal clocks, so that the placed slack means
# something. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# CONSTRAINT CHECKS
# An untimed endpoint, an unclocked register or a loop stops the stage. The
# setup check also lists endpoints that only a path delay bounds (the reset
# synchronizers' first stages), so each listed endpoint is timed once more.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
set gaps 0
foreach line [split $setup_messages \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name] && [llength [get_pins -quiet $pin_name]] == 1} {
    utl::redirectStringBegin
    report_checks -to [get_pins $pin_name] -format end
    if {![regexp {\(MET\)|\(VIOLATED\)} [utl::redirectStringEnd]]} {
      puts "place: $pin_name is not timed"
      incr gaps
    }
  } elseif {[regexp {^Warning} $line] && ![regexp {unconstrained endpoints} $line]} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "constraints leave $gaps gaps, see above"
}

write_db $layout_dir/place.odb
write_def $layout_dir/place.def

# REPORTS
estimate_parasitics -placement
report_stage place

# CONGESTION
# The report takes the routing stage's reserve per layer, while placement
# spread the cells by the plain one.
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -verbose -allow_congestion -congestion_report_file $layout_dir/place_congestion.rpt
