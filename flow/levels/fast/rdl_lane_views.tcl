# TIMING MODEL
# The lane drives scan_out[1] from a BUFx6f behind 342 ohm of its own wire,
# and the grade's top runs lanes 0 and 1's chain from that pin over about
# 20 fF of M7 to the south strip. A lumped-load view cannot carry the wire
# resistance in front of that load, so at FF its late clock to output read
# 4.7 ps early against flat timing. Give that arc 2 ps more at FF only. At SS
# the error stays inside the common margin, and lanes 2 and 3 take the same
# 2 ps as pessimism through the unit's model.
set late_port_margin {FF {scan_out[1] 2}}
