proc read_cells {platform_dir corner {with_lef 1}} {
  # A database brings its own LEF. The partitions are read as netlists, never
  # as abstracts, so their views are left out.
  if {$with_lef} {
    read_cells_lef $platform_dir
  }
  read_liberty_corner $platform_dir $corner
}

proc read_cells_lef {platform_dir} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_lef views/droop_temp_sensor.lef
}

proc read_liberty_corner {platform_dir corner} {
  set library_dir $platform_dir/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty $library_dir/asap7sc7p5t_[string map [list % ${flavour}_${corner}_nldm] $group]
    }
  }
  # The memories have a typical view only, which the constraints derate.
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_liberty $library_dir/$macro.lib
  }
  read_liberty views/timing/droop_temp_sensor_[string tolower $corner].lib
}
