============
Flow runs
============

Every run that decided something is listed here, failed ones too. Figures are at the SS
corner in ``func`` with 5% OCV and the specification's uncertainty, from placement parasitics
with ideal clocks unless a row says otherwise. Cell counts are standard cells without the 18
macros.

===  ========================================  ============  ========  ========  ========  ========  ===  ==========================
Run  Change                                    Stage         WNS (ps)  TNS (ps)  Hold      Overflow  DRC  Area
===  ========================================  ============  ========  ========  ========  ========  ===  ==========================
r01  first synthesis, ``CW_ENTRIES`` 16        synthesis     +174.0    0         n/a       n/a       n/a  90,639 cells, 12,093 um2
r02  first floorplan and placement             global place  -60.2     -1,841    n/a       n/a       n/a  utilization 51.7%
r03  ``CW_ENTRIES`` 8 and 32                   synthesis     n/a       n/a       n/a       n/a       n/a  86,213 / 99,307 cells
r04  second placement, scan stitched           global place  -77.1     -1,172.9  +14.4     n/a       n/a  utilization 51.7%
r05  FIFO trims, 8-entry descriptors, CW 8     synthesis     n/a       n/a       n/a       n/a       n/a  73,314 cells, 15,341 flops
r06  r05 through global placement              global place  -57.8     -414.0    n/a       n/a       n/a  3 lockup latches
r07  registered decoder end flags              global place  -77.2     -2,268.7  n/a       n/a       n/a  15,333 scan flops
r08  decoder next positions registered         placement     +9.6      0         n/a       n/a       n/a  71,631 cells, util 46.8%
r09  stock clock tree and global route on r06  global route  see text  see text  see text  0         n/a  13,802 hold buffers
r10  outline sized again from the CW 8 run     placement     +13.6     0         n/a       n/a       n/a  71,372 cells, util 52.0%
r11  planned clock structure, first tree       clock tree    see text  see text  see text  n/a       n/a  7,999 hold buffers, 4.87%
r12  r11 with chains fixed, SLVT multiplexers  global route  0         0         +10.0     0         n/a  8,366 hold buffers
r12  the same run, detailed route and GDS      route         not read  not read  not read  n/a       0    0 antenna violations
r13  r12 rebuilt, lockup latches moved         sign-off      -12.0     -21.2     -43.5     0         617  5.11% hold buffers
r14  tree settings, stopped in detailed route  clock tree    n/a       n/a       n/a       n/a       n/a  core_clk mean 344.1 ps
r15  r14 tree, margins, shift port bounds      sign-off      +3.8      0         -4.0      0         0    10.65% hold buffers
r16  leaf buffers moved to their registers     clock tree    n/a       n/a       n/a       n/a       n/a  core_clk max 388.4 ps, dropped
r17  no FSM recoding, no implicit memories     synthesis     n/a       n/a       n/a       n/a       n/a  73,122 cells, rtl not paired
r18  test_clk delay lines, gates at registers  clock tree    n/a       n/a       n/a       n/a       n/a  13,800 hold buffers, stopped
r19  arrays mapped first, hold margin 12 ps    sign-off      +10.0     0         +0.7      0         0    4.63% hold buffers
r20  clock gate inputs moved up the tree       global route  n/a       n/a       n/a       0         n/a  core_clk max 442 ps, dropped
r21  gated drivers moved, routed-DB ECO        sign-off      +18.5     0         +3.3      0         0    4.89% hold buffers
r22  clock gates split to 26 registers         clock tree    n/a       n/a       n/a       n/a       n/a  core_clk skew 44.6 ps, est.
===  ========================================  ============  ========  ========  ========  ========  ===  ==========================

r01: first synthesis
====================

The whole RTL at ``CW_ENTRIES`` = 16 synthesized to 90,639 standard cells (12,093 um2) and
18,937 flops, against about 50,000 cells planned. The worst ``core_clk`` path before placement
ran from ``u_decode.g_current[16].select[0]`` to ``u_decode.symbol1[9]`` in 621 ps (20 levels),
+174.0 ps of slack. The outline was sized from this netlist at 54% utilization and 1.2:1,
with 10% of the cell area kept for hold buffers: die 258.768 x 216.540 um, core 253.368 x
211.140 um (``flow/outline.tcl``).

r02 and r04: placement, and the scan limit
===========================================

Global placement met utilization (51.7%) and the floorplan checks, but setup missed by
60.2 ps (r02) and 77.1 ps (r04), all 39 to 87 failing endpoints inside ``u_decode``
(``g_group[0].select``, ``head``, ``window``). The stitching step then reported::

    [WARNING FLW-0742] 19104 scan flops need chains of 619, over 500

32 chains of at most 500 flops hold 16,000 flops, so the design had to lose about 3,100
flops. ``CW_ENTRIES`` alone moves about 160 flops per entry, which is not enough.

r03: codeword-table sweep
=========================

Synthesis at 8 and 32 entries gave 86,213 and 99,307 cells (about 550 cells per entry). No
value in the accepted range comes near 50,000, so ``CW_ENTRIES`` is set to 8, the nearest.

r05: storage trims
==================

The flops that r02 could not chain were removed where they served no function: the
configuration FIFOs went from 16 to 4 entries, the ingress, read-staging and sink FIFOs keep a
two-word read-ahead (they are read at most every second cycle), and the descriptor FIFOs hold
8 bursts, which is all the 128-word staging buffer can hold. With ``CW_ENTRIES`` = 8 this gave

