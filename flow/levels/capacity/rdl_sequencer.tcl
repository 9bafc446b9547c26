# OUTLINE AND PINS
# Release 1.4's sequencer goes into release 1.1's top unopened, so it keeps
# release 1.1's die, and every pin shape of its abstract. The macros follow
# from the die as in release 1.1.
set kept_die_width 172.8
set pin_abstract runs/rdl_sequencer.lef

# ROUTING
# Detailed routing starts only from a global route without overflow. The
# overflow lies in the bottom gcell rows under the broadcast pins, where the
# port buffers and the broadcast registers crowd the horizontal layers, as in
# release 1.1, which routed with 17 tracks there. Once repair is done no cell
# is added, so the last global route keeps back less of M2 to M6 (M5 carries
# little there).
set overflow_limit 40
set routed_overflow_limit 0
set routed_layer_adjustments {M2 0.15 M3 0.20 M4 0.15 M6 0.10}

# The routes of that last global route left hold 18.8 ps short at FF, after
# repair had met it on the first.
set hold_repair_after_reroute 1
