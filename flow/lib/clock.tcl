# TREE SINKS
# Register and macro clock pins below a net, through the tree's buffers and inverters. A clock gate ends the walk.
proc clock_sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } else {
                    lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        set nets $next
    }
    return $sinks
}

# Mean late arrival of a rising clock edge at the pins, in ps.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / max([llength $pins], 1)}]
}

# DELAY CHAINS
# Chains of the tree builder's delay buffers, each from its head to its tail.
proc delay_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set driver [[$inst findITerm A] getNet]
        set head 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} { set head 0 }
        }
        if {!$head} continue
        set chain [list $inst]
        while {1} {
            set following {}
            foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
                    set following [$iterm getInst]
                }
            }
            if {$following eq ""} break
            lappend chain $following
        }
        lappend chains $chain
    }
    return $chains
}

# Takes a buffer out of the tree and joins its load to its driver.
proc remove_clock_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# BRANCH BALANCE
# Shortens every delay chain whose sinks arrive later than the target by more than half a buffer's delay.
proc balance_delay_chains {target parasitics} {
    foreach chain [delay_chains] {
        set tail [lindex $chain end]
        set sinks [clock_sinks_below [[$tail findITerm Y] getNet]]
        set before [mean_arrival $sinks]
        set removed 0
        while {[llength $chain] > 0} {
            set head [lindex $chain 0]
            set step [expr {[get_property [sta::find_pin [$head getName]/Y] arrival_max_rise] -
                            [get_property [sta::find_pin [$head getName]/A] arrival_max_rise]}]
            if {[mean_arrival $sinks] - $target < $step / 2} break
            remove_clock_buffer $head
            set chain [lrange $chain 1 end]
            incr removed
            estimate_parasitics -$parasitics
        }
        puts [format "balance_delay_chains: %d sinks from %.1f to %.1f ps against %.1f, %d delay buffers removed" \
            [llength $sinks] $before [mean_arrival $sinks] $target $removed]
    }
}
