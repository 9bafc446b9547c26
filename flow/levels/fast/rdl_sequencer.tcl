# The grade keeps the compact sequencer's outline, pins and repair.
source [file join [file dirname [info script]] .. compact rdl_sequencer.tcl]

# ROUTING
# Detailed routing starts only from a global route without overflow. The M6
# straps leave 2 tracks in the gcells that they cross at the edges of way 0,
# where the wires between the queue and the ways climb over the SRAM, and the
# last global route, after repair, held 5 to 8 tracks too many there. Once
# repair is done no cell is added, so that route keeps back a tenth of M6.
set routed_overflow_limit 0
set routed_layer_adjustments {M6 0.10}
