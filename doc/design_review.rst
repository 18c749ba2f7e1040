=========================
Urtica-VCAP design review
=========================

The plan was reviewed against the requirements alone and fixed before design work, and the
changed reset and packet rules were reviewed again in the same way (R2-1 to R2-5). A third review
read the requirements and the specification as built (R3-1 to R3-5), and the routed runs r13 and
r15 were reviewed against sign-off (L-1 to L-11). Probes of the configuration path and sign-off's
exceptions note gave P-1 to P-3, the run records of release 1.1 gave L-12 to L-15, and those of
the rework after it L-16. The review of ECO 1, the change for release 1.3, gave E-1 to E-5, and sign-off on its layout of
run r33 gave E-6 and E-7. Every finding but P-3, a request for a proof, was shown with a failing
case.
The fix column gives the design as it now stands, and the last column names the testbench run
(by its ``+test=`` name), script or run record that covers it. The four reset runs and the drops
and pool runs named in the older rows are now the merged runs test=resets and test=drops_pool.

Release 1.3 adds five phases to the reset run: "core reset after a CTRL header", "core reset with
CTRL data buffered", "core reset during a sink read", "core reset during a held sink read" and
"core reset during a core read". On the RTL of release 1.2 the first four fail. The fifth passes
there too, because release 1.2 already answers a pending core read with an error response and
holds the sink side of the response FIFO during a core close.

=====  ================================  ========  ==========================  =========================
ID     Failing case                      Severity  Fix                         Covered by
=====  ================================  ========  ==========================  =========================
DR-1   The free list runs down to its    high      A link read from the tail   bench run test=pool
       tail page, whose stale next                 is invalid. An append to
       field points into a stored                  the tail loads the
       frame. Capture follows it and               next-page register in the
       overwrites that frame, and the              same cycle, and a drop
       pages appended meanwhile are                reloads it.
       lost.
DR-2   A 3840-wide frame cropped to a    high      No cropping. A larger       bench run test=replay
       1920-wide raster of 2200 cycles             frame is sent black and
       per line needs 25.9 us of                   counted, a smaller one is
       decoding per 22 us line, so                 padded. The decoder rate
       every output frame underruns and            is derived (six cycles per
       turns black.                                pixel, two more at a line
                                                   start).
DR-3   A core reset clears the write     high      The master finishes issued  bench run test=reset_core
       staging pointers while beats of             write bursts, waits for
       an issued burst are owed, so                their responses and
       every later burst is offset, and            discards the R beats of
       stale R beats are taken as new              issued reads before the
       data.                                       buffers are cleared. The
                                                   core reset waits until the
                                                   master is quiet.
DR-4   A mem reset with reads            high      The mem reset also resets   bench run test=reset_mem
       outstanding and a frame awaiting            the controller's port. It
       its last response either offsets            drops every frame that is
       every later read and completion             not complete, returns its
       or leaks the frame's slot and               pages and discards
       pages.                                      completion counts from
                                                   before it.
DR-5   A reset between two clock edges   high      Synchronizers assert        bench runs
       leaves valid and ready outputs              asynchronously, and every   test=reset_core,
       at 1 for one to three more                  valid and ready output is   test=reset_mem,
       edges, so a transfer is accepted            gated after its flop by     test=reset_vid,
       while the logic behind the port             the reset status of its     test=reset_sink
       is in reset.                                own domain and of the
                                                   domain behind it.
DR-6   The core learns of a frame from   high      A frame marker enters the   bench run
       its first pixel, yet the header,            FIFO at vertical sync. The  test=mode_change
       tables and packets must precede             header word is reserved
       line 0, and width and height are            and written last, tables
       known only at the end of the                and packets are written in
       frame.                                      vertical blanking, and the
                                                   frame completes on the
                                                   header's write response.
DR-7   Coder line buffers, sink FIFO     high      The two line-buffer rows    scripts/check_targets.tcl
       and decoder line buffers in one             take x ranges that do not
       column need 84 + 28 + 84 = 196              overlap, and the sink FIFO
       um of a 177 um core.                        moves southwest. The
                                                   floorplan script and the
                                                   placed check fail when a
                                                   vertical line meets a
                                                   coder and a decoder line
                                                   buffer.
