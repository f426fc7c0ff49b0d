# PARTITION PIN LIMITS
# Worst slew and load at the pins of every sad_partition copy, against the limits that its views carry. A report
# only: repair reads the same limits from the views.

# Pin limits of one view, as a dict of pin name to {max_transition max_capacitance}
proc partition_view_limits {lib} {
    set limits {}
    set pin ""
    set channel [open $lib]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^\s*max_(transition|capacitance) : ([0-9.]+);} $line -> kind value]} {
            dict set limits $pin $kind $value
        }
        if {$pin ne "" && [regexp {^\s*clock : true;} $line]} { dict set limits $pin clock 1 }
    }
    close $channel
    return $limits
}

proc report_partition_pins {views} {
    set limits {}
    foreach view $views {
        dict for {pin entry} [partition_view_limits $view] {
            dict for {kind value} $entry {
                if {![dict exists $limits $pin $kind] || $value < [dict get $limits $pin $kind]} {
                    dict set limits $pin $kind $value
                }
            }
        }
    }

    # Clock pins apart, since their nets have no tree before the clock tree stage
    set count 0
    set over 0
    set clock_over 0
    set worst_slew {-1 0 ""}
    set worst_clock {-1 0 ""}
    set worst_load {-1 0 ""}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sad_partition"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            set port [[$iterm getMTerm] getName]
            set name [$inst getName]/$port
            if {[$iterm isInputSignal]} {
                if {![dict exists $limits $port transition]} { error "partition pins: no max_transition for $port in the views" }
                set value [get_property [get_pins $name] slew_max]
                set limit [dict get $limits $port transition]
                if {[dict exists $limits $port clock]} {
                    if {$value > [lindex $worst_clock 0]} { set worst_clock [list $value $limit $name] }
                    if {$value > $limit} { incr clock_over }
                    continue
                }
                if {$value > [lindex $worst_slew 0]} { set worst_slew [list $value $limit $name] }
            } else {
                if {![dict exists $limits $port capacitance]} { error "partition pins: no max_capacitance for $port in the views" }
                set ::partition_net [get_nets [[$iterm getNet] getName]]
                set value 0.0
                foreach corner [sta::scenes] {
                    set ::partition_corner $corner
                    with_output_to_variable ::partition_report {
                        report_check_types -max_capacitance -verbose -corner $::partition_corner -net $::partition_net
                    }
                    if {![regexp {\ncapacitance\s+([0-9.]+)} $::partition_report -> load]} {
                        error "partition pins: no load read for $name at $corner"
                    }
                    set value [expr {max($value, $load)}]
                }
                set limit [dict get $limits $port capacitance]
                if {$value > [lindex $worst_load 0]} { set worst_load [list $value $limit $name] }
            }
            incr count
            if {$value > $limit} { incr over }
        }
    }
    if {!$count} { error "partition pins: no sad_partition copy in the database" }

    lassign $worst_slew slew slew_limit slew_pin
    lassign $worst_load load load_limit load_pin
    lassign $worst_clock clock clock_limit clock_pin
    puts [format "partition pins: %d of %d signal pins over their limits; worst input slew %.1f ps at %s (at most %.1f), worst output load %.2f fF at %s (at most %.2f)" \
        $over $count $slew $slew_pin $slew_limit $load $load_pin $load_limit]
    puts [format "partition pins: %d clock pins over their limit; worst clock slew %.1f ps at %s (at most %.1f)" \
        $clock_over $clock $clock_pin $clock_limit]
}
