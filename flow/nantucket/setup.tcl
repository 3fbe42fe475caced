# Parasitics for every stage of the block

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, and the supply mesh lives there, so the
# flow's drop analysis stops (PSM-0021). We take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock is routed on M5 and above, whose resistance is well below the platform's clock estimate.
set_wire_rc -clock -layer M5
