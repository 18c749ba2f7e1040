# Urtica-VCAP

Urtica-VCAP (`vcap`) is the video capture and frame-rate adapter of one channel of an emulator video bridge. It takes four 30-bit pixels per `vid_clk` cycle from an HDMI 2.1 or DisplayPort link layer, compresses them losslessly at one pixel per 1.188 GHz `core_clk` cycle with a median edge predictor and a selective variable-length code, stores whole frames in 128 KB DRAM pages over a 128-bit AXI4 master, and replays the newest complete frame to the emulator on its own `sink_clk`. It is one flat ASAP7 block with 18 SRAM macros, five clocks and two timing modes (`func` and `shift`), built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/vcap_route.png)

The picture is the routed design of run r15, with M2 to M7 drawn (blue M2 rails, red M4, orange M6 straps and clock trunk): coder line buffers along the north edge toward the west, decoder line buffers along the south edge toward the east, ingress FIFO on the west edge, staging buffers on the east edge, sink FIFO at the southwest and the page lists in the middle of the north half.

**Status: not signed off.** The whole `signoff run` was made on the routed layout of run r15 in both modes at SS, TT and FF, and ended `SIGNOFF FAIL`: 25 checks pass, among them drc, lvs, equiv, crossings, electrical, gatesim, power and ir. Two checks fail (a hold miss of 4.0 ps at one endpoint in `shift` at FF, and 56 clock pins over the slew limit behind one decoder clock gate), and rtl is open. Every miss, these and the project's own, stands in `signoff/pending` with its figure and cause, and the run records are in `runs/README.rst`.

**RTL freeze** is declared at commit 142fed9 (the last RTL change). From then on an RTL change needs a reason from a report, a review or a failing test, written in its run record.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| Capture throughput | at least 1000 pixels per 1000 core cycles | 1000 | r15 sign-off, bench run test=workload |
| Lost pixels | 0 | 0 | r15 sign-off, bench run test=workload |
| Bench runs | all pass | 12 of 12, and on both netlists (gatesim) | r15 sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 15 of 20 | r15 sign-off |
| Coverage of RTL lines and branches | at least 90% each | 96.9% lines, 96.0% branches | r15 sign-off |
| Instance count | about 50,000 | 73,153 standard cells after synthesis, 71,470 after placement, 90,977 final (miss, see `signoff/pending`) | r15, `scripts/cell_count.tcl` |
| Scan chains | 32, at most 500 flops each | 32, at most 481; all shift correctly | r15, `make scan_shift` |
| Setup, both modes, SS, TT and FF, routed | met | +3.8 ps worst (`func`, SS) | r15 sign-off |
| Hold, both modes, SS, TT and FF, routed | met | -4.0 ps at one endpoint in `shift` at FF (miss) | r15 sign-off |
| Slew, capacitance, fanout | within limits | met | r15 sign-off |
| Clock slew | at most 60 ps | 189.6 ps at 56 pins at TT (miss) | r15 sign-off |
| Routing | no overflow, no violation | global route overflow 0; detailed route 0 violations; DRC 0 | r15 |
| Insertion delay per functional tree | at most 350 ps | core_clk 369.3 ps at SS (miss, one displaced leaf), mean 291.6 ps; vid, mem, sink at most 222.2 ps | r15, `scripts/clock_report.tcl`, routed |
| Skew per functional tree | at most 80 ps | core_clk 106.1 ps at SS (miss, same leaf); vid 12.3, mem 55.3, sink 12.8 ps | r15, routed |
| Hold buffers | at most 10% of standard-cell area | 10.65% (miss, 18,122 buffers) | r15, `scripts/hold_share.tcl` |
| SLVT share of instances | at most 35% | 5.0% | r15, `scripts/vt_share.tcl` |
| Static IR drop per rail | at most 3% | 0.77% | r15 sign-off |
| Power | reported | 140.2 mW, 110.8 mW of it the SRAM estimates | r15 sign-off |
| Utilization | 54% | 55.3% of the core in the final layout, 52.0% after placement | r15, `scripts/cell_count.tcl` |
| Equivalence of the final netlist with the RTL | proved | 3,109 of 15,230 registers not proved (open) | r15 sign-off |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/vcap.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own placed checks, `signoff run --early` on the placed database, `scripts/check_targets.tcl` and the scan shift simulation on the stitched netlist. `make signoff` builds every stage to GDS and runs the whole sign-off and the project's own scripts (`make measure` for the trees, hold buffers, Vt share and cell counts, and `make scan_shift` on the final database); `make scan_shift_selftest` breaks chains in copies of the netlist and expects the simulation to fail; `make model` runs the reference model's self-test and `make xcheck` the four-state simulation.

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
