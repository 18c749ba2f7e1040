===============================
Urtica-VCAP integration manual
===============================

``vcap`` is the video capture and frame-rate adapter of one channel of the emulator video
bridge. It is a flat ASAP7 hard block of 245.808 x 205.740 um with 18 SRAM macros, one supply
and five clocks, and the bridge carries two instances of the same layout, one per link
receiver. The ingress is on the west edge, the AXI4 master on the east, the sink and
configuration ports on the south and scan on the north, and ``core_clk`` enters at the
northwest corner beside the PLL. Ports and registers are specified in the Urtica-VCAP
interface specification, and the structure behind them in the Urtica-VCAP specification.

Clocks
======

========  ======================  =====================  ==================================
Clock     Source                  Period                 Use
========  ======================  =====================  ==================================
core_clk  PLL                     841.75 ps (1.188 GHz)  Compression, frame store, replay
vid_clk   Link layer, recovered   3367 ps (297 MHz)      Ingress
mem_clk   DRAM controller         1000 ps (1.0 GHz)      AXI4 master
sink_clk  Emulator cable          10 ns (100 MHz)        Raster and configuration
test_clk  Test pin                10 ns (100 MHz)        Scan shift and capture
========  ======================  =====================  ==================================

The four functional clocks are mutually asynchronous and need no phase relation. Each one
reaches its tree through a clock multiplexer fixed beside its pin, which passes ``test_clk``
instead while ``test_mode`` is 1.

Insertion delay
---------------

The other channel of the bridge is the same layout with the same trees, so the chip keeps the
two channels matched by delivering each clock to both instances with the same delay. The table
gives the mean and the latest arrival from the clock pin at the register and macro clock pins,
on the routed layout of run r26 with its extracted parasitics and without derates. Run r29, the
database of release 1.2, gave the same figures (its flow changed only the ECO, which leaves the
clock nets as they are).

========  ===============  ===============  ===============
Clock     SS (ps)          TT (ps)          FF (ps)
========  ===============  ===============  ===============
core_clk  290.2 / 332.7    224.8 / 263.9    189.1 / 227.9
vid_clk   163.2 / 170.3    123.5 / 129.2    101.3 / 106.2
mem_clk   184.3 / 199.9    140.9 / 155.2    117.2 / 130.9
sink_clk  152.6 / 161.0    115.9 / 123.2    95.8 / 102.8
========  ===============  ===============  ===============

Pin map
=======

The 737 signal pins are on M4 on the west and east edges and on M5 on the north and south
edges. Each is 0.024 um wide along the edge and 0.084 um deep. Positions are in um along the
edge from the southwest corner of the die (y on the west and east edges, x on the north and
south edges), from the lower side of the first pin to the upper side of the last, and a single
pin is given by its centre. The figures are those of run r15.

West edge, M4:

================  =====  ============================================================
Position (um)     Count  Ports
================  =====  ============================================================
62.99             1      vid_rst_n
65.00             1      vid_clk
78.82 to 118.39   156    vid_pix, vid_de, vid_vs, vid_pkt_vld, vid_pkt_sop, vid_pkt_dat
204.88            1      vid_hs
================  =====  ============================================================

East edge, M4:

================  =====  ============================================================
Position (um)     Count  Ports
================  =====  ============================================================
9.41 to 60.12     128    axi_rdata
38.78 to 132.98   112    axi_aw*, axi_ar*, axi_b*, axi_rresp, axi_rlast, axi_rvalid,
                         axi_rready, axi_wlast, axi_wvalid, axi_wready
102.01            1      mem_clk
103.98            1      mem_rst_n
132.19 to 182.23  128    axi_wdata
================  =====  ============================================================

South edge, M5:

================  =====  ============================================================
Position (um)     Count  Ports
================  =====  ============================================================
23.71 to 54.74    67     snk_pix, snk_de, snk_hs, snk_vs, snk_pkt_vld, snk_pkt_sop,
                         snk_pkt_dat
58.00             1      sink_rst_n
60.01             1      sink_clk
60.48 to 77.88    70     cfg_rx_vld, cfg_rx_sop, cfg_rx_dat, cfg_rx_rdy, cfg_tx_vld,
                         cfg_tx_sop, cfg_tx_dat, cfg_tx_rdy
