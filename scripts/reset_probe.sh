#!/bin/bash
# Reset handshake check on the RTL: the testbench's reset run with probes bound into vcap_clock_reset and the two-clock FIFOs.
# usage: [BUILD=folder] [DESIGN=design.json] [PROBE=file.sv] [FIFO_PROBE=file.sv] scripts/reset_probe.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build/reset_probe}
design_json=${DESIGN:-design.json}
probe=${PROBE:-tb/vcap_reset_probe.sv}
fifo_probe=${FIFO_PROBE:-}
verilator=${VERILATOR:-verilator}
python=${PYTHON:-python3}

fail() {
  echo "reset_probe: $1"
  echo "reset_probe: FAIL"
  exit 1
}

for tool in "$verilator" "$python" make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$design_json" ] || fail "$design_json not found"
[ -f "$probe" ] || fail "$probe not found"
[ -z "$fifo_probe" ] || [ -f "$fifo_probe" ] || fail "$fifo_probe not found"
[ -n "$fifo_probe" ] || echo "reset_probe: FIFO_PROBE is empty, the FIFO pointers are not checked"
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)
rm -rf "$build/obj" "$build/models.sv" "$build/build.log" "$build/resets.log"

# design, bench and macro lists and the core_clk period as sign-off takes them, and the include
# folders: the design's own and every folder that holds one of its files
read -r period design bench macros includes < <("$python" - "$design_json" <<'PY'
import json, os, sys
d = json.load(open(sys.argv[1]))
period = [c["period_ns"] for c in d["clocks"] if c["port"] == "core_clk"][0]
folders = list(dict.fromkeys(os.path.abspath(f) for f in d["inc"] + [os.path.dirname(f) for f in d["files"]]))
print(period, ",".join(d["files"]), ",".join(d["bench"]["files"]), ",".join(d["macros"]), ",".join(folders))
PY
) || fail "$design_json not read"
[ -n "$macros" ] || fail "no macros in $design_json"
[ -n "$includes" ] || fail "no include folders from $design_json"
include_options=()
for folder in ${includes//,/ }; do
  include_options+=("-I$folder")
done

# macro models, and functional models of the kit cells that the RTL instantiates
{
  for macro in ${macros//,/ }; do
    [ -f "models/$macro.sv" ] || fail "models/$macro.sv not found"
    echo "\`include \"$root/models/$macro.sv\""
  done
  cat <<'SV'
module AND2x2_ASAP7_75t_R (output wire Y, input wire A, input wire B);
  assign Y = A & B;
endmodule

module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx1_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN);
  logic state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else state <= D;
  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
SV
} > "$build/models.sv" || fail "models not written"

# the same options as the sign-off bench build
start=$(date +%s)
timeout 900 "$verilator" --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe --prefix Vbench \
  --top-module vcap_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j 4 \
  -I"$root/tb" "${include_options[@]}" -I"$root" "$build/models.sv" ${design//,/ } ${bench//,/ } "$probe" $fifo_probe \
  > "$build/build.log" 2>&1 || fail "verilator failed, see $build/build.log"
timeout 900 make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$build/build.log" 2>&1 \
  || fail "compile failed, see $build/build.log"
echo "reset_probe: built in $(( $(date +%s) - start )) s"

start=$(date +%s)
timeout 600 "$build/obj/bench" +verilator+seed+1 +test=resets +period_ns="$period" > "$build/resets.log" 2>&1
status=$?
[ $status = 124 ] && fail "time-out, see $build/resets.log"
echo "reset_probe: test=resets ran in $(( $(date +%s) - start )) s, exit $status"
grep -E '^(BENCH|RESET PROBE) ' "$build/resets.log"

[ $status = 0 ] || fail "the simulation exited with $status, see $build/resets.log"
grep -q '^BENCH PASS' "$build/resets.log" || fail "no BENCH PASS"
! grep -q '^BENCH FAIL' "$build/resets.log" || fail "BENCH FAIL"
! grep -q '^RESET PROBE FAIL' "$build/resets.log" || fail "RESET PROBE FAIL"
# one line for each of the design's eight two-clock FIFOs
if [ -n "$fifo_probe" ]; then
  [ "$(grep -c '^RESET PROBE FIFO ' "$build/resets.log")" = 8 ] || fail "not exactly eight RESET PROBE FIFO lines"
fi
[ "$(grep -c '^RESET PROBE PASS' "$build/resets.log")" = 1 ] || fail "not exactly one RESET PROBE PASS line"
echo "reset_probe: PASS"
