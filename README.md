# Urtica-VCAP

Urtica-VCAP (`vcap`) is the video capture and frame-rate adapter of one channel of an emulator video bridge. It takes four 30-bit pixels per `vid_clk` cycle from an HDMI 2.1 or DisplayPort link layer, compresses them losslessly at one pixel per 1.188 GHz `core_clk` cycle with a median edge predictor and a selective variable-length code, stores whole frames in 128 KB DRAM pages over a 128-bit AXI4 master, and replays the newest complete frame to the emulator on its own `sink_clk`. It is one flat ASAP7 block with 18 SRAM macros, five clocks and two timing modes (`func` and `shift`), built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/vcap_route.png)

The picture is the routed design of run r19 (`scripts/layout_picture.py`): macros outlined and named, standard cells coloured by unit, and the clock trunk on M6 and M7 in white. Coder line buffers (`predict`) stand along the north edge toward the west, decoder line buffers (`reconstruct`) along the south edge toward the east, the ingress FIFO on the west edge, the staging buffers on the east edge, the sink FIFO at the southwest and the page lists (`allocator`) in the middle of the north half.

**Status: not signed off.** The whole `signoff run` was made on the routed layout of run r19 (built from commit 4b5b8c5) in both modes at SS, TT and FF. It ended `SIGNOFF FAIL` with 25 checks passed, among them rtl, equiv, drc, lvs, electrical, gatesim, power and ir. Setup and hold are met in both modes at every corner; slack and crossings failed only on a pending row and a crossing name that the new synthesis left stale, both corrected since, and record on figures recorded from r15. The one open sign-off item is clock slew: 87 register clock pins behind decoder clock gates reach 172.7 ps at TT against 60 ps. The project's own targets for core_clk insertion delay and skew are missed at the same registers. Each stands in `signoff/pending` with its figure and cause, and the run records are in `runs/README.rst`.

**RTL freeze** was declared at commit 142fed9. Two RTL changes followed, each for a review finding with a bench run that failed before it (eight outstanding write bursts, and a plain valid and ready `cfg_rx`, in commit aa35fbd); `doc/design_review.rst` names them.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| Capture throughput | at least 1000 pixels per 1000 core cycles | 1000 | r19 sign-off, bench run test=workload |
| Lost pixels | 0 | 0 | r19 sign-off, bench run test=workload |
| Bench runs | all pass | 12 of 12, and on both netlists (gatesim) | r19 sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 15 of 20; the survivor is proved equivalent where it is sampled (`make proof`) | r19 sign-off |
| Coverage of RTL lines and branches | at least 90% each | 97.0% lines, 96.1% branches | r19 sign-off |
| Instance count | about 50,000 planned; corrected to about 73,400 at `CW_ENTRIES` 8 (specification, section Area and outline) | 73,410 standard cells after synthesis, 71,707 after placement, 80,562 final | r19, `scripts/cell_count.tcl` |
| Scan chains | 32, at most 500 flops each | 32, at most 481; all shift correctly | r19, `make scan_shift` |
| Setup, both modes, SS, TT and FF, routed | met | +10.0 ps worst (`func`, SS) | r19 sign-off |
| Hold, both modes, SS, TT and FF, routed | met | +0.7 ps worst (`shift`, FF) | r19 sign-off |
| Slew, capacitance, fanout | within limits | met | r19 sign-off |
| Clock slew | at most 60 ps | 172.7 ps at 87 pins at TT (miss) | r19 sign-off |
| Routing | no overflow, no violation | global route overflow 0; detailed route 0 violations; DRC 0 | r19 |
| Insertion delay per functional tree | at most 350 ps | core_clk 364.5 ps at SS (miss), mean 292.5 ps; vid, mem, sink at most 198.8 ps | r19, `scripts/clock_report.tcl`, routed |
| Skew per functional tree | at most 80 ps | core_clk 132.5 ps at SS (miss); vid 13.6, mem 23.0, sink 13.3 ps | r19, routed |
| Hold buffers | at most 10% of standard-cell area | 4.63% (7,399 buffers; core 3,977, vid 1,315, mem 1,659, sink 448, test 0) | r19, `scripts/hold_share.tcl` |
| SLVT share of instances | at most 35% | 6.2% | r19, `scripts/vt_share.tcl` |
| Static IR drop per rail | at most 3% | 0.84% | r19 sign-off |
| Power | reported | 140.2 mW, 110.8 mW of it the SRAM estimates | r19 sign-off |
| Utilization | 54% | 53.7% of the core in the final layout, 52.1% after placement | r19, `scripts/cell_count.tcl` |
| Outline | die at most 50,573 um2 | 245.808 x 205.740 um (50,573 um2) | r19 sign-off goals |
| Equivalence of the final netlist with the RTL | proved | 15,471 of 15,473 registers proved, 2 on 20,000 random cycles | r19 sign-off rtl |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/vcap.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement with its own placed checks, `signoff run --early` on the placed database, `scripts/check_targets.tcl` the scan shift simulation on the stitched netlist and `make proof`. The last landing's CI took 1065 s. `make signoff` builds every stage to GDS and runs the whole sign-off and the project's own scripts (`make measure` for the trees, hold buffers, Vt share and cell counts, and `make scan_shift` on the final database); `make scan_shift_selftest` breaks chains in copies of the netlist and expects the simulation to fail; `make model` runs the reference model's self-test and `make xcheck` the four-state simulation. `make handoff` writes the views for chip integration from the final database and reads each one back (`doc/integration.rst`).

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, SymbiYosys with Yices (for `make proof`), KLayout's Python module and Python 3. No package is installed by CI.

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
