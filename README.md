# Urtica-VCAP

Urtica-VCAP (`vcap`) is the video capture and frame-rate adapter of one channel of an emulator video bridge. It takes four 30-bit pixels per `vid_clk` cycle from an HDMI 2.1 or DisplayPort link layer, compresses them losslessly at one pixel per 1.188 GHz `core_clk` cycle with a median edge predictor and a selective variable-length code, stores whole frames in 128 KB DRAM pages over a 128-bit AXI4 master, and replays the newest complete frame to the emulator on its own `sink_clk`. It is one flat ASAP7 block with 18 SRAM macros, five clocks and two timing modes (`func` and `shift`), built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![placed layout](runs/vcap_place.png)

The picture is the placed design of run r10: coder line buffers along the north edge toward the west, decoder line buffers along the south edge toward the east, ingress FIFO on the west edge, staging buffers on the east edge, sink FIFO at the southwest and the page lists in the middle of the north half.

**Status: not signed off.** Run r12 took the design through the planned clock trees, global and detailed routing (0 router violations, 0 antenna violations) to GDS. The whole `signoff run` has not yet been made on that layout, and the routed timing and the project's measurements on it have not been read. The open items stand in `signoff/pending`, and the run records are in `runs/README.rst`.

**RTL freeze** is declared at commit 142fed9 (the last RTL change). From then on an RTL change needs a reason from a report, a review or a failing test, written in its run record.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| Capture throughput | at least 1000 pixels per 1000 core cycles | 1000 | bench run test=workload |
| Lost pixels | 0 | 0 | bench run test=workload |
| Bench runs | all pass | 12 of 12 | sign-off check bench |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 15 of 20 | sign-off check mutants |
| Coverage of RTL lines and branches | at least 90% each | 96.9% lines, 96.0% branches | sign-off check coverage |
| Instance count (standard cells after synthesis) | about 50,000 | 73,314 at `CW_ENTRIES` = 8 (90,639 at 16 in the first synthesis) | r05, r03 |
| Scan chains | 32, at most 500 flops each | 32, at most 481 | r10 |
| Setup at SS in `func` after placement, ideal clocks | WNS no worse than -42 ps | +13.6 ps, TNS 0 | r10 |
| Setup and hold at SS and FF, flow constraints, global route | met | WNS 0, hold met with a 10 ps margin | r12 |
| Routing | no violation, no overflow | global route overflow 0; detailed route 0 violations | r12 |
| Setup and hold at SS, TT and FF in both modes, routed, by sign-off | met | not run | |
| Insertion delay per functional tree | at most 350 ps | core_clk 397.0 ps at SS (miss), 273.8 ps at FF; mem_clk 366.8 ps at SS (miss); placement parasitics after the tree, not routed | r12 |
| Skew per functional tree | at most 80 ps | core_clk 57.0 ps SS, 53.4 ps FF; mem_clk 110.8 ps SS, 89.6 ps FF (miss, one lockup latch) | r12 |
| Hold buffers | at most 10% of standard-cell area | 4.87% after the tree (r11, 7,999 buffers); r12 has 8,366 after global route, share not yet measured | r11, r12 |
| SLVT share of instances | at most 35% | 4.1% | r09 |
| Static IR drop per rail | at most 3% | not run | |
| Utilization | 54% | 52.0% of the core after placement | r10 |

Figures from r09 come from the stock clock-tree step on an earlier placement and are shown only to size the work ahead; they are not results of the design.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/vcap.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own placed checks, `signoff run --early` on the placed database and `scripts/check_targets.tcl`. `make signoff` builds every stage to GDS and runs the whole sign-off and the project's own scripts; `make model` runs the reference model's self-test and `make xcheck` the four-state simulation.

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog and Python 3. No package is installed by CI.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `vcap.sv` is the top |
| `models/` | behavioural models of the four SRAM macros, for simulation |
| `tb/` | self-checking top-level testbench and the four-state check |
| `model/`, `tests/cases/` | reference model, case generator and the generated cases |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | flow settings and hooks: floorplan, macros, pins, power grid, scan, clock tree |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table, run records, layout picture and report excerpts |
