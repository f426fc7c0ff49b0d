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

# HOLD FROM THE GATED TO THE FREE BRANCH
# Routed and extracted, the gated branch arrives earlier against the free branch than the placement and global-route
# estimates say: in partition route run 5 at FF, u_align's registers went from 201 to 173 ps and u_link's from 205
# to 193 ps. Hold on paths launched behind the gate and captured on the free branch lost up to 21.2 ps (median 12.3)
# between global route and sign-off, and one missed by 0.4 ps; every other kind of path lost at most 8 ps. Repair
# here and at global route (which reads this stage's SDC) therefore holds those paths 20 ps above their hold check,
# as a minimum delay that counts both clocks' latency and the library's hold time. It is tighter than the hold check
# and only the flow reads it; sign-off and the views read the partition's own SDC.
set gated_cells {}
foreach pin [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} { dict set gated_cells [get_full_name $cell] 1 }
}
set free_cells {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && ![dict exists $gated_cells $name]} { lappend free_cells $name }
}
set gated_cells [dict keys $gated_cells]
puts "gated-to-free hold: [llength $gated_cells] gated and [llength $free_cells] free registers"
set_min_delay -from [get_cells $gated_cells] -to [get_cells $free_cells] 20

# REPAIR
estimate_parasitics -placement
repair_timing_helper

# VT RECOVERY
source $::env(FLOW_LIB)/vt.tcl
recover_slvt 50 placement

detailed_placement
check_placement -verbose
