# PORT BUDGETS
# The SDC is read again once the tree exists, so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(MOTION_STATS_SDC)

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
