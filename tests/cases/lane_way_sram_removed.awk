# Way 3's SRAM is left out, as in a lane of three ways laid out in the outline
# sized for four. Its connections leave the nets with it.
$1 == "COMPONENTS" { $2 -= 1 }
$1 == "-" && $2 == "ways\\[3\\].u_way.u_sram.u_ram" { next }
/^NETS/, /^END NETS/ { gsub(/\( ways\\\[3\\\]\.u_way\.u_sram\.u_ram [^ )]+ \) /, "") }
{ print }
