# VT ECO STAGE
# Reads the routed database that the flow keeps (5_3_fillcell.odb), swaps cells on the paths under the setup margin
# at the slow corner to a faster Vt flavour, then cells behind a partition copy's output where the top takes more
# than its share of the partition's budget, and writes 5_route.odb, from which the finishing stage runs again.
# No wire changes, so the router does not run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FLOW_LIB)/eco.tcl
source $::env(FLOW_LIB)/eco_vt.tcl

# EXTRACTION
# A session of its own, which writes the SPEF and not the database.
if {$::env(ECO_STEP) eq "extract"} {
    eco_extract 5_4_eco_vt_before
    exit
}

eco_constrain 5_4_eco_vt_before $::env(MOTION_STATS_SDC)
eco_report

eco_vt_swap $::env(ECO_SETUP_MARGIN) 3
eco_report

# The partition's output budgets at its SDC, in ps for the top's side, and its port registers' insertion as
# check-targets measures it on the partition's database
set figures [open $::env(ECO_PARTITION_FIGURES)]
set partition_insertion [string trim [read $figures]]
close $figures
eco_vt_budget $partition_insertion {bcast_ready 660 rslt_valid 444 rslt_data 444} $::env(ECO_BUDGET_MARGIN) 4
eco_report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
