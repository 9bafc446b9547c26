# LAYOUT TOOL SETTINGS
# Read once the design is linked. The database keeps them for the later stages.

# The repairs' cures for nets that neighbours throw (RSZ-9972, RSZ-9976) put
# thousands of buffers on the top's wires into and over the partitions, and no
# limit of the sign-off asks for them. Slew and capacitance repair stays.
set_signoff_parts -noise_cures 0
