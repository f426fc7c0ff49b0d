set level $::env(TARGETS_LEVEL)
set placed $::env(TARGETS_ODB)
set failures 0

proc result {target figure verdict} {
    puts [format "%-14s %-34s %-60s %s" $::level $target $figure $verdict]
    if {![string match PASS* $verdict]} { incr ::failures }
}

proc judge {target figure ok} { result $target $figure [expr {$ok ? "PASS" : "FAIL"}] }

proc not_measured {target reason} { result $target "not measured ($reason)" FAIL }

proc finish {} {
    puts "$::level: $::failures of the targets failed or were not measured"
    exit [expr {$::failures ? 1 : 0}]
}

proc microns {value} { expr {double($value) / $::dbu} }

# Shortest distance between two boxes, 0 when they touch or overlap.
proc box_distance {a b} {
    set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
    set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
    return [microns [expr {hypot($dx, $dy)}]]
}

proc covers {outer x0 y0 x1 y1} {
    expr {[$outer xMin] <= $x0 && [$outer yMin] <= $y0 && [$outer xMax] >= $x1 && [$outer yMax] >= $y1}
}

set targets(sad_partition) {slvt_share starting_utilization port_register_clock}
set targets(motion_stats) {slvt_share partition_channels sensor_distance sensor_halo sensor_route_block
    port_register_clock}

if {![file exists $placed]} {
    foreach target $targets($level) { not_measured $target "no database $placed" }
    finish
}

# STARTING UTILIZATION
# Cells, scan flops and macros over the core, as the floorplan sized them before taps and repair.
if {"starting_utilization" in $targets($level)} {
    set floorplan_file $::env(TARGETS_FLOORPLAN)
    if {![file exists $floorplan_file]} {
        not_measured starting_utilization "no database $floorplan_file"
    } else {
        set floorplan [odb::dbDatabase_create]
        odb::read_db $floorplan $floorplan_file
        set block [[$floorplan getChip] getBlock]
        set dbu [$block getDbUnitsPerMicron]
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set core [$block getCoreArea]
        set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
        judge starting_utilization [format "%.2f%% (54%% within 1 point)" $utilization] \
            [expr {abs($utilization - 54.0) <= 1.0}]
        odb::dbDatabase_destroy $floorplan
    }
}

