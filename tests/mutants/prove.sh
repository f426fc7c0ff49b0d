#!/usr/bin/env bash
set -u
folder=$1
seconds=$2
top=$3
cells=$4
differs=$5
observers=$6
shift 6
root=$PWD

# The last line is the verdict. Exit 0: equivalent, 1: a trace tells the copies apart, 2: neither.
not_run() {
  echo "VERDICT not run: $1"
  exit 2
}

# MUTATED COPY
rm -rf "$folder"
mkdir -p "$folder/gate"
cp -r rtl "$folder/gate/"
for patch in "$@"; do
  patch -s -p1 -d "$folder/gate" < "$patch" || not_run "$patch does not apply"
done
diff -rq rtl "$folder/gate/rtl" > /dev/null && not_run "the patches leave the RTL as it is"

# SCOPE OF BOTH COPIES
for role in gold gate; do
  rtl=rtl
  [ "$role" = gate ] && rtl=$folder/gate/rtl
  PROOF_RTL=$rtl PROOF_ROLE=$role PROOF_TOP=$top PROOF_CELLS="$cells" PROOF_DIFFERS="$differs" \
  PROOF_OBSERVERS="$observers" PROOF_OUT=$folder/$role.il \
    yosys -q -l "$folder/$role.log" -c tests/mutants/scope.tcl > /dev/null 2>&1 ||
    not_run "no $role scope, see $folder/$role.log"
done

# MITER
(cd "$folder" && yosys -q -l miter.log -s "$root/tests/mutants/miter.ys" > /dev/null 2>&1) ||
  not_run "no miter, see $folder/miter.log"
grep -q -e '^init' -e '^ninitff' "$folder/miter.map" && not_run "a register has no start value"
read -r _ _ inputs latches _ < "$folder/miter.aig"
compared=$(grep -c ' output ' "$folder/gold.il")
echo "scope $top${cells:+ ($cells)}: $compared signals compared (ports, registers and observers)," \
  "$inputs inputs, $latches registers in the miter"

# INDUCTION
# PROOF_INDUCTION=N asks for k-induction first: no trace in the first N cycles from the all-zero start, then an
# induction step over fewer than N cycles. PDR finds no invariant in its time when the observers compare two keys
# by magnitude, which an induction step decides at once. Anything else goes on to PDR.
frames=${PROOF_INDUCTION:-}
if [ -n "$frames" ]; then
  start=$(date +%s)
  timeout $((seconds + 60)) yosys-abc -c "read_aiger $folder/miter.aig; bmc3 -F $frames -T $seconds" \
    > "$folder/bmc.log" 2>&1
  grep -e 'was asserted' -e 'No output asserted' "$folder/bmc.log" | tail -n 1
  if grep -q 'was asserted in frame' "$folder/bmc.log"; then
    echo "VERDICT different after $(( $(date +%s) - start )) s: $(grep -o 'asserted in frame [0-9]*' \
      "$folder/bmc.log" | head -n 1)"
    exit 1
  fi
  if grep -q "No output asserted in $frames frames" "$folder/bmc.log"; then
    for depth in $(seq 1 $((frames - 1))); do
      timeout $((seconds + 60)) yosys-abc -c "read_aiger $folder/miter.aig; ind -F $depth -T $seconds" \
        > "$folder/ind.log" 2>&1
      if grep -q 'Networks are equivalent' "$folder/ind.log"; then
        echo "no trace in $frames cycles, induction step over $depth"
        echo "VERDICT equivalent after $(( $(date +%s) - start )) s, by induction"
        exit 0
      fi
    done
  fi
fi

# PROOF
# PDR either finds a trace from the all-zero start on which an output differs, or an inductive invariant that it
# checks again before it reports the property proved.
start=$(date +%s)
timeout $((seconds + 60)) yosys-abc -c "read_aiger $folder/miter.aig; pdr -T $seconds" > "$folder/pdr.log" 2>&1
elapsed=$(( $(date +%s) - start ))
grep -e 'Verification of invariant' -e 'Property proved' -e 'was asserted' -e 'UNDECIDED' -e 'timeout' \
  "$folder/pdr.log" | tail -n 3
if grep -q 'Property proved' "$folder/pdr.log" &&
   grep -q 'Verification of invariant .* was successful' "$folder/pdr.log"; then
  echo "VERDICT equivalent after $elapsed s"
  exit 0
fi
if grep -q 'was asserted in frame' "$folder/pdr.log"; then
  echo "VERDICT different after $elapsed s: $(grep -o 'asserted in frame [0-9]*' "$folder/pdr.log" | head -n 1)"
  exit 1
fi
echo "VERDICT undecided: no proof and no trace after $elapsed s, see $folder/pdr.log"
exit 2
