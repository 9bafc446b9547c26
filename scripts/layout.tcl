# Shared by the layout checks: reads the level's settings, the views and one DEF.
set level $::env(LEVEL)
set def_file $::env(DEF)
set platform_dir $::env(PLATFORM_DIR)
set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/levels/$level.tcl
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source $root_dir/flow/levels/$::env(VARIANT)/$level.tcl
}

proc read_views {db} {
  global platform_dir
  odb::read_lef $db $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    odb::read_lef $db $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    odb::read_lef $db $platform_dir/lef/$macro.lef
  }
  foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
    odb::read_lef $db $lef
  }
}

proc read_layout {def} {
  set db [odb::dbDatabase_create]
  read_views $db
  if {![file exists $def]} {
    fail "no layout at $def"
  }
  odb::read_def [$db getTech] $def
  return [[$db getChip] getBlock]
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

set block [read_layout $def_file]
