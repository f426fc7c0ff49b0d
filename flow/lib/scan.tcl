# SCAN CELLS
# Replaces every DFFHQN flop with the SDFH scan flop of the same drive and Vt. The two share CLK, D and QN, so the
# instance keeps its name and nets. SI stays open until the chains are stitched.
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
        set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
        if {$scan_master eq "NULL"} { error "no scan flop for $master" }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    set plain 0
    foreach inst [$block getInsts] {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
    }
    if {$plain} { error "$plain flops have no scan twin" }
    puts "swap_scan_flops: $swapped flops replaced by SDFH"
    return $swapped
}

# Ties the test enable of every clock gate to the scan enable, so that shift clocks every flop.
proc connect_test_enables {scan_enable} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne $enable_net} {
            $pin disconnect
            $pin connect $enable_net
        }
        incr gates
    }
    puts "connect_test_enables: $gates clock gates on $scan_enable"
    return $gates
}

# CHAINS
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# Serpentine order over horizontal bands of the given height (um), starting at the top band.
proc serpentine_order {insts band} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set height [expr {round($band * $dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {-($y / $height)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    return $ordered
}

# Splits the flops into one chain per scan port pair, in serpentine order, and stitches them. Each key of follow must
# be followed by its value (a synchronizer's first stage by its second), so no chain ends on a first stage.
proc stitch_scan_chains {flops scan_ins scan_outs {follow {}} {band 5.4}} {
    set block [ord::get_db_block]
    set followers [dict values $follow]
    set leaders {}
    foreach inst $flops {
        if {[$inst getName] ni $followers} { lappend leaders $inst }
    }
    set order {}
    foreach inst [serpentine_order $leaders $band] {
        lappend order $inst
        if {[dict exists $follow [$inst getName]]} {
            lappend order [$block findInst [dict get $follow [$inst getName]]]
        }
    }

    set chains [llength $scan_ins]
    set total [llength $order]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        while {$end < $total && [dict exists $follow [[lindex $order [expr {$end - 1}]] getName]]} { incr end }
        set members [lrange $order $start [expr {$end - 1}]]
        set start $end

        set previous [[$block findBTerm [lindex $scan_ins $chain]] getNet]
        foreach inst $members {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        connect_scan_out [$block findBTerm [lindex $scan_outs $chain]] $previous
        puts "stitch_scan_chains: [lindex $scan_ins $chain] to [lindex $scan_outs $chain], [llength $members] flops"
    }
}

# Moves a scan output from its tie cell onto the last flop of its chain, through a port buffer placed at the
# pin, since the flow's own port buffering ran before the chains existed.
proc connect_scan_out {port net} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_port_buffer]
    set buffered [odb::dbNet_create $block ${name}_port_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    set old [$port getNet]
    $port disconnect
    $port connect $buffered
    if {$old eq "NULL"} return
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
            return
        }
    }
}
