# VT RECOVERY
# Repair at global route may take SLVT again. Same-footprint swaps keep the routing guides valid.
source $::env(FLOW_LIB)/vt.tcl
recover_slvt 25 global_routing
