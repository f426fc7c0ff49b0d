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
            # Undo the round's swaps on the cells of the failing hold paths.
            foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_floor \
                    -group_path_count 1000 -endpoint_path_count 1] {
                foreach inst [eco_vt_path_cells $path] {
                    if {![dict exists $round_cells [$inst getName]]} continue
                    lassign [dict get $round_cells [$inst getName]] cell before after
                    if {[$inst getMaster] ne $before} { $inst swapMaster $before; incr undone }
                }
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