========================  =========  =========
Figure                    r01        r05
========================  =========  =========
standard cells            90,639     73,314
flops (scan)              18,937     15,341
longest chain of 32       619        480
========================  =========  =========

r06: placement of r05
=====================

The stitching step put the 15,329 scan flops into 32 chains of at most 480, with three lockup
latches where a chain had to change domain::

    [INFO FLW-0745] scan: 15329 flops in 32 chains of at most 480, 3 lockup latches

Timed with ``constraints/vcap_func.sdc`` at SS, the first figures were -258.0 ps and
-844.6 ps, but the worst path ended on a scan data pin behind one of those latches
(``u_sink_fifo.buffer[0][82]/SI``), a path that carries nothing with ``scan_en`` at 0. The
functional constraints now false-path the scan data pins, with that reason. What remains is
``u_decode``::

    u_decode.y_count[11]/D   required 788.70   arrival 846.45   slack -57.75
    u_decode.x_count[10]/D   required 788.44   arrival 824.54   slack -36.10
    u_decode.decode_errors[18]/D                                slack -23.15

The counters compared ``x_count`` and ``y_count`` with the last column and line behind the
state decode of the codeword select, and the error counter waited on the whole header check.
Both compares now come from flags registered one cycle ahead, and a refused header is counted
one cycle after it is seen. The placement of the new RTL has not been run yet.

Not checked in r06: hold (no clock tree), routing congestion, IR drop.

r07 and r08: the decoder's column counter
==========================================

The registered end flags of r06 did not help: at global placement the worst path now ran
from ``u_decode.bit_count[7]``, an x1 scan flop with a 430 ps slew before resizing, through the
select stall into ``x_count[11]``, -77.2 ps. Synthesis had merged the stall with the
counter's increment into one carry chain of OR3 gates::

    u_decode.bit_count[7]/QN   215.2
    _102335_ OR5x1             435.2
    _103887_ .. _103893_ OR3x1 (6 in series)   811.3
    u_decode.x_count[11]/D     865.3   slack -77.2

The incremented column and line are now registered before the decoder enters SELECT, so the
stall only selects them (24 flops). r08 is the first run taken through resizing and detailed
placement (``3_place.odb``), which is where the stage's figure belongs: setup is met at SS in
``func`` with 5% OCV and the specification's uncertainty, WNS +9.6 ps and TNS 0, ideal clocks.
The worst endpoints are a lockup latch on a scan hop (+9.6 ps) and ``u_decode.item_data``
(+14.2 ps).

r08 also showed that the storage trims left the outline too large: cells, taps and macros
filled 46.8% of the core, outside the 54% target (``scripts/cell_count.tcl``).

r09: a first look at the clock trees
=====================================

r06's placement was taken through the stock clock-tree step and global route, to see what the
trees and hold cost before the project's own clock structure exists. This is not the planned
clock structure and its figures are not results of the design.

=========  ==========  ========  =========  ============================
Tree       latency SS  skew SS   mux out    limits 350 ps / 80 ps
=========  ==========  ========  =========  ============================
core_clk   526.9 ps    92.0 ps   187.7 ps   miss
mem_clk    608.4 ps    107.0 ps  290.5 ps   miss
sink_clk   368.6 ps    23.8 ps   165.6 ps   miss
vid_clk    313.3 ps    18.0 ps   131.0 ps   met
=========  ==========  ========  =========  ============================

(``scripts/clock_report.tcl``, SS, placement parasitics, no derates.) The clock multiplexers
had been placed near the middle of the die, far from their pins, so 130 to 290 ps are spent
before the trees start. Hold repair with the flow's constraints inserted 13,802 buffers,
1,006.2 um2 or 8.10% of standard-cell area (core 5.81%, vid 0.82%, mem 1.31%, sink 0.16%;
``scripts/hold_share.tcl``), most of them on scan-data pins. SLVT stayed at 4.1% of instances
(``scripts/vt_share.tcl``). Global route had no overflow::

    Total          6778525        900262           13.28%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 668613 um

The clock multiplexers must be placed and fixed beside their pins, and the trunk, the M5 wire
model and the macro balancing of the plan built, before the trees can meet their limits.

r10: placement in the new outline
=================================

The outline was sized again from the ``CW_ENTRIES`` 8 netlist (10,900.5 um2 of cells at scan
size): core 240.408 x 200.340 um. Placed, cells, taps and macros fill 52.0% of it, and
``scripts/check_targets.tcl`` passes every target on the global placement::

    PASS  utilization        51.9% (cells 11022 um2, macros 13998 um2, core 48163 um2; target 54 +- 4)
    PASS  line_buffer_columns 4 coder and 4 decoder line buffers in separate columns
    PASS  scan_chains        32 chains, 15363 flops, longest 481 (limit 500)

After resizing and detailed placement, setup at SS in ``func`` is met, WNS +13.6 ps and TNS 0
(ideal clocks, placement parasitics), the worst endpoints being ``u_decode.item_data``.

The first landing test of this outline failed in the early sign-off run::

    FAIL  constrained  18 of 19 items passed
        fail crossings/func: core_clk to mem_clk: no bound on the paths to u_axi_master.read_staging_data[72]$_DFF_P_/SI; ...

