# WIRE PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate of 51 ohm/um is M2-like; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
