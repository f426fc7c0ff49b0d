#!/bin/bash
# usage: scripts/timing_compare.sh OUT ODB STAGE_SDC FLOW_SPEF SIGNOFF_SPEF VIEWS
# Times one routed top database the flow's way (three variants, both corners) and sign-off's way (SS and FF), two
# threads a session, and writes OUT_setup.tsv, OUT_hold.tsv and the same for the partitions' pins and the SRAMs.
set -euo pipefail
out=$1 odb=$2 stage_sdc=$3 flow_spef=$4 signoff_spef=$5 views=$6
root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} COMPARE_ODB=$odb COMPARE_STAGE_SDC=$stage_sdc COMPARE_VIEWS=$views
export COMPARE_COUNT=${COMPARE_COUNT:-300} COMPARE_SDC=$root/constraints/motion_stats_func.sdc
export COMPARE_SETUP=$root/flow/motion_stats/setup.tcl

session() {
    COMPARE_WAY=$1 COMPARE_SPEF=$2 COMPARE_CORNER=$3 COMPARE_OUT=${out}_$4 \
        openroad -no_splash -no_init -threads 2 -exit "$root/scripts/timing_compare.tcl" > "${out}_$4.log" 2>&1
}

cd "$root"
pids=()
session flow "$flow_spef" - flow & pids+=($!)
session flow_derates "$flow_spef" - flow_derates & pids+=($!)
session flow_fixed "$flow_spef" - flow_fixed & pids+=($!)
session signoff "$signoff_spef" SS signoff_SS & pids+=($!)
for pid in "${pids[@]}"; do wait "$pid"; done
session signoff "$signoff_spef" FF signoff_FF
for side in setup hold; do
    corner=$([ $side = setup ] && echo SS || echo FF)
    for group in "" _to_partition _from_partition _to_sram _from_sram; do
        python3 "$root/scripts/timing_compare.py" --count 50 --way flow "${out}_flow${group}_$side.rpt" \
            --way flow_derates "${out}_flow_derates${group}_$side.rpt" \
            --way flow_fixed "${out}_flow_fixed${group}_$side.rpt" \
            --way signoff "${out}_signoff_${corner}${group}_$side.rpt" > "${out}${group}_$side.tsv"
    done
done
cat "${out}"_*_worst.rpt
