# VT RECOVERY
# Synthesis maps from all three flavours and takes SLVT wherever it is fastest, far beyond what the paths need.
# Cells with 100 ps to spare go back to LVT, which leaves the critical paths as they are for the tree.
source $::env(FLOW_LIB)/vt.tcl
recover_slvt 100 placement
