# BRANCH BALANCE
# The tree builder pads the free branch and the banks' write clocks against the clock gate's subtree and overshoots
# by about 50 ps, which costs hold buffers where chains cross from the array to the link, and port timing into the
# array. Each delay chain is shortened until its sinks meet the gated registers' mean arrival.
source $::env(FLOW_LIB)/clock.tcl
set gate [[ord::get_db_block] findInst u_array_gate.u_icg]
set gated_registers {}
foreach pin [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
    if {[string match SDF* [[[$pin instance] cell] name]]} { lappend gated_registers $pin }
}
balance_delay_chains [mean_arrival $gated_registers] placement
detailed_placement

# PORT BUDGETS
# The SDC is read again once the tree exists, so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

# REPAIR
estimate_parasitics -placement
repair_timing_helper

# VT RECOVERY
source $::env(FLOW_LIB)/vt.tcl
recover_slvt 50 placement

detailed_placement
check_placement -verbose
