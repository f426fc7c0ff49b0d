# VIEW PIN LIMITS
# write_timing_model writes no design-rule limits, so without these the top holds no net into a copy of the block
# to the slew at which the block was closed. Every signal input takes the block's own slew limit. Every output
# takes the load that its port driver can still carry: the driver's Liberty capacitance limit less the block's own
# wire and pins on that net, and no more than the load at which the view's output transition reaches the slew
# limit.

# The kit's default_max_transition at every corner; the block's SDC does not tighten it
set ::view_slew_limit 320.0

proc view_signal_ports {direction} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string tolower [$bterm getIoType]] ne $direction} continue
        lappend names [$bterm getName]
    }
    return $names
}

# Driver limit less the net's own load, per output port, from a report of the driver's capacitance check
proc view_output_room {} {
    set room {}
    foreach name [view_signal_ports output] {
        # with_output_to_variable runs its body outside this procedure
        set ::view_net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
        with_output_to_variable ::view_report { report_check_types -max_capacitance -verbose -net $::view_net }
        set report_text $::view_report
        if {![regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $report_text -> limit load]} {
            error "view limits: no capacitance check read for the net of output $name: $report_text"
        }
        dict set room $name [expr {$limit - $load}]
    }
    return $room
}

# Load at which a transition table reaches the slew limit, extrapolated past the last index
proc view_load_at_slew {loads slews} {
    for {set i 1} {$i < [llength $loads]} {incr i} {
        set load0 [lindex $loads [expr {$i - 1}]]
        set load1 [lindex $loads $i]
        set slew0 [lindex $slews [expr {$i - 1}]]
        set slew1 [lindex $slews $i]
        if {$slew1 >= $::view_slew_limit || $i == [llength $loads] - 1} {
            return [expr {$load0 + ($::view_slew_limit - $slew0) * ($load1 - $load0) / ($slew1 - $slew0)}]
        }
    }
    error "view limits: transition table with fewer than two points"
}

proc view_numbers {text} {
    return [split [string map {" " ""} $text] ","]
}

proc view_write_limits {lib room} {
    set inputs [view_signal_ports input]
    set channel [open $lib]
    set lines [split [read $channel] "\n"]
    close $channel

    # Output bound from the view's own transition tables, every arc and edge
    set slew_room {}
    set pin ""
    set table ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {[regexp {^\s*(rise|fall)_transition\(} $line]} { set table transition; continue }
        if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)} $line]} { set table ""; continue }
        if {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} { set loads [view_numbers $index]; continue }
        if {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
            set load [view_load_at_slew $loads [view_numbers $values]]
            if {![dict exists $slew_room $pin] || $load < [dict get $slew_room $pin]} { dict set slew_room $pin $load }
            set table ""
        }
    }

    set written {}
    set pin ""
    set counts {input 0 output 0}
    foreach line $lines {
        lappend written $line
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {$pin eq "" || ![regexp {^(\s*)direction : (input|output);} $line -> indent direction]} continue
        if {$direction eq "input" && $pin in $inputs} {
            lappend written [format "%smax_transition : %.1f;" $indent $::view_slew_limit]
            dict incr counts input
        } elseif {$direction eq "output" && [dict exists $room $pin]} {
            if {![dict exists $slew_room $pin]} { error "view limits: output $pin has no transition table" }
            set limit [expr {min([dict get $room $pin], [dict get $slew_room $pin])}]
            lappend written [format "%smax_capacitance : %.2f;" $indent [expr {floor($limit * 100.0) / 100.0}]]
            puts [format "view limits: %-16s max_capacitance %.2f fF (driver room %.2f, slew %.0f ps at %.2f)" $pin \
                $limit [dict get $room $pin] $::view_slew_limit [dict get $slew_room $pin]]
            dict incr counts output
        }
        set pin ""
    }
    if {[dict get $counts input] != [llength $inputs] || [dict get $counts output] != [dict size $room]} {
        error "view limits: wrote [dict get $counts input] of [llength $inputs] input and [dict get $counts output] of [dict size $room] output limits"
    }

    set channel [open $lib w]
    puts -nonewline $channel [join $written "\n"]
    close $channel
    puts "view limits: max_transition $::view_slew_limit ps on [llength $inputs] inputs, max_capacitance on [dict size $room] outputs, in $lib"
}
