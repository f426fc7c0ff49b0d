read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
    upvar dbu dbu
    return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# OUTLINE
puts $out [box_line die [$block getDieArea]]

# MACROS AND SENSOR HALO
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {^u_ring/g_macro\\?\[(\d+)\\?\]} $name -> index]} {
        puts $out [box_line ring.$index $box]
    } elseif {[regexp {^u_row_store/g_buffer\\?\[(\d+)\\?\]} $name -> index]} {
        puts $out [box_line row_buffer.$index $box]
    } elseif {[$master getName] eq "sad_partition"} {
        puts $out "[box_line partition.$name $box] [$inst getOrient]"
    } else {
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            puts $out [format "halo %.3f %.3f %.3f %.3f" \
                [expr {([$box xMin] - [$halo xMin]) / double($dbu)}] [expr {([$box yMin] - [$halo yMin]) / double($dbu)}] \
                [expr {([$box xMax] + [$halo xMax]) / double($dbu)}] [expr {([$box yMax] + [$halo yMax]) / double($dbu)}]]
        }
        puts $out [box_line sensor $box]
    }
}

# CELLS BY UNIT
# Repair and hold buffers that the flow put inside a module carry its name, so only those at the top stay
# unassigned. The top's own flops (alarm capture and core reset) are drawn with the core status.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
    set name [$inst getName]
    if {[regexp {^u_([a-z_]+)/} $name -> module]} {
        if {$module eq "reset_sync"} {
            set module core_status
        }
        set unit $module
    } elseif {[regexp {^(clkbuf|clkload|clock_|delaybuf)} $name]} {
        set unit clock
    } elseif {[regexp {^(_\d+_$|alarm_|rst_core_n)} $name]} {
        set unit core_status
    } else {
        set unit buffer
    }
    puts $out [box_line $unit [$inst getBBox]]
}

# PINS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -regexp -- [$bterm getName] {
        {^pix_} { set group pixel }
        {^res_} { set group result }
        {^(ahb_|hclk|hresetn|irq)} { set group ahb }
        {^scan_} { set group scan }
        default { set group core }
    }
    puts $out [box_line pin.$group [$bterm getBBox]]
}

# UPPER SUPPLY MESH
foreach net_name {VDD VSS VDDS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer in {M8 M9}} {
                puts $out [box_line $net_name.$layer $wire]
            }
        }
    }
}
close $out