The functional constraints had false-pathed the scan data pins, which removes the bound that
sign-off keeps on every crossing, and the chain hops between domains are crossings. The scan
data pins now get the crossings' ``set_max_delay -ignore_clock_latency`` and no hold check.

r11: the planned clock structure
================================

The clock and reset pins are now placed by ``flow/clock_cells.tcl`` before global placement,
in the gaps between the edge macros, and each clock multiplexer is fixed beside its functional
clock pin (``core_clk`` at the northwest corner). Before the tree is built,
``flow/pre_cts.tcl`` sets the M5 clock wire model and takes the 26 macro clock pins off their
nets. The tree builder gets SLVT buffers only (BUFx4, BUFx8 and BUFx12, BUFx12 at the root).
After the tree, ``flow/post_cts.tcl`` hangs each macro clock pin on the register leaf net of
its own tree whose driver is nearest, swaps the 860 flops that launch macro inputs to RVT,
reads the flow constraints again and repairs setup and hold at SS and FF. The non-leaf clock
nets (256) get double width and spacing on M6 and M7, which ``MIN_CLK_ROUTING_LAYER = M6``
gives them in global route.

``scripts/clock_report.tcl`` on the tree, SS, placement parasitics, no derates::

    clock      sinks macro gates  cells    mux    min   mean    max   skew   gate offsets  result
    core_clk   10812    18    36   2497   78.4  384.2  404.7  441.2   57.0    -86.3 -29.7  FAIL
    vid_clk     1159     2     0    254   82.5  219.7  227.4  249.3   29.6          NA NA  PASS
    mem_clk     1802     4     0    414  100.0  295.2  327.9  406.0  110.8          NA NA  FAIL
    sink_clk    1629     2     0    395   63.9  178.6  200.5  221.8   43.3          NA NA  PASS

The multiplexers, instantiated as RVT cells, took 64 to 100 ps from the pin. Hold repair put
in 7,999 buffers, 4.87% of the cell area (``scripts/hold_share.tcl``), against 13,802 with the
stock tree of r09. The worst hold endpoints before repair (-222 ps) were synchronizer stages
fed from another tree by ``test_clk`` in capture, where the flow constraints leave
``scan_en`` free.

The crossing check on r10's placement then showed that chain 29 left the ``sink_clock`` tree
on the first stage of a synchronizer (``u_config.u_config_response.u_write_pointer_sync``),
whose output also drove the lockup latch. ``flow/scan_stitch.tcl`` applied its end rule only
at the end of each chain; it now applies it at the end of every run of one domain.

r12: the tree again, to global route
====================================

r12 repeats r11 with the corrected stitching and with the clock multiplexer cells swapped to
SLVT before the tree is built. The multiplexers' share fell to 22 to 65 ps at SS and the
core tree's mean insertion delay to 360.5 ps::

    clock      sinks macro gates  cells    mux    min   mean    max   skew   gate offsets  result
    core_clk   10812    18    36   2497   39.8  340.0  360.5  397.0   57.0    -86.3 -29.7  FAIL
    vid_clk     1159     2     0    254   54.0  187.8  195.5  217.4   29.6          NA NA  PASS
    mem_clk     1802     4     0    414   64.6  256.0  288.7  366.8  110.8          NA NA  FAIL
    sink_clk    1629     2     0    395   42.4  154.3  176.2  197.5   43.3          NA NA  PASS

At FF every tree is within 350 ps (core_clk 273.8 ps at most, skew 53.4 ps), but the mem_clk
skew is still 89.6 ps. Both misses have one cause each. The latest core_clk sink is the write
staging register file's ``wclk`` (397.0 ps), which the nearest register leaf reaches over
44.6 um, and the mem_clk skew is set by the lockup latch ``scan_lockup_26_1``, which the
stitching places at the first flop of the next domain, far from the mem_clk registers. The
tables are in ``r12_cts_clock_SS.csv`` and ``r12_cts_clock_FF.csv``.

Global route had no overflow, 15.6% of the resources in use and 674,422 um of wire
(``r12_global_route.txt``). Repair after global route met setup (WNS 0 at SS and FF with the
flow constraints) and added 485 hold buffers, 8,366 in all.

Detailed route of r12 ended with 0 violations (``DRT-0199 Number of violations = 0``) and the
antenna check found none (``ANT-0002 Found 0 net violations``). Fill, the final report and the
GDS (``6_final.gds``) were written. The routed timing, the project's measurements
(``make measure``) and the whole ``signoff run`` have not been made on this layout yet, so the
figures above stay those of the tree and of global route. Not run either: the scan shift
simulation on the final netlist, and the crossing check on r12's stitching, which should no
longer end chain 29 on a synchronizer stage.

r13: r12 rebuilt, and the first whole sign-off run
==================================================

r13 rebuilt every stage in a fresh build from the committed flow, with one change from r12:
each lockup latch is placed beside the flop it follows, so that it takes a leaf of the tree
it leaves. The ``mem_clk`` skew fell from 110.8 to 70.4 ps on the tree (SS, placement
parasitics). Detailed route ended with 0 violations and 0 antenna violations.

