# A droop register is placed 1 um east of the sensor, inside its keep-out.
$1 == "-" && $2 == "u_sensor" && $3 == "droop_temp_sensor" { sensor_x = $7 }
$1 == "-" && $2 == "u_sensor_interface.droop\\[0\\]$_SDFF_PP0_" {
  if (sensor_x == "") {
    print "the sensor is not placed ahead of its registers" > "/dev/stderr"
    exit 1
  }
  $7 = sensor_x + 15000    # 1 um past the 14 um body
}
{ print }
