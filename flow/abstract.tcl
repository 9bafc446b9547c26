set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $layout_dir/place.odb
set abstract_dir $layout_dir/abstract
file mkdir $abstract_dir

# The views are timed without driving cells, because the clock port's driver
# would otherwise be counted into every arc. The constraints leave them out
# when timing_views is set.
set ::timing_views 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/layer_rc.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib
write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