``make measure`` on the routed database, with the parasitics of ``6_final.spef``::

    clock      sinks macro gates  cells    mux    min   mean    max   skew   gate offsets  result
    SS core_clk 10812  18    36   2502   32.1  294.3  316.9  350.0   55.7    -90.4 -23.5  FAIL
    SS mem_clk   1802   4     0    410   42.7  174.2  205.5  242.1   67.9          NA NA  PASS
    FF core_clk 10812  18    36   2502   18.0  190.8  212.4  242.4   51.6    -62.6 -18.8  PASS

The routed insertion delay is about 44 ps below the estimate on the M5 wire model, because the
upper levels are routed wide on M6 and M7. The latest ``core_clk`` sink at SS, a register
behind a decoder clock gate, reached exactly the limit of 350 ps. Hold buffers were 5.11% of
the standard-cell area (8,419), SLVT 7.6% of the instances, utilization 54.5%.

The whole ``signoff run`` (both modes, SS, TT and FF) ended ``SIGNOFF FAIL`` with 23 checks
passed, among them equiv, lvs, crossings, structure, gatesim, bench, coverage, mutants,
power (150.5 mW, of which 110.8 mW are the SRAM estimates) and ir (0.85% drop). The tool's
lines are in ``r13_signoff.txt``. The failures and what was done about each:

- drc: 581 markers of M6.W.3 and 36 of M7.W.3. The kit forbids wire widths that are even
  multiples of the minimum, and the trunk rule was double width. The rule is now triple width
  with double spacing.
- slack: setup at SS in ``func`` missed by 12.0 ps on four ``u_decode`` endpoints, hold in
  ``shift`` at FF by 5.7 ps on three SI pins, and output hold in ``shift`` by up to 43.5 ps on
  the ``snk_pix`` outputs. The flow SDC bounded those outputs only against ``sink_clk``, whose
  tree is about 160 ps shorter than the mean ``test_clk`` arrival that ``shift`` counts from,
  so shift's port bounds are now in the flow SDC as well. The flow's repair margins are now
  15 ps for setup and 20 ps for hold.
- electrical: 12 pins at SS and 24 at FF over the 320 ps slew limit, by up to 9%, on long
  routed nets (a 92-pin net behind one buffer among them). The flow now repairs slew and
  capacitance with a 15% margin.
- clocks: 12 register clock pins behind one decoder clock gate had 141 ps of slew at TT,
  against 60 ps.
- rtl: 3,086 of 15,228 registers were not proved equal to the RTL (12 register words differ,
  245 RTL registers found no partner). ``equiv`` (final against synthesized netlist) passed and
  the bench passed on both netlists, so the difference lies between the RTL and synthesis. Its
  cause is not yet found, and the item is on the pending list.
- record: ``runs/signoff.csv`` did not exist yet.

An ECO stage on the routed database was tried on r13 (extracted parasitics read for each
corner, repairs, incremental global and detailed route). The repairs found the same misses as
sign-off and fixed them, but the incremental detailed route left 2,802 nets open, so the stage
is not part of the flow.

r14: clock tree settings
========================

The tree was rebuilt on r13's placement in a series of short runs that stopped after the tree
(SS, placement parasitics). Fewer, larger leaf clusters, extra sink-clustering levels and
buffer distances changed the latency by less than 10 ps, because the builder balances every
branch to its slowest one. The expanded clock paths showed three causes: the register tree
root buffer drives only the next buffer (27 ps), the clock gates are RVT cells of minimum
drive (43 ps), and a macro clock pin (25 fF) on a shared leaf net slows that leaf and arrives
late over a long wire::

    tree                                             min    mean    max   skew
    r13 settings                                   349.8   365.4   402.6   52.9
    leaf clusters of 20, ICGx3 SLVT gates          323.6   361.5   403.0   79.4
    and root bypassed, macro leaf buffers          323.6   344.1   372.4   48.8

Removing the builder's delay buffers as well gave 340.0 mean and 74.2 ps of skew, so they
stay. Upsizing the trunk buffers gained nothing. r14 took the chosen settings to detailed route
and was stopped there in favour of r15.

r15: the chosen tree, routing margins and shift port bounds
===========================================================

r15 rebuilt every stage with the tree of r14 and the fixes that r13's sign-off called for: the
trunk rule at triple width, the repair margins (setup 15 ps, hold 20 ps, slew and capacitance
15%) and shift's port bounds in the flow SDC. Global route had no overflow, 15.4% of the
resources in use and 674,994 um of wire (``r15_global_route.txt``); its repair ended at +9.6 ps
of setup with the flow constraints and added 2,462 hold buffers. Detailed route ended with 0
violations and 0 antenna violations, and the GDS was written (``vcap_route.png``).

The routed trees (``make measure``, ``6_final.spef``, tables ``r15_route_clock_*.csv``)::

    corner clock      min    mean    max   skew   result
    SS     core_clk  263.1  291.6  369.3  106.1   FAIL
    SS     vid_clk   158.0  163.2  170.4   12.3   PASS
    SS     mem_clk   166.9  209.0  222.2   55.3   PASS
    SS     sink_clk  144.8  151.0  157.6   12.8   PASS
    TT     core_clk  204.2  227.7  298.8   94.6   FAIL
    FF     core_clk  172.9  193.0  261.9   89.0   FAIL

