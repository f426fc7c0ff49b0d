# SCAN CELLS
# Swapped before the floorplan is sized, so that the starting utilization counts the scan flops.
source $::env(FLOW_LIB)/scan.tcl
swap_scan_flops scan_en
connect_test_enables scan_en
