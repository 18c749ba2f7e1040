# Urtica-VCAP

Urtica-VCAP (`vcap`) is the video capture and frame-rate adapter of one channel of an emulator video bridge. It takes four 30-bit pixels per `vid_clk` cycle from an HDMI 2.1 or DisplayPort link layer, compresses them losslessly at one pixel per 1.188 GHz `core_clk` cycle with a median edge predictor and a selective variable-length code, stores whole frames in 128 KB DRAM pages over a 128-bit AXI4 master, and replays the newest complete frame to the emulator on its own `sink_clk`. It is one flat ASAP7 block with 18 SRAM macros, five clocks and two timing modes (`func` and `shift`), built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/vcap_route.png)

The picture is the routed design of run r21 after its ECO, which run r23 rebuilt identically from a clean checkout (`scripts/layout_picture.py`): macros outlined and named, standard cells coloured by unit, and the clock trunk on M6 and M7 in white. Coder line buffers (`predict`) stand along the north edge toward the west, decoder line buffers (`reconstruct`) along the south edge toward the east, the ingress FIFO on the west edge, the staging buffers on the east edge, the sink FIFO at the southwest and the page lists (`allocator`) in the middle of the north half.

**Status: not signed off.** The sign-off command passes, but the project's own clock targets do not. The whole `signoff run` on the routed layout of run r21 after its ECO (flow of commit ff3daa8), in both modes at SS, TT and FF, gives `SIGNOFF PASS` with 28 checks passed (`runs/r21_signoff.txt`), and `make signoff` from a clean checkout of release 1.0 rebuilt the same database and the same result (run r23). Setup and hold are met in both modes at every corner, clock slew is at most 47.1 ps at TT, and rtl proves every register. Two of the project's own targets are missed, at the same registers behind decoder clock gates: the core_clk insertion delay (363.6 ps at SS against 350 ps) and skew (89.4 ps at SS against 80 ps; met at TT and FF). Both stand in `signoff/pending` with their figures, causes and the attempts made, and the run records are in `runs/README.rst`. Run r24, whose decoder clock gates were split, met the skew target at every corner and missed the insertion delay by 4.8 ps, but its sign-off found one M7 spacing violation after its ECO, so it is not the release. The release is stated below.

**RTL freeze** was declared at commit 142fed9. Two RTL changes followed, each for a review finding with a bench run that failed before it (eight outstanding write bursts, and a plain valid and ready `cfg_rx`, in commit aa35fbd); `doc/design_review.rst` names them.

## Targets and measured figures