The mean ``core_clk`` insertion delay fell from 316.9 ps (r13) to 291.6 ps, and the tree has
988 cells against 2,502, so clock power fell from 21.7 to 11.4 mW. One group of registers is
late. A leaf buffer of the tree behind the decoder clock gate
``u_decode.g_component[2].g_word[1]`` stands at a branch point 28 um from the 15 registers it
drives, and the routed leaf reaches the farthest one with 190 ps of slew at TT. That sets the
maximum and the skew of ``core_clk`` at every corner, and it is the sign-off ``clocks`` failure
(56 pins over 60 ps of slew at TT).

The whole ``signoff run`` ended ``SIGNOFF FAIL`` with 25 checks passed (``r15_signoff.txt``).
drc, electrical, crossings, lvs, equiv, gatesim and bench pass. Setup is met in both modes at
every corner (+3.8 ps worst, at SS in ``func``). Hold misses by 4.0 ps at one endpoint in
``shift`` at FF, a crossing into ``u_config.u_core.u_vid_count_sync`` that shift times on
``test_clk`` (``r15_worst_paths.txt``). rtl stays on the pending list with 3,109 registers not
proved. Power is 140.2 mW (110.8 mW of it the SRAM estimates) and the static drop 0.77%.
This run wrote ``runs/signoff.csv``.

The larger hold margin cost area: 18,122 hold buffers are 10.65% of the standard-cell area,
over the 10% target (r13: 5.11%). Most of them sit on capture paths between trees, which the
flow times on ``test_clk`` with ``scan_en`` free although no sign-off mode checks them.

===================  =========  =========  ==========================================
Figure               r13        r15        Source
===================  =========  =========  ==========================================
Setup, worst (ps)    -12.0      +3.8       sign-off, ``func`` SS
Hold, worst (ps)     -43.5      -4.0       sign-off, ``shift`` FF
Slew over limit      36 pins    0          sign-off electrical
Clock slew at TT     141.4 ps   189.6 ps   sign-off clocks
DRC markers          617        0          sign-off drc
core_clk mean, SS    316.9 ps   291.6 ps   ``scripts/clock_report.tcl``, routed
core_clk max, SS     350.0 ps   369.3 ps   ``scripts/clock_report.tcl``, routed
Hold buffer share    5.11%      10.65%     ``scripts/hold_share.tcl``
SLVT share           7.6%       5.0%       ``scripts/vt_share.tcl``
Utilization          54.5%      55.3%      ``scripts/cell_count.tcl``, final
Power                150.5 mW   140.2 mW   sign-off power
===================  =========  =========  ==========================================

Cell counts (``scripts/cell_count.tcl``): 73,153 standard cells after synthesis, 71,470 after
placement and 90,977 in the final layout (31,187 buffers and inverters). Scan shift
(``make scan_shift``) passes on all 32 chains of r15's final database (481 flops in chains 0 to
30, 452 in chain 31, three lockup latches).

Not done in this run: an ECO on the routed database for the last hold miss.

r16 tried a fix for the displaced leaf buffers on r15's placement. After the tree,
``flow/post_cts.tcl`` moved every leaf buffer that stood more than 10 um from the middle of its
registers to that middle (26 buffers). On the tree (SS, placement parasitics) ``core_clk``
reached 388.4 ps and the ``mem_clk`` skew 235.1 ps, because a moved buffer's input wire grew by
as much as its output wire shrank, and some leaves serve two groups of registers. The run was
stopped there and the change dropped.

A probe outside the bench's run list, ``+test=random +seed=30``, fails: frame 5 of the random
draw is not captured and a later frame completes first. The draw holds the AXI4 write channel
ready for 30% of the cycles, and the 4096 x 2 frame is dropped with ``DROP_STAGING`` = 1, while
the random test expects every frame captured. The failure is the same with the bench before the
mutant work. Whether the test's expectation or the drop is wrong has not been settled, and the
run is not in the bench's list.

r17 to r19: registers named as in the RTL, quieter hold repair
================================================================

The RTL changed for two review findings before these runs: the AXI4 master keeps up to eight
write bursts open, and ``cfg_rx`` is a plain valid and ready port (the bench runs that failed
before the change are named in the design review). Everything was rebuilt from synthesis.

r17 synthesized with ``-nofsm -nordff`` and ``--no-implicit-memories``. The rtl check, run on its
synthesized database, still failed: slang packs each array into one vector, so the flops were
named ``stage[4]`` to ``stage[11]`` where the check reads the RTL as ``stage[1][0]``::

    note: 1164 registers of the RTL have no partner: u_write_descriptors.u_write_pointer_sync.stage[0][2], ...
    note: 490 registers of the final netlist have no partner: u_allocator.u_completion_sync.stage[15], ...

r19 keeps implicit memories and maps every array to flops word by word in a hook that runs
before synthesis (``flow/synth_memories.tcl``), the way the check itself reads the RTL, so that
the memory passes never widen a small array. The rtl check passed on r19's placed and final
databases (15,471 of 15,473 registers proved; two bits of ``u_packer.header_width_q`` rest on
20,000 random cycles, and 12 never-read bits of ``u_unpack.word`` and ``u_ingress_fifo.buffer``
are removed by synthesis).

