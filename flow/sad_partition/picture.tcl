read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
    upvar dbu dbu
    return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# OUTLINE, BANKS AND SENSOR CORNER
puts $out [box_line die [$block getDieArea]]
foreach blockage [$block getBlockages] {
    puts $out [box_line sensor [$blockage getBBox]]
}

# CELLS BY UNIT
# Synthesis flattened the sequencer into the partition's own logic, so both are drawn as control. Cells that
# the flow added (hold, repair and port buffers) carry no unit in their names.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
        puts $out [box_line bank.$bank [$inst getBBox]]
        continue
    }
    if {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
    set name [$inst getName]
    if {[regexp {^g_column\\?\[(\d+)\\?\]} $name -> column]} {
        set unit column.$column
    } elseif {[regexp {^(u_link|u_align|u_minimum)/} $name -> module]} {
        set unit [string range $module 2 end]
    } elseif {[string match g_bank* $name]} {
        set unit bank_logic
    } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
        set unit clock
    } elseif {[regexp {^(u_sequencer\.|u_array_gate\.|_\d+_$|reset_pending|stop_q)} $name]} {
        set unit control
    } else {
        set unit buffer
    }
    puts $out [box_line $unit [$inst getBBox]]
}

# PINS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -regexp -- $name {
        {^(clk|rst_n|array_stop)$} { set group control }
        {^bcast_data} { set group data }
        {^bcast_} { set group link }
        {^rslt_} { set group result }
        default { set group scan }
    }
    puts $out [box_line pin.$group [$bterm getBBox]]
}
close $out
