source flow/lib/checks.tcl
source flow/lib/view_limits.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# One corner a session, because with several loaded every view takes the slow clock-to-output.
set database [expr {[info exists ::env(VIEW_DATABASE)] ? $::env(VIEW_DATABASE) : "$::env(SAD_RESULTS)/6_final.odb"}]
read_db $database
read_corner_libraries $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
source flow/sad_partition/setup.tcl

# The parasitics come before the SDC, so that the port delays count from the routed tree's mean arrival.
# CI writes placeholder views from the placed database, which has no parasitics.
if {![info exists ::env(VIEW_DATABASE)]} {
    read_spef $::env(SAD_RESULTS)/6_final.spef
}

set ::abstract_views 1
set ::clock_tree_built 1
read_sdc constraints/sad_partition_func.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name sad_partition_$corner $views/sad_partition_$corner.lib

# PIN LIMITS
# Read once the model is written, with the SDC's port load taken off, so that timing the checks changes no arc.
set_load 0 [all_outputs]
view_write_limits $views/sad_partition_$corner.lib [view_output_room]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/sad_partition.lef
}
