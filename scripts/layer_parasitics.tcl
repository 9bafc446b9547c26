set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/setup.tcl
read_db $::env(DATABASE)

# CORRECTIONS
# SETTINGS names the files of corrections to compare, none for the kit's values.
foreach settings $::env(SETTINGS) {
  source $settings
}
source $flow_dir/layer_rc.tcl

# ESTIMATES
# The tree and route stages price clock wires as M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $layout_dir/placement.spef
estimate_parasitics -global_routing -spef_file $layout_dir/global_route.spef

# ROUTED EXTRACTION
extract_routed
write_spef $layout_dir/routed.spef
puts "parasitics: placement.spef, global_route.spef and routed.spef in $layout_dir"
