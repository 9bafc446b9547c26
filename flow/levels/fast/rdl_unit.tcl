# The grade keeps the compact unit's outline and pins.
source [file join [file dirname [info script]] .. compact rdl_unit.tcl]

# ROUTING
# Global routing keeps back what release 1.1 did, so that repair and later
# metal changes find room in the channels.
set layer_adjustments {M2 0.30 M3 0.20 M4 0.25 M5 0.10 M6 0.20 M7 0.10}

# CHECKS
set channel_traffic_limit 0.65    ;# of the free tracks at each channel's busiest cut

# LANE 0 RESULTS
# Width of the middle channel's east end that holds lane 0's 145 result
# registers instead of staying free of cells.
set lane0_results_width 40.0

# ECO
# The flow's extraction reads hold at FF up to 11 ps better than the
# sign-off's at the update registers, on the clock trunk to them (run record
# "Extraction correlation", section 1.1 GHz grade), so delay cells are
# shortened only where 12 ps of hold stay.
set eco_hold_margin 12.0

# REPAIR
# Hold at FF on the top's port registers loses 7 to 8 ps from global to
# detailed routing, and the sign-off reads it up to 11 ps worse than the flow,
# so hold repair on global routes keeps 20 ps, and the ECO gives back what
# setup needs.
set route_hold_margin 20

# PINS
# Every signal pin stands where release 1.2's compact abstract has it, so that
# the grade's abstract equals the compact unit's.
set pin_abstract runs/rdl_unit_compact.lef

# ROUTING
# Detailed routing starts only from a global route without overflow. Lane 2's
# 145 results run east along the south strip under lane 3 and turn north into
# the east strip at lane 3's corner, to their registers beside their pins. The
# placer had filled that corner with the registers' inverters and repair
# buffers, and global routing after repair left a track of M2 over there.
# Kept free of logic while placed, the corner routes without overflow.
set routed_overflow_limit 0
set south_corner_room {6.0 4.0}    ;# width and height under lane 3's corner, um
