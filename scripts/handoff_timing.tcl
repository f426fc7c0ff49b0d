source flow/lib/checks.tcl

# SESSION
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_TIMING_DIR)
set database $::env(HANDOFF_DATABASE)
set parasitics $::env(HANDOFF_SPEF)
set name ${level}_${mode}_${corner}
set release [expr {[info exists ::env(HANDOFF_RELEASE)] ? [string trim $::env(HANDOFF_RELEASE)] : ""}]
if {$release eq ""} {
    check_fail "no release name (HANDOFF_RELEASE)"
    check_verdict "handoff timing $name"
}

if {$level ni {sad_partition motion_stats} || $mode ni {func shift} || $corner ni {SS FF}} {
    check_fail "unknown session $level $mode $corner"
    check_verdict "handoff timing $name"
}
set limit [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set role [dict get {SS slow FF fast} $corner]

# INPUTS
set kit_views $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_views [list $kit_views/fakeregfile_128x64.lib]
if {$level eq "motion_stats"} {
    lappend macro_views $kit_views/fakeram7_256x256.lib views/droop_temp_sensor_$role.lib \
        $::env(HANDOFF_PARTITION_VIEWS)/sad_partition_$role.lib
}
set sdc constraints/${level}_$mode.sdc
foreach file [concat $database $parasitics $sdc $macro_views] {
    if {![file isfile $file]} { check_fail "missing input $file" }
}
if {[llength $::check_failures]} { check_verdict "handoff timing $name" }

suppress_message STA 1212
read_db $database

# LIBRARIES
# The kit's clock gates give CLK to GCLK as an unconditional arc beside a fall-only arc under
# when "(ENA) + (!ENA * SE)". OpenSTA drops the unconditional arc once that condition holds, so in shift, with
# scan_en at 1, no rising edge would leave a gate. Sign-off reads the kit with the condition taken off, and so do
# these sessions, from views rewritten in the work folder.
proc without_gate_condition {kit_file view} {
    set channel [open $kit_file]
    if {[file extension $kit_file] eq ".gz"} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
    set rewritten [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
    if {$gates == 0 || $rewritten != $gates} { error "$kit_file: $rewritten of $gates clock gates rewritten" }
    set channel [open $view w]
    puts -nonewline $channel $text
    close $channel
}

set code [dict get {slow SS fast FF} $role]
set work $::env(HANDOFF_WORK)/liberty_$corner
file mkdir $work
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
        set file [lindex [lsort [glob $kit_views/asap7sc7p5t_${group}_${vt}_${code}_nldm_*]] 0]
        if {$group eq "SEQ"} {
            set view $work/[file rootname [file tail $file]].lib
            if {[catch { without_gate_condition $file $view } message]} {
                check_fail "cannot rewrite the clock gates: $message"
                check_verdict "handoff timing $name"
            }
            set file $view
        }
        read_liberty $file
    }
}
foreach file $macro_views { read_liberty $file }

# PARASITICS
# Sign-off writes its SPEF with the divider |, which the reader must be told of.
set channel [open $parasitics]
set divider /
while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $channel
sta::set_path_divider $divider
read_spef $parasitics
sta::set_path_divider /

# A driver whose net has no load (the tree's dummy loads, unread inputs) has no wire to annotate.
proc has_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { return 1 }
    if {[$pin is_top_level_port]} {
        set net [get_nets -quiet $name]
    } elseif {[$pin net] eq "NULL"} {
        return 0
    } else {
        set net [get_nets -of_objects [get_pins $name]]
    }
    expr {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $annotation] != 2} { check_fail "cannot read report_parasitic_annotation" }
set unannotated {}
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section unannotated; continue }
    if {[regexp {^Found (\d+) partially} $line -> partial]} { set section partial; continue }
    if {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> driver] && [has_loads $driver]} {
        lappend unannotated $driver
    }
}
if {[llength $unannotated]} {
    check_fail "[llength $unannotated] loaded drivers have no parasitics, for example [lindex $unannotated 0]"
}
if {$partial} { check_fail "$partial drivers are partly annotated" }

# CONSTRAINTS
# The functional SDC leaves scan free only for the flow's repair, and sign-off reads it with scan held.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc_strict $sdc
set_propagated_clock [all_clocks]
if {[llength $::check_failures]} { check_verdict "handoff timing $name" }

