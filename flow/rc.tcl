source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is 51 ohm/um. The tree is routed on M5 and
# above, so its wires are estimated with that layer's values.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
