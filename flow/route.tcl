set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
source $flow_dir/report.tcl
read_db $layout_dir/cts.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/layer_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Each global routing may leave the level's allowance of overflow, which the
# detailed router takes up. A level can allow less in the second, after repair,
# which is where detailed routing starts. Beyond the allowance the stage stops,
# with the congestion report and the routed database written for a look.
if {![info exists overflow_limit]} {
  set overflow_limit 20
}
if {![info exists routed_overflow_limit]} {
  set routed_overflow_limit $overflow_limit
}
proc overflow_tracks {messages} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
    error "route: no congestion total in the global router's report"
  }
  return $overflow
}
proc check_overflow {messages overflow_limit} {
  global layout_dir
  set overflow [overflow_tracks $messages]
  puts "route: global routing overflow $overflow tracks, allowance $overflow_limit"
  if {$overflow > $overflow_limit} {
    write_db $layout_dir/groute_overflow.odb
    error "route: global routing overflow of $overflow tracks, see $layout_dir/groute_congestion.rpt"
  }
}

# GLOBAL ROUTE
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_report_file $layout_dir/groute_congestion.rpt
check_overflow [utl::teeStringEnd] $overflow_limit

# REPAIR ON GLOBAL ROUTES
set setup_margin 5
if {![info exists route_hold_margin]} {
  set route_hold_margin 10
}
set hold_margin $route_hold_margin
unset_dont_use {HB*xp67_ASAP7_75t_R}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {[info exists rebuffer_ports] && $rebuffer_ports} {
  source $flow_dir/ports.tcl
  set buffered [buffer_bare_ports [ord::get_db_block] [clock_port_nets [ord::get_db_block]]]
  puts "route: $buffered ports buffered again after repair"
}
detailed_placement
utl::teeStringBegin
global_route -end_incremental -verbose -allow_congestion -congestion_report_file $layout_dir/groute_congestion.rpt
set messages [utl::teeStringEnd]

# The incremental routing after repair routes again only the nets that repair
# changed. Where that leaves overflow, every net is routed globally again. By
# default the router ends its rounds once two gain little, which left 4 to 5
# tracks on the grade's partitions while the overflow was still falling, so
# this route runs a fixed number of rounds. It also routes without slack
# weights, because the critical nets kept their straight routes through the
# last overflowing gcells.
set reroute_rounds 100
if {[overflow_tracks $messages] > $routed_overflow_limit} {
  puts "route: [overflow_tracks $messages] tracks of overflow after repair, every net routed globally again"
  if {[info exists routed_layer_adjustments]} {
    foreach {layer adjustment} $routed_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  utl::teeStringBegin
  global_route -verbose -allow_congestion -congestion_iterations $reroute_rounds -critical_nets_percentage 0 \
    -congestion_report_file $layout_dir/groute_congestion.rpt
  set messages [utl::teeStringEnd]

  # The new routes can move the clock's arrival at short paths. A level that
  # sets hold_repair_after_reroute repairs hold once more on them, and routes
  # the nets that the repair changed.
  if {[info exists hold_repair_after_reroute] && $hold_repair_after_reroute} {
    check_overflow $messages $routed_overflow_limit
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    if {[info exists rebuffer_ports] && $rebuffer_ports} {
      set buffered [buffer_bare_ports [ord::get_db_block] [clock_port_nets [ord::get_db_block]]]
      puts "route: $buffered ports buffered again after hold repair"
    }
    detailed_placement
    utl::teeStringBegin
    global_route -end_incremental -verbose -allow_congestion -congestion_report_file $layout_dir/groute_congestion.rpt
    set messages [utl::teeStringEnd]
  }
}
check_overflow $messages $routed_overflow_limit
check_placement -verbose

write_db $layout_dir/groute.odb

estimate_parasitics -global_routing
report_stage groute

# Detailed routing starts only within 60 ps of setup at SS, so that a routed
# database exists for sign-off to judge. At the top the routed figure has come
# out within 10 ps of the estimate, and a far miss needs a new placement instead.
set setup_worst [sta::worst_slack -max -scene SS]
if {$setup_worst < -60} {
  error [format "route: setup misses by %.1f ps at global route, see %s" [expr {-$setup_worst}] \
    $layout_dir/groute_timing.rpt]
}

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
write_db $layout_dir/route.odb

set stream [open $layout_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "route: $violations violations left by the router"
