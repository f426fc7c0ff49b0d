# SESSION
# Liberty of one corner (slow, fast or typical) for the three Vt flavours, and the given macro views. The kit has
# two FF releases of the SIMPLE cells, and only the older one, which the flow reads, is taken.
proc read_corner_libraries {corner macro_libs} {
    set code [dict get {slow SS fast FF typical TT} $corner]
    set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach vt {LVT RVT SLVT} {
            read_liberty [lindex [lsort [glob $dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*]] 0]
        }
    }
    foreach file $macro_libs { read_liberty $file }
}

# FAILURES
set ::check_failures {}

proc check_fail {text} {
    lappend ::check_failures $text
    puts "CHECK FAILED: $text"
}

proc check_verdict {name} {
    if {[llength $::check_failures]} {
        puts "$name: [llength $::check_failures] failures"
        exit 1
    }
    puts "$name: passed"
}

# CONSTRAINTS
# Reads an SDC and fails on every pattern in it that matches nothing. OpenSTA only warns about those.
proc read_sdc_strict {file} {
    set ::unmatched {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} { lappend ::unmatched $message }
        ::sta::sta_warn_plain $id $message
    }
    set code [catch { read_sdc $file } result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$code} { check_fail "$file: $result" }
    foreach message $::unmatched { check_fail "$file matches nothing: $message" }
}

# Fails on unconstrained endpoints, unclocked registers, missing port delays and loops.
proc check_constrained {} {
    if {![check_setup -verbose]} { check_fail "check_setup reports unconstrained or unclocked items" }
    set endpoints [sta::endpoint_count]
    puts "check_constrained: $endpoints endpoints"
}

# MACROS
# Every macro is fixed, inside the core, on the manufacturing grid and clear of the other macros.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            check_fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
            [$box yMax] > [$core yMax]} {
            check_fail "macro $name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { check_fail "macro $name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] &&
                [$them yMin] < [$box yMax]} {
                check_fail "macros $name and [$other getName] overlap"
            }
        }
    }
    puts "check_macros: [llength $macros] macros"
}

# SUPPLIES
# Every supply pin is on a supply net of its kind, and each supply net passes check_power_grid. Before detailed
# placement the cells are off their rows, so only the grid and the macros are checked (-floorplanning).
proc check_supplies {nets {floorplanning 0}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { check_fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open > 10} { check_fail "[expr {$open - 10}] more unconnected supply pins" }
    foreach net $nets {
        set options [expr {$floorplanning ? "-floorplanning" : ""}]
        if {[catch { check_power_grid -net $net {*}$options } result] || $result == 0} {
            check_fail "check_power_grid -net $net: $result"
        }
    }
}
