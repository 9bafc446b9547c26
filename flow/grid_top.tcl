add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

proc find_instance {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      return $inst
    }
  }
  error "no instance of $master_name"
}

# Centre of the first shape of a supply pin, in the top's coordinates.
proc pin_centre {inst pin_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mpin [lindex [[[$inst getMaster] findMTerm $pin_name] getMPins] 0]
  set rect [[lindex [$mpin getGeometry] 0] getBox]
  [$inst getTransform] apply $rect
  return [list [expr {[$rect xCenter] / double($dbu)}] [expr {[$rect yCenter] / double($dbu)}]]
}

proc phase {position origin pitch} {
  set offset [expr {fmod($position - $origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# MESH PHASE
# The sign-off's drop analysis joins a partition to each of its supply pins at
# the middle of the pin only, so the whole current of a partition runs along
# its M6 pins to that point. Every VSS and VDD strap pair is therefore centred
# on a partition's midline. The core mesh follows the sequencer, which draws the
# most current, and the lanes get their own M7 straps.
set sequencer [find_instance $sequencer_master]
lassign [pin_centre $sequencer VDD] midline vdd_row
set vss_row [lindex [pin_centre $sequencer VSS] 1]
set lane [find_instance $lane_master]
set lane_midline [expr {[lindex [pin_centre $lane VDD] 0] - [[$lane getBBox] xMin] / double($dbu)}]

# An offset places the centre of the first strap, which is VSS.
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set m7_half [expr {($m7_width + $m7_spacing) / 2}]
set m7_offset [phase [expr {$midline - $m7_half}] $core_x $m7_pitch]
set lane_m7_offset [phase [expr {$lane_midline - $m7_half}] 0 $m7_pitch]

# M8 and M9 take the pitch of the partitions' supply pins (5.4 um). The M8 pair
# straddles a VSS and a VDD pin row of the sequencer, which puts each of its
# rows 1.16 um from a strap of the same net, and the M9 pair its midline.
set top_width 1.6
set top_pitch 5.4
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set top_half [expr {$top_pitch / 4}]
set m8_offset [phase [expr {($vdd_row + $vss_row) / 2 - $top_half}] $core_y $top_pitch]
set m9_offset [phase [expr {$midline - $top_half}] $core_x $top_pitch]

# STANDARD CELLS AND MESH
# Cells in the strips and channels reach M7 through M5 and M6. M7 to M9 cover
# the whole die, and the sources are on M9.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules, so these pitches are set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are M6 straps. The core's M7 crosses the sequencer, and each
# lane has M7 straps of its own, centred on its midline.
define_pdn_grid -name sequencer -macro -cells [list $sequencer_master] -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid sequencer -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name lanes -macro -cells [list $lane_master] -voltage_domains CORE -starts_with GROUND \
  -halo {1 1 1 1}
add_pdn_stripe -grid lanes -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $lane_m7_offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.08

# SENSOR
# Its supply pins are on M5, under the M6 straps of the channel.
define_pdn_grid -name sensor -macro -cells [list $sensor_master] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
