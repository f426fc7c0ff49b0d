# SENSOR CORNER
# Blockage over the sensor's 4 um halo, where floorplan.tcl has cut the rows. It is made after the taps, which
# would otherwise stand in it.
source $::env(FLOW_LIB)/floorplan.tcl
lassign [ord::get_core_area] core_left core_bottom core_right core_top
add_keepout [list [expr {$core_right - 4}] [expr {$core_top - 4}] $core_right $core_top]
