source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FLOW_LIB)/eco.tcl

# EXTRACTION
# A session of its own, which writes the SPEF and not the database.
if {$::env(ECO_STEP) eq "extract"} {
    eco_extract 5_4_eco_before
    exit
}

eco_constrain 5_4_eco_before $::env(MOTION_STATS_SDC)
eco_report

# EDITS
set cells [eco_cells]
set pins [eco_net_pins]
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Routed wires in the channels came out over the 320 ps slew limit at u_ring and u_merge. The ECO keeps the flow's
# margins on slew and capacitance.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# No Vt swaps, so that the SLVT share stays where the flow left it.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

eco_legalize $cells

# ROUTER MARKERS
# Nets with a marker left by the flow's router are routed again with the changed nets.
set touched [eco_changed_nets $pins]
set markers [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $markers] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        puts "eco: $name routed again for a router marker"
        lappend touched $name
    }
}
close $markers

# ROUTING
eco_route [lsort -unique $touched] [eco_changed_cells $cells] $::env(REPORTS_DIR)/5_4_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# RESULT
# Extracted after the database is written, for the log only.
eco_extract 5_4_eco_after
eco_read_spef 5_4_eco_after
eco_report