DR-8   At an output frame start the      medium    One slot-state unit         bench run test=pool
       reader takes frame B while frame            applies completion, choice
       C completes and B is freed as               and release in a fixed
       older. B's pages are reused                 order, takes the hold
       during replay and later appended            before any free and queues
       twice.                                      frees for one append per
                                                   cycle.
DR-9   A last burst of 7 words reaches   medium    Write and read descriptor   bench run test=drops
       the master with no address or               FIFOs of 8 entries carry
       length, so it waits for words of            address and length, and
       the next frame. Read addresses              completions return as
       have no path into mem_clk.                  Gray-coded counts.
DR-10  Early macro clock pins and        medium    Skew is measured over       scripts/clock_report.tcl
       leading clock gates spend 40 to             register and macro clock    and
       70 ps of the 80 ps skew limit by            pins with gate offsets      scripts/hold_share.tcl,
       design, leaving 10 to 40 ps for             reported beside it. Macros  routed (r15, r19; skew
       the die.                                    are balanced with           open, signoff/pending)
                                                   registers, and their hold
                                                   is met by RVT launch flops
                                                   and one or two delay cells
                                                   per input.
DR-11  A 195 um trunk costs about 100    medium    SLVT buffers on the trunk   scripts/clock_report.tcl
       ps, and a six-level tree adds               and upper levels, clock     on the routed trees, r15
       200 to 270 ps, so the 350 ps                gates at the leaf level,    and r19 (open,
       insertion limit is met only with            and the insertion delay     signoff/pending)
       luck.                                       measured on the first tree
                                                   before the plan is relied
                                                   on.
DR-12  After 94 ps clock to output, 28   medium    Stages stay under 500 ps    placed timing at SS
       ps setup, 25 ps uncertainty and             at synthesis, and paths     (runs/)
       5% OCV a stage has about 640 ps,            that leave a region are
       not 700 ps, so a 550 ps stage               registered at both ends.
       with one 100 um hop (65 ps)
       fails after placement.
R2-1   A core reset gates off the AXI4   high      The AXI4 outputs are gated  bench run test=reset_core
       handshakes, so the DRAM                     by the mem reset only. On
       controller never receives the               a core reset no new
       beats of bursts already issued.             address is sent and issued
                                                   bursts finish.
R2-2   A neighbour's reset status        high      Every synchronized          bench runs
       arrives asynchronously in                   neighbour status is         test=reset_mem,
       running logic. A mem reset close            re-timed by two flops, and  test=reset_sink
       to a core edge corrupts the                 a domain starts its
       free-list head, and cfg_rx_rdy              internal reset only after
       changes at any point of the sink            its neighbours have closed
       cycle.                                      (close and acknowledge)
                                                   and its own closing flag
                                                   has been high for a
                                                   minimum count of its
                                                   cycles.
R2-3   The other domains watch           high      The other domains follow    bench run test=reset_core
       core_rst_n, but the core's                  the core's own flop         (a 25 ns core_rst_n pulse
       internal reset lasts longer, so             core_closing, which covers  while WREADY is held low
       they reopen their ports while               the whole internal reset.   for 2 us)
       the core is still in reset.
R2-4   Audio packets fill the eight      medium    Only InfoFrames (HB0 bit    bench run test=packets
       packet slots before the                     7) are kept. The ninth and
       InfoFrames arrive.                          later, and those after the
                                                   first active line, are
                                                   dropped and counted.
R2-5   A core reset discards a pending   medium    The configuration front     bench run test=reset_core
       configuration read, and the host            end answers the read with
       waits for an answer that never              an error response.
       comes.
