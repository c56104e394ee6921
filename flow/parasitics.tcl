# Wire parasitics for every stage that reads a placed database

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# middle layers, so it is estimated on M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
