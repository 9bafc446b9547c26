set level $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $layout_dir

source [file join [file dirname [info script]] levels $level.tcl]

# A derivative of the unit changes some of the level's settings.
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source [file join [file dirname [info script]] levels $::env(VARIANT) $level.tcl]
}

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}

# TIMING LIBRARIES
set library_dir $platform_dir/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    set name [string map [list % ${flavour}_${corner}_nldm] $group]
    read_liberty $library_dir/asap7sc7p5t_$name
  }
}

# The memories have a typical view only; the constraints derate it at every corner.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $library_dir/$macro.lib
}
foreach library $::env(EXTRA_LIBS) {
  read_liberty $library
}

set_dont_use $dont_use
