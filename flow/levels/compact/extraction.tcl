# GLOBAL ROUTE ESTIMATES
# Fitted on the 267 nets of release 1.1.1's top longer than 100 um against
# the sign-off's extraction (run record "Extraction correlation"). Each layer
# takes the kit's value divided by the median ratio, estimate over sign-off,
# of the long nets that run mostly on that layer, in four rounds. These are
# not the metal's own values: the guides run longer than the routes, so M6
# reads 5.3 ohm/um where the routes have 14.4. The nets mostly on M5 still
# read 18% high in resistance, because their guides lie largely on other
# layers, and lowering M5 further moves the M6 nets more than them.
set layer_rc {
  M2 {resistance 3.71e-02 capacitance 1.32e-01}
  M3 {resistance 5.10e-02 capacitance 1.18e-01}
  M4 {resistance 1.45e-02 capacitance 1.66e-01}
  M5 {resistance 1.08e-02 capacitance 1.53e-01}
  M6 {resistance 5.32e-03 capacitance 1.55e-01}
  M7 {resistance 1.05e-02 capacitance 1.57e-01}
}

# PLACEMENT ESTIMATES
# Horizontal wires fitted on the nets mostly on M6 and vertical ones on those
# mostly on M7, in the same rounds. The kit's 32.3 ohm/um suits M2 and M3 and
# read the M6 and M7 nets twice as resistive as sign-off does.
set wire_rc {
  signal {-h_resistance 1.73e-02 -v_resistance 1.54e-02 -h_capacitance 1.68e-01 -v_capacitance 1.38e-01}
}

# ROUTED EXTRACTION
# Factors on each layer's coupling and ground capacitance in the rules, in the
# same rounds on the routed extraction. M6 and M7 lack coupling, and M2
# carries too much ground.
set routed_capacitance {M2 0.849 M3 0.923 M4 0.966 M5 0.961 M6 1.041 M7 1.020}