read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Deliberate fault for the failure demonstration: two cells in five are swapped to their SLVT twin in memory.
if {[info exists ::env(TARGETS_BREAK)] && $::env(TARGETS_BREAK) eq "slvt"} {
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL" && [incr count] % 5 < 2} { $inst swapMaster $twin }
    }
}

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    if {[regexp {^(TAPCELL|FILLER|FILL|DECAP)} [$master getName]]} continue
    if {![string match *_ASAP7_75t_* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
    not_measured slvt_share "no standard cells in $placed"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    judge slvt_share [format "%.1f%% (%d of %d cells, limit 28%%)" $share $slvt $cells] [expr {$share <= 28.0}]
}

# PARTITIONS AND SENSOR
if {$level eq "motion_stats"} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sad_partition"} { lappend partitions $inst }
    }
    set sensor [$block findInst u_sensor]

    # Facing partitions share a range along the channel, and the channel is the gap across it.
    if {[llength $partitions] != 4} {
        not_measured partition_channels "[llength $partitions] partitions placed, 4 expected"
    } else {
        set widths {}
        foreach a $partitions {
            foreach b $partitions {
                if {[$a getName] >= [$b getName]} continue
                set boxa [$a getBBox]
                set boxb [$b getBBox]
                set overlap_x [expr {min([$boxa xMax], [$boxb xMax]) - max([$boxa xMin], [$boxb xMin])}]
                set overlap_y [expr {min([$boxa yMax], [$boxb yMax]) - max([$boxa yMin], [$boxb yMin])}]
                puts "channel between [$a getName] and [$b getName]: overlap x $overlap_x, y $overlap_y"
                if {$overlap_y > 0} {
                    lappend widths [microns [expr {max([$boxa xMin], [$boxb xMin]) - min([$boxa xMax], [$boxb xMax])}]]
                } elseif {$overlap_x > 0} {
                    lappend widths [microns [expr {max([$boxa yMin], [$boxb yMin]) - min([$boxa yMax], [$boxb yMax])}]]
                }
            }
        }
        set widest [tcl::mathfunc::max {*}$widths]
        set narrowest [tcl::mathfunc::min {*}$widths]
        judge partition_channels [format "%d channels, %.2f to %.2f um (limit 12 um)" [llength $widths] \
            $narrowest $widest] [expr {[llength $widths] == 4 && $widest <= 12.0 && $narrowest > 0}]
    }

    if {$sensor eq "NULL" || ![$sensor isPlaced]} {
        foreach target {sensor_distance sensor_halo sensor_route_block} { not_measured $target "u_sensor is not placed" }
    } else {
        set body [$sensor getBBox]

        if {[llength $partitions] == 0} {
            not_measured sensor_distance "no partition placed"
        } else {
            set distances [lmap partition $partitions { box_distance $body [$partition getBBox] }]
            set farthest [tcl::mathfunc::max {*}$distances]
            judge sensor_distance [format "%s um to the %d partitions (limit 20 um)" \
                [join [lmap distance $distances { format %.2f $distance }] ", "] [llength $partitions]] \
                [expr {[llength $partitions] == 4 && $farthest <= 20.0}]
        }

        # The halo is an instance halo or a placement blockage over the body and 4 um around it, and no cell of
        # this level may sit in that ring.
        set margin [expr {round(4.0 * $dbu)}]
        set x0 [expr {[$body xMin] - $margin}]
        set y0 [expr {[$body yMin] - $margin}]
        set x1 [expr {[$body xMax] + $margin}]
        set y1 [expr {[$body yMax] + $margin}]
        set kept_out ""
        set halo [$sensor getHalo]
        if {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= $margin} {
            set kept_out "instance halo"
        }
        foreach blockage [$block getBlockages] {
            if {[covers [$blockage getBBox] $x0 $y0 $x1 $y1]} { set kept_out "placement blockage" }
        }
        set intruders 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {$inst eq $sensor || [$master getType] eq "BLOCK" || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr intruders
                puts "in the sensor halo: [$inst getName] ([[$inst getMaster] getName])"
            }
        }
        if {$kept_out eq ""} {
            judge sensor_halo "no halo or placement blockage of 4 um, $intruders cells within 4 um" 0
        } else {
            judge sensor_halo "$kept_out of 4 um, $intruders cells within it" [expr {$intruders == 0}]
        }

        # Either an obstruction of this level or the macro's own obstructions must cover the body on each layer.
        # On the pin layer a strip from the pin edge to 0.096 um (one M4 pitch) past the pins stays open for
        # access. The macro's shapes are mapped from its frame by orientation.
        set width [[$sensor getMaster] getWidth]
        set height [[$sensor getMaster] getHeight]
        set pitch [expr {round(0.096 * $dbu)}]
        set missing {}
        foreach layer {M1 M2 M3 M4 M5} {
            lassign [list [$body xMin] [$body yMin] [$body xMax] [$body yMax]] x0 y0 x1 y1
            foreach iterm [$sensor getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin_layers {}
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach shape [$mpin getGeometry] { lappend pin_layers [[$shape getTechLayer] getName] }
                }
                if {$layer ni $pin_layers} continue
                set pin [$iterm getBBox]
                if {[$pin xMin] == [$body xMin]} { set x0 [expr {max($x0, [$pin xMax] + $pitch)}] }
                if {[$pin xMax] == [$body xMax]} { set x1 [expr {min($x1, [$pin xMin] - $pitch)}] }
                if {[$pin yMin] == [$body yMin]} { set y0 [expr {max($y0, [$pin yMax] + $pitch)}] }
                if {[$pin yMax] == [$body yMax]} { set y1 [expr {min($y1, [$pin yMin] - $pitch)}] }
            }
            set found ""
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer &&
                    [covers $box $x0 $y0 $x1 $y1]} {
                    set found "obstruction"
                }
            }
            foreach shape [[$sensor getMaster] getObstructions] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} continue
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] left bottom right top
                switch [$sensor getOrient] {
                    R0 { }
                    MY { lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right }
                    MX { lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top }
                    R180 {
                        lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
                        lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
                    }
                    default { continue }
                }
                if {[expr {[$body xMin] + $left}] <= $x0 && [expr {[$body yMin] + $bottom}] <= $y0 &&
                    [expr {[$body xMin] + $right}] >= $x1 && [expr {[$body yMin] + $top}] >= $y1} {
                    set found "macro OBS"
                }
            }
            if {$found eq ""} { lappend missing $layer }
        }
        if {[llength $missing]} {
            judge sensor_route_block "body not covered on [join $missing {, }]" 0
        } else {
            judge sensor_route_block "body covered on M1 to M5" 1
        }
    }
}

