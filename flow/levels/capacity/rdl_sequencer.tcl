# OUTLINE AND PINS
# Release 1.4's sequencer goes into release 1.1's top unopened, so it keeps
# release 1.1's die, and every pin shape of its abstract. The macros follow
# from the die as in release 1.1.
set kept_die_width 172.8
set pin_abstract runs/rdl_sequencer.lef

# CLOCK TREE
# Release 1.1's top was balanced to its sequencer's clock arrival. With sink
# clusters filled up to the fanout limit, the tree of the new netlist took
# leaf fanouts up to 41 and a sixth level, 242 to 253 ps of latency against
# release 1.1's 199 to 227, and its port registers lay 54.9 ps from the unit's
# mean arrival at SS. Release 1.1's leaves drive mostly 15 to 20 registers.
set clock_sink_cluster_size 20

# ROUTING
# Detailed routing starts only from a global route without overflow. The
# overflow lies in the 6.5 um strip under the memories, east of the broadcast
# pins, where the strip's horizontal tracks carry the broadcast and status
# logic out from under the pins. The first global route, before repair, left
# 120 tracks there (release 1.1 left 19 and routed with 17), so it is allowed
# more. Once repair is done no cell is added, and the last global route keeps
# back a twentieth of M2, M4 and M6, the horizontal layers, and a fifth of M3.
# A tenth left 3 tracks at one gcell column east of the pins.
set overflow_limit 200
set routed_overflow_limit 0
set routed_layer_adjustments {M2 0.05 M3 0.20 M4 0.05 M6 0.05}

# The last global route moves clock and data wires after hold repair, which
# left 16 endpoints inside the 10 ps hold margin at FF (+0.7 ps at worst).
set hold_repair_after_reroute 1

# REPAIR
# Ports that timing repair leaves without their buffer get one again. The
# placer's repair left 12 configuration inputs feeding a gate beside their
# new buffer.
set rebuffer_ports 1
