# The clk pin one M5 track east of its place, as an abstract written before
# the pins last moved would show it.
$0 == "  PIN clk" { moving = 1 }
$0 == "  END clk" { moving = 0 }
moving && $1 == "RECT" { $2 += 0.048; $4 += 0.048 }
{ print }
