#!/bin/bash
# usage: ODB=database BUILD=folder scripts/scan_enable_proof_selftest.sh
# runs the scan enable proof on two bad inputs and expects it to fail on each
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${ODB:?ODB is not set}
build=${BUILD:-build/scan_enable_proof_selftest}
openroad=${OPENROAD:-openroad}
mkdir -p "$build"
build=$(cd "$build" && pwd)
failed=0

# constraints without the scan_en case analysis
grep -v 'set_case_analysis 0 \[get_ports scan_en\]' "$root/constraints/vcap_func.sdc" > "$build/no_case.sdc"
if cmp -s "$build/no_case.sdc" "$root/constraints/vcap_func.sdc"; then
  echo "selftest: the scan_en case analysis was not found in vcap_func.sdc"
  exit 1
fi

# a database copy in which one scan enable is driven by a data net
cat > "$build/break_enable.tcl" <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  set data [$inst findITerm D]
  if {$enable eq "NULL" || $data eq "NULL" || [$data getNet] eq "NULL"} continue
  $enable disconnect
  $enable connect [$data getNet]
  puts "[$inst getName]/SE now on [[$data getNet] getName]"
  break
}
write_db $::env(BROKEN_ODB)
TCL
ODB=$odb BROKEN_ODB=$build/broken_enable.odb "$openroad" -no_init -exit "$build/break_enable.tcl" \
  > "$build/break_enable.log" 2>&1 || { echo "selftest: cannot write the broken copy, see $build/break_enable.log"; exit 1; }

expect_failure() {
  local name=$1
  shift
  env "$@" "$openroad" -no_init -exit "$root/scripts/scan_enable_proof.tcl" > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "scan_enable_proof: FAIL" "$build/$name.log"; then
    echo "$name: failed as expected: $(grep -m1 '^FAIL' "$build/$name.log")"
  else
    echo "$name: the proof did not fail, see $build/$name.log"
    failed=1
  fi
}

expect_failure no_case_analysis ODB="$odb" MODE_SDC="$build/no_case.sdc"
expect_failure enable_on_data ODB="$build/broken_enable.odb"
rm -f "$build/broken_enable.odb"

if [ $failed -ne 0 ]; then
  echo "scan_enable_proof_selftest: FAIL"
  exit 1
fi
echo "scan_enable_proof_selftest: PASS"
