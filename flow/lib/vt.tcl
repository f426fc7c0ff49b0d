# VT RECOVERY
# Worst setup slack through an instance, over its outputs and all corners loaded.
proc instance_setup_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

proc slvt_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {!$on_clock} { lappend found $inst }
    }
    return $found
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
        incr cells
        if {$vt eq "SL"} { incr slvt }
    }
    return [expr {100.0 * $slvt / max($cells, 1)}]
}

# Swaps SLVT cells to the LVT cell of the same footprint in passes at falling slack thresholds (four, two and one
# times the margin), so that one pass cannot spend more than the room above the next. Cells of a pass whose slack
# has dropped below the margin go back to SLVT. Clock tree cells are left alone, because their delay is balanced.
# A swap drops the parasitics of the nets at the cell, so they are estimated again before slack is read.
proc recover_slvt {margin parasitics} {
    set db [ord::get_db]
    estimate_parasitics -$parasitics
    puts [format "recover_slvt: SLVT %.1f%% before" [slvt_share]]
    report_worst_slack -max
    foreach factor {4 2 1} {
        set threshold [expr {$factor * $margin}]
        set swapped {}
        foreach inst [slvt_cells] {
            if {[instance_setup_slack $inst] < $threshold} continue
            set master [$inst getMaster]
            set lvt [$db findMaster [regsub {_SL$} [$master getName] _L]]
            if {$lvt eq "NULL"} continue
            $inst swapMaster $lvt
            lappend swapped [list $inst $master]
        }
        set reverted 0
        while {1} {
            estimate_parasitics -$parasitics
            set kept {}
            set back {}
            foreach item $swapped {
                lassign $item inst master
                if {[instance_setup_slack $inst] < $margin} { lappend back $item } else { lappend kept $item }
            }
            if {![llength $back]} break
            foreach item $back {
                lassign $item inst master
                $inst swapMaster $master
            }
            incr reverted [llength $back]
            set swapped $kept
        }
        puts [format "recover_slvt: threshold %.0f ps, %d swapped to LVT, %d back to SLVT" $threshold \
            [expr {[llength $swapped] + $reverted}] $reverted]
    }
    puts [format "recover_slvt: SLVT %.1f%% after" [slvt_share]]
    report_worst_slack -max
}
