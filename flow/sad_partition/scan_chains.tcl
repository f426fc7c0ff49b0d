# CHAINS
# Two chains of the clk domain, stitched by location once the flops are placed. SDFH has only QN, so every flop
# inverts and a chain's output is the input inverted once per flop.
source $::env(FLOW_LIB)/scan.tcl

# A synchronizer's second stage follows its first, so that no chain ends on a first stage.
set follow {}
foreach inst [scan_flops] {
    set name [$inst getName]
    if {[regsub {meta(\W|$)} $name {q\1} second] && [[ord::get_db_block] findInst $second] ne "NULL"} {
        dict set follow $name $second
    }
}

stitch_scan_chains [scan_flops] {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} $follow

# SUPPLIES
# Buffers from timing-driven placement have no supply connection yet.
global_connect
