# TREE QUERIES
proc clock_port_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

proc register_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver eq "" || $registers == 0} continue
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        lappend leaves [list $net $driver [clock_port_of $net]]
    }
    return $leaves
}

# CROWDED BRANCHES
# The tree builder stops splitting a region at 15 clusters on average, but in the dense west strip single branches
# drove 19 to 27 leaf buffers over 60 um of wire, and their far leaves, those of the pixel port registers, ran up to
# 40 ps late at the fast corner. A branch with more than 12 leaves gets a second driver, fed from the same net and
# placed at the centre of its farther half of leaves, which it takes over, until no branch has more.
proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend loads $iterm
        } elseif {![string match *INV* $master] || [[$inst findITerm Y] getNet] ne "NULL"} {
            return {}
        }
    }
    return $loads
}

set block [ord::get_db_block]
set pending {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend pending $net }
}
set split 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set loads [leaf_loads $net]
    if {[llength $loads] <= 12} continue
    lassign [$driver getLocation] driver_x driver_y
    set ranked {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set far [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {[llength $loads] / 2 - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        lassign [[[lindex $entry 1] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set twin [odb::dbInst_create $block [$driver getMaster] clock_split_$split]
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    set twin_net [odb::dbNet_create $block clock_split_net_$split]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach entry $far {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    puts "clock: [$net getName] split, [llength $far] of [llength $loads] leaves to clock_split_$split"
    lappend pending $net $twin_net
    incr split
}
global_connect

set leaves [register_leaves]
set dbu [$block getDbUnitsPerMicron]

# STRAY REGISTERS
# The tree builder's clustering leaves the odd register on a leaf far from it (u_merge/record_queue[3][6] hung 130 um
# from its buffer and saw 132 ps of clock slew). A register more than 30 um from its leaf buffer joins the nearest
# leaf of its own clock port.
proc nearest_leaf {leaves port x y} {
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net driver leaf_port
        if {$leaf_port ne $port} continue
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

set moved 0
foreach leaf $leaves {
    lassign $leaf net driver port
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 30 * $dbu} continue
        lassign [nearest_leaf $leaves $port $x $y] best distance
        if {$best eq "" || $best eq $net} continue
        $iterm disconnect
        $iterm connect $best
        puts [format "clock: %s from %s to %s, %.1f um from its buffer" [$inst getName] [$net getName] \
            [$best getName] [expr {$distance / double($dbu)}]]
        incr moved
    }
}
puts "clock: $moved stray registers moved"

# SRAM AND SENSOR CLOCK PINS
# Each clock pin of a row buffer takes 25 fF. Hung on a register leaf, one row buffer's pair took a BUFx24 leaf to
# 61 fF, and the far registers of that leaf to 63.8 ps of clock slew at TT. Every macro gets a leaf buffer of its
# own, of the same cell as the nearest register leaf of its clock port and fed from that leaf's input, so that it
# is clocked with the registers around it.
set macro_pins {}
foreach entry $::sram_clock_pins {
    lassign $entry name pin old_net
    dict lappend macro_pins $name [list $pin $old_net]
}
set macro_leaf 0
dict for {name pins} $macro_pins {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    foreach entry $pins {
        set box [[$inst findITerm [lindex $entry 0]] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]
    set port [clock_port_of [$block findNet [lindex $pins 0 1]]]
    lassign [nearest_leaf $leaves $port $pin_x $pin_y] best best_distance
    if {$best eq ""} { error "no $port register leaf for $name" }
    set leaf_driver ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clock_macro_$macro_leaf]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    set macro_net [odb::dbNet_create $block clock_macro_net_$macro_leaf]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    foreach entry $pins {
        [$inst findITerm [lindex $entry 0]] connect $macro_net
    }
    puts [format "clock: %s on clock_macro_%d beside %s, %.1f um from it" $name $macro_leaf [$leaf_driver getName] \
        [expr {$best_distance / double($dbu)}]]
    incr macro_leaf
}
global_connect

# PARTITION BALANCE
# The tree builder sets the partitions' clock pins early by the insertion delay that it reads from one corner's
# view, which leaves the partitions' registers well behind the top registers that face them at the slow corner.
# Buffers go in ahead of the register tree, one at a time, until the partitions' registers are less than 12 ps
# behind, and at most 12 of them.
proc facing_mean {} {
    set clock_pins {}
    foreach inst [get_cells -filter "ref_name == sad_partition"] {
        set name [get_full_name $inst]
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
    }
    return [mean_arrival [dict keys $clock_pins]]
}

proc partition_mean {} {
    return [expr {[mean_arrival [get_pins -of_objects [get_cells -filter "ref_name == sad_partition"] \
        -filter "name == clk"]] + $::env(PARTITION_INSERTION)}]
}

source $::env(FLOW_LIB)/clock.tcl
set ::clock_tree_built 1
read_sdc $::env(MOTION_STATS_SDC)
estimate_parasitics -placement
set root [[ord::get_db_block] findInst clkbuf_regs_0_clk]
set root_location [$root getLocation]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set added 0
while {1} {
    set late [expr {[partition_mean] - [facing_mean]}]
    puts [format "clock: partitions' registers %.1f ps after the top registers that face them, %d buffers added" \
        $late $added]
    if {$late < 12.0 || $added >= 12} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$root findITerm A] getNet] getName] \
        -load_pins [get_pins clkbuf_regs_0_clk/A] -buffer_name clock_balance_$added \
        -location [list [expr {[lindex $root_location 0] / double($dbu)}] [expr {[lindex $root_location 1] / double($dbu)}]]
    incr added
    estimate_parasitics -placement
}

# PORT BUDGETS
# The SDC is read again once the tree exists, so that port delays count from the registers' mean clock arrival.
read_sdc $::env(MOTION_STATS_SDC)

# REPAIR
estimate_parasitics -placement
report_clock_min_period
repair_timing_helper
detailed_placement
check_placement -verbose
