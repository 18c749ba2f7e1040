# Urtica-VCAP

Urtica-VCAP (`vcap`) is the video capture and frame-rate adapter of one channel of an emulator video bridge. It takes four 30-bit pixels per `vid_clk` cycle from an HDMI 2.1 or DisplayPort link layer, compresses them losslessly at one pixel per 1.188 GHz `core_clk` cycle with a median edge predictor and a selective variable-length code, stores whole frames in 128 KB DRAM pages over a 128-bit AXI4 master, and replays the newest complete frame to the emulator on its own `sink_clk`. It is one flat ASAP7 block with 18 SRAM macros, five clocks and two timing modes (`func` and `shift`), built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/vcap_route.png)

The picture is the routed design of run r29, release 1.2 (`scripts/layout_picture.py`): macros outlined and named, standard cells coloured by unit, and the clock trunk on M6 and M7 in white. Coder line buffers (`predict`) stand along the north edge toward the west, decoder line buffers (`reconstruct`) along the south edge toward the east, the ingress FIFO on the west edge, the staging buffers on the east edge, the sink FIFO at the southwest and the page lists (`allocator`) in the middle of the north half.

**Status: signed off, release 1.2.** `make signoff` from a clean checkout built run r29: `signoff run signoff/vcap.toml` gives SIGNOFF PASS with 28 checks, every project script passes, and every project target is met, the core_clk insertion delay and skew among them (332.7 ps and 57.1 ps at SS against 350 ps and 80 ps). `signoff run signoff/vcap.toml --release` on the same database gives SIGNOFF PASS with 29 checks, the lock compared among them (`runs/r29_signoff_release.txt`), `make handoff` reads back all 13 views. On the rebuild of run r31 it gave SIGNOFF PASS with 29 checks again in runs r32 and r33 (`runs/r32_release_signoff.txt`, `runs/r33_release_signoff.txt`), at the default `-j`. Run at `-j 4` or `-j 6` beside the ECO's flow, its rtl check failed twice with over 1,300 registers unmatched, after a second read of the RTL that merges registers; alone it passed in 634 s. The run records are in `runs/README.rst`.

**Release 1.3 is not cut.** Release 1.3 is release 1.2 with ECO 1 and ten fixes at the ports, in the count crossing and in the replay, made on release 1.2's routed database (`eco/vcap_eco1.patch`, then `eco/vcap_eco1_fixes.patch`; `signoff/vcap_eco1.toml`). The patched RTL of commit 91c728a passes sign-off's function groups (19 of 19 bench runs, 97.4% of lines and 96.6% of branches, mutants 29 of 30 and 16 of 20 in control logic), and each fix's bench phase fails on ECO 1's RTL alone (`make eco1_fixes_before`), but for the tenth, whose phase fails on the fixes before it (run r39). The four control survivors (92, 94, 104 and 106) gave port traces identical to the design's in 39 run and seed pairs each. `make proof` proves the property that hides 104, and the reasons given for the other three are not proved (`runs/README.rst`, r38). There is no release 1.3 database. In runs r36 to r38 the patch step's router stopped in its third pass on a pin without access point (DRT-1231), each time on an SI or SE pin of a flop that the patch did not touch. The patch step now routes in sessions of its own: the first writes the patch's wiring after two passes, which rip up no release net, and each stop after that costs one session. In run r39, on a new machine, release 1.2 was rebuilt with r29's figures, and the patch of commit 91c728a placed once the nets that it removes were destroyed after the incremental global route (commit 37a7339; before that the global router crashed). The first routing session wrote the patch's wiring after two passes (1,971 violations), and the next session, which routes on from it, was ended with the working session, so the rest of the patch's routing, the repair rounds, `eco1_m7`, `eco1_trunk`, the final stage and release 1.3's sign-off are still to run. `make eco1_final NUM_CORES=12` routes on from the retry database while the build folder holds it. The patch alone is larger than the goals' bounds on the change in `signoff/vcap_eco1.toml`, which came from r36's smaller patch, and those bounds are left as they are. Release 1.3's sign-off, targets and hand-off are open rows of `signoff/pending`. Release 1.2's sign-off, run again at `-j 3` in r38, passed 28 checks and failed rtl as in r31, and the rtl check alone then passed. The documents in `doc/` describe the patched RTL of release 1.3 and say in one place how release 1.2 behaves (interface specification, section Release 1.2).

