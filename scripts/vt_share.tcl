source flow/lib/checks.tcl
set database $::env(VT_DATABASE)
set limit 28.0

# CELLS BY VT
# Taps, fill, decap and the banks are left out. The flavour is the master's suffix (_L, _R or _SL).
if {![file exists $database]} {
    check_fail "no database $database"
    check_verdict "vt share"
}
read_db $database
set counts {L 0 R 0 SL 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { set vt other }
    dict incr counts $vt
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} { check_fail "$database holds no cells" }

# SHARE
if {$total} {
    foreach vt {L R SL} name {LVT RVT SLVT} {
        puts [format "%-5s %6d  %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
    }
    puts [format "total %6d  (and %d macros)" $total [dict get $counts other]]
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    if {$share > $limit} { check_fail [format "SLVT share %.1f%% is above %.0f%%" $share $limit] }
}
check_verdict "vt share of [file tail $database]"
