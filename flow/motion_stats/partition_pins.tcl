# PARTITION PIN REPORT
source $::env(FLOW_LIB)/partition_pins.tcl
report_partition_pins $::env(PARTITION_VIEW_LIBS)