r18 added delay lines on the ``test_clk`` legs of the vid, mem and sink trees. Sign-off's
``shift`` times every scan flop's D pin on ``test_clk`` (the kit's SDFH has a D check that holds
under case analysis; the r15 miss was such a pin), so the crossings between trees are real
hold paths in test mode. With the lines, the mean ``test_clk`` arrival of the four trees lies
within 8 ps at the fast corner::

    [INFO FLW-0771] tree as built: test_clk mean arrival at sink registers slow 369.9 ps, fast 224.0 ps
    [INFO FLW-0772] sink: test_clk leg delayed by 10 stages
    [INFO FLW-0771] delay lines added: test_clk mean arrival at sink registers slow 580.3 ps, fast 359.6 ps

That took the worst hold violation after the tree from -170.3 to -71.4 ps, but the 20 ps margin
still asked for 13,800 buffers: most of them sit on short paths inside one tree. r18 also stalled
for 25 minutes in ``post_cts.tcl``, because the constraints were read a second time, which gave
every port a second set of delays with reference pins. They are now read once, after the lines.

The hold margin was then set from the measured gap between the flow's estimate at global route
and the extracted slack of the routed design, at the fast corner, over the endpoints within
60 ps:

====  =========  ======  =====  ======  =======
Run   Endpoints  Median  99th   99.9th  Largest
====  =========  ======  =====  ======  =======
r13   29,421     1.1     12.5   21.6    27.5
r15   29,679     1.3     12.0   18.8    32.6
====  =========  ======  =====  ======  =======

r19 uses 12 ps, the 99th percentile, and leaves the rest to the routed-database ECO. Hold
violations after the tree fell to 3,920 endpoints, 6,454 buffers went in after the tree and 945
at global route, and no hold check failed at sign-off.

r19 also places each clock gate at the middle of its registers before the tree (a decoder gate
stood 37 um from its 104 registers). Global route had no overflow, 15.0% of the resources in use
and 654,203 um of wire (``r19_global_route.txt``). Detailed route ended with 0 violations and no
antenna violation.

The whole ``signoff run`` ended ``SIGNOFF FAIL`` with 25 checks passed (``r19_signoff.txt``),
among them rtl for the first time. slack failed only because its pending row had nothing left
to cover (setup +10.0 ps at SS in ``func``, hold +0.7 ps at FF in ``shift``,
``r19_worst_paths.txt``). crossings failed on one name in ``signoff/vcap_crossings.toml`` that the
new synthesis no longer has, and passed once the entry was corrected. record compared the
figures with r15's. clocks stays open: 87 register clock pins behind decoder clock gates are over
60 ps of slew at TT (172.7 ps). The builder gives each gated decoder subtree an H-tree whose
third-level buffers drive 9 to 20 registers directly from branch points 27 to 40 um away, and
placing the gate at its registers did not move them.

The routed trees (``make measure``, ``r19_route_clock_*.csv``)::

    corner clock      min    mean    max   skew   result
    SS     core_clk  231.9  292.5  364.5  132.5   FAIL
    SS     vid_clk   158.2  163.1  171.8   13.6   PASS
    SS     mem_clk   175.8  183.1  198.8   23.0   PASS
    SS     sink_clk  148.4  153.9  161.7   13.3   PASS
    TT     core_clk  180.6  228.2  293.4  112.8   FAIL
    FF     core_clk  152.6  193.2  255.7  103.1   FAIL

The latest ``core_clk`` pins are decoder registers behind their gates, and the earliest is the
clock pin of ``u_reconstruct.u_line_buffer.u_bank0``, whose leaf buffer was hung on a net that
drives only clock gates, a subtree's delay ahead of the registers.

===================  =========  =========  ==========================================
Figure               r15        r19        Source
===================  =========  =========  ==========================================
Setup, worst (ps)    +3.8       +10.0      sign-off, ``func`` SS
Hold, worst (ps)     -4.0       +0.7       sign-off, ``shift`` FF
Clock slew at TT     189.6 ps   172.7 ps   sign-off clocks (87 pins over, 56 in r15)
core_clk max, SS     369.3 ps   364.5 ps   ``scripts/clock_report.tcl``, routed
core_clk skew, SS    106.1 ps   132.5 ps   ``scripts/clock_report.tcl``, routed
Hold buffers         18,122     7,399      ``scripts/hold_share.tcl``
Hold buffer share    10.65%     4.63%      ``scripts/hold_share.tcl``
SLVT share           5.0%       6.2%       ``scripts/vt_share.tcl``
Cells, final         90,977     80,562     ``scripts/cell_count.tcl``
Utilization, final   55.3%      53.7%      ``scripts/cell_count.tcl``
Power                140.2 mW   140.2 mW   sign-off power
Static IR drop       0.77%      0.84%      sign-off ir
===================  =========  =========  ==========================================

Hold buffers by domain in r19: core_clk 3,977, vid_clk 1,315, mem_clk 1,659, sink_clk 448,
test_clk 0. Cell counts: 73,410 after synthesis, 71,707 after placement, 80,562 final. Scan shift
passes on all 32 chains of the stitched netlist.

r20 tried to take the late gated registers back to the mean: after the tree, each clock gate
whose registers arrived late took its clock from a net higher up the tree (4 gates moved). On
the placement estimate the core skew fell from 103.3 to 63.2 ps, but the gates' new clock wires
ran from the gate to a trunk-level buffer, and at global route the latest decoder register came
to 442.1 ps against r19's 390.1 ps (SS, global-route parasitics), with 1,799 hold buffers added
there against 945. The change was dropped.

