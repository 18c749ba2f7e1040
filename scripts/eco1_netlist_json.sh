#!/bin/bash
# usage: scripts/eco1_netlist_json.sh NETLIST.v OUT.json
# the synthesized netlist as yosys JSON, with the cells' pin directions from the kit's Liberty
set -euo pipefail
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for file in $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib.gz $lib/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib \
            $lib/fakeregfile_64x64.lib $lib/fakeregfile_128x64.lib $lib/fakeram_256x128.lib $lib/fakeram7_256x32.lib; do
  [ -f "$file" ] || { echo "missing Liberty $file" >&2; exit 1; }
  reads="$reads read_liberty -lib $file;"
done
yosys -q -p "$reads read_verilog $1; hierarchy -top vcap; write_json $2"
