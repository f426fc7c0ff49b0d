# TRACKS
proc nearest_track {layer_name axis value} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [expr {round($value * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} { set best $track }
    }
    return [expr {double($best) / $dbu}]
}

# PINS
# Places the ports in the given order on one edge of the die, from (x, y) in steps of (dx, dy) um.
proc place_pin_row {ports layer x y dx dy} {
    lassign [ord::get_die_area] die_left die_bottom die_right die_top
    set vertical [expr {$dx == 0}]
    foreach port $ports {
        set px [expr {$vertical ? $x : [nearest_track $layer x $x]}]
        set py [expr {$vertical ? [nearest_track $layer y $y] : $y}]
        set size [expr {$vertical ? {0.4 0.024} : {0.024 0.4}}]
        place_pin -pin_name $port -layer $layer -location [list $px $py] -pin_size $size -force_to_die_boundary
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
    return [list $x $y]
}

# Bits of a bus port in index order.
proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# MACROS
proc find_macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Side of a placed macro (left, right, bottom or top) that holds its signal pins.
proc macro_pin_side {inst} {
    set box [$inst getBBox]
    set sums {left 0 right 0 bottom 0 top 0}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        dict incr sums left [expr {abs([$pin xMin] - [$box xMin]) < 100}]
        dict incr sums right [expr {abs([$pin xMax] - [$box xMax]) < 100}]
        dict incr sums bottom [expr {abs([$pin yMin] - [$box yMin]) < 100}]
        dict incr sums top [expr {abs([$pin yMax] - [$box yMax]) < 100}]
    }
    set side left
    dict for {name count} $sums {
        if {$count > [dict get $sums $side]} { set side $name }
    }
    return $side
}

# BLOCKAGES
# Placement blockage and routing obstructions on the given layers, over one box in um.
proc add_keepout {box {layers {}}} {
    create_blockage -region $box
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x1 y1 x2 y2
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
}

# Shortens the rows that run into a box at the right end of the core, so that the end caps stand outside it.
proc trim_rows_right {box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x1 y1 x2 y2
    set left [expr {round($x1 * $dbu)}]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= round($y1 * $dbu) || [$bounds yMin] >= round($y2 * $dbu)} continue
        if {[$bounds xMax] <= $left} continue
        set site [$row getSite]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] x y
        set sites [expr {($left - $x) / $spacing}]
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} { odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing }
    }
}
