#!/bin/bash
# usage: [NETLIST=file.v | ODB=file.odb] [BUILD=folder] scripts/scan_shift/selftest.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build/scan_shift_selftest}
python=${PYTHON:-python3}
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
summary=$build/selftest.txt
: > "$summary"
failed=0

note() {
  echo "$1" | tee -a "$summary"
}

# reference run, which also lists every chain's flops
start=$(date +%s)
BUILD=$build/reference scripts/scan_shift.sh > "$build/reference.log" 2>&1
status=$?
last=$(tail -n 1 "$build/reference.log")
note "reference: $last (exit $status, $(( $(date +%s) - start )) s)"
if [ $status -ne 0 ] || [ "$last" != "scan_shift: PASS" ]; then
  note "scan_shift_selftest: FAIL (the unchanged netlist does not pass, see $build/reference.log)"
  exit 1
fi
netlist=$(sed -n 's/^scan_shift: netlist //p' "$build/reference.log")
[ -f "$netlist" ] || { note "scan_shift_selftest: FAIL (no reference netlist)"; exit 1; }

# mutant and chains, what the trace must report (- for nothing), and whether the shift itself must break.
# a lockup latch of the wrong level still shifts in a zero-delay simulation, so only the trace sees it.
mutants=(
  "cut 5|broken: unconnected scan input|shift"
  "swap 9 20|starts at scan_in|shift"
  "enable 13|-|shift"
  "latch|open in the wrong clock phase|trace"
)
for mutant in "${mutants[@]}"; do
  IFS='|' read -r arguments expected broken <<< "$mutant"
  read -r kind chains <<< "$arguments"
  folder=$build/$kind
  mkdir -p "$folder"
  if ! "$python" scripts/scan_shift/mutate.py "$kind" "$netlist" "$build/reference/chains.txt" \
    "$folder/netlist.v" --chains $chains > "$folder/mutate.txt" 2>&1; then
    note "$kind: mutate.py failed: $(tail -n 1 "$folder/mutate.txt")"
    failed=$((failed + 1))
    continue
  fi
  chains=$(head -n 1 "$folder/mutate.txt")
  note "$kind: $(tail -n 1 "$folder/mutate.txt")"
  if [ "$chains" = "none" ]; then
    note "$kind: FAIL, nothing to break in this netlist"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  ODB= NETLIST=$folder/netlist.v BUILD=$folder scripts/scan_shift.sh > "$folder/scan_shift.log" 2>&1
  status=$?
  last=$(tail -n 1 "$folder/scan_shift.log")
  note "$kind: $last (exit $status, $(( $(date +%s) - start )) s)"

  # the check must fail on the broken chains alone, and not for want of a tool
  caught=1
  [ $status -eq 1 ] && [[ $last == "scan_shift: FAIL ("* ]] || caught=0
  grep -q '^simulation: ' "$folder/scan_shift.log" || caught=0
  for chain in $chains; do
    line=$(grep -E "^chain +$chain  traced " "$folder/scan_shift.log")
    note "$kind: $line"
    [[ $line == *"  FAIL" ]] || caught=0
    if [ "$broken" = shift ]; then
      [[ $line == *"shifted none"* ]] || caught=0
    fi
    if [ "$expected" != "-" ]; then
      problem=$(grep -E "^chain +$chain  problem: " "$folder/scan_shift.log" | head -n 1)
      note "$kind: ${problem:-chain $chain  no problem traced}"
      [[ $problem == *"$expected"* ]] || caught=0
    fi
  done
  lines=$(grep -cE '^chain +[0-9]+  traced ' "$folder/scan_shift.log")
  others=$(grep -E '^chain +[0-9]+  traced ' "$folder/scan_shift.log" | grep -cv '  pass$')
  [ "$lines" -eq 32 ] && [ "$others" -eq "$(wc -w <<< "$chains")" ] || caught=0
  if [ $caught -eq 1 ]; then
    note "$kind: caught"
  else
    note "$kind: NOT caught as expected, see $folder/scan_shift.log"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  note "scan_shift_selftest: PASS"
else
  note "scan_shift_selftest: FAIL ($failed)"
  exit 1
fi