file mkdir $out_dir
write_sdc -no_timestamp $out_dir/$name.sdc

# REPORT
set report [open $out_dir/$name.rpt w]
proc line {args} { puts $::report [join $args]; flush $::report }
proc ps {value} { format %.1f $value }
proc mean {values} { expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]} }

line "$level, release $release, mode $mode, $corner corner, $check"
line "database     $database"
line "parasitics   $parasitics"
line "constraints  $sdc, clocks propagated"
line "libraries    ASAP7 $corner (LVT, RVT, SLVT), [join [lmap file $macro_views { file tail $file }] {, }]"
line "times in ps; the kit's SRAM views are typical only and carry the SDC's 10% derate at every corner"
line ""

# SUMMARY
# A path found by the timer is gone once it searches again, so its figures are read at once.
set worst [lindex [find_timing_paths -path_delay $limit -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
if {$worst eq ""} {
    check_fail "no timed $check path"
    check_verdict "handoff timing $name"
}
set worst_slack [get_property $worst slack]
set worst_ends "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
set failing [sta::endpoint_violation_count $limit]

# The same figure from the level's sign-off run, which timed this database in its own session
set signoff_text "no sign-off report given"
if {[info exists ::env(HANDOFF_SIGNOFF_REPORT)]} {
    package require json
    set channel [open $::env(HANDOFF_SIGNOFF_REPORT)]
    set figures [dict get [json::json2dict [read $channel]] figures]
    close $channel
    set key ${check}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
        set signoff_text "sign-off's report has no $key"
    } else {
        set signoff_slack [expr {[dict get $figures $key] * 1000.0}]
        set signoff_text "[ps $signoff_slack] in $::env(HANDOFF_SIGNOFF_RUN)"
        if {abs($signoff_slack - $worst_slack) > 0.5} {
            append signoff_text ", DIFFERS by [ps [expr {$worst_slack - $signoff_slack}]] (see the manifest's notes)"
        }
    }
}

line "SUMMARY"
line "worst $check slack        [ps $worst_slack] ($worst_ends)"
line "sign-off's worst slack   $signoff_text"
line "failing endpoints        $failing"
line "total negative slack     [ps [sta::time_sta_ui [sta::total_negative_slack_cmd $limit]]]"
line "timed endpoints          [sta::endpoint_count]"
line ""

line "WORST PATH OF EACH PATH GROUP"
line [format "%-10s %-10s %9s  %s" launch capture slack "startpoint -> endpoint"]
proc clock_name {clock} { expr {$clock in {"" NULL} ? "-" : [get_full_name $clock]} }
foreach path [find_timing_paths -path_delay $limit -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    line [format "%-10s %-10s %9s  %s -> %s" [clock_name [get_property $path startpoint_clock]] \
        [clock_name [get_property $path endpoint_clock]] [ps [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
line ""

# CLOCK INSERTION
# Each register's arrival is taken midway between its early and late edge, as the port budgets count from the
# mean of these over a clock's registers.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] }
}

set sinks {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    foreach clock [get_property $pin clocks] {
        set clock_name [get_full_name $clock]
        if {[dict exists $macros $inst]} {
            lappend macro_pins [list $inst [dict get $macros $inst] [get_property $pin lib_pin_name] $clock_name \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        } else {
            dict lappend sinks $clock_name [arrival $pin]
        }
    }
}

set clock_mean {}
line "CLOCK INSERTION AT THE REGISTERS"
line [format "%-12s %9s %9s %9s %9s %9s" clock registers earliest mean latest spread]
foreach clock [lsort [dict keys $sinks]] {
    set values [dict get $sinks $clock]
    dict set clock_mean $clock [mean $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    line [format "%-12s %9d %9s %9s %9s %9s" $clock [llength $values] [ps $low] [ps [mean $values]] [ps $high] \
        [ps [expr {$high - $low}]]]
}
line ""
if {[llength $macro_pins]} {
    line "CLOCK PINS OF MACROS (early and late arrival)"
    line [format "%-44s %-20s %-6s %-10s %9s %9s" instance cell pin clock early late]
    foreach entry [lsort -index 0 $macro_pins] {
        lassign $entry inst cell pin clock early late
        line [format "%-44s %-20s %-6s %-10s %9s %9s" $inst $cell $pin $clock [ps $early] [ps $late]]
    }
    line ""
}

# PORTS
# Sides from the pin shapes against the die, budgets from the constraints as the timer holds them.
set block [ord::get_db_block]
set die [$block getDieArea]
proc port_place {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {none {} {}} }
    set box [$bterm getBBox]
    set gaps [list west [expr {[$box xMin] - [$::die xMin]}] east [expr {[$::die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$::die yMin]}] north [expr {[$::die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set centre [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    }
    list $side [expr {$centre / [$::block getDbUnitsPerMicron]}] [lsort -unique $layers]
}

proc port_group {port} { regsub {\[[0-9]+\]$} $port {} }

set scale 1.0
set written [open $out_dir/$name.sdc]
set budgets {}
while {[gets $written text] >= 0} {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $text -> clock period]} {
        set scale [expr {[get_property [get_clocks $clock] period] / $period}]
    }
    if {![regexp {^set_(input|output)_delay (\S+) (.*)\[get_ports \{(.+)\}\]\s*$} $text -> direction value options port]} {
        continue
    }
    set clock ""
    regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock
    set value [expr {$value * $scale}]
    set bounds [expr {[string match *-max* $options] ? "max" : [string match *-min* $options] ? "min" : "max min"}]
    set reference [expr {[string match *-reference_pin* $options] ? "mean" : "edge"}]
    foreach bound $bounds { dict set budgets $port $bound $value }
    dict set budgets $port clock $clock
    dict set budgets $port reference $reference
}
close $written

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set group_ports {}
set group_direction {}
set group_sides {}
set group_along {}
set group_layers {}
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    set group [port_group $port_name]
    lassign [port_place $port_name] pin_side along layers
    dict lappend group_ports $group $port_name
    dict set group_direction $group [get_property $port direction]
    dict set group_sides $group $pin_side 1
    if {$along ne ""} { dict lappend group_along $group $along }
    foreach layer $layers { dict set group_layers $group $layer 1 }
}

proc pin_layers {group} {
    if {![dict exists $::group_layers $group]} { return - }
    join [dict keys [dict get $::group_layers $group]] ,
}

proc pin_span {group} {
    if {![dict exists $::group_along $group]} { return - }
    set values [dict get $::group_along $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$low == $high} { return [format %.3f $low] }
    format "%.3f..%.3f" $low $high
}

proc budget_text {ports} {
    set texts {}
    foreach limit {max min} {
        set values [lsort -real -unique [lmap port $ports { if {![dict exists $::budgets $port $limit]} continue
            dict get $::budgets $port $limit }]]
        if {![llength $values]} { return "" }
        lappend texts [expr {[llength $values] == 1 ? [ps $values] : "[ps [lindex $values 0]]..[ps [lindex $values end]]"}]
    }
    join $texts " / "
}

proc budget_field {ports field} {
    join [lsort -unique [lmap port $ports { if {![dict exists $::budgets $port $field]} continue
        dict get $::budgets $port $field }]] ,
}

# Registers behind the inputs and ahead of the outputs, by their clock pins. Macros are left out, as a partition's
# clock pin is not where its registers are clocked.
proc port_registers {ports direction} {
    if {$direction eq "input"} {
        set ends [lmap path [find_timing_paths -path_delay $::limit -from [get_ports $ports] -group_path_count 100000 \
            -endpoint_path_count 1] { get_property $path endpoint }]
    } else {
        set ends [lmap path [find_timing_paths -path_delay $::limit -to [get_ports $ports] -group_path_count 100000 \
            -endpoint_path_count 1] { get_property $path startpoint }]
    }
    set clock_pins {}
    foreach end $ends {
        if {[get_property $end is_port]} continue
        set cell [get_cells -of_objects $end]
        if {[dict exists $::macros [get_full_name $cell]]} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
            dict set clock_pins $pin 1
        }
    }
    dict keys $clock_pins
}

proc worst_through {ports direction} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $::limit $through [get_ports $ports] -sort_by_slack -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $paths]} { return "" }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

set side_order {west north east south none}
set ordered [lsort -command {apply {{a b} {
    set rank_a [lsearch $::side_order [lindex [dict keys [dict get $::group_sides $a]] 0]]
    set rank_b [lsearch $::side_order [lindex [dict keys [dict get $::group_sides $b]] 0]]
    expr {$rank_a != $rank_b ? $rank_a - $rank_b : [string compare $a $b]}
}}} [dict keys $group_ports]]

line "PORTS ($check slack, and the clock at the registers behind each port group)"
line "The budget is the delay outside the level, max / min, counted from the mean arrival of the clock's registers"
line "(mean) or from the clock edge at the pin (edge). Offset is the group's mean arrival less the clock's mean, and"
line "skew the largest distance of one of its registers from the clock's mean."
line [format "%-14s %-11s %-4s %4s %-8s %-15s %-5s %9s %5s %9s %9s %9s %9s" group side dir bits clock budget ref \
    slack regs earliest offset skew latest]
set budget_rows {}
foreach group $ordered {
    set ports [dict get $group_ports $group]
    set direction [dict get $group_direction $group]
    set sides [join [dict keys [dict get $group_sides $group]] ,]
    set clock [budget_field $ports clock]
    set reference [budget_field $ports reference]
    set budget [budget_text $ports]
    if {[lsearch -exact $clock_ports $group] >= 0} {
        set budget "clock"
    } elseif {$budget eq "" && [sta::pin_sim_logic_value [sta::find_pin [lindex $ports 0]]] in {0 1}} {
        set budget "constant"
    } elseif {$budget eq ""} {
        set budget "none"
    }
    lappend budget_rows [list $group $sides $direction [llength $ports] $clock $budget $reference]
    set dir [string range $direction 0 2]
    if {$budget in {clock constant none}} {
        line [format "%-14s %-11s %-4s %4d %-8s %-15s" $group $sides $dir [llength $ports] - $budget]
        continue
    }
    set slack [worst_through $ports $direction]
    set pins [port_registers $ports $direction]
    set arrivals {}
    set offsets {}
    foreach pin $pins {
        set clock_name [get_full_name [lindex [get_property $pin clocks] 0]]
        if {![dict exists $clock_mean $clock_name]} continue
        lappend arrivals [arrival $pin]
        lappend offsets [expr {[arrival $pin] - [dict get $clock_mean $clock_name]}]
    }
    set row [format "%-14s %-11s %-4s %4d %-8s %-15s %-5s %9s %5d" $group $sides $dir [llength $ports] $clock \
        $budget $reference [expr {$slack eq "" ? "untimed" : [ps $slack]}] [llength $arrivals]]
    if {[llength $arrivals]} {
        set skew [tcl::mathfunc::max {*}[lmap value $offsets { expr {abs($value)} }]]
        append row [format " %9s %9s %9s %9s" [ps [tcl::mathfunc::min {*}$arrivals]] [ps [mean $offsets]] [ps $skew] \
            [ps [tcl::mathfunc::max {*}$arrivals]]]
    }
    line $row
}
line ""

# BUDGETS
# Written once a level, from the functional mode at the slow corner.
if {[info exists ::env(HANDOFF_BUDGETS)]} {
    set budget_file [open $::env(HANDOFF_BUDGETS) w]
    puts $budget_file "$level pins and port budgets, release $release, mode $mode, from $sdc"
    puts $budget_file "Die [format %.3f [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]] x\
        [format %.3f [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]] um. Pins: the range of pin centres along\
        their side, in um from the die's lower left corner."
    puts $budget_file "Budget: the delay outside the level in ps, max / min, counted from the mean clock arrival at the"
    puts $budget_file "level's registers (mean) or from the clock edge at the pin (edge)."
    puts $budget_file ""
    puts $budget_file [format "%-6s %-14s %-7s %5s %-19s %-6s %-8s %-15s %s" side group dir bits pins layer clock budget \
        from]
    foreach row $budget_rows {
        lassign $row group sides direction bits clock budget reference
        puts $budget_file [format "%-6s %-14s %-7s %5d %-19s %-6s %-8s %-15s %s" $sides $group $direction $bits \
            [pin_span $group] [pin_layers $group] [expr {$clock eq "" ? "-" : $clock}] \
            $budget [expr {$reference eq "" ? "-" : $reference}]]
    }
    close $budget_file
}

# PATHS
line "WORST ENDPOINTS"
sta::redirect_string_begin
report_checks -path_delay $limit -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
line [sta::redirect_string_end]
line "WORST PATH OF EACH PATH GROUP IN FULL"
sta::redirect_string_begin
report_checks -path_delay $limit -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
line [sta::redirect_string_end]
close $report

puts "handoff timing $name: written to $out_dir, worst $check slack [ps $worst_slack] ps, $failing failing endpoints;\
    sign-off: $signoff_text"
