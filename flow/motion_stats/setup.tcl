# WIRE PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate of 51 ohm/um is M2-like, and the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
