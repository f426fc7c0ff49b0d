# PARTITION PIN REPORT ON VIEWS WITHOUT LIMITS
# The report must stop on a view that carries no limit for a pin, as the views before release 1.1 did.
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/partition_pins.tcl
read_corner_libraries slow $::env(TOP_VIEWS)
read_db $::env(TOP_ODB)
report_partition_pins $::env(BAD_VIEW)