r21: gated clock drivers at their registers, and the routed-database ECO
=========================================================================

r21 starts from r19's placement. After the tree, ``flow/post_cts.tcl`` moves each clock buffer
that drives one group of registers from more than 20 um away to the group's middle, with the
builder's dummy loads beside it. That moved the third-level buffers of 15 decoder gated
subtrees by 27 to 40 um::

    [INFO FLW-0767] clknet_3_5_0_u_decode.g_component\[1\].g_word\[1\].u_gate.gated_clk: driver moved 40.4 um to the middle of its 13 registers
    [INFO FLW-0768] 15 clock drivers moved to their registers

Macro clock buffers now hang on register leaves only. In r19 the buffer of
``u_reconstruct.u_line_buffer.u_bank0`` was fed from a net that drives only clock gates, a
subtree's delay ahead of the registers, and that pin set the minimum of ``core_clk``. Unlike r16,
the move is limited to nets that drive one compact group, so no leaf is pulled between two groups.

The routed design then had 6 register clock pins over 60 ps of slew at TT (61.8 ps, all on
``clknet_3_1_0_u_decode.g_component[2].g_word[0].u_gate.gated_clk``, whose registers form two
groups), one hold miss of 0.58 ps in ``shift`` at FF, and 6 pins of one 102-load net at 321.3 ps
against the 320 ps limit at FF (sign-off on r21 before the ECO, stopped once those were known).

The ECO stage (``flow/eco.tcl``, ``make eco``) ran on r21's routed database for the first time
inside the flow. The earlier attempt on r13 had extracted parasitics in the editing session,
which rewrites every stored wire, and the router then saw the whole design as broken (954,760
violations in its first pass, 2,802 nets failing its connectivity check). The stage extracts in
a session of its own. On r21 it put one buffer in front of each of three hold endpoints under
2 ps, buffered the slow 102-load net (``repair_design`` at 3%) and gave the slow clock net a
BUFx24 driver, then rerouted 10 nets::

    drc markers 0, antenna violations 0, nets without wires 0
    after  slow setup worst    18.53 ps, 0 endpoints below 0
    after  fast hold  worst     3.23 ps, 0 endpoints below 0
    run time 26.6 min, peak memory 18.0 GB

The routed trees after the ECO (``r21_route_clock_*.csv``)::

    corner clock      min    mean    max   skew   result
    SS     core_clk  274.2  293.9  363.6   89.4   FAIL
    SS     vid_clk   158.4  162.9  170.9   12.5   PASS
    SS     mem_clk   176.7  183.8  199.1   22.4   PASS
    SS     sink_clk  148.8  153.8  161.7   12.9   PASS
    TT     core_clk  213.4  229.2  285.9   72.6   PASS
    FF     core_clk  181.1  194.1  244.5   63.4   PASS

The ``core_clk`` skew now passes at TT and FF, and misses at SS by 9.4 ps. The latest pins are
still decoder registers behind their gates (363.6 ps at SS): the builder balances each gate's
input with the registers, so the gate and its subtree come on top.

The whole ``signoff run`` on the database after the ECO ended ``SIGNOFF PASS`` with 28 checks
passed (``r21_signoff.txt``, recorded in ``runs/signoff.csv``): setup +18.5 ps at SS in ``func``,
hold +3.3 ps at FF, clock slew 47.1 ps at TT, IR drop 0.84%, DRC 0 (``r21_worst_paths.txt``). An
earlier whole run on the same database failed only in clocks, on the two slew rows that
``signoff/pending`` still held, and those rows were removed. ``make handoff`` built and read back
all 13 views (``r21_handoff.txt``), and the scan shift simulation passed on all 32 chains. The
project's own ``scripts/clock_report.tcl`` still fails at SS, so the block is not signed off.
``signoff run signoff/vcap.toml --release`` on the same database also gave ``SIGNOFF PASS``
(29 checks, record included). CI (``.ci/run``) took 15 min 5 s on a clean clone of commit 282ff80, and 16 min 39 s on
6346394.

===================  =========  =========  ==========================================
Figure               r19        r21        Source
===================  =========  =========  ==========================================
Setup, worst (ps)    +10.0      +18.5      sign-off, ``func`` SS
Hold, worst (ps)     +0.7       +3.3       sign-off, ``func`` and ``shift`` FF
Clock slew at TT     172.7 ps   47.1 ps    sign-off clocks
core_clk max, SS     364.5 ps   363.6 ps   ``scripts/clock_report.tcl``, routed
core_clk skew, SS    132.5 ps   89.4 ps    ``scripts/clock_report.tcl``, routed
core_clk skew, TT    112.8 ps   72.6 ps    ``scripts/clock_report.tcl``, routed
Hold buffers         7,399      7,841      ``scripts/hold_share.tcl``
Hold buffer share    4.63%      4.89%      ``scripts/hold_share.tcl``
SLVT share           6.2%       6.3%       ``scripts/vt_share.tcl``
Cells, final         80,562     81,071     ``scripts/cell_count.tcl``
Utilization, final   53.7%      53.8%      ``scripts/cell_count.tcl``
Power                140.2 mW   140.3 mW   sign-off power
Static IR drop       0.84%      0.84%      sign-off ir
===================  =========  =========  ==========================================