================  =====  ============================================================

North edge, M5:

================  =====  ============================================================
Position (um)     Count  Ports
================  =====  ============================================================
12.01             1      core_clk
13.98             1      core_rst_n
125.76 to 153.43  64     scan_in, scan_out
130.00            1      test_clk
231.65 to 231.77  2      test_mode, scan_en
================  =====  ============================================================

The groups of the east edge are interleaved where their ranges overlap. The clock and reset
pins are fixed by the flow in the gaps between the edge macros. The other pins are placed by the
pin placer along the whole west and east edges, on the south edge from x = 2 um to 2 um short
of the decoder line buffers (123.72 um), and on the north edge from 4 um east of the coder line
buffers (125.72 um) to 14 um from the northeast corner (231.81 um). They can move within these
ranges from one run to the next, so the chip takes them from the abstract of the release.

Port timing
===========

Inputs are driven by BUFx2_ASAP7_75t_R and outputs are loaded by 4 fF. The minimum external
delay is 0 on all timed ports, and hold is closed inside the block for that.

Each external delay counts from the mean arrival of its clock at the block's registers, not
from the clock pin. The constraints refer each port delay to the register clock pin whose
arrival is nearest that mean (``-reference_pin``). An input may therefore arrive at its pin up
to the input delay after the clock edge reaches the block's registers, which is the edge at the
clock pin plus the mean insertion delay of section Insertion delay. For an output, the chip's
path from the pin to its register must fit within the output delay before the next such edge.

=======================================  ===========  ===============  ===============
Ports in ``func``                        Clock        Input delay      Output delay
                                                      (max / min)      (max / min)
=======================================  ===========  ===============  ===============
vid_*                                    vid_clk      1.5 ns / 0
axi_*                                    mem_clk      450 ps / 0       500 ps / 0
cfg_* inputs, snk_* and cfg_* outputs    sink_clk     4.0 ns / 0       4.0 ns / 0
scan_in, scan_en, test_mode              held at 0
scan_out                                 none                          not timed
=======================================  ===========  ===============  ===============

=======================================  ===========  ===============  ===============
Ports in ``shift``                       Clock        Input delay      Output delay
                                                      (max / min)      (max / min)
=======================================  ===========  ===============  ===============
vid_*, axi_* and cfg_* inputs, scan_in   test_clk     3.0 ns / 0
scan_en                                  test_clk     3.0 ns / 0
every output                             test_clk                      3.0 ns / 0
test_mode                                held at 1
SE pin of each scan flop                 held at 1
=======================================  ===========  ===============  ===============

``test_mode`` is held by case analysis in both modes, and ``scan_en`` only in ``func``. In
``shift`` the SE pins are held instead, so a case on the ``scan_en`` port must not be set.

The reset pins are asynchronous and need no timing relation to any clock. Each one is bounded
from the pin to its reset synchronizer and the port gating behind it by one period of its own
domain in ``func`` (``core_rst_n`` 841.75 ps, ``vid_rst_n`` 3367 ps, ``mem_rst_n`` 1000 ps,
``sink_rst_n`` 10 ns) and by 10 ns in ``shift``. The release has no hold check, because the
synchronizer retimes it.

AXI4 master
===========

The master uses one ID, 16-byte beats and INCR bursts of 1 to 16 beats that never cross a
256-byte boundary. At most eight write bursts and four read bursts are outstanding, and
responses are expected in order. The frame store occupies the DRAM region given by the page
bases written into the LINK entries, 512 pages of 128 KB (64 MB). ``mem_rst_n`` must also
reset the controller's port, so that no response of an earlier burst arrives after the reset.

The slave must keep up with the capture of a worst-case line (3840 pixels of 66 bits). With
``axi_wready`` high, the design tolerates a write response latency of up to 200 ``mem_clk``
cycles, counted from the WLAST handshake to ``axi_bvalid``, without dropping a worst-case frame
(the Urtica-VCAP specification, section Throughput). The W channel must also accept enough
beats. A share of ``mem_clk`` cycles with ``axi_wready`` high below 0.572, sustained over a
line, drops every frame that contains a worst-case line, and between 0.572 and 0.613 the
outcome depends on where the stalls fall. A dropped frame is counted in DROP_STAGING.

