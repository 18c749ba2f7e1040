#!/bin/bash
# usage: scripts/unit_timing.sh MODULE [files...]
# quick synthesis and register-to-register timing of one unit at the slow corner
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 MODULE [files...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
module=$1
shift

# sources: the whole rtl/ by default, the package always first
if [ $# -gt 0 ]; then
  files=("$@")
else
  files=("$root"/rtl/*.sv)
fi
sources=()
package=$root/rtl/vcap_pkg.sv
for file in "${files[@]}"; do
  path=$(realpath "$file")
  if [ "$(basename "$path")" = vcap_pkg.sv ]; then
    package=$path
  else
    sources+=("$path")
  fi
done
if [ -f "$package" ]; then
  sources=("$package" "${sources[@]}")
fi

period=${UNIT_PERIOD:-841.75}
work=${UNIT_TIMING_DIR:-$root/build/unit_timing/$module}
mkdir -p "$work"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libdir=$flow_home/platforms/asap7/lib/NLDM

# slow corner cells in the flow's order of threshold voltage
cell_libs=()
for vt in LVT RVT; do
  cell_libs+=("$libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
              "$libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
              "$libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
              "$libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
              "$libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macro_libs=()
for macro in fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32; do
  macro_libs+=("$libdir/$macro.lib")
done
for lib in "${cell_libs[@]}" "${macro_libs[@]}"; do
  [ -f "$lib" ] || { echo "missing library $lib" >&2; exit 1; }
done

# the platform's own exclusions, and DFFHQx4, which has no scan twin
dont_use=(-dont_use '*x1p*_ASAP7*' -dont_use '*xp*_ASAP7*' -dont_use 'SDF*' -dont_use 'ICG*' -dont_use 'DFFHQx4*')

liberty_args=""
for lib in "${cell_libs[@]}"; do
  liberty_args+=" -liberty $lib"
done

printf "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n" > "$work/abc.constr"

{
  for lib in "${cell_libs[@]}" "${macro_libs[@]}"; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang -D SYNTHESIS --ignore-assertions --top $module ${sources[*]}"
  echo "setattr -unset init"
  echo "hierarchy -check -top $module"
  echo "synth -flatten -top $module"
  echo "opt_clean -purge"
  echo "splitnets"
  echo "rename -wire t:*DFF*"
  echo "dfflibmap$liberty_args ${dont_use[*]}"
  echo "opt"
  echo "abc -D $period -script $flow_home/scripts/abc_speed.script -constr $work/abc.constr$liberty_args ${dont_use[*]}"
  echo "setundef -zero"
  echo "opt_clean -purge"
  echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L"
  echo "tee -o $work/stat.txt stat$liberty_args"
  echo "write_verilog -noattr -noexpr -nohex -nodec $work/netlist.v"
} > "$work/synth.ys"

echo "synthesis of $module in $work"
if ! yosys -q -l "$work/yosys.log" -s "$work/synth.ys" > /dev/null; then
  grep -iE "error|failed" "$work/yosys.log" | head -20 >&2
  echo "synthesis of $module failed, see $work/yosys.log" >&2
  exit 1
fi


export UNIT_MODULE=$module UNIT_NETLIST=$work/netlist.v UNIT_PERIOD=$period
export UNIT_LIBS="${cell_libs[*]} ${macro_libs[*]}"
export UNIT_PLATFORM=$flow_home/platforms/asap7
if ! openroad -no_init -no_splash -exit "$root/scripts/unit_timing.tcl" > "$work/openroad.log" 2>&1; then
  grep -E "ERROR|Error" "$work/openroad.log" | head >&2
  echo "timing of $module failed, see $work/openroad.log" >&2
  exit 1
fi
sed -n '/^registers:/,$p' "$work/openroad.log" | tee "$work/timing.txt"
echo ""
grep -E "Chip area|cells$" "$work/stat.txt" | tail -2
