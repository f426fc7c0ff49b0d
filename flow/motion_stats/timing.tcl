# SESSION
# Slow corner only, with parasitics estimated from the placement.
source $::env(FLOW_LIB)/checks.tcl
read_corner_libraries slow $::env(TOP_VIEWS)
read_db $::env(TOP_ODB)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/motion_stats/setup.tcl
read_sdc constraints/motion_stats_func.sdc
estimate_parasitics -placement

# SUMMARY
foreach clock {clk hclk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "clock %s: wns %.1f ps, tns %.1f ps, %d failing endpoints" $clock $worst $total $failing]
}
report_worst_slack -max
report_worst_slack -min

# WORST PATHS
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from [get_ports {pix_data[*] pix_valid pix_sof pix_sol}] -group_path_count 5 -format end
report_checks -path_delay max -to [get_ports pix_ready] -format full -digits 1
report_checks -path_delay max -from [get_ports {pix_data[*] pix_valid pix_sof pix_sol}] -format full -digits 1
