set database $::env(UNIT_DATABASE)
if {![file exists $database]} {
    puts "unit cells: no database $database"
    exit 1
}
read_db $database

# CELLS BY UNIT
# A unit is the first level of the instance name. The top of the level holds the cells that the flow adds without a
# hierarchical name (clock tree, hold and repair buffers, port buffers) and the level's own logic, with the small
# submodules that synthesis flattens into it (the partition's sequencer and clock gate).
# Buffers and ties are counted apart as well, because sign-off's logic_cells leaves them out.
set units {}
set physical {tap 0 fill 0 decap 0 macro 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr physical macro
        continue
    }
    if {[regexp {^TAPCELL} $name]} {
        dict incr physical tap
        continue
    }
    if {[regexp {^FILLER} $name]} {
        dict incr physical fill
        continue
    }
    if {[regexp {^DECAP} $name]} {
        dict incr physical decap
        continue
    }
    set path [$inst getName]
    set slash [string first / $path]
    if {$slash > 0} {
        set unit [string range $path 0 [expr {$slash - 1}]]
    } else {
        set unit "(top of level)"
    }
    if {![dict exists $units $unit]} { dict set units $unit {0 0} }
    set counts [dict get $units $unit]
    lset counts 0 [expr {[lindex $counts 0] + 1}]
    if {[regexp {^(BUF|HB|TIEHI|TIELO)} $name]} { lset counts 1 [expr {[lindex $counts 1] + 1}] }
    dict set units $unit $counts
}

# REPORT
puts [format "%-20s %8s %8s %8s" unit cells buffers logic]
set total {0 0}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] cells buffers
    puts [format "%-20s %8d %8d %8d" $unit $cells $buffers [expr {$cells - $buffers}]]
    lset total 0 [expr {[lindex $total 0] + $cells}]
    lset total 1 [expr {[lindex $total 1] + $buffers}]
}
lassign $total cells buffers
puts [format "%-20s %8d %8d %8d" total $cells $buffers [expr {$cells - $buffers}]]
dict for {kind count} $physical { puts [format "%-20s %8d" $kind $count] }
