set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
source $flow_dir/report.tcl
read_db $layout_dir/route.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/layer_rc.tcl

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this is a record only.
check_antennas -report_file $layout_dir/final_antennas.rpt

# FILL
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires. Each Vt needs its own, since a gap takes the implant
# of its neighbours.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# ROUTING CHECK
drt::check_drc -output_file $layout_dir/final_drc.rpt
set stream [open $layout_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "finish: $violations routing violations"

# DATABASE, DEF AND NETLIST
# Extraction drops the router's patches, so every layout file is written first.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

# EXTRACTED TIMING
extract_routed
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
report_stage final