# PORT REGISTER CLOCK
# Sign-off judges the port registers' clocks at each level alone. Across the levels, each partition copy's port
# registers must meet the top registers that face them. The partition's mean insertion from its clock pin is written
# at its own level and read at the top, where it is added to each copy's pin arrival. The bound is the one sign-off
# holds port registers to at one level on this kit, 5% of the period. Slow corner only.
proc port_register_arrivals {inputs outputs} {
    set clock_pins {}
    foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        set register [get_cells -of_objects [get_property $path endpoint]]
        foreach pin [get_pins -of_objects $register -filter "is_register_clock"] { dict set clock_pins $pin 1 }
    }
    foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path startpoint]
        if {[get_property $pin is_register_clock]} { dict set clock_pins $pin 1 }
    }
    set arrivals {}
    foreach pin [dict keys $clock_pins] {
        foreach clock [get_property $pin clocks] {
            dict lappend arrivals [get_full_name $clock] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# Top registers that capture from the outputs or launch into the inputs of a partition copy
proc facing_arrivals {name} {
    set clock_pins {}
    foreach path [find_timing_paths -through [get_pins $name/* -filter "direction == output"] \
            -group_path_count 100000 -endpoint_path_count 1] {
        set register [get_cells -of_objects [get_property $path endpoint]]
        foreach pin [get_pins -of_objects $register -filter "is_register_clock"] { dict set clock_pins $pin 1 }
    }
    foreach path [find_timing_paths -to [get_pins $name/* -filter "direction == input && name != clk"] \
            -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path startpoint]
        if {[get_property $pin is_register_clock]} { dict set clock_pins $pin 1 }
    }
    return [lmap pin [dict keys $clock_pins] { get_property $pin arrival_max_rise }]
}

# Arrival at a pin of a path
proc pin_arrivals {path pin} {
    set found {}
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            lappend found [get_property $point arrival]
        }
    }
    return $found
}

# The partition's port budgets, as its SDC and configuration state them, in ps for the top's side
set port_budgets {bcast_valid 444 bcast_data 444 bcast_addr 444 bcast_kind 444 rslt_ready 444 array_stop 622
    bcast_ready 660 rslt_valid 444 rslt_data 444}

proc port_group {pin} { regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} }

# Worst share of each port group over all copies
set shares {}
proc note_share {group share pin} {
    if {![dict exists $::port_budgets $group]} return
    if {[dict exists $::shares $group] && [lindex [dict get $::shares $group] 0] >= $share} return
    dict set ::shares $group [list $share $pin]
}

proc mean {values} { expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]} }

proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }

set clock_port [$block findBTerm clk]
set direct 0
if {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"} {
    foreach iterm [[$clock_port getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|ICG|fake)} [$master getName]]} { incr direct }
    }
}
if {$clock_port eq "NULL" || $direct > 0} {
    not_measured port_register_clock "no clock tree, clk drives $direct sinks directly"
} else {
    foreach library $::env(TARGETS_LIBS) { read_liberty $library }
    set spef [file rootname $placed].spef
    if {[file exists $spef]} {
        read_spef $spef
        set parasitics "extracted"
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated"
    }
    set ::clock_tree_built 1
    # The partition's insertion is counted from its clk pin as the top drives it, without the buffer that the
    # partition's own SDC puts there, so its committed SDC is read as the views are written. That buffer had added
    # about 30 ps, so the copies' registers read as level with the top's while flat timing found them 32 ps early
    # at SS.
    if {$level eq "sad_partition"} {
        set ::abstract_views 1
        read_sdc constraints/sad_partition_func.sdc
    } else {
        read_sdc $::env(TARGETS_SDC)
    }
    set_propagated_clock [all_clocks]
    set period [get_property [get_clocks clk] period]
    set bound [expr {0.05 * $period}]

    set data_inputs {}
    foreach port [all_inputs] {
        if {![regexp {^(clk|hclk|rst_n|hresetn|scan_.*)$} [get_full_name $port]]} { lappend data_inputs $port }
    }
    # One line for each clock, since the registers of clocks with trees of their own share no insertion
    set arrivals [port_register_arrivals $data_inputs [all_outputs]]
    proc clock_figure {clock values} {
        format "%s: %d registers, insertion %.0f ps mean, spread %.0f ps (%s)" $clock [llength $values] [mean $values] \
            [spread $values] $::parasitics
    }
    if {![dict exists $arrivals clk]} {
        not_measured port_register_clock "no port registers of clk found"
    } elseif {$level eq "sad_partition"} {
        set figures [open $::env(TARGETS_PARTITION_FIGURES) w]
        puts $figures [format "%.1f" [mean [dict get $arrivals clk]]]
        close $figures
        foreach clock [lsort [dict keys $arrivals]] {
            result port_register_clock [clock_figure $clock [dict get $arrivals $clock]] \
                [expr {$clock eq "clk" ? "PASS (figure for the top)" : "PASS (judged by sign-off)"}]
        }
    } elseif {![file exists $::env(TARGETS_PARTITION_FIGURES)]} {
        not_measured port_register_clock "no partition insertion in $::env(TARGETS_PARTITION_FIGURES)"
    } else {
        set figures [open $::env(TARGETS_PARTITION_FIGURES)]
        set partition_insertion [string trim [read $figures]]
        close $figures
        foreach clock [lsort [dict keys $arrivals]] {
            result port_register_clock "top ports, [clock_figure $clock [dict get $arrivals $clock]]" \
                "PASS (judged by sign-off)"
        }
        foreach inst [get_cells -filter "ref_name == sad_partition"] {
            set name [get_full_name $inst]
            set facing [facing_arrivals $name]
            set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
            set inside [expr {$pin_arrival + $partition_insertion}]
            if {![llength $facing]} {
                not_measured "port_clock_$name" "no top register faces $name"
                continue
            }
            set offset [expr {$inside - [mean $facing]}]
            judge "port_clock_$name" [format "%.0f + %.0f ps against %.0f ps (%d regs): %+.0f ps, bound %.0f" \
                $pin_arrival $partition_insertion [mean $facing] [llength $facing] $offset $bound] \
                [expr {abs($offset) <= $bound}]

            # The top's share of each partition port, counted from the copy's registers as its budgets are: an
            # input arrives that long after them, and an output must leave that long before their next edge.
            foreach path [find_timing_paths -to [get_pins $name/* -filter "direction == input && name != clk"] \
                    -group_path_count 100000 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                set share [expr {[lindex [pin_arrivals $path $pin] 0] - $inside}]
                note_share [port_group $pin] $share "[get_full_name $pin]"
            }
            foreach pin [get_pins $name/* -filter "direction == output"] {
                set path [find_timing_paths -through $pin -group_path_count 1 -endpoint_path_count 1]
                if {![llength $path]} continue
                set arrival [lindex [pin_arrivals $path $pin] 0]
                note_share [port_group $pin] [expr {$inside + $period - ($arrival + [get_property $path slack])}] \
                    [get_full_name $pin]
            }
        }
        foreach group [lsort [dict keys $port_budgets]] {
            if {![dict exists $::shares $group]} {
                not_measured "port_budget_$group" "no timed path at any copy"
                continue
            }
            lassign [dict get $::shares $group] share pin
            set budget [dict get $port_budgets $group]
            judge "port_budget_$group" [format "top takes %.0f ps (%s), budget %.0f" $share $pin $budget] \
                [expr {$share <= $budget}]
        }
    }
}

finish
