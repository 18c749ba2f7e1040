#!/bin/bash
# usage: [NETLIST=file.v | ODB=file.odb] [BUILD=folder] [SEED=n] scripts/scan_shift.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
here=scripts/scan_shift
build=${BUILD:-build/scan_shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON:-python3}
verilator=${VERILATOR:-verilator}
yosys=${YOSYS:-yosys}
openroad=${OPENROAD:-openroad}
threads=${SCAN_SHIFT_THREADS:-4}
chains=32

fail() {
  echo "scan_shift: $1"
  echo "scan_shift: FAIL"
  exit 1
}

for tool in "$python" "$verilator" "$yosys" make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)
rm -f "$build"/{cells.v,pins.v,clock_gates.v,chains.txt,scan_shift_dut.svh,simulation.log}

# a database is written out the way the flow writes 6_final.v
if [ -n "${ODB:-}" ]; then
  [ -f "$ODB" ] || fail "$ODB not found"
  command -v "$openroad" > /dev/null || fail "$openroad not found"
  start=$(date +%s)
  rm -f "$build/netlist.v"
  ODB=$ODB NETLIST=$build/netlist.v timeout 900 "$openroad" -no_init -no_splash -threads "$threads" -exit \
    $here/write_netlist.tcl > "$build/write_netlist.log" 2>&1 \
    || fail "writing the netlist of $ODB failed, see $build/write_netlist.log"
  [ -s "$build/netlist.v" ] || fail "no netlist written from $ODB, see $build/write_netlist.log"
  echo "scan_shift: $ODB written out in $(( $(date +%s) - start )) s"
  netlist=$build/netlist.v
else
  netlist=${NETLIST:-build/flow/results/asap7/vcap/base/6_final.v}
fi
[ -f "$netlist" ] || fail "$netlist not found"
echo "scan_shift: netlist $netlist"

# cell models from the kit's typical-corner Liberty files
libraries=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib* 2> /dev/null | grep -v _FAKE)
[ -n "$libraries" ] || fail "no Liberty files under $flow_home/platforms/asap7/lib/NLDM"
functional=""
blackboxes=""
for library in $libraries; do
  functional+="read_liberty -ignore_miss_func $library; "
  blackboxes+="read_liberty -lib $library; "
done
timeout 600 "$yosys" -q -l "$build/cells.log" -p "$functional write_verilog -noattr $build/cells.v" > /dev/null \
  || fail "yosys could not model the cells, see $build/cells.log"
timeout 600 "$yosys" -q -l "$build/pins.log" -p "$blackboxes write_verilog -noattr -blackboxes $build/pins.v" > /dev/null \
  || fail "yosys could not read the cell pins, see $build/pins.log"
"$python" $here/clock_gates.py "$build/pins.v" "$build/clock_gates.v" || fail "no clock gate models"
models=("$build/cells.v" "$build/clock_gates.v" models/*.sv)

# chains traced from scan_out back to scan_in
start=$(date +%s)
timeout 900 "$python" $here/trace.py "$netlist" --models "${models[@]}" --chains $chains \
  --header "$build/scan_shift_dut.svh" --report "$build/chains.txt"
traced=$?
echo "scan_shift: traced in $(( $(date +%s) - start )) s"
[ $traced -le 1 ] || fail "trace.py stopped with status $traced"
[ -f "$build/scan_shift_dut.svh" ] || fail "trace.py wrote no chain table"

# shift simulation
rm -rf "$build/obj"
start=$(date +%s)
timeout 3600 "$verilator" --binary --timing -j "$threads" --top-module scan_shift_tb --Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY -Wno-MULTITOP \
  -fno-dfg -CFLAGS -O0 +incdir+"$build" $here/scan_shift_tb.sv "$netlist" "${models[@]}" \
  > "$build/verilator.log" 2>&1 || fail "verilator failed, see $build/verilator.log"
echo "scan_shift: simulation built in $(( $(date +%s) - start )) s"

start=$(date +%s)
timeout 1800 "$build/obj/Vscan_shift_tb" +seed="${SEED:-1}" > "$build/simulation.log" 2>&1
status=$?
echo "scan_shift: simulation ran in $(( $(date +%s) - start )) s"
grep -E '^(chain|seed|simulation)' "$build/simulation.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $build/simulation.log"

# every chain must pass both the trace and the shift
result=$(grep '^simulation: ' "$build/simulation.log" | tail -n 1)
passed=$(grep -cE '^chain +[0-9]+  traced .*  pass$' "$build/simulation.log")
case $result in
  "simulation: PASS" | "simulation: FAIL ("*) ;;
  *) fail "no result in $build/simulation.log" ;;
esac
if [ $traced -eq 0 ] && [ "$result" = "simulation: PASS" ] && [ "$passed" -eq $chains ]; then
  echo "scan_shift: PASS"
  exit 0
fi
echo "scan_shift: FAIL ($(( chains - passed )) of $chains chains, trace status $traced)"
exit 1
