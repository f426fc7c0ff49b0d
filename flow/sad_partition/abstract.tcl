source flow/lib/checks.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# One corner a session, because with several loaded every view takes the slow clock-to-output.
read_db $::env(SAD_RESULTS)/3_5_place_dp.odb
read_corner_libraries $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
source flow/sad_partition/setup.tcl

set ::abstract_views 1
read_sdc constraints/sad_partition_func.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name sad_partition_$corner $views/sad_partition_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/sad_partition.lef
}
