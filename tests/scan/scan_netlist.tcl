set level $::env(SCAN_LEVEL)
set out $::env(SCAN_DIR)
set clocks $::env(SCAN_CLOCKS)
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

proc fail {message} {
    puts "SCAN FAIL $message"
    exit 1
}

proc is_flop {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }

# Length and inversion of chain k inside a hardened block, from the block's own trace.
proc block_chain {master chain} {
    set file [file join [file dirname $::out] $master chains.txt]
    if {![file exists $file]} { fail "no chain trace of block $master ($file)" }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        if {[lindex $line 0] eq "chain" && [lindex $line 1] == $chain} { return [list [lindex $line 3] [lindex $line 5]] }
    }
    fail "chain $chain of block $master is not in $file"
}

# Next element of a chain from a net, searched breadth first through the buffers and inverters that hold repair
# puts on scan nets: a scan output port, the SI pin of a scan flop or the scan input of a hardened block. The
# result carries how often the way there inverts.
proc next_element {net} {
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next_front {}
        foreach item $front {
            lassign $item net inverted
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} { return [list port [$bterm getName] {} $inverted] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [is_scan_flop $inst]} { return [list flop $inst {} $inverted] }
                if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
                    return [list block $inst $inner $inverted]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} continue
                set output [$inst findITerm Y]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                lappend next_front [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
            }
        }
        set front $next_front
    }
    return {}
}

# CHAIN TRACE
# Follows each scan input through SI and QN of the scan flops, and through the scan ports of hardened blocks,
# to the scan output that it reaches.
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} { $bterm getName } else continue
}]]
if {![llength $scan_ins]} { fail "$level has no scan_in port" }

set chained {}
set lengths {}
set inversions {}
set chain_file [open $out/chains.txt w]
foreach port $scan_ins {
    if {![regexp {\[(\d+)\]} $port -> chain]} { set chain 0 }
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} { fail "$port is not connected" }
    set length 0
    set inverted 0
    set flops {}
    set blocks {}
    while {1} {
        set element [next_element $net]
        if {$element eq ""} { fail "chain $chain ends on net [$net getName] after $length flops" }
        lassign $element kind inst inner through
        set inverted [expr {$inverted ^ $through}]
        if {$kind eq "port"} {
            set end $inst
            break
        }
        if {$kind eq "flop"} {
            if {[dict exists $chained [$inst getName]]} { fail "flop [$inst getName] is on two chains" }
            dict set chained [$inst getName] $chain
            lappend flops $inst
            incr length
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm QN] getNet]
        } else {
            set master [[$inst getMaster] getName]
            lassign [block_chain $master $inner] inner_length inner_inverted
            incr length $inner_length
            set inverted [expr {$inverted ^ $inner_inverted}]
            lappend blocks "[$inst getName]/$inner"
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
        }
        if {$net eq "NULL"} { fail "chain $chain stops at an open output of [$inst getName]" }
    }
    if {![regexp {\[(\d+)\]} $end -> end_chain]} { set end_chain 0 }
    if {$end_chain != $chain} { fail "$port reaches $end" }
    puts $chain_file "chain $chain length $length inverted $inverted flops [llength $flops] blocks {$blocks}"
    puts "chain $chain: $port to $end, $length flops ([llength $flops] at this level, blocks: [join $blocks]),\
        [expr {$inverted ? "inverting" : "not inverting"}]"
    dict set lengths $chain $length
    dict set inversions $chain $inverted
    set chain_flops($chain) $flops
}
close $chain_file

# FLOP COUNT
set flop_count 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    incr flop_count
    if {![dict exists $chained [$inst getName]]} { fail "flop [$inst getName] ([[$inst getMaster] getName]) is on no chain" }
}
puts "flops at this level: $flop_count, chained: [dict size $chained]"

# BROKEN CHAIN
# For the failure demonstration only: the middle flop of chain 0 is bypassed, so the netlist's chain is one
# flop shorter than the trace above.
if {[info exists ::env(SCAN_BREAK)]} {
    set flops $chain_flops(0)
    set middle [expr {[llength $flops] / 2}]
    set bypassed [lindex $flops $middle]
    set next_si [[lindex $flops [expr {$middle + 1}]] findITerm SI]
    set source [[$bypassed findITerm SI] getNet]
    $next_si disconnect
    $next_si connect $source
    puts "broken: [$bypassed getName] bypassed on chain 0"
}

# NETLIST
# Cells without signal pins (taps, fill, decap) have no simulation model and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/$level.v

# BENCH PARAMETERS
set chains [dict size $lengths]
set header [open $out/scan_chains.svh w]
puts $header "localparam int CHAINS = $chains;"
puts $header "localparam bit \[CHAINS-1:0\] INVERTED = [expr {$chains}]'b[join [lmap chain [lsort -integer -decreasing [dict keys $inversions]] { dict get $inversions $chain }] {}];"
puts $header "localparam bit \[CHAINS*32-1:0\] LENGTHS = {[join [lmap chain [lsort -integer -decreasing [dict keys $lengths]] { format "32'd%d" [dict get $lengths $chain] }] {, }]};"
close $header

# Every input other than the clocks and the scan enables stays low during shift.
set wrapper [open $out/scan_dut.sv w]
puts $wrapper "module scan_dut (input logic shift_clock, input logic \[[expr {$chains - 1}]:0\] scan_in, output logic \[[expr {$chains - 1}]:0\] scan_out);"
set connections {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp {^([^\[]+)} $name -> base]} continue
    if {[dict exists $connections $base]} continue
    if {$base in $clocks} {
        dict set connections $base shift_clock
    } elseif {$base in {scan_en scan_mode}} {
        dict set connections $base "1'b1"
    } elseif {$base in {scan_in scan_out}} {
        dict set connections $base $base
    } elseif {[$bterm getIoType] eq "INPUT"} {
        dict set connections $base "'0"
    } else {
        dict set connections $base ""
    }
}
puts $wrapper "  $level dut ("
puts $wrapper [join [lmap {port signal} $connections { format "    .%s(%s)" $port $signal }] ",\n"]
puts $wrapper "  );"
puts $wrapper "endmodule"
close $wrapper

# CLOCK GATE MODELS
# Cell models read from Liberty leave out the integrated clock gates, so each one used here gets a latch model.
set gates [open $out/clock_gates.v w]
set written {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] || [dict exists $written $master]} continue
    dict set written $master 1
    puts $gates "module $master (input CLK, input ENA, input SE, output GCLK);"
    puts $gates "  reg enable_latch;"
    puts $gates "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;"
    puts $gates "  assign GCLK = CLK & enable_latch;"
    puts $gates "endmodule"
}
close $gates
puts "scan netlist of $level written to $out"