The master has no ports for the attributes that it never changes. The integration ties them at
the interconnect.

================  ========================  ===================================================
Signal            Value                     Reason
================  ========================  ===================================================
AWSIZE, ARSIZE    4 (3'b100)                16-byte beats on the 128-bit bus
AWBURST, ARBURST  2'b01 (INCR)              Every burst is incrementing
WSTRB             all ones (16'hFFFF)       Every beat writes all 16 bytes
AWID, ARID        one constant ID           The master relies on in-order responses, and BID
                                            and RID are not inputs
AWLOCK, ARLOCK    0                         Normal access, so EXOKAY is never expected
AWCACHE, ARCACHE  by chip policy, 4'b0011   Frame data is streamed and never shared with a
                  suits                     cache
AWPROT, ARPROT    by chip policy            The block makes data accesses only
AWQOS, ARQOS      by chip policy            Writes need their responses within 200
                                            ``mem_clk`` cycles at worst-case coding
================  ========================  ===================================================

Resets
======

The four reset pins (``core_rst_n``, ``vid_rst_n``, ``mem_rst_n``, ``sink_rst_n``) are
asynchronous and active low, and they can be asserted and released in any order, together or
alone. Each domain closes the ports behind it in the cycle in which its pin falls, and a pin
pulse shorter than the close and acknowledge handshake still gives a complete reset. The outcome
of each reset at the ports is given in the interface specification, section Resets at the
ports. In test mode the reset pins have no effect.

At power-up the four pins are asserted together while the clocks run, and they can be released
in any order. After a core reset the configuration writes the LINK entries, FREE_HEAD,
FREE_TAIL and FREE_COUNT, the TABLE entries and FRAME_BUDGET, and then sets CTRL[0].

Clocks during a reset
---------------------

A reset passes through the close and acknowledge handshake of the specification, section Close
and acknowledge, in which each step is a flop in the clock of its domain. The domain under
reset raises its closing flag on the third rising edge of its clock after its pin falls. Its
neighbours must then give the rising edges below, after which they may stop, and the domain
leaves reset on its own clock alone, which runs until the reset has ended.
Vid, mem and sink have the core as their only neighbour, so a reset of one of them needs no
clock but its own and ``core_clk``.

==========  ==========================================  ========================================
Reset       Edges after the closing flag rises          Tested
==========  ==========================================  ========================================
core_rst_n  5 of vid_clk, 5 of sink_clk with the sink   With vid_clk, mem_clk and sink_clk
            quiet, 7 of mem_clk with the AXI4 master    stopped after these edges
            idle
mem_rst_n   6 of core_clk                               With core_clk stopped after these edges
sink_rst_n  6 of core_clk                               With core_clk stopped after these edges
vid_rst_n   6 of core_clk                               With core_clk stopped after these edges
==========  ==========================================  ========================================

The counts are the minimums measured in the reset run of the testbench (test=resets). No port
shows the end of a vid reset, so ``make reset_probe`` checks it on the RTL during that run, with a
probe bound into the clock and reset unit. The probe checks that ``vid_rst`` is set and that
``vid_closing`` falls on ``vid_clk`` alone, and the testbench captures a frame once ``core_clk``
runs again. ``make reset_probe_eco1`` runs the same probe on the RTL of release 1.3, where it
also checks the sink's acknowledge of a core reset on every ``sink_clk`` edge.
With a burst outstanding, ``mem_clk`` must run until the AXI4 master is quiet, that is until all
issued bursts have been answered, and for 2 edges more, because the mem domain acknowledges a
core reset only once the master is quiet. In the same way ``sink_clk`` must run until the sink
is quiet, that is until its receive buffer is empty, its request parser is in no core write and
no read (section Core reset and cfg_tx_rdy), and no InfoFrame that has started on ``snk_pkt_*``
has words left, which takes at most six ``sink_clk`` cycles. If a mem reset or an aborted read
has left such an InfoFrame without its last groups, the sink waits until the raster leaves the
packet lines of that output frame. A neighbour clock that is absent holds a core reset at that
point until it has given its edges.

After a core reset, each neighbour reopens its side facing the core on the 4th edge of its
clock after ``core_closing`` falls (``mem_clk`` 5th), and drops its acknowledge on the 5th
(``mem_clk`` 6th). Each neighbour clock must give these edges before the next core reset,
because an acknowledge left high from the earlier reset would otherwise be taken for the new
one. The same probe checks both counts after every core reset of the reset run, on
``core_closing_in_vid``, ``core_closing_in_mem``, ``core_closing_in_sink`` and the three
acknowledges.

Edges through a core reset
--------------------------

The probe of ``make reset_probe_eco1`` counts the edges of every clock through each core reset
of the reset run on release 1.3. In most core resets the core waits for its minimum of 64
cycles, and the sink acknowledge rises on the first ``sink_clk`` edge after
``core_closing_in_sink``, or up to six edges later while an InfoFrame leaves on ``snk_pkt_*``.

====================================  ========  ========  ==========  ========
Interval                              core_clk  vid_clk   mem_clk     sink_clk
====================================  ========  ========  ==========  ========
core_closing rises to core_rst        65        16        54 to 55    5 to 6
core_rst, in a start-up reset         190       47 to 48  159 to 161  16
core_rst ends to core_closing falls   1         0 to 1    0 to 1      0 to 1
====================================  ========  ========  ==========  ========

``core_rst`` lasts while the pin is held and for at least two ``core_clk`` cycles, so a pin pulse
of 5 or 20 ns gives 2 ``core_clk`` edges in ``core_rst``. A core reset that the sink or mem
holds takes longer to reach ``core_rst``:

=================================================  ========  ========  ========  ========
Core reset, from core_closing to core_rst          core_clk  vid_clk   mem_clk   sink_clk
=================================================  ========  ========  ========  ========
Sink dropping core write words or sending the      72 to 95  18 to 24  61 to 79  6 to 8
error header of a core read
Sink answering a read of 21 sink registers         298       75        251       25
The same read with cfg_tx_rdy low for 60 cycles    903       226       760       76
mem waiting for the AXI4 master to be quiet        2549      637       2146      214
=================================================  ========  ========  ========  ========

Where the sink drops core write words or sends an error header, its acknowledge rises on the
2nd to 4th ``sink_clk`` edge after ``core_closing_in_sink``. In the longest of these, a reset
during a core write, it rises 77.1 ns after ``core_closing``, and the core waits 30 ``core_clk``
edges beyond its minimum. In the two sink register reads it rises on the 21st and the 72nd edge.
On the RTL of release 1.2 the sink acknowledged on the first edge in every core reset.

Core reset and cfg_tx_rdy
-------------------------

In release 1.3 the sink acknowledges a core reset only once no configuration word taken before
it can still reach the core (interface specification, section Configuration during a core
reset). A read of sink registers whose response is being sent holds the acknowledge until its
last word has been taken on ``cfg_tx``, so a core reset depends on ``cfg_tx_rdy``, and a host that
holds ``cfg_tx_rdy`` low holds the core reset. The wait covers the read in progress and the
reads whose headers are already in the receive buffer of four words. Each read is at most 4,095
data words plus its header, so at most 5 x 4,096 = 20,480 ``cfg_tx`` words must be accepted by
the host before the core can enter reset, about 205 us at one word per ``sink_clk`` cycle. A
read that reaches the core range is cut to its error header as soon as a read-data header
already offered on ``cfg_tx`` has been taken, so only reads of sink registers take that long. A core reset of release 1.2 did not depend on ``cfg_tx_rdy``.

Scan and test
=============

==============  ===============================================================================
Port            Use
==============  ===============================================================================
test_mode       Static. 0 in functional operation and 1 for the whole test. With 1, all four
                domains run on test_clk and the reset pins have no effect.
scan_en         1 in shift and 0 in capture. It also opens the clock gates.
scan_in[31:0]   Inputs of the 32 chains
scan_out[31:0]  Outputs of the 32 chains, gated by scan_en, so they are 0 in functional operation
test_clk        Shift and capture clock, 100 MHz
==============  ===============================================================================

All flops except the reset synchronizers are scan flops, 15,363 on run r15 and 15,364 on r21. The
chains follow placement, so their contents can change from one run to the next and the patterns are
generated from the release netlist. Release 1.3 is made as an ECO on the routed database of release
1.2, with 81 more flops and 32 fewer (Urtica-VCAP specification, section Scan and test). The added
flops go into the chains of flops on nearby clock leaves, each into the shortest such chain, so
some chains of release 1.3 are longer than those below, up to the limit of 500 flops. ``make
scan_shift`` on the ECO database traces their lengths. The lengths on r15, traced from each
``scan_out``:

=========  =================  ==============================================
Chains     Flops per chain    Clock trees
=========  =================  ==============================================
0 to 21    481                core_clk
22         481 (208 + 273)    core_clk, then mem_clk through a lockup latch
23 to 25   481                mem_clk
26         481 (78 + 403)     mem_clk, then sink_clk through a lockup latch
27, 28     481                sink_clk
29         481 (259 + 222)    sink_clk, then vid_clk through a lockup latch
30         481                vid_clk
31         452                vid_clk
=========  =================  ==============================================

Chains stay within one clock tree where that keeps each chain within 500 flops. On r15 it
would not, so the chains run through the trees in turn, and three chains change tree once each.
At each change a negative-level lockup latch, clocked by the tree that the chain leaves and
placed beside its last flop, holds the bit for half a ``test_clk`` cycle. The first flop of the
next tree then meets hold whatever the skew between the two trees. The latches add no shift
cycle.

Shift runs with ``scan_en`` at 1, and a load takes as many ``test_clk`` cycles as the longest
chain has flops (481 on r15). Capture runs on ``test_clk`` with ``scan_en`` at 0, in all four
domains at once. In test mode ``test_clk`` reaches the four trees through their clock
multiplexers, and the flow delays the ``test_clk`` legs of the shorter trees so that all four
arrive together. The kit's scan flop has a check on its D pin that ``scan_en`` does not switch
off, so the sign-off mode ``shift`` times the D pin of each scan flop on ``test_clk`` for setup
and hold, the crossings between domains included. Capture at 100 MHz therefore needs no masking
of crossing captures, and capture itself is not a separate timing mode.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, shared by the standard cells and the macros. Its
grid has followpin rails on M1 and M2, vertical straps on M5 (0.12 um wide at 5.4 um pitch) and
horizontal straps on M6 (0.288 um wide at 5.4 um pitch). Over each SRAM, M5 straps at 2.7 um
pitch pick up the macro's M4 supply pins and join the M6 straps. The supply pins are the M6
straps themselves, 37 of ``VDD`` and 38 of ``VSS``, across the core width from x = 2.7 to
243.108 um. The abstract obstructs M1 to M6 over the whole block, and M7 only around the block's
own M7 wires and via landings, each grown by 0.072 um. This margin is the kit's M7 spacing next
to a wire wider than 0.032 um (the clock trunk wires are 0.096 um on M7), and it keeps a chip V6
cut further from the block's cuts than the V6 cut spacing of 0.034 um. A chip grid can therefore
drop V6 vias onto the straps wherever M7 is open, and route over the block on M7 outside the
obstruction as well as on M8 and M9.

On run r29 (after its ECO) the M7 obstruction covers 2.0% of the block in 744 rectangles. The
reachable pin area is given below, where a spot is a stretch of a strap on which a VIA67 fits
with its M6 pad on the strap and its M7 pad outside the obstruction.

======  ==================================  ==========  ======================
Net     Pin area under open M7              Spots       Straps with a spot
======  ==================================  ==========  ======================
VDD     98.0%                               751         37 of 37
VSS     98.1%                               754         38 of 38
======  ==================================  ==========  ======================

The figures count the area outside the obstruction itself. A router that also keeps its own
spacing from an obstruction stays a further 0.072 um away from it.

The static IR drop on run r29 is 0.96% (6.7 mV on ``VDD``; 0.80% on ``VSS``), with ideal supplies at the M6 pins,
against the block's limit of 3%. The drop of the chip grid up to the pins adds to it. The power
behind it is that of the testbench's workload run in ``func`` at TT, 140.6 mW on r29.

=========================================  ==========
Part                                       Power (mW)
=========================================  ==========
Standard cells                             29.8
SRAM macros, from the kit's Liberty views  72.8
SRAM macros, added estimates               38.0
Total                                      140.6
=========================================  ==========

The added estimates are 3 mW per fakeram_256x128, 1.5 mW per register file and 1 mW per
fakeram7_256x32. The 110.8 mW of the SRAM macros are estimates as a whole (section
Typical-only SRAM views).

Hand-off views
==============

``make handoff`` builds the views from the final database into ``build/flow/handoff/views``,
reads each one back with the tool that takes it, and fails if any view is missing or is not read
back. It also writes a table of the slack of both modes at SS, TT and FF beside them. CORNER
stands for SS, TT and FF, and MODE for ``func`` and ``shift``.

================  ========================================  ======================================
File              Contents                                  Read back
================  ========================================  ======================================
vcap.gds          Routed layout as the flow wrote it. The   KLayout: one top cell, outline equal
                  SRAM layouts are the kit's empty stubs.   to the die, every placed master
                                                            present
vcap.lef          Abstract with size, signal pins, supply   OpenROAD read_lef: size, every signal
                  pins, obstructions over the block on M1   pin on an edge, M1 to M6 obstructed,
                  to M6 and around the block's M7 shapes    every M7 wire and via landing of the
                  on M7                                     database inside the M7 obstruction,
                                                            and a VIA67 fits on VDD and on VSS
vcap_CORNER.lib   Timing model in ``func``, one corner per  OpenSTA read_liberty: a test top made
                  session, written from the functional      from the abstract's pins links, and a
                  constraints without set_driving_cell      path into and one out of the block
                                                            are timed
vcap.v            Routed netlist with every instance        read_verilog and link_design against
                                                            the kit's LEF, instance count as in
                                                            the database
vcap_sim.v        Netlist without the cells that have no    Icarus Verilog compiles it with the
                  signal pins, for simulation               kit's cell models and the SRAM
                                                            models, and the scan shift test
                                                            passes on all 32 chains
vcap_CORNER.spef  Parasitics of one OpenRCX extraction,     Read in the timing session of each
                  one copy per corner, since ASAP7 has one  corner, every loaded driver annotated
                  rule set
vcap_MODE.sdc     Constraints of each mode as read on the   Read on vcap.v with vcap_TT.spef:
                  routed layout at TT, written out with     check_setup clean (no unconstrained
                  numbers in place of the budget helper     endpoint) at SS, TT and FF, and slack
                                                            as on the database
vcap.odb          Routed database                           read_db in every timing session
================  ========================================  ======================================

The set_driving_cell command is left out of the constraints of the Liberty models because it
would add the input buffer to each arc, clock arcs included. The models carry no on-chip
variation, insertion delays included, because write_timing_model leaves out the derates of the
constraints (5%, and 10% on the SRAMs). The chip's derates therefore apply to the block's arcs
as to any cell.

The shift constraints hold SE at 1 on the pin of each scan flop and leave ``scan_en`` free at
the port, with the shift budget of the other inputs. OpenSTA passes no rising edge through a clock
gate whose SE is held at 1, so a case on the port would leave the registers behind the gates
without a clock. The gates' SE pins are timed against ``test_clk`` instead.

In the delivered constraints each port delay names its reference pin, chosen at TT. For
``func`` the pins nearest the mean at SS and FF differ from those at TT, and for ``shift`` they
are the same.

Typical-only SRAM views
=======================

The SRAM macros come with a typical-corner timing view only, which serves at SS and FF as well
with a derate of 10% each way. The following figures rest on that view and are estimates:

- the timing of the paths that start or end at a macro, at SS and FF,
- the latest ``mem_clk`` arrival at SS and TT in section Insertion delay, which is a macro clock
  pin,
- the power of the macros, and with it the total power and the static IR drop.

The port timing does not rest on these views, because no port path reaches a macro.

Status
======

The block is not signed off, and the open items are listed in the README.