Hold buffers by domain in r21: core_clk 4,418, vid_clk 1,315, mem_clk 1,660, sink_clk 448,
test_clk 0. r21 was run with the flow's own commands from a copy of r19's placement, since every
stage before the tree is the same; a clean ``make signoff`` rebuilds it from synthesis.

r22: decoder clock gates split before the tree
==============================================

The late ``core_clk`` registers of r21 all sit behind the six decoder clock gates of 104
registers. Traced on r21 after its ECO (SS, extracted), the clock pin of
``u_decode.g_component[0].g_word[1].u_gate.u_gate`` arrives at 251.8 ps, the gate output at
280.2 ps, and its registers at 350.9 to 363.6 ps: the gated subtree adds 71 to 84 ps below the
gate, through a root buffer 22 um east of the gate and third-level buffers up to 34 um from it.
The encoder gates of 26 registers add 45 to 49 ps and their registers arrive within 12 ps of the
tree's mean. Against the placement estimate at the tree, the routed arrivals of most registers
fell by 45 to 49 ps, but those behind the four decoder gates on ``clkbuf_leaf_7_core_clock``
fell by only 14 to 22 ps, so the balance that the builder struck on the estimate did not hold
after routing. Taking the builder's nine delay buffers out, tried on a copy of r21's tree, raised
the estimated skew from 59.6 to 89.4 ps, so the delay buffers were not the cause.

r22 splits every clock gate of more than 26 registers before the tree (``flow/pre_cts.tcl``,
halving the register set along its wider side), so that the decoder's gated nets look like the
encoder's. On r21's placement it ran the tree stage only::

    [INFO FLW-0735] u_decode.g_component\[0\].g_word\[1\].u_gate.u_gate: 104 registers split over 4 clock gates
    [INFO FLW-0736] 6 clock gates split, 18 added

=========================================  =========  =========
Figure at the tree (SS, placement          r21        r22
parasitics, no derates)
=========================================  =========  =========
core_clk registers, min (ps)               315.3      328.2
core_clk registers, mean (ps)              343.2      344.0
core_clk registers, max (ps)               374.9      372.8
core_clk skew (ps)                         59.6       44.6
Decoder gate to its registers (ps)         87 to 98   about 65
Hold buffers after the tree                6,703      6,565
Setup endpoints left after repair          1          0
=========================================  =========  =========

The change went into the flow, and the routed result is r24.

Own checks seen to fail
=======================

Each of the project's own checks was run once on a deliberately bad input and failed there.

===============================  ==========================================================  ===========================================
Check                            Bad input                                                   What it printed
===============================  ==========================================================  ===========================================
``scripts/check_targets.tcl``    placed copy with a macro 10 um from the edge, one macro     keep-out, orientation, column and pin-side
                                 at R180, two line buffers in one column, ``vid_de`` on the  failures, exit 1; ``routing_layers`` fails
                                 east edge; a flow setting of ``MAX_ROUTING_LAYER = M9``     on the M9 setting
``model/test_model.py``          case file with one bit flipped in word 100                  ``FAIL case workload: frame 0 word 100``,
                                                                                             ``16 checks, 1 failed``, exit 1
``scripts/xcheck.sh``            sink and core resets never asserted                         unknown values on control outputs, fails
``scripts/vt_share.tcl``         every RVT cell swapped to SLVT                              ``FAIL SLVT is 77.4% of instances``, exit 1
``scripts/cell_count.tcl``       truncated and missing databases                             ``FAIL cannot read``, non-zero exit
``scripts/clock_report.tcl``     placed database with no clock tree                          ``FAIL core_clk: no clock tree is built``
``scripts/hold_share.tcl``       placed database with no clock tree                          ``FAIL no clock tree in the database``
``scripts/scan_shift.sh``        copies of the final netlist with one chain cut, two chains  the broken chains fail, every other chain
                                 swapped, one scan enable tied low, and a lockup latch of    passes; the wrong-phase latch is caught by
                                 the wrong phase (``scripts/scan_shift/selftest.sh``)        the trace, ``FAIL``, exit 1
``scripts/worst_paths.py``       a sign-off folder with no timing reports                    ``worst_paths: ... not found``, exit 1
``scripts/scan_enable_proof``    ``vcap_func.sdc`` without the scan_en case analysis, and a  ``SE is X, not 0``, ``FAIL``, exit 1 on each
``.tcl``                         copy with one SE pin on a data net (make
                                 scan_enable_proof_selftest)
``scripts/handoff.sh``           a truncated LEF, a LEF cut at a pin, a truncated GDS        ODB-0292; 373 of 737 pins and no path
                                                                                             through the block; ``FAIL (1 views)``, exit 1
``scripts/handoff/read_block``   the abstract with M7 obstructed over the whole block, and   the M7 obstruction covers the whole block,
``.tcl``                         one with a single M7 obstruction rectangle removed          no VIA67 fits on the VDD pins; 1.5014 um2
                                                                                             of the database's M7 shapes lie outside
                                                                                             the obstruction; ``FAIL``
``scripts/layout_picture.py``    a missing ODB, a GDS given as ODB, a truncated ODB          a message and exit 1 for each
``make proof``                   the assertion moved to the cycle after an enabled read      ``Assert failed in miter``, ``DONE (FAIL)``
``flow/eco.tcl``                 a copy with one wire removed and one DRC marker added       ``the ECO result is not clean``
===============================  ==========================================================  ===========================================
