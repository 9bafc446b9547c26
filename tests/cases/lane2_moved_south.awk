# Lane 2 sits eight rows too far south, which widens the middle channel.
$1 == "-" && $2 == "u_lane2" && $3 == "rdl_lane" { $8 -= 2160 }
{ print }
