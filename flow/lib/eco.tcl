# PLACEMENT SNAPSHOTS
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
                [$inst getOrient]
        }]]
    }
    return $pins
}

proc eco_changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $inst }
    }
    return $changed
}

proc eco_changed_nets {before} {
    set changed {}
    dict for {name pins} [eco_net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
    }
    return $changed
}

# LEGALIZATION
# Every cell that the ECO neither added nor resized is locked, so that only new and resized cells move.
proc eco_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "eco: [llength $locked] cells locked during legalization"
}

# PARASITICS
# Extraction re-encodes every wire as an ordered tree, which the detailed router misreads (a via after a path's first
# point lands at the segment's far end). The ECO therefore extracts in a session of its own that writes only the
# SPEF, and writes its database before it extracts again.
proc eco_extract {name} {
    if {![info exists ::eco_extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_extraction_corner X
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
}

proc eco_read_spef {name} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef }
}

# CONSTRAINTS
# The stage's SDC still holds the derates that earlier stages set for their own repair (at the top, global route's
# 1.6 on u_ring's wire, which stands in for routing that is done by now), so every derate is cleared and the level's
# SDC sets its own. The SDC is read after the SPEF, because it puts the port delays at the register nearest the mean
# clock arrival as measured while it is read. Read before the SPEF, that register was 8.3 ps late at the slow corner.
proc eco_constrain {name sdc} {
    unset_timing_derate
    eco_read_spef $name
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc eco_report {} {
    foreach {corner delay} {slow max fast min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
        puts [format "eco: worst %s slack at the %s corner %.2f ps" $delay $corner [get_property $path slack]]
    }
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# WIRE HOLDING
# The detailed router rebuilds every routed net in each worker from its wire, which stopped it with DRT-1231 at an
# untouched scan enable pin of the partition, and after its third pass it may rip up any net with guides. Each held
# net is made special for the run instead, its wire detached and its shapes copied into a special wire, which the
# router reads as fixed metal.
#
# The router does not check fixed metal against fixed metal. A held wire with M1 over a changed cell, or M2 over a
# changed cell that has M2 of its own, therefore loses its wire and is routed again on its old guides.
proc eco_layers {master} {
    set layers {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
    }
    return [dict keys $layers]
}

proc eco_shape_layers {shape layer} {
    if {![$shape isVia]} { return [list [$layer getName]] }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc eco_hold_wires {touched cells} {
    set block [ord::get_db_block]
    set bucket 5000
    set bloat 50
    set boxes {}
    set master_layers {}
    foreach inst $cells {
        set master [$inst getMaster]
        if {![dict exists $master_layers [$master getName]]} {
            dict set master_layers [$master getName] [eco_layers $master]
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $bloat}]
        set y0 [expr {[$box yMin] - $bloat}]
        set x1 [expr {[$box xMax] + $bloat}]
        set y1 [expr {[$box yMax] + $bloat}]
        foreach layer {M1 M2} {
            if {$layer eq "M2" && "M2" ni [dict get $master_layers [$master getName]]} continue
            for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
                for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
                    dict lappend boxes $layer,$i,$j [list $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    set skip {}
    foreach name $touched { dict set skip $name 1 }

    set held {}
    set rerouted {}
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes {}
        set over_cell 0
        set itr [odb::new_dbWirePathItr]
        $itr begin $wire
        while {!$over_cell && [$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set layer [odb::dbWirePathShape_layer_get $path_shape]
                set box [$shape getBox]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                foreach name [eco_shape_layers $shape $layer] {
                    if {$name ni {M1 M2}} continue
                    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket && !$over_cell} {incr i} {
                        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket && !$over_cell} {incr j} {
                            if {![dict exists $boxes $name,$i,$j]} continue
                            foreach cell_box [dict get $boxes $name,$i,$j] {
                                lassign $cell_box a0 b0 a1 b1
                                if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { set over_cell 1; break }
                            }
                        }
                    }
                }
                if {$over_cell} break
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lappend shapes [list $via {*}[$shape getViaXY]]
                } else {
                    lappend shapes [list $layer $x0 $y0 $x1 $y1]
                }
            }
        }
        odb::delete_dbWirePathItr $itr
        if {$over_cell} {
            odb::dbWire_destroy $wire
            lappend rerouted [$net getName]
            continue
        }

        # COREWIRE, not NONE, so that the router takes each box as drawn and adds no end extension.
        set swire [odb::dbSWire_create $net ROUTED]
        foreach entry $shapes { odb::dbSBox_create $swire {*}$entry COREWIRE }
        # The router rewrites the access points of every instance that it visits, and a special net's pins keep
        # pointers to the old ones, which crashes it (seen in dbITerm::setAccessPoint).
        foreach iterm [$net getITerms] { $iterm clearPrefAccessPoints }
        $net clearGuides
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    puts "eco: [llength $held] nets held, [llength $rerouted] nets over changed cells routed again"
    return [list $held $rerouted]
}

proc eco_release_wires {held} {
    foreach entry $held {
        lassign $entry net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# ROUTING
# Nets in $touched lose their wires and get new guides from the incremental global route. Every other routed net is
# held while the detailed router runs, so that the run routes only the changed nets. The router then reports no
# marker of its own, but sign-off can still find a few beside the new wires (see the partition's ECO script).
proc eco_route {touched cells report} {
    set block [ord::get_db_block]
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name in the database" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    if {![llength $touched] && ![llength $cells]} {
        puts "eco: no net changed, detailed routing skipped"
        return
    }

    lassign [eco_hold_wires $touched $cells] held rerouted
    set list [open [file rootname $report]_nets.txt w]
    foreach name $touched { puts $list "changed $name" }
    foreach name $rerouted { puts $list "over_cell $name" }
    close $list
    set arguments [list -output_drc $report -verbose 1]
    if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
        lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    set start [clock seconds]
    detailed_route {*}$arguments
    set markers [drt::detailed_route_num_drvs]
    eco_release_wires $held
    puts "eco: detailed route [expr {[clock seconds] - $start}] s, $markers markers"

    if {$markers != 0} { error "eco: the detailed router left $markers markers, see $report" }
    if {![design_is_routed]} { error "eco: nets are left unrouted" }
}
