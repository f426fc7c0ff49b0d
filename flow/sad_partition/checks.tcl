source flow/lib/checks.tcl
set results $::env(SAD_RESULTS)
set mode $::env(CHECK_MODE)

# DATABASE
read_db $results/3_3_place_gp.odb
read_corner_libraries slow $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
source flow/sad_partition/setup.tcl

# CONSTRAINTS
read_sdc_strict constraints/sad_partition_$mode.sdc
check_constrained

# MACROS AND SUPPLIES
check_macros
check_supplies {VDD VSS} 1

check_verdict "sad_partition $mode"
