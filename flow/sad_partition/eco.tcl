source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FLOW_LIB)/eco.tcl

# EXTRACTION
# A session of its own, which writes the SPEF and not the database.
if {$::env(ECO_STEP) eq "extract"} {
    eco_extract 5_4_eco_before
    exit
}

eco_constrain 5_4_eco_before $::env(PARTITION_SDC)
eco_report

# EDITS
set cells [eco_cells]
set pins [eco_net_pins]
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# No Vt swaps, so that the SLVT share stays where the flow left it.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

eco_legalize $cells

# ROUTING
# The router holds untouched nets as fixed metal and checks no end-of-line or corner rule against it, so sign-off
# can still find a few such markers beside the new wires. A second round routes the nets that sign-off's routing
# report names again, together with the changed ones.
set touched [eco_changed_nets $pins]
if {[info exists ::env(ECO_REROUTE)]} {
    set report [open $::env(ECO_REROUTE)]
    foreach line [split [read $report] \n] {
        if {![regexp {^\S+: (\S+) and (\S+) at } $line -> first second]} continue
        foreach name [list $first $second] {
            if {[[ord::get_db_block] findNet $name] eq "NULL"} { error "eco: $name in $::env(ECO_REROUTE) is no net" }
            lappend touched $name
            puts "eco: $name routed again for a sign-off marker"
        }
    }
    close $report
}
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
