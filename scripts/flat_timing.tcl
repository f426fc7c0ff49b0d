source flow/lib/checks.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# SESSION
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set session $mode/$corner
set development {}

# Lines for the log, and for the hand-off report once it is open
proc note {text} {
    puts $text
    if {[info exists ::handoff]} { puts $::handoff $text }
}

proc figure {item quantity value {path ""}} {
    set line "FIGURE $::session $item $quantity $value"
    if {$path ne ""} {
        append line " from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    note $line
}

proc report {args} {
    sta::redirect_string_begin
    {*}$args
    note [string trimright [sta::redirect_string_end]]
}

proc fail {text} {
    check_fail "$::session $text"
    if {[info exists ::handoff]} { puts $::handoff "CHECK FAILED: $::session $text" }
}

proc finish {} {
    set count [llength $::check_failures]
    if {[llength $::development]} {
        puts [string repeat * 100]
        note "flat timing $::session: DEVELOPMENT RUN ([join $::development {, }]), $count failures"
        puts [string repeat * 100]
    } elseif {$count} {
        note "flat timing $::session: FAIL, $count failures"
    } else {
        note "flat timing $::session: PASS"
    }
    if {[info exists ::handoff]} { close $::handoff }
    exit [expr {$count ? 1 : 0}]
}

if {$mode ni {func shift} || $corner ni {SS FF}} {
    fail "FLAT_MODE must be func or shift and FLAT_CORNER SS or FF"
    finish
}
set side [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]

# INPUTS
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/motion_stats/layout/final.v]
set top_parasitics [setting FLAT_TOP_SPEF build/signoff/motion_stats/parasitics/$corner.spef]
set partition_netlist [setting FLAT_PARTITION_NETLIST build/signoff/sad_partition/layout/final.v]
set partition_parasitics [setting FLAT_PARTITION_SPEF build/signoff/sad_partition/parasitics/$corner.spef]
set clocks [setting FLAT_CLOCKS propagated]
set work [setting FLAT_WORK build/flat_timing]

# A placed top has neither wires nor a clock tree, and the kit's own clock gate views stop the array clocks in
# shift. Such a run is allowed only when asked for by name, and it never passes as sign-off.
set kit_clock_gates [setting FLAT_KIT_CLOCK_GATES 0]
if {$kit_clock_gates} { lappend development "kit clock gate views" }
if {$top_parasitics eq "none"} { lappend development "top without parasitics" }
if {$clocks eq "ideal"} {
    lappend development "ideal clocks"
} elseif {$clocks ne "propagated"} {
    fail "FLAT_CLOCKS must be propagated or ideal"
}
if {[llength $development]} {
    puts [string repeat * 100]
    puts "DEVELOPMENT RUN, NOT FOR SIGN-OFF: [join $development {, }]"
    puts [string repeat * 100]
}

set inputs [list $top_netlist $partition_netlist $partition_parasitics]
if {$top_parasitics ne "none"} { lappend inputs $top_parasitics }
foreach file $inputs {
    if {![file isfile $file]} { fail "missing input $file" }
}
if {[llength $::check_failures]} { finish }
puts "inputs: top $top_netlist, [expr {$top_parasitics eq "none" ? "no top parasitics" : $top_parasitics}]"
puts "inputs: partition $partition_netlist, $partition_parasitics"