**RTL freeze** was declared at commit 142fed9. Two RTL changes followed, each for a review finding with a bench run that failed before it (eight outstanding write bursts, and a plain valid and ready `cfg_rx`, in commit aa35fbd); `doc/design_review.rst` names them.

## Targets and measured figures

All figures are from run r29, built by `make signoff` from a clean checkout (`runs/README.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Capture throughput | at least 1000 pixels per 1000 core cycles | 1000 | sign-off, bench run test=workload |
| Lost pixels | 0 | 0 | sign-off, bench run test=workload |
| Bench runs | all pass | 12 of 12, and on both netlists (gatesim) | sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 15 of 20; the survivor is proved equivalent where it is sampled (`make proof`) | sign-off |
| Coverage of RTL lines and branches | at least 90% each | 97.0% lines, 96.1% branches | sign-off |
| Instance count | about 50,000 planned; corrected to about 73,400 at `CW_ENTRIES` 8 (specification, section Area and outline) | 73,410 standard cells after synthesis, 71,707 after placement, 79,456 final | `scripts/cell_count.tcl` |
| Scan chains | 32, at most 500 flops each | 32, at most 481; all shift correctly | `make scan_shift` |
| Setup, both modes, SS, TT and FF, routed | met | +3.0 ps worst (`func`, SS) | sign-off |
| Hold, both modes, SS, TT and FF, routed | met | +1.3 ps worst (`shift`, FF) | sign-off |
| Slew, capacitance, fanout | within limits | slew 301.0 ps worst at SS, 278.3 ps at FF (limit 320 ps); capacitance 15.3 fF worst (limit 23.04 fF) | sign-off |
| Clock slew | at most 60 ps | 54.2 ps at TT | sign-off |
| Routing | no overflow, no violation | global route overflow 0; detailed route and ECO 0 violations; DRC 0 | flow, sign-off |
| Insertion delay per functional tree | at most 350 ps | core_clk 332.7 ps at SS, 263.9 ps at TT, 227.9 ps at FF; vid, mem, sink at most 199.9 ps | `scripts/clock_report.tcl`, routed |
| Skew per functional tree | at most 80 ps | core_clk 57.1 ps at SS, 52.2 ps at TT, 51.4 ps at FF; vid 11.9, mem 22.8, sink 13.6 ps at SS | `scripts/clock_report.tcl`, routed |
| Hold buffers | at most 10% of standard-cell area | 4.02% (6,375 buffers; core 3,277, vid 1,254, mem 1,493, sink 351, test 0) | `scripts/hold_share.tcl` |
| SLVT share of instances | at most 35% | 6.1% | `scripts/vt_share.tcl` |
| Static IR drop per rail | at most 3% | 0.96% | sign-off |
| Power | reported | 140.6 mW, 110.8 mW of it the SRAM estimates | sign-off |
| Utilization | 54% | 53.5% of the core in the final layout, 52.1% after placement | `scripts/cell_count.tcl` |
| Outline | die at most 50,573 um2 | 245.808 x 205.740 um (50,573 um2) | sign-off goals |
| Equivalence of the final netlist with the RTL | proved | sign-off rtl passes (7 of 7) | sign-off rtl |
| Reset handshake counts | as the integration notes state | all, on 12 core, 10 sink and 10 vid resets | `make reset_probe` |
| Hand-off views | built and read back | 13 of 13 on r29, 0 unconstrained endpoints in both modes | `make handoff` |

## Releases

Release 1.3 is in progress as ECO 1 with its fixes (runs r30 to r39). ECO 1's patch changes the sink's acknowledge of a core close, so that no core write word taken before a core reset is written after it, and the closing order of the two-clock FIFOs, so that no open read side sees its write pointer move back (`doc/design_review.rst`, rows P-1, P-2 and E-1 to E-7). `make eco1_bench_release` shows five of its six reset-run phases failing on release 1.2's RTL, and `make reset_probe_eco1_selftest` the FIFO pointer probe failing there at `u_config_request`, `u_config_response`, `u_read_staging` and `u_ingress_fifo`. The fixes let W beats lead their address, keep an InfoFrame that ends three `vid_clk` cycles before the first active cycle, also when its ninth word comes with the `vid_vs` rise, cut a kept InfoFrame's groups at the next frame start, count malformed packets only after the first frame start and from the first word without sop, keep `cfg_rx_rdy`, `cfg_tx_vld` and `snk_*` closed through a short `sink_rst_n` pulse, let a started InfoFrame leave whole through a core reset, hold the configuration unit's binary copies of the vid and mem counts while their domain closes, and show in each output frame the frame chosen for its own start: every FRAME_INFO word carries the output frame start count that it answers, and the raster drains every earlier answer. A frame whose FRAME_INFO word the decoder discards is drained whole, so the reconstruct starts every frame from its FRAME_INFO word. `vcap_gray_count_sync` is dropped. `make eco1_fixes_before` shows each fix's phase and the count probe failing without the fixes. The layout flow of the ECO is: synthesis of the patched copy, a netlist comparison that writes the patch (`scripts/eco1_netlist_diff.py`: random-simulation signatures with each net's leaf set choose the endpoints and the release nets to reuse, and Yosys's equivalence checker then proves the release netlist with the patch against the patched netlist at every register and macro input and every output, patching and proving again where a point differs), the patch step (stage `eco1_patch`: `flow/eco1_patch.tcl` places the patch; stage `eco1_place`: `flow/eco1_patch_route.tcl` routes it in sessions of its own, and a make that was stopped routes on from the last retry database), up to three repair rounds (`flow/eco1_rounds.tcl` around the release's `flow/eco.tcl`), `eco1_m7` (`flow/eco1_m7.tcl`), `eco1_trunk` (`flow/eco1_trunk.tcl`) and the final stage. In each routing step a net whose global route reaches M6 or M7 routes under the rule eco_clearance, the clock trunks' spacing at the default width (`flow/eco_clearance.tcl`), and `eco1_trunk` routes again every net that still has an M6 shape closer than 0.072 um to a trunk wire. Every ECO script and patch in the tree is part of this flow. The run records (`runs/README.rst`, r30 to r39) give each layout's figures and what stopped it: r33's layout of an earlier patched RTL missed setup by 38.77 ps and failed equiv, rtl, routing and goals in sign-off, and each of those causes has its own mend since (review rows E-6 and E-7, commit e8cbd26 for the count read path, and the goals' bounds from r36's patch).

Release 1.2 is commit 92599cc (tagged `v1.2`, a tag that the repository does not carry), with run r29's database. Run r30 rebuilt that database from synthesis to GDS with the commits of ECO 1, which leave every release stage's inputs unchanged, and sign-off gave SIGNOFF PASS with 29 checks and r29's figures (`runs/r30_release_signoff.txt`). r29 is `make signoff` from a clean checkout, at commit ee1e6b8 up to placement and at c186266, with the same inputs to those stages, from the tree stage on (`runs/README.rst`), followed by `make handoff` (13 views read back) and `signoff run signoff/vcap.toml --release` (SIGNOFF PASS). The commits after c186266 change only documents, run records, `signoff/pending` and the Makefile's export of FLOW_HOME, which changes no stage's command or input. Against release 1.1 the flow changes the clock tree: every clock gate is split into compact groups of at most 20 registers and stands in the tree as a leaf buffer, clock wires are estimated with the extracted figures of the routed trunk, and the trunk keeps the LEF's wide-wire spacing (`doc/specification.rst`, section Clock tree as built). The core_clk insertion delay falls from 363.6 to 332.7 ps and its skew from 89.4 to 57.1 ps at SS, and hold buffers from 4.89% to 4.02% of the cell area. The ECO leaves clock nets alone, and after each round it checks slew at SS, TT and FF, each corner in a session of its own on the round's extraction (`scripts/eco_slew.tcl`); a net with a load pin at 95% of the limit is split in the next round. The shift constraints time the registers behind the clock gates, and the hand-off read-back requires 0 unconstrained endpoints in both modes. `make reset_probe` checks the reset handshake counts on the RTL, and `make signoff` runs every check before it fails. Setup margin is +3.0 ps at SS (+18.5 ps in release 1.1): before the ECO the routed database misses setup by 26.9 ps on decoder paths, and the ECO's setup repair closes it. Runs r26 to r28 on the way are recorded in `runs/README.rst`: r27 met every project target and failed sign-off's electrical check on 9 pins at FF, which r29's ECO check removes.

Release 1.1 is the commit tagged `v1.1` (35a3398, which adds only a README line to 34c327c), with run r23's database. It is not signed off: the core_clk insertion delay (363.6 ps at SS) and skew (89.4 ps at SS) missed their targets. `signoff run signoff/vcap.toml --release` on it gave `SIGNOFF PASS` with 29 checks passed (`runs/r23_signoff_release.txt`), and it stays buildable from its commit.

Release 1.0 is the commit tagged `v1.0` (4a6b5ed), with run r21's database, which run r23 rebuilt identically from a clean checkout. It has the same two misses as release 1.1.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/vcap.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement with its own placed checks, `signoff run --early` on the placed database, `scripts/check_targets.tcl`, the scan shift simulation and `make scan_enable_proof` on the stitched netlist, `make proof` (two proofs behind surviving mutants, and the second seen to fail with the predictor's item gap cut to 5 cycles) and `make reset_probe`. It also runs the ECO's function groups (`signoff run signoff/vcap_eco1.toml --only lock,design,bench,coverage,mutants` on the patched copy in `build/eco1/src`) beside the release's, `make reset_probe_eco1` with the FIFO pointer probe, `make reset_probe_eco1_selftest` and `make xcheck_eco1`; `make eco1_fixes_before`, which builds the bench from ECO 1's RTL without the fixes, runs in `make signoff`. CI (`.ci/run` under `env -i` with an empty HOME) took 1,988 s on a clean clone of commit ea70ca4, with release 1.2's detailed routing running on the same machine (1,892 s on 6565737 before ECO 1's checks). `make signoff` builds every stage to GDS and runs the whole sign-off and the project's own scripts (`make measure` for the trees, hold buffers, Vt share and cell counts, `make scan_shift` on the final database, `make scan_enable_proof`, which proves the hold exception to the scan data pins in `func`, `make xcheck` and `make reset_probe`, and fails at the end with the list of those that failed); `make scan_shift_selftest` breaks chains in copies of the netlist and expects the simulation to fail; `make model` runs the reference model's self-test and `make xcheck` the four-state simulation. For ECO 1, `make signoff` runs the release's sign-off and project scripts beside `make eco1_final` (patch, synthesis of the patched copy, netlist comparison, patch step, repair rounds, `eco1_m7` and `eco1_trunk`), then `make eco1_except`, which writes the frozen table's exceptions, `signoff run signoff/vcap_eco1.toml` and the project scripts on the ECO netlist; `make handoff_eco1` builds the views from the ECO database and compares its LEF with release 1.2's. `make handoff` writes the views for chip integration from the final database and reads each one back (`doc/integration.rst`).

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, SymbiYosys with Yices (for `make proof`), KLayout's Python module and Python 3. No package is installed by CI.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `vcap.sv` is the top |
| `models/` | behavioural models of the four SRAM macros, for simulation |
| `tb/` | self-checking top-level testbench and the four-state check, as in release 1.2 |
| `eco/` | ECO 1: its patch to `rtl/` and `tb/`, the patch of the fixes applied after it, and the design list of the patched copy |
| `model/`, `tests/cases/` | reference model, case generator and the generated cases |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | flow settings and hooks: floorplan, macros, pins, power grid, scan, clock tree |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table, run records, layout picture and report excerpts |
