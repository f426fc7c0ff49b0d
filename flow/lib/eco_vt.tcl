# VT ECO
# Setup repair on a routed database by Vt swaps alone. ASAP7's R, L and SL flavours of a cell have the same outline
# and pins, so a swap keeps every wire and via where it is and needs no routing; the merge then takes the new
# flavour's layout. Registers, clock gates and the clock tree keep their flavour.

proc eco_vt_faster {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base vt]} { return "NULL" }
    set next [dict get {R L L SL} $vt]
    return [[ord::get_db] findMaster ${base}${next}]
}

proc eco_vt_swappable {inst} {
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Instances that drive a data pin of a path, in path order.
proc eco_vt_path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL"} { lappend cells $inst }
    }
    return $cells
}

# Instances on the hold paths at the fast corner under the floor
proc eco_vt_hold_cells {floor} {
    set cells {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $floor -group_path_count 1000 \
            -endpoint_path_count 1] {
        lappend cells {*}[eco_vt_path_cells $path]
    }
    return $cells
}

proc eco_vt_worst {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
    return [get_property $path slack]
}

# Each round takes the paths under the margin at the slow corner and makes every swappable cell on them one flavour
# faster (R to L first, L to SL in a later round), then times again. A swap that would take the worst hold at the
# fast corner below its level before the ECO, or below 0, is undone.
proc eco_vt_swap {margin rounds} {
    set hold_floor [expr {min(0.0, [eco_vt_worst min fast])}]
    set swapped {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin -sort_by_slack \
            -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} break
        set round_cells {}
        foreach path $paths {
            foreach inst [eco_vt_path_cells $path] {
                if {[dict exists $round_cells [$inst getName]] || ![eco_vt_swappable $inst]} continue
                set faster [eco_vt_faster [$inst getMaster]]
                if {$faster eq "NULL"} continue
                dict set round_cells [$inst getName] [list $inst [$inst getMaster] $faster]
            }
        }
        if {![dict size $round_cells]} {
            puts "eco_vt: round $round, [llength $paths] paths under $margin ps and no cell left to swap"
            break
        }
        dict for {name entry} $round_cells {
            lassign $entry inst before after
            $inst swapMaster $after
        }
        set hold [eco_vt_worst min fast]
        set undone 0
        if {$hold < $hold_floor} {
            # Undo the round's swaps on the cells of the failing hold paths. The cells are listed before any swap,
            # since a swap ends the paths' objects.
            foreach inst [eco_vt_hold_cells $hold_floor] {
                if {![dict exists $round_cells [$inst getName]]} continue
                lassign [dict get $round_cells [$inst getName]] cell before after
                if {[$inst getMaster] ne $before} { $inst swapMaster $before; incr undone }
            }
            set hold [eco_vt_worst min fast]
        }
        set count [expr {[dict size $round_cells] - $undone}]
        dict for {name entry} $round_cells {
            lassign $entry inst before after
            if {[$inst getMaster] ne $after} continue
            set first [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] : [$before getName]}]
            dict set swapped $name [list $first [$after getName]]
        }
        puts [format "eco_vt: round %d, %d paths under %g ps, %d cells swapped (%d undone), setup %.2f ps at the slow corner, hold %.2f ps at the fast corner" \
            $round [llength $paths] $margin $count $undone [eco_vt_worst max slow] $hold]
    }
    set list [open $::env(REPORTS_DIR)/5_4_eco_vt_swaps.txt w]
    dict for {name entry} $swapped { puts $list "$name [lindex $entry 0] [lindex $entry 1]" }
    close $list
    puts "eco_vt: [dict size $swapped] cells swapped in all, listed in $::env(REPORTS_DIR)/5_4_eco_vt_swaps.txt"
    if {[eco_vt_worst max slow] < 0} { error "eco_vt: setup is still missed at the slow corner" }
    if {[eco_vt_worst min fast] < $hold_floor} { error "eco_vt: hold at the fast corner got worse" }
}