# Each netlist must hold its own level alone, or the second one read would replace modules of the first.
foreach file [list $top_netlist $partition_netlist] expected {motion_stats sad_partition} {
    set channel [open $file]
    set modules [regexp -all -inline -line {^\s*module\s+([^\s(]+)} [read $channel]]
    close $channel
    set names [lmap {line name} $modules { set name }]
    if {$names ne [list $expected]} { fail "$file defines modules {$names}, expected $expected alone" }
}
if {[llength $::check_failures]} { finish }

# LIBRARIES
# The kit's ICG cells give CLK to GCLK as an unconditional rise and fall arc, beside a fall-only arc under
# when "(ENA) + (!ENA * SE)". OpenSTA drops an unconditional arc as soon as a condition on the same pins holds, so
# with scan_en at 1 no rising edge leaves a gate and the registers behind it lose their clock. The levels' sign-off
# reads the kit with that condition taken off, and so does this check, from a view rewritten in the work folder.
proc open_clock_gates {kit_file view} {
    set channel [open $kit_file]
    if {[file extension $kit_file] eq ".gz"} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
    set opened [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
    if {$gates == 0 || $opened != $gates} { error "$kit_file: $opened of $gates clock gates rewritten" }
    set channel [open $view.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $view.[pid] $view
    return $opened
}

# The kit's SRAM views are typical only, and the SDC derates them by 10%. The kit has two FF releases of the
# SIMPLE cells, and only the older one, which the flow reads, is taken.
suppress_msg 1212
# clk and hclk have no common period, and their crossings are bounded by set_max_delay.
suppress_msg 1010
set role [dict get {SS slow FF fast} $corner]
set kit_views $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work/liberty
set opened_gates 0
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
        set file [lindex [lsort [glob $kit_views/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
        if {$group eq "SEQ" && !$kit_clock_gates} {
            set view $work/liberty/[file rootname [file tail $file]].lib
            if {[catch { incr opened_gates [open_clock_gates $file $view] } message]} {
                fail "cannot rewrite the clock gates: $message"
                finish
            }
            set file $view
        }
        read_liberty $file
    }
}
figure design opened_clock_gate_cells $opened_gates

set kit_libraries [get_libs *]
foreach file [list $kit_views/fakeram7_256x256.lib $kit_views/fakeregfile_128x64.lib \
        views/droop_temp_sensor_$role.lib] {
    read_liberty $file
}
set macro_cells {}
foreach library [get_libs *] {
    if {$library in $kit_libraries} continue
    foreach cell [get_lib_cells [get_name $library]/*] { lappend macro_cells [get_name $cell] }
}

# NETLISTS
if {[catch {
    read_verilog $top_netlist
    read_verilog $partition_netlist
    link_design motion_stats
} message]} {
    fail "cannot link the netlists: $message"
    finish
}

set copies {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] ne "sad_partition"} continue
    if {![get_property $instance is_hierarchical]} { fail "[get_full_name $instance] is not linked to the partition netlist" }
    lappend copies [get_full_name $instance]
}
figure design partition_copies [llength $copies]
if {[llength $copies] != 4} { fail "found [llength $copies] copies of sad_partition, expected 4" }

set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[[$instance cell] liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
figure design unlinked_instances [llength $unlinked]
foreach name [lrange $unlinked 0 9] { fail "instance $name has no timing view" }
if {[llength $::check_failures]} { finish }

# PARTITION PARASITICS
# A second read into the same copy adds to the first rather than replacing it.
set annotated_copies [setting FLAT_SPEF_INSTANCES $copies]
if {[llength [lsort -unique $annotated_copies]] != [llength $annotated_copies]} {
    fail "FLAT_SPEF_INSTANCES names a copy twice"
}
foreach copy $annotated_copies {
    if {$copy ni $copies} { fail "FLAT_SPEF_INSTANCES names $copy, which is no copy of sad_partition" }
}
if {[llength $::check_failures]} { finish }
foreach copy $annotated_copies {
    if {[catch { read_spef -path $copy $partition_parasitics } message]} {
        fail "cannot read $partition_parasitics into $copy: $message"
        finish
    }
}

# BOUNDARY NETS
# The timer looks up one parasitic network per flat net, under the top's half of the net. A driver inside a
# partition is missing from that network and would be timed with no wire at all, and the partition's half of a net
# driven from the top would be left out. The two halves of each such net are therefore joined on the partition pin
# into one network, written out and read after both levels, where it takes the place of the top's half.

proc resolve {names token} {
    if {[regexp {^\*(\d+)(.*)$} $token -> index rest] && [dict exists $names $index]} {
        return "[dict get $names $index]$rest"
    }
    return $token
}

# The header, and the D_NET sections that reach a port (wanted = ports) or a pin of the wanted instances.
proc read_spef_nets {file wanted} {
    set channel [open $file]
    fconfigure $channel -buffersize 1048576
    set names {}
    set header {}
    set kept {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {$inside} {
            lappend body $line
            if {[string index $line 0] ne "*"} continue
            if {[string match {\*END*} $line]} {
                if {$keep} { lappend kept $body }
                set inside 0
            } elseif {!$keep && $wanted eq "ports"} {
                set keep [string match {\*P *} $line]
            } elseif {!$keep && [string match {\*I *} $line]} {
                set pin [resolve $names [lindex [regexp -all -inline {\S+} $line] 1]]
                set keep [expr {[string range $pin 0 [string last : $pin]-1] in $wanted}]
            }
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            set inside 1
            set keep 0
            set body [list $line]
        } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {[regexp {^\*(DIVIDER|DELIMITER|BUS_DELIMITER|C_UNIT|R_UNIT|DESIGN_FLOW) (.*)$} $line -> key value]} {
            dict set header $key [string trim $value]
        }
    }
    close $channel

    foreach key {DIVIDER DELIMITER C_UNIT R_UNIT DESIGN_FLOW} {
        if {![dict exists $header $key]} { error "$file has no *$key line" }
    }
    if {[dict get $header DELIMITER] ne ":"} { error "$file uses the delimiter [dict get $header DELIMITER]" }
    if {![string match "*PIN_CAP NONE*" [dict get $header DESIGN_FLOW]]} { error "$file includes pin capacitance" }
    lassign [dict get $header C_UNIT] count unit
    set farads [expr {$count * [dict get {PF 1.0 FF 1e-3} [string toupper $unit]]}]
    lassign [dict get $header R_UNIT] count unit
    set ohms [expr {$count * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]

    # Names resolved, capacitance in pF and resistance in ohm. Lines are split on white space, since a SPEF name
    # escapes its brackets with backslashes, which a Tcl list would take away.
    set nets {}
    foreach body $kept {
        set words [regexp -all -inline {\S+} [lindex $body 0]]
        set net [dict create name [resolve $names [lindex $words 1]] total [expr {[lindex $words 2] * $farads}] \
            conn {} cap {} res {}]
        set section conn
        foreach text [lrange $body 1 end] {
            set line [regexp -all -inline {\S+} $text]
            switch -glob -- $text {
                {\*CONN*} { set section conn }
                {\*CAP*} { set section cap }
                {\*RES*} { set section res }
                {\*INDUC*} { set section other }
                {\*END*} { break }
                default {
                    if {[string trim $line] eq ""} continue
                    if {$section eq "conn"} {
                        dict lappend net conn [list [lindex $line 0] [resolve $names [lindex $line 1]] [lrange $line 2 end]]
                    } elseif {$section eq "cap" && [llength $line] == 3} {
                        dict lappend net cap [list [resolve $names [lindex $line 1]] [expr {[lindex $line 2] * $farads}]]
                    } elseif {$section eq "cap"} {
                        dict lappend net cap [list [resolve $names [lindex $line 1]] [resolve $names [lindex $line 2]] \
                            [expr {[lindex $line 3] * $farads}]]
                    } elseif {$section eq "res"} {
                        dict lappend net res [list [resolve $names [lindex $line 1]] [resolve $names [lindex $line 2]] \
                            [expr {[lindex $line 3] * $ohms}]]
                    }
                }
            }
        }
        lappend nets $net
    }
    return [list [dict get $header DIVIDER] $nets]
}

# Coupling capacitance is grounded at the net's own node, as the timer does by default.
proc write_caps {channel net rename} {
    foreach entry [dict get $net cap] {
        set value [lindex $entry end]
        set node ""
        foreach candidate [lrange $entry 0 end-1] {
            if {[set renamed [{*}$rename $candidate]] ne ""} { set node $renamed; break }
        }
        if {$node ne ""} { puts $channel "[incr ::spef_index] $node $value" }
    }
}

proc write_res {channel net rename} {
    foreach entry [dict get $net res] {
        lassign $entry from to value
        set from_node [{*}$rename $from]
        set to_node [{*}$rename $to]
        if {$from_node eq "" || $to_node eq ""} { error "resistor $from $to of [dict get $net name] leaves the net" }
        puts $channel "[incr ::spef_index] $from_node $to_node $value"
    }
}

proc own_nodes {net} {
    set own {}
    foreach entry [dict get $net conn] { dict set own [lindex $entry 1] 1 }
    return $own
}

proc top_node {net own token} {
    if {[dict exists $own $token]} { return $token }
    if {[regexp {^(.*):\d+$} $token -> owner] && $owner eq [dict get $net name]} { return $token }
    return ""
}

proc partition_node {net own copy divider joined offset token} {
    set name [dict get $net name]
    foreach entry [dict get $net conn] {
        if {[lindex $entry 0] eq "*P" && [lindex $entry 1] eq $token} { return "$copy:$token" }
    }
    if {[regexp {^(.*):(\d+)$} $token -> owner index] && $owner eq $name} { return "$joined:[expr {$offset + $index}]" }
    if {[dict exists $own $token]} { return "$copy$divider$token" }
    return ""
}

proc stitch_boundary {top_file partition_file copies out} {
    lassign [read_spef_nets $top_file $copies] divider top_nets
    lassign [read_spef_nets $partition_file ports] partition_divider partition_nets
    if {$divider ne $partition_divider} { error "the levels' SPEF files use the dividers $divider and $partition_divider" }

    set by_port {}
    foreach net $partition_nets {
        set ports [lmap entry [dict get $net conn] { if {[lindex $entry 0] ne "*P"} continue; lindex $entry 1 }]
        if {[llength $ports] != 1} { error "partition net [dict get $net name] reaches the ports {$ports}" }
        dict set by_port [lindex $ports 0] $net
    }

    set channel [open $out w]
    puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"motion_stats\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\""
    puts $channel "*VERSION \"1\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER $divider\n*DELIMITER :"
    puts $channel "*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    set joined_count 0
    foreach net $top_nets {
        set name [dict get $net name]
        set halves {}
        foreach entry [dict get $net conn] {
            set pin [lindex $entry 1]
            set split [string last : $pin]
            set copy [string range $pin 0 $split-1]
            set port [string range $pin $split+1 end]
            if {$copy in $copies && [dict exists $by_port $port]} { lappend halves $copy [dict get $by_port $port] }
        }
        if {![llength $halves]} continue

        set total [dict get $net total]
        foreach {copy half} $halves { set total [expr {$total + [dict get $half total]}] }
        puts $channel "*D_NET $name $total\n*CONN"
        foreach entry [dict get $net conn] {
            lassign $entry kind pin rest
            puts $channel "$kind $pin [join $rest]"
        }
        foreach {copy half} $halves {
            foreach entry [dict get $half conn] {
                lassign $entry kind pin rest
                if {$kind eq "*I"} { puts $channel "*I $copy$divider$pin [join $rest]" }
            }
        }

        set ::spef_index 0
        set own [own_nodes $net]
        set top_rename [list top_node $net $own]
        set offset 0
        set renames {}
        foreach {copy half} $halves {
            incr offset 1000000
            lappend renames $half [list partition_node $half [own_nodes $half] $copy $divider $name $offset]
        }
        puts $channel "*CAP"
        write_caps $channel $net $top_rename
        foreach {half rename} $renames { write_caps $channel $half $rename }
        set ::spef_index 0
        puts $channel "*RES"
        write_res $channel $net $top_rename
        foreach {half rename} $renames { write_res $channel $half $rename }
        puts $channel "*END\n"
        incr joined_count
    }
    close $channel
    return $joined_count
}

# TOP PARASITICS
if {$top_parasitics ne "none"} {
    if {[catch { read_spef $top_parasitics } message]} {
        fail "cannot read $top_parasitics: $message"
        finish
    }
    file mkdir $work
    set boundary $work/${mode}_${corner}_boundary.spef
    if {[catch { stitch_boundary $top_parasitics $partition_parasitics $annotated_copies $boundary } joined]} {
        fail "cannot join the boundary nets: $joined"
    } else {
        figure boundary joined_nets $joined
        if {$joined == 0} { fail "no net joins the top to a partition in $top_parasitics" }
        if {[catch { read_spef $boundary } message]} { fail "cannot read $boundary: $message" }
    }
}

# ANNOTATION
# Every driver with a load must have a network that reaches all of its loads. A run without top parasitics
# judges only what lies inside the copies.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $annotation] != 2} {
    fail "cannot read report_parasitic_annotation"
    finish
}

proc level_of {name} {
    foreach copy $::copies {
        if {[string match "$copy/*" $name]} { return $copy }
    }
    return top
}

set counts {}
foreach level [concat top $copies] { dict set counts $level {unannotated 0 partial 0} }
set examples {}
set unloaded_ports {}
set section ""
set driver ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section unannotated; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
    if {![regexp {^( +)(\S+)$} $line -> indent name]} continue
    if {$section eq "unannotated"} {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && [$pin net] eq "NULL" && ![$pin is_top_level_port]} continue
        # An input port that nothing reads has no wire to annotate (the AHB bits that the configuration lists).
        set port_net [get_nets -quiet $name]
        if {[llength [get_ports -quiet $name]] && (![llength $port_net] || ![llength [get_pins -quiet -of_objects $port_net]])} {
            dict incr unloaded_ports [level_of $name]
            continue
        }
        set level [level_of $name]
        dict with counts $level { incr unannotated }
        dict lappend examples $level "unannotated driver $name"
    } elseif {$section eq "partial" && [string length $indent] == 1} {
        set driver $name
    } elseif {$section eq "partial" && $driver ne ""} {
        set level [level_of $driver]
        set boundary [expr {$level ne [level_of $name]}]
        if {$top_parasitics eq "none" && $boundary} continue
        dict with counts $level { incr partial }
        dict lappend examples $level "driver $driver misses its load $name"
        set driver ""
    }
}
figure top unloaded_input_ports [expr {[dict exists $unloaded_ports top] ? [dict get $unloaded_ports top] : 0}]
dict for {level count} $counts {
    figure $level unannotated_drivers [dict get $count unannotated]
    figure $level partially_annotated_drivers [dict get $count partial]
    if {$level eq "top" && $top_parasitics eq "none"} continue
    if {[dict get $count unannotated] || [dict get $count partial]} {
        fail "$level is not fully annotated, for example [lindex [dict get $examples $level] 0]"
    }
}

# HAND-OFF REPORT
# The constraints' figures, the worst paths, the boundaries of the copies, the port registers' clocks and the
# alarm stop, for the hand-off.
set handoff [open $work/${mode}_${corner}_timing.txt w]
puts $handoff "Flat timing $session ($check), [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $handoff "top $top_netlist, $top_parasitics"
puts $handoff "partition $partition_netlist, $partition_parasitics"
puts $handoff "constraints constraints/motion_stats_$mode.sdc, constraints/motion_stats_${mode}_flat.sdc; times in ps"

# CONSTRAINTS
# The functional SDC leaves scan free only for the flow's repair, and sign-off reads it with scan held.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set_operating_conditions -analysis_type on_chip_variation

# The top's SDC counts its port budgets from the register nearest the mean clock arrival of the registers that it
# sees. In the top's own sign-off those are the top's registers alone, since the partitions are abstracts there and
# the SRAMs and the sensor are skipped as macros. Flat, the copies' registers, which the tree clocks earlier than
# the top's, would pull the mean and the reference earlier. Their clock pins and the macros' are held at 0 while the
# top's SDC is read, and freed after it, so that the budgets count from the register of the top's sign-off.
set held_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[level_of [get_full_name $pin]] ne "top" || [get_property [get_cells -of_objects $pin] ref_name] in $macro_cells} {
        lappend held_clock_pins $pin
    }
}
figure design clock_pins_left_out_of_budget_reference [llength $held_clock_pins]

set level_sdc constraints/motion_stats_$mode.sdc
set flat_sdc constraints/motion_stats_${mode}_flat.sdc
foreach file [list $level_sdc $flat_sdc] {
    if {![file isfile $file]} {
        fail "missing constraints $file"
        finish
    }
}
set_case_analysis 0 $held_clock_pins
read_sdc_strict $level_sdc
unset_case_analysis $held_clock_pins
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    figure design budget_reference_$clock $label
    if {[level_of $label] ne "top"} { fail "the port budgets of $clock count from $label, which is no top register" }
}
read_sdc_strict $flat_sdc
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# ARRAY GATES
# Each copy's array clock must leave its gate later than it reaches it, or the registers behind the gate are timed
# from a clock that starts at the gate.
if {$clocks eq "propagated"} {
    foreach copy $copies {
        set gate_input [get_property [get_pins $copy/u_array_gate.u_icg/CLK] arrival_max_rise]
        set gate_output [get_property [get_pins $copy/u_array_gate.u_icg/GCLK] arrival_max_rise]
        if {![string is double -strict $gate_input] || ![string is double -strict $gate_output]} {
            fail "the array gate of $copy has no clock arrival"
            continue
        }
        set arrivals "[format %.1f $gate_input] in, [format %.1f $gate_output] out"
        if {$gate_output <= $gate_input} {
            fail "the clock does not pass the array gate of $copy ($arrivals)"
            continue
        }
        figure $copy array_gate_clock_ps $arrivals
    }
}

sta::redirect_string_begin
set clean [check_setup -verbose]
set unconstrained [sta::redirect_string_end]
note [string trimright $unconstrained]
set items 0
foreach {line count} [regexp -all -inline {There (?:is|are) (\d+) } $unconstrained] { incr items $count }
figure design check_setup_items $items
if {!$clean || $items} { fail "check_setup reports unconstrained, unclocked or looped items ($items counted)" }

# WORST PATH
set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
if {$worst eq ""} {
    fail "no timed $check path"
    finish
}
figure design ${check}_slack_ps [format %.1f [get_property $worst slack]] $worst
set failing [sta::endpoint_violation_count $side]
figure design failing_endpoints $failing
figure design total_negative_slack_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
if {$failing} { fail "$failing endpoints fail $check" }
report report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end
report report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1

# PARTITION BOUNDARIES
foreach copy $copies {
    foreach direction {input output} item [list into_$copy out_of_$copy] {
        set pins [get_pins -filter "direction == $direction" $copy/*]
        set paths [find_timing_paths -path_delay $side -through $pins -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
        if {![llength $paths]} {
            fail "no timed path crosses the ${direction}s of $copy"
            continue
        }
        figure $item ${check}_slack_ps [format %.1f [get_property [lindex $paths 0] slack]] [lindex $paths 0]
        report report_checks -path_delay $side -through $pins -group_path_count 5 -endpoint_path_count 1 -format end
        report report_checks -path_delay $side -through $pins -format full_clock_expanded -fields {slew cap fanout} \
            -digits 1
    }
}

# SENSOR TEMPERATURE CODE
# The bound from the sensor's asynchronous pins must be timed, into the toggle synchronizer as well.
if {$mode eq "func" && $side eq "max"} {
    foreach item {temp_code temp_valid} pattern {u_sensor/temp_code[*] u_sensor/temp_valid} {
        set pins [get_pins $pattern]
        set path [lindex [find_timing_paths -path_delay max -from $pins -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
            fail "no bounded path from u_sensor/$item"
            continue
        }
        figure sensor_$item max_delay_slack_ps [format %.1f [get_property $path slack]] $path
        report report_checks -path_delay max -from $pins -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
}

# PORT REGISTER CLOCKS
# Each register's clock arrival is taken midway between its early and late arrival, as the budgets' reference is.
proc clock_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Ports, macros and clock gates are left out.
proc add_register {pins_name pin} {
    upvar $pins_name pins
    if {[$pin is_top_level_port]} return
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::macro_cells} return
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
        dict set pins [get_full_name $clock_pin] $clock_pin
    }
}

# Clock pins of the registers at the starts (from) or ends (to) of the paths through pins
proc registers_at {pins end} {
    set found {}
    foreach path [find_timing_paths -path_delay min_max -through $pins -group_path_count 100000 -endpoint_path_count 1] {
        add_register found [get_property $path [dict get {from startpoint to endpoint} $end]]
    }
    return $found
}

proc clock_row {label found} {
    if {![dict size $found]} {
        fail "no register found for $label"
        return
    }
    set arrivals {}
    dict for {name pin} $found { lappend arrivals [list [clock_arrival $pin] $name] }
    set arrivals [lsort -real -index 0 $arrivals]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
    set farthest [lindex [lsort -real -decreasing -index 0 \
        [lmap entry $arrivals { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] 0]
    note [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f  %s" $label [llength $arrivals] $mean [lindex $arrivals 0 0] \
        [lindex $arrivals end 0] [lindex $farthest 0] [lindex $farthest 1]]
    return $mean
}

proc clock_rows {label found} {
    foreach clock {clk hclk} {
        set pins [dict filter $found script {name pin} {
            expr {$clock in [lmap object [get_property $pin clocks] { get_name $object }]}
        }]
        if {[dict size $pins]} { clock_row "$label, $clock" $pins }
    }
}

note "\nClock arrival at the port registers, midway between early and late:"
note [format "%-34s %6s %8s %8s %8s %8s  %s" registers count mean earliest latest skew "farthest from the mean"]
set data_inputs [lmap port [all_inputs] {
    if {[regexp {^(clk|hclk|rst_n|scan_.*)$} [get_name $port]]} continue
    set port
}]
set data_outputs [lmap port [all_outputs] { if {[string match scan_* [get_name $port]]} continue; set port }]
clock_rows "top ports" [dict merge [registers_at $data_inputs to] [registers_at $data_outputs from]]
clock_rows "top scan ports" [dict merge [registers_at [get_ports -quiet {scan_in[*]}] to] \
    [registers_at [get_ports -quiet {scan_out[*]}] from]]

foreach copy $copies {
    set inputs [get_pins -filter "direction == input" $copy/*]
    set inputs [lmap pin $inputs { if {[get_name $pin] eq "clk"} continue; set pin }]
    set outputs [get_pins -filter "direction == output" $copy/*]
    set inside {}
    set facing {}
    dict for {name pin} [dict merge [registers_at $inputs to] [registers_at $outputs from] \
            [registers_at $inputs from] [registers_at $outputs to]] {
        if {[level_of $name] eq $copy} { dict set inside $name $pin } else { dict set facing $name $pin }
    }

    # The copy's clock pin is hierarchical, so its arrival is read at the first cells inside.
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $copy/clk]] {
        if {[level_of [get_full_name $pin]] eq $copy && ![get_property $pin is_hierarchical]} {
            lappend entry [clock_arrival $pin]
        }
    }
    if {[llength $entry]} { note [format "%-34s %6s %8.1f" "$copy clock pin" "" [tcl::mathfunc::min {*}$entry]] }

    set inside_mean [clock_row "$copy port registers" $inside]
    set facing_mean [clock_row "top registers facing $copy" $facing]
    if {$inside_mean ne "" && $facing_mean ne ""} {
        figure $copy port_register_clock_offset_ps [format %+.1f [expr {$inside_mean - $facing_mean}]]
    }
}
note ""

# ALARM STOP
# sensor alarm at N, alarm_capture at N+1, alarm_stop at N+2, stop_q of each copy at N+3, and the array gate's
# enable, which suppresses edge N+4. Shift holds scan_mode high, which blocks the alarm, so the stop is timed in
# the functional mode only.
proc register {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        fail "expected one register $pattern, found [llength $cells]"
        return ""
    }
    return $cells
}

proc hop {item args} {
    set path [lindex [find_timing_paths -path_delay $::side {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        set loose [find_timing_paths -path_delay $::side {*}$args -unconstrained -group_path_count 1]
        fail "alarm hop $item is [expr {[llength $loose] ? "unconstrained" : "missing"}]"
        return
    }
    set slack [format %.1f [get_property $path slack]]
    figure $item ${::check}_slack_ps $slack $path
    if {$slack < 0} { fail "alarm hop $item fails $::check by $slack ps" }
    report report_checks -path_delay $::side {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

if {$mode eq "func"} {
    set capture [register alarm_capture*]
    set stop [register alarm_stop*]
    if {$capture ne ""} { hop alarm_capture -from [get_cells u_sensor] -through [get_pins u_sensor/alarm] -to $capture }
    if {$capture ne "" && $stop ne ""} { hop alarm_stop -from $capture -to $stop }
    foreach copy $copies {
        set port_flop [register $copy/stop_q*]
        if {$port_flop eq ""} continue
        if {$stop ne ""} { hop $copy/stop_q -from $stop -to $port_flop }
        set enable [get_pins -quiet $copy/u_array_gate.u_icg/ENA]
        if {$enable eq ""} {
            fail "$copy has no array gate u_array_gate.u_icg"
            continue
        }
        hop $copy/u_array_gate.u_icg -from $port_flop -to $enable
    }
} else {
    note "alarm stop: timed in func, since scan_mode holds the alarm low in $mode"
}

finish