All figures are from run r21 after its ECO, built from commit ff3daa8, and run r23 gave the same figures by `make signoff` from a clean checkout of commit 4a6b5ed.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Capture throughput | at least 1000 pixels per 1000 core cycles | 1000 | sign-off, bench run test=workload |
| Lost pixels | 0 | 0 | sign-off, bench run test=workload |
| Bench runs | all pass | 12 of 12, and on both netlists (gatesim) | sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 15 of 20; the survivor is proved equivalent where it is sampled (`make proof`) | sign-off |
| Coverage of RTL lines and branches | at least 90% each | 97.0% lines, 96.1% branches | sign-off |
| Instance count | about 50,000 planned; corrected to about 73,400 at `CW_ENTRIES` 8 (specification, section Area and outline) | 73,410 standard cells after synthesis, 71,707 after placement, 81,071 final | `scripts/cell_count.tcl` |
| Scan chains | 32, at most 500 flops each | 32, at most 481; all shift correctly | `make scan_shift` |
| Setup, both modes, SS, TT and FF, routed | met | +18.5 ps worst (`func`, SS) | sign-off |
| Hold, both modes, SS, TT and FF, routed | met | +3.3 ps worst (FF) | sign-off |
| Slew, capacitance, fanout | within limits | met | sign-off |
| Clock slew | at most 60 ps | 47.1 ps at TT | sign-off |
| Routing | no overflow, no violation | global route overflow 0; detailed route and ECO 0 violations; DRC 0 | flow, sign-off |
| Insertion delay per functional tree | at most 350 ps | core_clk 363.6 ps at SS (miss), 285.9 ps at TT, 244.5 ps at FF; vid, mem, sink at most 199.1 ps | `scripts/clock_report.tcl`, routed |
| Skew per functional tree | at most 80 ps | core_clk 89.4 ps at SS (miss), 72.6 ps at TT, 63.4 ps at FF; vid 12.5, mem 22.4, sink 12.9 ps at SS | `scripts/clock_report.tcl`, routed |
| Hold buffers | at most 10% of standard-cell area | 4.89% (7,841 buffers; core 4,418, vid 1,315, mem 1,660, sink 448, test 0) | `scripts/hold_share.tcl` |
| SLVT share of instances | at most 35% | 6.3% | `scripts/vt_share.tcl` |
| Static IR drop per rail | at most 3% | 0.84% | sign-off |
| Power | reported | 140.3 mW, 110.8 mW of it the SRAM estimates | sign-off |
| Utilization | 54% | 53.8% of the core in the final layout, 52.1% after placement | `scripts/cell_count.tcl` |
| Outline | die at most 50,573 um2 | 245.808 x 205.740 um (50,573 um2) | sign-off goals |
| Equivalence of the final netlist with the RTL | proved | 15,471 of 15,473 registers proved, 2 on 20,000 random cycles | sign-off rtl |
| Hand-off views | built and read back | 13 of 13 (`runs/r23_handoff.txt`); the abstract leaves 97.7% of the supply pins under open M7 | `make handoff` |

## Releases

Release 1.0 is the commit tagged `v1.0` (4a6b5ed). Its README, `runs/` and `signoff/pending` come from run r21 after its ECO, built with the flow of commit ff3daa8 from r19's placement, and from the whole sign-off run on it, which gave `SIGNOFF PASS`; `signoff run signoff/vcap.toml --release` on the same database gave `SIGNOFF PASS` with 29 checks passed, record included. Run r23 then ran `make signoff` on a clean checkout of that commit: every stage came out as in r21 (the same HPWL, hold buffers, ECO result and sign-off figures), the whole sign-off gave `SIGNOFF PASS` with 28 checks, `make measure` failed only on the two clock targets, and `make handoff` built and read back all 13 views.

Release 1.1 is the commit tagged `v1.1`. Its database is r23's. Against release 1.0 it adds the proof of the scan data hold exception (`make scan_enable_proof`), an abstract with M7 open over the supply pins, the bench phase for a core reset during a configuration write, the review rows P-1 to P-3, and a second ECO round that runs only when the first leaves timing misses; none of these changes a stage's result on r23, whose first ECO round was clean. `make handoff` at this commit built and read back all 13 views from r23 (`runs/r23_handoff.txt`), and `signoff run signoff/vcap.toml --release` on it at this commit gave `SIGNOFF PASS` with 29 checks passed, record included (`runs/r23_signoff_release.txt`). The block is not signed off: the core_clk insertion delay and skew targets stay open, as stated above.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/vcap.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement with its own placed checks, `signoff run --early` on the placed database, `scripts/check_targets.tcl`, the scan shift simulation and `make scan_enable_proof` on the stitched netlist, and `make proof`. CI took 971 s on a clean clone of commit 778fd0f. `make signoff` builds every stage to GDS and runs the whole sign-off and the project's own scripts (`make measure` for the trees, hold buffers, Vt share and cell counts, `make scan_shift` on the final database, and `make scan_enable_proof`, which proves the hold exception to the scan data pins in `func`); `make scan_shift_selftest` breaks chains in copies of the netlist and expects the simulation to fail; `make model` runs the reference model's self-test and `make xcheck` the four-state simulation. `make handoff` writes the views for chip integration from the final database and reads each one back (`doc/integration.rst`).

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