# PARTITION OUTPUT BUDGETS
# A copy's output must reach the top's registers within the top's share of the partition's budget, which flat timing
# does not hold: a path can meet the period while the top takes more than its share. The share is counted as
# check-targets counts it, from the copy's registers (its clk pin plus the partition's own insertion) to the
# required time at the pin, one period later.
proc eco_vt_budget_misses {insertion budgets margin} {
    set period [get_property [get_clocks clk] period]
    set misses {}
    foreach inst [get_cells -filter "ref_name == sad_partition"] {
        set name [get_full_name $inst]
        set inside [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $insertion}]
        foreach pin [get_pins $name/* -filter "direction == output"] {
            set group [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
            if {![dict exists $budgets $group]} continue
            set path [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1 \
                -endpoint_path_count 1]
            if {![llength $path]} continue
            set arrival ""
            foreach point [get_property $path points] {
                if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                    set arrival [get_property $point arrival]
                    break
                }
            }
            if {$arrival eq ""} continue
            set share [expr {$inside + $period - ($arrival + [get_property $path slack])}]
            # A path object dies at the next find_timing_paths, so its cells are taken now.
            if {$share > [dict get $budgets $group] - $margin} {
                lappend misses [list [get_full_name $pin] $share [dict get $budgets $group] [eco_vt_path_cells $path]]
            }
        }
    }
    return $misses
}

# Each round makes every swappable cell behind an output over its share, less the margin, one flavour faster, and
# undoes a swap that takes the worst hold at the fast corner below its level before the ECO, or below 0.
proc eco_vt_budget {insertion budgets margin rounds} {
    set hold_floor [expr {min(0.0, [eco_vt_worst min fast])}]
    set swapped {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set misses [eco_vt_budget_misses $insertion $budgets $margin]
        if {![llength $misses]} break
        set round_cells {}
        foreach miss $misses {
            lassign $miss pin share budget cells
            puts [format "eco_vt budget: round %d, %s takes %.1f ps of %g" $round $pin $share $budget]
            foreach inst $cells {
                if {[dict exists $round_cells [$inst getName]] || ![eco_vt_swappable $inst]} continue
                set faster [eco_vt_faster [$inst getMaster]]
                if {$faster eq "NULL"} continue
                dict set round_cells [$inst getName] [list $inst [$inst getMaster] $faster]
            }
        }
        if {![dict size $round_cells]} {
            puts "eco_vt budget: round $round, no cell left to swap"
            break
        }
        dict for {name entry} $round_cells {
            lassign $entry inst before after
            $inst swapMaster $after
        }
        if {[eco_vt_worst min fast] < $hold_floor} {
            foreach inst [eco_vt_hold_cells $hold_floor] {
                if {![dict exists $round_cells [$inst getName]]} continue
                lassign [dict get $round_cells [$inst getName]] cell before after
                if {[$inst getMaster] ne $before} { $inst swapMaster $before }
            }
        }
        dict for {name entry} $round_cells {
            lassign $entry inst before after
            if {[$inst getMaster] ne $after} continue
            set first [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] : [$before getName]}]
            dict set swapped $name [list $first [$after getName]]
        }
    }
    set list [open $::env(REPORTS_DIR)/5_4_eco_vt_swaps.txt a]
    dict for {name entry} $swapped { puts $list "$name [lindex $entry 0] [lindex $entry 1] budget" }
    close $list
    puts "eco_vt budget: [dict size $swapped] cells swapped for the partition's output budgets"
    foreach miss [eco_vt_budget_misses $insertion $budgets 0] {
        puts [format "eco_vt budget: %s still takes %.1f ps of %g" {*}[lrange $miss 0 2]]
    }
    # A share still over its budget is left for check-targets to judge, which fails on it; the stage goes on so that
    # sign-off and the other checks still run on the result.
    if {[eco_vt_worst max slow] < 0} { error "eco_vt: setup is missed at the slow corner after the budget swaps" }
    if {[eco_vt_worst min fast] < $hold_floor} { error "eco_vt: hold at the fast corner got worse" }
}
