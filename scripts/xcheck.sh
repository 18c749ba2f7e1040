#!/bin/sh
# Four-state check: no control output of vcap is unknown after reset (Icarus, kit cell models).
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${XCHECK_BUILD:-$root/build/xcheck}
# the folder that holds rtl/ and tb/ (a patched copy for an ECO)
source=${XCHECK_SOURCE:-.}
cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
cd "$root"

iverilog -g2012 -o "$build/vcap_xcheck.vvp" -s vcap_xcheck_tb \
    "$source/tb/vcap_xcheck_tb.sv" "$source/rtl/vcap_pkg.sv" $(ls "$source"/rtl/*.sv | grep -v '/vcap_pkg.sv$') models/*.sv \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; exit 1; }

vvp -n "$build/vcap_xcheck.vvp" > "$build/xcheck.log" 2>&1 || { cat "$build/xcheck.log"; exit 1; }
cat "$build/xcheck.log"
grep -v '^\(VCD\|.*\$finish\)' "$build/xcheck.log" | tail -n 1 | grep -q '^XCHECK PASS'