R3-1   With four 16-beat write bursts    high      Eight write bursts          bench run test=drops_pool
       outstanding and BVALID 150                  outstanding (the staging    (B responses 150 cycles
       mem_clk cycles after WLAST, the             buffer's 128 words). The    after WLAST)
       drain is 64 words per round trip            drain is the lesser of the
       (0.376 words/ns), below the                 W share and 128 words per
       0.613 words/ns of an escape-                round trip, and 200
       coded 3840-pixel line, so a                 mem_clk cycles of B
       frame within its budget is                  latency are tolerated.
       dropped.
R3-2   cfg_rx takes at most one word in  medium    cfg_rx is a plain valid     bench run test=config
       three cycles and raises                     and ready port. Ready
       cfg_rx_rdy only after valid, so             comes from a flop set
       a sender that waits for ready               whenever the buffer has
       deadlocks.                                  room, and a word moves in
                                                   every cycle with both
                                                   high.
R3-3   A DisplayPort InfoFrame SDP has   medium    The interface requires the  bench run test=packets
       HB0 = 0x00 and its type in HB1,             HDMI layout (type in HB0),
       so the filter discards it                   which a DisplayPort link
       uncounted.                                  layer maps from HB1. An
                                                   unmapped packet is
                                                   discarded.
R3-4   An aborted frame never writes a   medium    The drain ends at the       bench run test=resets
       last word, so a drain read                  frame's last word or at a
       literally swallows the next                 FRAME_INFO word, which
       frame too.                                  starts the next output
                                                   frame. The reset table
                                                   gives the next frame's
                                                   outcome.
R3-5   With the port block taken from    medium    The specification now       bench run test=resets
       the reset request alone, a 5 ns             states the RTL's rule: the
       mem_rst_n pulse with an AW                  port block is the request
       pending reopens axi_awvalid                 or the closing flag.
       before the master's reset ends.
L-1    18,122 hold buffers (10.65% of    medium    Shift times every scan      scripts/hold_share.tcl on
       the cell area, r15) sit mostly              flop's D pin on test_clk,   the final database, per
       on short paths and on crossings             so the flow keeps these     domain
       that test mode turns into                   paths. The test_clk legs
       test_clk paths between trees of             of the vid, mem and sink
       different delay.                            trees get delay lines that
                                                   bring them within 8 ps of
                                                   the core tree, and the
                                                   hold margin is 12 ps, the
                                                   measured 99th percentile
                                                   of the estimate's error.
L-2    The ECO of r13 left 2,802 nets    medium    A scripted ECO stage on     make signoff; r15 and r21
       open: it extracted parasitics in            the routed database         ECO records
       the editing session, which                  (flow/eco.tcl, make eco):
       rewrites every stored wire, and             extraction in a session of
       the router then read the whole              its own, buffers in front
       design as broken.                           of each hold endpoint
                                                   under 2 ps, repair_design
                                                   at 3%, and reroute of the
                                                   touched nets only. It
                                                   leaves clock nets alone,
                                                   and fails unless DRC,
                                                   antennas, open nets and
                                                   slack are clean.
L-3    A leaf buffer behind a decoder    medium    Each clock gate drives a    scripts/clock_report.tcl
       clock gate stood 28 um from its             compact group of at most    and sign-off clocks,
       15 registers (189.6 ps of clock             20 registers from its       routed
       slew at TT, r15).                           middle (L-12), and is
                                                   sized within a 45 ps slew
                                                   bound at SS.
L-4    Synthesis widened small arrays    medium    No FSM recoding, and        sign-off rtl
       and recoded state machines, so              arrays mapped to flops
       3,109 registers could not be                word by word before
       paired with the RTL.                        synthesis.
L-5    +test=random +seed=30 expected    medium    The specification derives   bench runs test=random,
       every frame captured at a W                 the W share below which a   seeds 1, 14, 24, 30, 113
       share of 30%.                               worst-case frame must drop
                                                   (0.572). The random test
                                                   takes its expected
                                                   captures and drops from
                                                   the reference model.
L-6    cfg_rx accepted a word only       medium    See R3-2.                   bench run test=config
       after valid had been stable for
       a cycle.
L-7    The closing counts assume         medium    The integration notes list  bench run test=resets
       running neighbour clocks, and a             the edges each neighbour
       stopped clock hangs a reset.                must give during and after
                                                   each reset.
L-8    The surviving mutant of           low       A k-induction proof shows   make proof
       vcap_sram_link (read_bank                   the read data equal in
       enable) was judged equivalent by            every cycle in which the
       reasoning only.                             allocator and reader
                                                   sample it. That those are
                                                   the only cycles rests on
                                                   reading their RTL.
L-9    CI took about 40 minutes against  low       make test runs the          CI time in the run
       an aim of 20.                               function groups beside the  records
                                                   flow.
L-10   The README picture drew every     low       The picture shows macros    scripts/layout_picture.py
       metal layer.                                by name, cells by unit and
                                                   the clock trunk.
L-11   This table still said that the    low       Updated with the rows from  this table
       clock-tree scripts had not run              R3-1.
       on a built tree.
L-12   The core_clk registers behind     medium    Each gate is split into     runs r25 and r26,
       the decoder clock gates came                compact groups of at most   ``scripts/clock_report``
       up to 363.6 ps at SS and the                20 registers and stands in  ``.tcl`` (make measure),
       skew to 89.4 ps (r23). Each                 the tree as a leaf buffer,  ``scripts/clock_stages``
       gate had a subtree of its own,              through a placeholder sink  ``.tcl``
       estimated on M5 wires, while                while the tree is built.
       the routed trunk extracted at               Clock wires are estimated
       0.111 fF/um and the subtrees at             with the trunk's extracted
       0.147 to 0.172.                             figures, and the trunk
                                                   rule keeps the LEF's
                                                   wide-wire spacing.
L-13   make signoff stopped at the       low       make signoff runs every     make signoff (r26)
       first failing script, so in r23             check and fails at the end
       the scan shift and the                      with the list of those
       four-state check were run by                that failed.
       hand.
L-14   Two stated counts had no test:    low       A probe bound into the      make reset_probe, during
       cfg_rx_rdy 3 sink_clk edges                 RTL clock and reset unit    bench run test=resets
       after sink_port_block falls,                counts each during the
       and the clock edges that a vid              bench's reset run. The
       reset and the end of a core                 sign-off bench itself
       reset need.                                 stays at the ports.
L-15   In shift the delivered SDC held   medium    SE is held at 1 on each     make handoff (vcap_shift
       ``scan_en`` at 1 at the port,               scan flop's own pin, and    .sdc read back at SS, TT
       and OpenSTA passes no rising                ``scan_en`` is left free    and FF), make
       edge through an ICG whose SE is             with the shift port         place_checks and sign-off
       held at 1. The 1,308 registers              budget, which times the     constrained
       behind the 36 clock gates had no            gates' SE pins. The placed
       clock, and their SI pins were               checks and the hand-off
       unconstrained on r23.                       fail on any unconstrained
                                                   endpoint.
L-16   Sign-off found 9 load pins of     medium    After each ECO round every  run r29 (round 1 listed
       one 92-load net at 323.2 ps at              signal load pin is checked  67 pins of net7305 at up
       FF against 320 ps (r27). The ECO            at SS, TT and FF, each      to 323.2 ps; round 2
       judged slew with both corners in            corner in a session of its  split it), sign-off
       one session, and the far loads              own, on the round's         electrical
       of that net, 20 um from its                 extraction
       driver, lost over 200 ps of slew            (``eco_slew.tcl`` in
       on the wire.                                ``scripts/``). A pin at
                                                   95% of the limit hands the
                                                   database to the next
                                                   round, which puts the
                                                   net's far half of loads
                                                   behind a buffer at their
                                                   centre.
P-1    Core write words still in the     medium    Closed in release 1.3       bench run test=resets,
       cfg_rx receive buffer when                  (E-2, E-3). Core write      phases "core reset during
       ``core_closing_in_sink`` rises              words met while the core    a write", "core reset
       are written after the core                  closes are dropped, and     after a CTRL header" and
       reset. A CTRL[0] = 1 kept that              the sink acknowledges the   "core reset with CTRL
       way enables capture, and the                close only when no word     data buffered"
       pool writes that follow are                 can still reach the core.
       refused.
P-2    During a core close the sink      low       Closed in release 1.3. The  make reset_probe_eco1
       side of ``u_config_request`` is             core side of                (FIFO pointer probe) and
       reset while its core side stays             ``u_config_request`` is     make
       open, so the core sees the write            also held on                reset_probe_eco1_selftest,
       pointer fall to 0, with several             ``core_closing``, so it is  whose probe fails here on
       Gray bits changing at once, and             empty before the sink side  release 1.2
       replays up to seven old requests            is reset.
       before ``core_rst``.
P-3    The hold false path to the scan   low       ``scripts/scan_enable_      make scan_enable_proof
       data pins in ``func`` is an                 proof.tcl`` shows every SE  and its selftest
       exception inside one clock                  at 0 under the case
       without a proof.                            analysis and each scan
                                                   flop's next state free of
                                                   SI while SE is 0.
E-1    The first plan of ECO 1 also      high      Every FIFO closes in one    bench run test=resets,
       held the core write side of                 order, with its read side   phase "core reset during
       ``u_config_response`` on                    held no later than its      a core read", and make
       ``core_closing``. Its write                 write side is reset. The    reset_probe_eco1
       pointer then returns to 0 about             core side of
       four sink cycles before the sink            ``u_config_response``
       read side closes. The sink sees             keeps its release 1.2
       five phantom entries, and a host            reset.
       read of CTRL gets a stale
       storage word as its last data
       word with no error response
       (about 92% of clock phases).
E-2    A host reads 21 sink registers    high      The sink acknowledges a     bench run test=resets,
       and then writes CTRL = 1, and               core close only once the    phases "core reset during
       both words of the write wait in             receive buffer is empty     a sink read" and "core
       the receive buffer behind the               and the parser is in no     reset during a held sink
       read. A 5 ns core_rst_n pulse               core write and no read.     read", and the
       keeps ``core_closing_in_sink``                                          acknowledge check of make
       high for only about six sink                                            reset_probe_eco1
       cycles, all inside the read, so
       the parser never meets the CTRL
       word while the flag is high and
       writes it after the reset. A
       read held by cfg_tx_rdy does the
       same.
E-3    A core write header is taken in   medium    The rule follows the        bench run test=resets,
       the last cycle before cfg_rx_rdy            parser state. A parser in   phase "core reset after a
       falls, and its data word is                 a core write while the      CTRL header"
       still at the host. No word is in            core closes moves to its
       the buffer, so a rule on                    skip state, which drops
       buffered words drops nothing,               words up to the next sop.
       and the data word is written
       after the reset (CTRL = 1).
E-4    The first planned probe, in       medium    The probe checks read       make reset_probe_eco1 and
       which no side may see the other             sides only. The sink read   make
       side's pointer return to 0 while            side of                     reset_probe_eco1_selftest
       it is open, fails on any RTL,               ``u_config_response`` is
       because whichever side closes               held on ``sink_closing``,
       later always sees the other's               and ``u_ingress_fifo`` and
       pointer return to 0.                        ``u_read_staging`` are
                                                   brought to the same order.
E-5    The planned frozen table rejects  medium    The swept gates are listed  signoff run
       the ECO's own steps. Sweeping               under the frozen table's    signoff/vcap_eco1.toml
       dead gates removes start cells,             exceptions with their       (frozen check with M7
       which the placement item counts.            reason. M7 gets no global   among its layers), make
       The new ``core_closing`` branch             routing capacity, and a     eco1_m7, and the LEF of
       starts beside the core_clk trunk            changed net that the        the ECO database compared
       on M6 and M7, and incremental               detailed router still       with release 1.2's (make
       routing moves neighbouring trunk            takes onto M7 is routed     handoff_eco1)
       wires even when they are fixed.             again in a session whose
                                                   top routing layer is M6
                                                   (make eco1_m7). Holding
                                                   M7's nets as special
                                                   wiring was tried and left
                                                   violations that the router
                                                   did not clear.
E-6    The netlist comparison that       high      The release netlist with    make eco1_diff (its proof
       writes the ECO's patch takes two            the patch applied is        rounds in
       nets as one where their random              proved against the patched  build/eco1/patch/diff.log),
       signatures and leaf sets agree.             netlist before the patch    and sign-off equiv and rtl
       On run r33 it kept                          is written: every register  on the ECO database
       ``u_ingress.abort_pending``'s               and macro input and every
       release cone although the fixes             output, by Yosys's
       change its next state on rare               equivalence checker. A
       inputs (sign-off equiv and rtl).            point that differs is
                                                   patched and proved again.
E-7    The detailed router of an ECO     medium    Each ECO routing step       make eco1_trunk (its
       keeps the clock trunks' wide-               routes nets whose global    report lists the nets
       wire spacing only around a net              route reaches M6 or M7      found and checks again
       that it routes under their rule.            under the rule              after routing), and
       Nets routed next to untouched               eco_clearance, the trunks'  signoff run
       trunk wires got the default                 spacing at the default      signoff/vcap_eco1.toml
       spacing: 91 M6 violations on the            width. Stage eco1_trunk     (routing)
       patch step of run r33, which the            then routes again, with
       router's own report did not                 its M6 and M7 guides moved
       show. Under that rule, run r35's            down and under the rule,
       patch step still left 12 at                 every net with an M6 shape
       trunk wire ends and beside leaf             closer than 0.072 um to a
       trunk wires.                                trunk wire, corners
                                                   measured diagonally.
=====  ================================  ========  ==========================  =========================
