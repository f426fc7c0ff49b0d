# CHAINS
# Chains 8 and 9 take the clk flops and chain 10 the hclk flops, stitched by location after global placement.
# Chains 0 to 7 run through the partitions and are wired in the RTL.
source $::env(FLOW_LIB)/scan.tcl

# A synchronizer's second stage follows its first, so that no chain ends on a first stage. The core reset
# synchronizer names its second stage rst_n_out, the others q.
set follow {}
foreach inst [scan_flops] {
    set name [$inst getName]
    foreach second_stage {q rst_n_out} {
        if {[regsub {meta(\W|$)} $name "$second_stage\\1" second] && [[ord::get_db_block] findInst $second] ne "NULL"} {
            dict set follow $name $second
        }
    }
}

set fabric {}
foreach cell [all_registers -clock hclk -cells] {
    dict set fabric [sta::sta_to_db_inst $cell] 1
}
set core_flops {}
set fabric_flops {}
foreach inst [scan_flops] {
    if {[dict exists $fabric $inst]} {
        lappend fabric_flops $inst
    } else {
        lappend core_flops $inst
    }
}

stitch_scan_chains $core_flops {scan_in[8] scan_in[9]} {scan_out[8] scan_out[9]} $follow
stitch_scan_chains $fabric_flops {scan_in[10]} {scan_out[10]} $follow
