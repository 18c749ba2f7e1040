=========================
Urtica-VCAP design review
=========================

The plan was reviewed against the requirements alone and fixed before design work, and the
changed reset and packet rules were reviewed again in the same way (R2-1 to R2-5). Every
finding was shown with a failing case. The fix column gives the design as it now stands, and
the last column names the testbench run (by its ``+test=`` name), script or run record that
covers it. The clock-tree scripts have not yet been run on a built tree of the real design.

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
       70 ps of the 80 ps skew limit by            pins with gate offsets      scripts/hold_share.tcl at
       design, leaving 10 to 40 ps for             reported beside it. Macros  each corner (planned)
       the die.                                    are balanced with
                                                   registers, and their hold
                                                   is met by RVT launch flops
                                                   and one or two delay cells
                                                   per input.
DR-11  A 195 um trunk costs about 100    medium    SLVT buffers on the trunk   scripts/clock_report.tcl
       ps, and a six-level tree adds               and upper levels, clock     on the first clock tree
       200 to 270 ps, so the 350 ps                gates at the leaf level,    (planned)
       insertion limit is met only with            and the insertion delay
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
=====  ================================  ========  ==========================  =========================
