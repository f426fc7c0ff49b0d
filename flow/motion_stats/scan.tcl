# SCAN CELLS
# Swapped before the floorplan, so that the design area counts the scan flops.
source $::env(FLOW_LIB)/scan.tcl
swap_scan_flops scan_en
connect_test_enables scan_en
