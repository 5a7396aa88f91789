source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, so it is estimated with M5's own resistance.
set_wire_rc -clock -layer M5
