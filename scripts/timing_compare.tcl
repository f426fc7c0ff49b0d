set way $::env(COMPARE_WAY)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views $::env(COMPARE_VIEWS)
set spef $::env(COMPARE_SPEF)
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]

proc kit_libs {kit corner vts} {
    set libs {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set date [dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group]
            set file $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
            lappend libs [expr {[file exists $file] ? $file : "$file.gz"}]
        }
    }
    return $libs
}

proc read_parasitics {spef divider corners} {
    sta::set_path_divider $divider
    if {![llength $corners]} { read_spef $spef }
    foreach corner $corners { read_spef -corner $corner $spef }
    sta::set_path_divider /
}

# SIGN-OFF
# One corner a session, the SDC read from the project's root after the SPEF and without FLOW_SCAN_FREE, the SPEF
# read again after it, as sign-off's timing step does.
if {$way eq "signoff"} {
    set corner $::env(COMPARE_CORNER)
    set role [dict get {SS slow FF fast} $corner]
    foreach lib [concat [kit_libs $kit $corner {RVT LVT SLVT}] $views/sad_partition_$role.lib \
            $kit/fakeram7_256x256.lib $kit/fakeregfile_128x64.lib $views/droop_temp_sensor_$role.lib] {
        read_liberty $lib
    }
    read_db $::env(COMPARE_ODB)
    read_parasitics $spef $divider {}
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) $role
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(COMPARE_SDC)
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_parasitics $spef $divider {}
    set ends [expr {$role eq "slow" ? {max {}} : {min {}}}]
}

# FLOW
# Both corners in one session and the stage's SDC first, as the ECO stages load the routed database. flow is the
# release's order (the level's SDC, then the SPEF); flow_derates clears the stage's derates first; flow_fixed also
# reads the SPEF before the level's SDC, as eco_constrain does.
if {$way ne "signoff"} {
    define_corners slow fast
    foreach {role corner} {slow SS fast FF} {
        foreach lib [concat [kit_libs $kit $corner {LVT RVT SLVT}] $kit/fakeram7_256x256.lib \
                $kit/fakeregfile_128x64.lib $views/droop_temp_sensor_$role.lib $views/sad_partition_$role.lib] {
            read_liberty -corner $role $lib
        }
    }
    read_db $::env(COMPARE_ODB)
    read_sdc $::env(COMPARE_STAGE_SDC)
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source $::env(COMPARE_SETUP)
    if {$way in {flow_derates flow_fixed}} { unset_timing_derate }
    if {$way eq "flow_fixed"} { read_parasitics $spef $divider {slow fast} }
    set ::clock_tree_built 1
    set ::env(FLOW_SCAN_FREE) 1
    read_sdc $::env(COMPARE_SDC)
    set_propagated_clock [all_clocks]
    if {$way ne "flow_fixed"} { read_parasitics $spef $divider {slow fast} }
    set ends {max slow min fast}
}

# REPORTS
# The worst paths overall, and those at the partitions' pins and the SRAMs, which the overall lists do not reach.
set partitions [get_cells -filter "ref_name == sad_partition"]
set srams [get_cells -filter "ref_name =~ fake*"]
set groups [list {} {} \
    _to_partition [list -to [get_pins -of_objects $partitions -filter "direction == input"]] \
    _from_partition [list -from $partitions] \
    _to_sram [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
    _from_sram [list -from $srams]]
foreach {delay role} $ends {
    set corner_args [expr {$role eq "" ? {} : [list -corner $role]}]
    set side [dict get {max setup min hold} $delay]
    set worst [lindex [find_timing_paths -path_delay $delay {*}$corner_args -sort_by_slack -group_path_count 1] 0]
    set file [open $::env(COMPARE_OUT)_${side}_worst.rpt w]
    puts $file [format "worst %s slack %.2f ps" $side [get_property $worst slack]]
    close $file
    foreach {group selection} $groups {
        set count [expr {$group eq "" ? $::env(COMPARE_COUNT) : 50}]
        report_checks -path_delay $delay {*}$corner_args {*}$selection -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 \
            > $::env(COMPARE_OUT)${group}_$side.rpt
    }
}
report_parasitic_annotation > $::env(COMPARE_OUT)_annotation.rpt
