===========================
Urtica-VCAP specification
===========================

Design
======

Urtica-VCAP (``vcap``) is the video capture and frame-rate adapter of one channel of an
emulator video bridge. It takes one video stream from an HDMI 2.1 or DisplayPort link layer,
compresses it losslessly at one pixel per core cycle, keeps whole frames in DRAM pages, and
replays the newest complete frame to the emulator at the emulator's own frame rate. The bridge
carries two identical blocks, one per receiver.

The block is one flat layout in ASAP7, named ``vcap`` at every level of the flow and in
sign-off. It contains 18 SRAM macros and runs in five clocks. The core clock runs at
1.188 GHz (841.75 ps), which is the pixel rate of 4K120 active video.

Data flow
---------

Pixels arrive on the west edge, four per ``vid_clk`` cycle, and are written into the ingress
FIFO together with line markers, a frame marker at each vertical sync and the InfoFrames of the
vertical blanking. The core reads one pixel per ``core_clk`` cycle, predicts each 10-bit
component from its left, above and above-left neighbours, and codes the residual with a
programmable selective code. The packer joins the codes into 128-bit words and the allocator
gives each word its DRAM address inside a 128 KB page. The words cross to ``mem_clk`` through
the write staging buffer, and the AXI4 master on the east edge writes them as bursts.

The replay path runs the other way. At each output frame start the reader chooses the newest
complete frame and has the AXI4 master read it into the read staging buffer. The decoder and
the inverse predictor rebuild the pixels in ``core_clk`` and write them into the sink FIFO. The
raster generator on the south edge reads that FIFO in ``sink_clk``, adds syncs and the frame's
InfoFrames, and drives the emulator cable. Configuration packets from the emulator arrive on
the south edge in ``sink_clk``.

::

    vid_clk        core_clk                                          mem_clk
    ingress -> [ingress FIFO] -> unpack -> predict -> encode -> packer -> allocator
                                           |                               |
                                    coder line buffer          [write staging] [write desc]
                                                                           |
                                                                     AXI4 master <-> DRAM
                                                                           |
    sink_clk                                                   [read staging] [read desc]
    raster <- [sink FIFO] <- reconstruct <- decode <----------------------+
       |                         |                   reader -> page lists, read descriptors
    config <-> [config request / response FIFOs] <-> core registers, tables, page lists

Ports, registers and the rules that hold where requests meet are given in the Urtica-VCAP
interface specification. This document gives the structure, the formats and the derived sizes
and margins.

The document describes release 1.3, a functional ECO of release 1.2 made on its routed
database. The ECO changed the sink's acknowledge of a core close (section Close and
acknowledge), the closing order of the two-clock FIFOs (section FIFO closing order), the outcome
of a core reset (section Outcome of each reset alone), the handling of configuration words across
a core reset (section Configuration), the flop count (section Scan and test) and the list of
section Known weaknesses. The interface specification, section Release 1.2, gives the behaviour
of release 1.2.

Units and pipeline
==================

====================  =========  ==============================================================
Unit                  Clock      Function
====================  =========  ==============================================================
``vcap_clock_reset``  all        Clock multiplexers for scan shift, reset synchronizers, reset
                                 status of the neighbouring domains, close and acknowledge
                                 handshake
``vcap_ingress``      vid        Input registers, line and frame framing, InfoFrame capture,
                                 ingress FIFO write side
``vcap_unpack``       core       Ingress FIFO read side, one pixel per cycle with line and
                                 frame markers
``vcap_predict``      core       Coder line buffer, neighbour selection, median edge predictor,
                                 residual and zigzag mapping
``vcap_encode``       core       Codeword tables, symbol match, escape and raw field, field
                                 assembly for one pixel
``vcap_packer``       core       Table and packet words, bit packing into 128-bit words, line
                                 alignment, header word
``vcap_allocator``    core       Page lists, free list, frame slots, in-page count, budget,
                                 drop decision, write addresses and descriptors
``vcap_axi_master``   mem        AXI4 write and read bursts, write responses, staging buffer
                                 sides in ``mem_clk``
``vcap_reader``       core       Frame choice at each output frame, page chain walk, read
                                 descriptors, read credits
``vcap_decode``       core       Header and table load, bit window, codeword match, escape and
                                 raw field
``vcap_reconstruct``  core       Decoder line buffer, inverse prediction, sink FIFO write side
``vcap_raster``       sink       Sink FIFO read side, timing generator, DE and syncs, InfoFrame
                                 replay, underrun handling
``vcap_config``       sink,      Packet parser, raster registers, core registers and status,
                      core       configuration crossing
====================  =========  ==============================================================

Each unit is instantiated in ``vcap`` as ``u_<unit>`` (``u_ingress``, ``u_unpack`` and so
on). The two-clock FIFOs of the top level are ``u_ingress_fifo``, ``u_sink_fifo``,
``u_write_staging``, ``u_read_staging``, ``u_write_descriptors`` and ``u_read_descriptors``.
The two configuration FIFOs sit inside ``vcap_config`` as ``u_config/u_config_request`` and
``u_config/u_config_response``.

The capture path has no stall inside a line, where every stage moves one pixel per cycle.
Only ``vcap_predict`` holds its input, between lines and in blanking, to space the items for
the stages behind it (section Unpack and pacing). ``vcap_encode`` and ``vcap_packer`` never
stall. Each stage carries the item kind, the line markers and the packet field through with
its own delay. The
pipeline depths are set by the RTL and are not part of the interface. Only the order of items,
the throughput and the formats below are specified.

Every unit boundary is registered. Macro outputs are registered beside the macro inside the
wrappers, and macro inputs come from flops. Configuration and table registers feed only the
logic beside them. The allocator holds the one loop of the design that must close in a single
cycle: the in-page word count, its carry into the page pointer and the over-budget drop flag
(section Frame store).

Memories
========

===================  ==================  =====  ========  =======  ============================
Use                  Macro               Count  Write     Read     Organisation
                                                clock     clock
===================  ==================  =====  ========  =======  ============================
Ingress FIFO         fakeregfile_64x64   2      vid       core     64 words of 128 bits
Coder line buffer    fakeram_256x128     4      core      core     1024 words of 4 pixels (4096
                                                                   pixels)
Write staging        fakeregfile_128x64  2      core      mem      128 words of 128 bits
Read staging         fakeregfile_128x64  2      mem       core     128 words of 128 bits
Decoder line buffer  fakeram_256x128     4      core      core     1024 words of 4 pixels
Sink FIFO            fakeregfile_64x64   2      core      sink     64 words of 128 bits
Page lists           fakeram7_256x32     2      core      core     512 link entries of 32 bits
===================  ==================  =====  ========  =======  ============================

Every macro sits behind a synthesizable wrapper, and only the wrappers instantiate kit cells or
macros.

+--------------------------+----------------------------------------------------------------------+
| Wrapper                  | Contents                                                             |
+==========================+======================================================================+
| ``vcap_sram_line``       | 1024 x 120 single port from four fakeram_256x128 (``u_bank0`` to     |
|                          | ``u_bank3``, bank = address[9:8]). Read data is valid two cycles     |
|                          | after the request. Bits 127:120 are tied to 0.                       |
+--------------------------+----------------------------------------------------------------------+
| ``vcap_sram_link``       | 512 x 32 single port from two fakeram7_256x32 (``u_bank0``,          |
|                          | ``u_bank1``). Read data is valid two cycles after the request.       |
+--------------------------+----------------------------------------------------------------------+
| ``vcap_rf_64x128``,      | Two register files side by side (``u_low``, ``u_high``) with masks   |
| ``vcap_rf_128x128``      | tied to ones. Read data comes one read-clock cycle after the         |
|                          | request, straight from the macro.                                    |
+--------------------------+----------------------------------------------------------------------+
| ``vcap_fifo_2c_ram``     | Two-clock FIFO over a register file wrapper, with Gray pointers and  |
|                          | a show-ahead read side. The registered macro output fills a          |
|                          | read-ahead buffer of two words (ingress, read staging and sink       |
|                          | FIFOs) or four words (write staging, which the AXI4 master reads at  |
|                          | one beat per ``mem_clk`` cycle).                                     |
+--------------------------+----------------------------------------------------------------------+
| ``vcap_fifo_2c_flop``    | Two-clock FIFO in flops with a two-word read-ahead buffer. The       |
|                          | descriptor FIFOs have 8 entries and the configuration FIFOs 4.       |
+--------------------------+----------------------------------------------------------------------+
| ``vcap_sync``,           | Synchronizers of 2 or 3 stages.                                      |
| ``vcap_reset_sync``      |                                                                      |
+--------------------------+----------------------------------------------------------------------+
| ``vcap_clock_mux``,      | Clock multiplexer (INVx1 and AO22x2), ICG clock gate, scan output    |
| ``vcap_clock_gate``,     | gate (AND2x2).                                                       |
| ``vcap_scan_out_gate``   |                                                                      |
+--------------------------+----------------------------------------------------------------------+

A write to a register file replaces the word. The kit's own models of the two-clock register
files OR the data in, so the project keeps its own models with the LEF's pin names for
simulation. A read and a write of the same register-file address on concurrent edges may return
the old or the new word, and the FIFO logic never issues them.

Each line buffer is read once and written once per four pixels, so a single port at one
access per cycle has twice the bandwidth that is needed.

The macros are supplied with typical-corner timing views only (218 ps clock to output, 50 ps
setup and 50 ps hold at 0.7 V and 25 C). Every figure below that rests on these views is an
estimate.

Clocks and modes
================

========  ==============  =========  ============  ===========  ===============================
Clock     Source          Period     Setup         Hold         Contents
                                     uncertainty   uncertainty
========  ==============  =========  ============  ===========  ===============================
core_clk  PLL             841.75 ps  25 ps         8 ps         Everything between the four
                                                                FIFO macros
vid_clk   link layer      3367 ps    101 ps        8 ps         Ingress registers, packet
                                                                capture, ingress FIFO write
                                                                side
mem_clk   DRAM            1000 ps    25 ps         8 ps         AXI4 master, staging and
          controller                                            descriptor FIFO sides
sink_clk  emulator cable  10000 ps   300 ps        8 ps         Raster, sink FIFO read side,
                                                                configuration front end
test_clk  test pin        10000 ps   300 ps        8 ps         Every flop in scan shift
========  ==============  =========  ============  ===========  ===============================

The four functional clocks are mutually asynchronous. Each passes through one clock
multiplexer beside its pin (``u_core_clock_mux``, ``u_vid_clock_mux``, ``u_mem_clock_mux``,
``u_sink_clock_mux`` in ``vcap_clock_reset``), which selects ``test_clk`` when ``test_mode``
is 1::

    clock_out = clock_function & ~test_mode | test_clk & test_mode

The multiplexer outputs ``core_clock``, ``vid_clock``, ``mem_clock`` and ``sink_clock`` are the
clocks that every unit uses. The tables and register files that load rarely have ICG clock
gates, whose test enable is ``scan_en``.

There are two timing modes. In ``func`` (test_mode = 0, scan_en = 0) each domain runs on its
own clock. In ``shift`` (test_mode = 1, scan_en = 1) every domain runs on ``test_clk``. Scan
capture is not a timing mode. The SDC uses ps and fF, as the ASAP7 libraries do, and the SDC
clock names are the port names.

Crossings use two-flop synchronizers into ``vid_clk`` and ``sink_clk`` and three-flop
synchronizers into ``core_clk`` and ``mem_clk``. Multi-bit values cross only as Gray-coded FIFO
pointers, as Gray-coded counts, or as data held stable under a synchronized request.

Resets
======

Each domain has its own active-low reset pin (``core_rst_n``, ``vid_rst_n``, ``mem_rst_n``,
``sink_rst_n``). Inside, every domain has one synchronous active-high reset (``core_rst``,
``vid_rst``, ``mem_rst``, ``sink_rst``), which reaches every unit as ``rst``. Every control flop
is reset, and datapath registers that need no reset value may stay unreset. No ASAP7 scan flop
has an asynchronous reset, so the only flops with one are the reset synchronizers, and they
are the only flops without scan.

Synchronizer and port block
---------------------------

For each domain X, ``vcap_reset_sync`` (DFFASRHQNx1 cells, three stages for core and mem, two
for vid and sink) turns the pin into ``X_reset_request``, which asserts asynchronously and
releases synchronously. In test_mode the request is held inactive after the synchronizer.

The mem and sink domains gate their handshake outputs after the flops with ``X_port_block``, the
OR of ``X_reset_request``, the two flops that re-time it into ``X_request_q``, and the domain's
closing flag ``X_closing`` (section Close and acknowledge). A port therefore stops accepting in
the cycle in which the pin falls, before any synchronous reset has taken effect, and stays
closed until one cycle after the internal reset has ended. Each term rises at least one cycle
before the term ahead of it falls, so the block has no gap for any pulse width or phase and any
synchronizer length. The request alone would not do, because it falls a few cycles after a short
pin pulse. A 5 ns pulse on ``mem_rst_n`` with a write address pending would then raise
``axi_awvalid`` again about 20 ``mem_clk`` cycles before the master's reset ends.

Two ordinary flops re-time the request into ``X_request_q``, which is clean in X's clock. A
pending flag in X is set by ``X_request_q`` and cleared only once ``X_rst`` has been applied,
so a pin pulse shorter than the handshake still gives a complete reset.

Close and acknowledge
---------------------

A domain starts its internal reset only after every neighbour has closed the ports and FIFO
sides that face it. The neighbours are core and vid, core and mem, and core and sink, so vid,
mem and sink each have the core as their only neighbour. The handshake of domain X with a
neighbour Y is:

#. X raises the flop ``X_closing`` while ``X_request_q``, the pending flag or ``X_rst`` is
   high. It falls one cycle after the internal reset ends.
#. Y synchronizes ``X_closing`` (two stages into vid and sink, three into core and mem) and
   re-times it with two more flops into ``X_closing_in_Y``. While it is high, Y closes every
   port and FIFO side that faces X.
#. Y answers with the flop ``Y_ack_X``, which is ``X_closing_in_Y`` taken while Y is quiet for
   X or committed to its own reset. Every domain is quiet at once except mem and sink for core.
   The AXI4 master is quiet when nothing that it has issued is still owed on any channel: no
   address waiting for acceptance, no W beat, no read beat and no write response. The sink is
   quiet when its receive buffer is empty, its request parser is in no core write and no read,
   and no InfoFrame that has started on ``snk_pkt_*`` has groups left in the sink FIFO. No
   configuration word taken before the close can then reach the core, and no packet is cut.
#. X synchronizes every neighbour's acknowledge with the same stage counts. ``X_rst`` is set
   when the request is held, ``X_closing`` has been high for a minimum number of X's own
   cycles and every acknowledge is seen. It lasts at least two cycles and clears once both
   ``X_request_q`` and the pending flag are low.

======  ================  ==============================================================
Domain  Minimum closing   Longest round trip at the nominal periods
        (own cycles)
======  ================  ==============================================================
core    64                Through sink: 5 sink_clk and 3 core_clk cycles, about 62
                          core_clk cycles
mem     12                Through core: 6 core_clk and 3 mem_clk cycles, about 8 mem_clk
                          cycles
vid     6                 Through core: 6 core_clk and 2 vid_clk cycles, about 4 vid_clk
                          cycles
sink    4                 Through core: 6 core_clk and 2 sink_clk cycles, about 3
                          sink_clk cycles
======  ================  ==============================================================

Each minimum count is longer than the round trip of the closing flag through the slowest
neighbour and back, so every acknowledge seen after it answers the present closing, and an
acknowledge left high from a previous reset is never taken for a new one. The counts rest on
the nominal clock periods (section Known weaknesses). The round trips are those of a neighbour
that is quiet at once. A neighbour that becomes quiet later only delays its acknowledge.

The core's internal reset therefore starts only after vid, mem and sink have closed their
core-facing sides, the AXI4 master is quiet and the sink holds no configuration word for the
core and no part of a started InfoFrame. A sink register read that is being answered holds the
sink's acknowledge until its last word has left on ``cfg_tx``, so a core reset can wait for
``cfg_tx_rdy`` (section Known weaknesses). The other domains learn of a core reset from
``core_closing``, which covers the whole of ``core_rst``, and not from the pin. A domain that is
committed to its own reset acknowledges at once, so two domains reset together never wait on
each other. Every clock must run for a reset to complete, because each step is a flop in its own
domain.

FIFO closing order
------------------

The two-clock FIFOs close in one order in every reset. A read side is held empty no later than
its write side is reset, so an open read side never sees the write pointer move back. A write
side that sees the read pointer move back only takes the FIFO for fuller than it is, which is
safe. A write side is therefore reset by its own domain's reset and the reader's closing flag,
and a read side by its own domain's reset, its own closing flag and the writer's closing flag.
The sink side of ``u_sink_fifo`` takes the writer's flag only once no started InfoFrame has
groups left in it, and the sink's acknowledge waits for the same, so the order holds. The
interface specification, section Two-clock FIFOs, lists the resets of every side.

The core write side of ``u_config_response`` is reset by ``core_rst`` and
``sink_closing_in_core`` alone and is not held on ``core_closing``. Held on it, its write pointer
would return to 0 about four sink cycles before the sink read side closes on
``core_closing_in_sink``. The sink would then see five phantom entries, and a host read of CTRL
would get a stale storage word as its last data word with no error response.

Port gating
-----------

+-------------------------------------+------------------------------------------------------+
| Output                              | Gated by                                             |
+=====================================+======================================================+
| axi_awvalid, axi_wvalid,            | ``mem_port_block`` only                              |
| axi_arvalid, axi_bready, axi_rready |                                                      |
+-------------------------------------+------------------------------------------------------+
| cfg_rx_rdy                          | ``sink_port_block`` and ``core_closing_in_sink``,    |
|                                     | then the ready flop, which rises three sink_clk      |
|                                     | cycles after ``sink_port_block`` falls because the   |
|                                     | front end sees the block through a two-stage         |
|                                     | synchronizer                                         |
+-------------------------------------+------------------------------------------------------+
| cfg_tx_vld                          | ``sink_port_block``                                  |
+-------------------------------------+------------------------------------------------------+
| snk_* (no handshake)                | driven to 0 during a sink reset                      |
+-------------------------------------+------------------------------------------------------+

The AXI4 outputs are not gated by a core reset. The master needs its handshakes to finish the
bursts that it has already issued, and the DRAM controller would see a broken burst otherwise.
The ingress has no handshake. While vid is in reset or ``core_closing_in_vid`` is high, the
ingress writes nothing into the FIFO, and afterwards it starts again at the next rising edge of
``vid_vs``. No ABORT word is written for a reset.

Outcome of each reset alone
---------------------------

=====  ========================================================================================
Reset  Outcome
=====  ========================================================================================
vid    The ingress and the write side of the ingress FIFO are reset. The core sees
       ``vid_closing_in_core``, empties its read side and drops the frame in capture, which
       DROP_MALFORMED counts. Its header is not written and its pages return to the free list.
core   After the handshake, the page pool registers, tables, frame slots, registers, counters
       and every core-side FIFO pointer are cleared. Before the handshake completes, the AXI4
       master stops issuing addresses, finishes every issued write burst from the write staging
       buffer, waits for the write response of each, and accepts and discards the R beats of
       every issued read. The staging buffers and descriptor FIFOs are then cleared on both
       sides. A configuration read pending toward the core is answered with an error response,
       core write words that have not reached the core are dropped, and the handshake waits for
       a sink register read that is being answered (interface specification, section
       Configuration during a core reset). An InfoFrame that has started on ``snk_pkt_*`` leaves
       whole and no other starts. The sink FIFO is then emptied, so a frame being shown is
       cut as an underrun and drained up to the next output frame start. Output frames that start
       during the reset get no frame information and are black (BLACK_NONE). After the reset
       every slot is free, so each output frame is answered with ``none`` and is black
       (BLACK_NONE) until a frame has been captured again.
mem    The AXI4 outputs drop at once and the master forgets every outstanding burst. The core
       drops every frame that is not complete. The frame in capture counts in DROP_STAGING, and
       frames awaiting their write responses return their pages without a count. The frame
       being read is aborted, the decoder stops, the sink FIFO gets no more of it, and the
       raster sends the rest of that frame black as an underrun. That frame never writes its
       last word, so the drain ends at the next output frame start. Every completion count from
       before the reset is discarded. The reader answers the next output frame start once
       ``mem_closing_in_core`` has fallen, with the newest complete frame. That frame is shown
       if its FRAME_INFO word reaches the raster before the first active line, and is black
       otherwise (BLACK_NONE). ``mem_rst_n`` also resets the controller's port, so no response
       of an earlier burst arrives after the reset.
sink   The raster and the configuration front end restart. The configuration FIFOs are emptied
       on both sides, and a configuration packet in progress is lost. The reader aborts the
       current output frame and forgets every output frame start until ``sink_closing_in_core``
       has fallen.
=====  ========================================================================================

Capture path
============

Ingress
-------

Every ``vid_*`` input is registered at the west edge. A line is a run of cycles with
``vid_de`` = 1, and one cycle of look-ahead marks its first and last word. A frame starts at
each rising edge of ``vid_vs``. The ingress writes 128-bit words into the ingress FIFO, with the
kind in bits [127:126].

=============  ================================================================================
Kind           Contents
=============  ================================================================================
0 PIXELS       [119:0] four pixels (pixel k at [30k+29:30k], k = 0 leftmost), [120] start of
               line, [121] end of line
1 PACKET       [95:0] three packet words (word j at [32j+31:32j], j = 0 first in time), [97:96]
               group index 0, 1 or 2 within the packet
2 FRAME_START  Written at each rising edge of vid_vs. [0] = 1 when the previous frame was
               damaged at the ingress, so the core drops that frame if it is still open.
3 ABORT        The ingress lost a pixel word for want of room, and the core drops the frame in
               capture.
=============  ================================================================================

Only InfoFrames are kept. A packet is an InfoFrame when bit 7 of HB0 (bits [7:0] of its first
word) is set. Audio, clock regeneration and null packets are discarded. A packet is committed
one cycle after its ninth word, and an InfoFrame committed between the frame start and the
first active pixel is kept, at most eight per frame. The ninth and later are dropped and
counted (``pkt_overflow``), and so are InfoFrames committed after the first active line has
started (``pkt_late``). A packet of fewer than nine words, or of nine with a word without sop
in the next cycle, is discarded and counted (``pkt_malformed``) whatever its HB0. A word without
sop later than that starts a malformed packet.

A kept packet is written as three FIFO words, which take priority over pixels. Its groups are
loaded with the ninth word, and the first is written in the commit cycle. The FRAME_START word
is written in the cycle in which the ingress detects the rising edge of ``vid_vs``, ahead of the
commit cycle of a packet whose ninth word came with that edge. It waits for the next free write,
ahead of every other word, only while an earlier FRAME_START word is still waiting or the last
pixel word of the frame before takes that cycle; lines are at least four cycles apart, so such a
wait still leaves the groups their cycles. A kept packet must therefore end at least three
``vid_clk`` cycles before the first active pixel of its frame, or a pixel word finds the FIFO
busy and is lost. A frame start cuts the groups still owed of an earlier packet, and the frame
before it is dropped as damaged.

When the FIFO cannot take a pixel word, the word is lost and an ABORT word follows as soon as
there is room. ``lost_pixels`` is a 16-bit counter. It adds 4 per lost word through a backlog,
one step per ``vid_clk`` cycle, so that its Gray-coded copy changes by one at a time. The packet
counters ``pkt_overflow``, ``pkt_late`` and ``pkt_malformed`` have 8 bits. All four saturate and
reach the core as Gray-coded values.

Unpack and pacing
-----------------

``vcap_unpack`` reads the FIFO with a show-ahead read side and presents one item per cycle:
a pixel, a packet group, a frame start or an abort. Once a line has started, unpack delivers
one pixel in every core cycle. Words arrive at exactly the rate at which they are used, so
unpack starts a line only when two more of its words are already counted in the FIFO, which
covers the macro read latency and the Gray-pointer delay for the rest of the line. A line
start waits at most 12 cycles for them, and a line of one word starts at once. On
``vid_closing_in_core`` unpack empties its word register and sends an abort item if a frame is
open.

``vcap_predict`` is the only stage that holds its input, and only for a non-pixel item or the
first pixel of a line. It spaces the items so that the encoder and the packer never need to
stall:

- after a frame start, ``pixel_ready`` can stay low for up to 48 cycles, which leaves room for
  the header word, the packer's ``frame_begin`` and up to 27 table words,
- non-pixel items are at least 8 cycles apart, so every later stage keeps a packet group in
  one register,
- a line start waits 4 cycles after a line end, so the last line-buffer write is done before
  the next line reads.

Prediction
----------

Each component is predicted with the median edge detector. With a = left, b = above,
c = above-left and x = current (10-bit unsigned), and neighbours outside the frame taken as 0
(line 0 has b = c = 0, the first pixel of a line has a = c = 0)::

    pred     = (c >= max(a,b)) ? min(a,b) : (c <= min(a,b)) ? max(a,b) : a + b - c
    residual = (x - pred) mod 1024, taken as signed s in [-512, 511]
    symbol   = (s >= 0) ? 2*s : -2*s - 1

The symbol is 10 bits (0 to 1023). The coder line buffer keeps the previous line, four pixels
per 120-bit word at word x/4.

Selective code
--------------

Each component c (0, 1, 2) has a table of ``CW_ENTRIES`` entries and one escape entry. An entry
holds a symbol (10 bits), a code (12 bits) and a length (4 bits, 0 for an unused entry, else 1
to 12). The code is the ``length`` low bits of ``code``, sent most significant bit first.

A symbol that equals the symbol of a used entry is sent as the code of the lowest-index such
entry. Any other symbol is sent as the escape code followed by the 10 symbol bits, most
significant first. A pixel is sent as component 0, then 1, then 2, and takes at most
3 x (12 + 10) = 66 bits.

Only a few frequent symbols get codewords, and every other symbol is sent unencoded behind one
shared codeword. This is the selective coding described in *Test-Data Compression Based on
Variable-to-Variable Huffman Encoding with Codeword Reusability*, section II (Motivation),
where only the most frequent blocks are encoded, and section III-A (Encoding Method), where
the parts that remain unencoded are embedded raw behind a separate codeword. Here the blocks
are the fixed 10-bit residual symbols, and the escape codeword is one entry of the table.

Decoding tries the used entries in index order, then the escape, and the first whose code
equals the next ``length`` bits wins. The tables must be prefix-free for decoding to be exact,
and the configuration writes them so. Length-limited Huffman codes over the symbol counts,
with the escape's weight taken as the count of every symbol left out, satisfy this.

The encoder tables are configuration registers in ``vcap_encode``. They are written only while
capture is disabled, and a write during capture is refused and counted. The match is one
comparator per entry and component followed by a priority select, so its depth grows with
``CW_ENTRIES`` but the throughput does not.

Packer
------

The packer receives one code field of 0 to 66 bits per cycle, left aligned, and packs it from
bit 127 of each word downward. The shift of up to 66 bits into the 128-bit window is split over
pipeline stages. At most one word leaves per cycle, because a field of at most 66 bits can
complete at most one 128-bit word. At the end of a line the last word is completed with zeros,
so every line starts on a new word.

After a frame start the packer first emits the table words, read from ``vcap_encode`` through
its table-word port, then one packet slot for each packet group as it arrives, then the coded
lines. The end of a frame is known only at the next frame start, so the header word is emitted
then, last of the frame, with the measured width, height, packet count and size. The packer
never stalls.

Bitstream and frame layout
==========================

A frame occupies consecutive 128-bit words from word offset 0 in its first page::

    TW           = ceil((CW_ENTRIES + 1) / 4)
    HEADER_WORDS = 1 + 3*TW + 24

===================  ==========================================================================
Word offset          Contents
===================  ==========================================================================
0                    Header word. It is reserved at the frame start and written after the last
                     line.
1 to 3*TW            Tables. Entry e of component c is in word 1 + c*TW + e/4, bits
                     [32*(e%4)+31 : 32*(e%4)]. Entry index CW_ENTRIES is the escape.
                     Positions after the escape entry in its word are 0.
1+3*TW to 1+3*TW+23  Eight packet slots of three words. Group j of slot s is in word 1 + 3*TW +
                     3s + j, bits [95:0] as in the FIFO word, bits [127:96] = 0.
HEADER_WORDS onward  Coded lines in order, each starting on a new word.
===================  ==========================================================================

==========  ==  ============  ===========
CW_ENTRIES  TW  HEADER_WORDS  Table words
==========  ==  ============  ===========
8           3   34            9
16          5   40            15
32          9   52            27
==========  ==  ============  ===========

The block is built with ``CW_ENTRIES`` = 8 (section Area and outline).

A table entry word holds [9:0] symbol, [21:10] code, [25:22] length, and 0 in [31:26]. The code
field is stored as written, bits above the length included. The escape entry has symbol 0.
Unused packet slots are not written, so their DRAM content is stale, and the decoder ignores
slots at or beyond the packet count.

Header word
-----------

========  ===========================================================
Bits      Field
========  ===========================================================
[12:0]    Width in pixels (the pixels of the first line)
[25:13]   Height in lines
[29:26]   Packet count, 0 to 8
[31:30]   0
[63:32]   Frame size in words, HEADER_WORDS plus the coded-line words
[71:64]   CW_ENTRIES
[79:72]   Format version, 1
[127:80]  0
========  ===========================================================

The width is a multiple of 4 from 4 to 4096, and the height is 1 to 4095. A frame whose lines
differ in width, or that has no line or more than 4095 lines, is dropped as malformed.

Frame store
===========

Pages and addresses
-------------------

A page is 128 KB, 8192 words of 16 bytes. The DRAM byte address of a word is::

    address[39:0] = {page_base[39:17], offset_in_page[12:0], 4'b0}

Header-area words all lie in the first page of the frame. Coded-line words follow
sequentially from HEADER_WORDS and carry into the next page after offset 8191. A frame takes its
next page only for a coded-line word beyond offset 8191, so a frame of 8192 words holds one page.

Page lists
----------

The page lists are 512 link entries in ``vcap_sram_link``, one per page, each
{next[8:0] at [31:23], base[39:17] at [22:0]}. Configuration writes the pool before capture is
enabled. The free pages form one linked list with the registers FREE_HEAD, FREE_TAIL and
FREE_COUNT (the number of pages in the list, 0 for an empty list).

A frame in capture takes pages from the head in list order, so its own chain is already linked
and capture never writes the lists. A freed frame is appended to the tail with one write (the
tail's next field becomes the frame's first page, and the frame's last page becomes the tail).
A dropped frame returns its pages by moving the head back to the frame's first page.

The single list port serves, in fixed priority, configuration writes (only with capture
disabled), appends, the allocator's fetch of the head entry, its fetch of the tail entry and
the reader's link reads. A fetch waits for its data before it asks again, appends are at most
one per freed frame, and configuration words arrive at the ``sink_clk`` rate, so the reader is
never held for long.

Address loop and the tail rule
------------------------------

The in-page word count, its carry into the page pointer and the over-budget drop flag settle in
one ``core_clk`` cycle, because the packer's next address depends on them. The allocator holds
the next page in a register, read from the lists soon after each carry. The budget is a down
counter whose zero and terminal-count flags are registered one cycle ahead. The loop is then an
increment, a select and a flop.

A link entry read from the tail page is not valid, because the tail's next field is left over
from an earlier chain. While the current page is the tail, the next-page register stays
invalid until an append writes the tail's entry, and that append loads the appended frame's
first page into the next-page register in the same cycle. A drop reloads the next-page register
from the lists. A carry with an invalid next-page register drops the frame (``drop_no_page``).
An append waits in a cycle that can take a page (a frame start or a carry), in the cycle that
returns a dropped frame and in a cycle with a configuration write of the pool, so no cycle
combines two changes of the free list.

Frame slots
-----------

Four slots hold each frame's state, first and second page, last page, page count and word
count. Width and height are not kept, because they travel in the header word.

=========  ============================================================================
State      Meaning
=========  ============================================================================
FREE       Available for a new frame
CAPTURING  Words are being written
AWAITING   Every word has been issued, the write response of the header word is awaited
COMPLETE   Stored and available to the reader
READING    Held by the reader for the current output frame
RELEASING  Queued for freeing. Its pages are appended to the free list in a later
           cycle.
=========  ============================================================================

One slot-state unit applies three events in a fixed order within a cycle:

#. Write completion. The oldest AWAITING slot becomes COMPLETE and is the newest complete
   frame. Any older COMPLETE slot that the reader does not hold is queued for freeing.
#. The reader's choice. The newest COMPLETE slot becomes READING.
#. The reader's release. The READING slot is freed, unless it is still the newest complete
   frame, in which case it returns to COMPLETE.

The reader's hold is taken before any free is decided. Frees are queued, and one append is made
per cycle. The newest complete frame is never freed. A frame completes only when the AXI4
master has received the write response of its last burst, which is the write of its header
word.

Admission, budget and drops
---------------------------

Capture enable (CTRL[0]) is sampled at each frame start. With it off, the frame is skipped,
which is not a drop. A frame is taken only if a slot is free and a valid page is available. The
frame budget (FRAME_BUDGET, in words) is loaded at the frame start. The word count charged
against it is HEADER_WORDS plus the coded-line words, and a budget below HEADER_WORDS drops the
frame at its start.

==============  ===============================================================================
Counter         Cause of the drop
==============  ===============================================================================
DROP_BUDGET     The frame's word count would pass the budget, or the budget is below
                HEADER_WORDS at the frame start
DROP_NO_PAGE    No free slot or no valid page at the frame start, or no valid next page at a
                carry
DROP_STAGING    A word arrives while the write staging buffer holds more than 124 of its 128
                words or while descriptors wait to enter the write descriptor FIFO, or the mem
                domain closes during the frame or at its start
DROP_MALFORMED  ABORT word, damaged FRAME_START, lines of different widths, no line, more than
                4095 lines, or a vid closing during the frame
==============  ===============================================================================

A dropped frame is counted once, under the first cause that it meets. Among causes met in one
cycle the counter is free.

The staging limit of 124 words covers the level's lag of two cycles behind the write pointer and
the two pushes in flight. Outside a mem closing, a staging drop means that the master has
drained the buffer more slowly than the packer filled it for too long, because the W channel
accepted too few beats or the write responses came too late. Section Throughput derives both
limits. After a drop, capture discards words until the next frame start, and the frame's pages
return to the free list. Frames that await their write responses when the mem domain closes are
freed without a count.

Bursts and descriptors
----------------------

A burst covers consecutive offsets, at most 16 beats. It ends at every 16-word boundary, at a
page change, at a non-sequential word and at the end of the frame. A burst never crosses a
256-byte boundary and so never crosses a 4 KB boundary. A write descriptor is pushed only when
every word of its burst is in the write staging buffer. The header word is a one-beat burst
marked last-of-frame and is pushed last.

=======  ==========================  =========================
Bits     Write descriptor (43 bits)  Read descriptor (40 bits)
=======  ==========================  =========================
[35:0]   address[39:4]               address[39:4]
[39:36]  length - 1                  length - 1
[40]     last of frame
[41]     discard
[42]     0
=======  ==========================  =========================

The write and read descriptor FIFOs have 8 entries each. The 128-word staging buffers hold at
most eight full 16-beat bursts, so more entries would rarely be used, and the design must stay
below the 16,000 flops that the scan chains can hold (section Scan and test).

A drop in the middle of a burst leaves words in the staging buffer without a descriptor. The
allocator closes them with a descriptor marked discard, pushed as soon as the descriptor FIFO
has room and before any new word, and the master pops and discards those words without AXI4
traffic.

The master counts the write responses of last-of-frame bursts in a Gray-coded counter, which
the allocator synchronizes with three stages and matches in order to the AWAITING slots.

Replay path
===========

Reader
------

Each output frame start steps ``frame_start_count``, a four-bit Gray count in the raster, which
the reader synchronizes with three stages. The reader first waits until the decoder has popped
every word that the reader asked for, which is when all 128 read credits are back. It then
releases the frame that it held, and two cycles later it chooses the newest complete frame. The
slot unit has then taken the release, so a held frame that is still the newest can be chosen
again. The answer carries the count of the newest start that the reader has seen when it
chooses, and it answers that start and every earlier one, so the starts that come while the
reader waits for its credits get one answer.

With a frame, the reader walks the chain through link reads and pushes read descriptors for the
frame's words from offset 0. Read bursts are aligned to 16 words and never cross a page, and the
last ends at the frame's last word. A descriptor is pushed only when the read staging buffer has
room for the whole burst, kept as a credit counter of 128 words that the decoder's pops return.
The reader tells the decoder that a frame is coming (``frame_go``) or that there is none
(``frame_none``). It sends ``frame_abort`` when an output frame start finds the walk of the
previous frame unfinished, and on a mem or a sink closing. While the sink is closing, output
frame starts are forgotten.

AXI4 master
-----------

The master pops a write descriptor, whose data is already in the staging buffer, and sends the
address and the beats. The beats may go out before the address is accepted, for at most the two
bursts whose addresses wait in the address skid buffer. A write response other than OKAY is
counted, and the frame still completes. For a read it pops a read descriptor, sends the address,
and writes the R beats into the read staging buffer, where the reader has reserved room. Read
beats with a response other than OKAY are counted one by one. The ready inputs reach only the
load selects of the output and skid registers.

At most eight write bursts and four read bursts are outstanding. Eight full write bursts are the
128 words of the write staging buffer, and they keep the write drain up through a write
response latency of up to 200 ``mem_clk`` cycles (section Throughput). Four reads are enough,
because the decoder takes at most 66 bits in 5.05 ns, about 0.1 words per ns, which 64 words per
read round trip cover up to a read latency of about 600 ``mem_clk`` cycles.

Decoder
-------

The decoder pops words from the read staging buffer in frame order. The header word gives
width, height, packet count and size. The decoder refuses a header whose format version is not
1, whose CW_ENTRIES is not the block's own, or whose width (a multiple of 4 from 4 to 4096),
height (1 to 4095), packet count (0 to 8) or size (more than HEADER_WORDS) is out of range.
DECODE_ERRORS counts a refused header, the frame is treated as none, and its words are popped
and discarded. Otherwise the table words load the decoder's own table registers, the packet
slots become packet groups for the sink FIFO, and then the lines are decoded, ``width`` pixels
per line, each line from a new word. A codeword that matches no used entry decodes as an escape
and is not counted.

The decoder takes exactly two cycles per codeword, with the raw field after an escape, so a
pixel takes six cycles and a line start adds two.

The decoder sends a frame's FRAME_INFO word only while the reader has seen no later output frame
start. Otherwise it discards the word, pops the rest of the frame's words and sends none of its
packets or pixels, because the reconstruct takes its line state from the FRAME_INFO word. A frame's
packets and pixels wait until its FRAME_INFO word has gone or been discarded. A FRAME_INFO word
that answers an earlier start then has at most the 64 words of the sink FIFO and four words in
registers ahead of it. The raster pops them while it waits, at one word per two ``sink_clk``
cycles, because the sink FIFO's read-ahead buffer holds two words, so the answer leaves the sink
FIFO within about 140 cycles of the next start. The count comes back to the same value only after
16 starts, at least 256 cycles, because an output frame has at least 16 cycles.

Reconstruct
-----------

``vcap_reconstruct`` applies the inverse prediction with its own decoder line buffer and writes
the sink FIFO. Each FRAME_INFO item starts a frame at line 0, and the reconstruct flushes on the
reader's ``frame_abort``.

==============  ===============================================================================
Sink FIFO kind  Contents
==============  ===============================================================================
0 PIXELS        [119:0] four pixels, [120] start of line, [121] end of line, [122] last word of
                the frame
1 PACKET        As the ingress PACKET word
2 FRAME_INFO    [12:0] width, [25:13] height, [26] none, [30:27] output frame start count. The
                first word of every output frame, sent in answer to each output frame start.
==============  ===============================================================================

Raster
======

The raster generates the output timing from its ``sink_clk`` registers, which it takes at each
output frame start. A line is sync, back porch, active and front porch cycles, and a frame is
sync, back porch, active and front porch lines. An output frame starts at the first line of
vertical sync, and at that point the raster signals the core. It then expects a FRAME_INFO
word, then the packets, then the pixels. The packets are replayed on ``snk_pkt_*`` during the
vertical blanking before the first active line, nine words each with sop on the first. A packet
starts only when all three of its words are in the sink FIFO, so its nine words leave back to
back.

A frame that fits in the active area is shown at the top left and padded with black. A frame
that is wider or taller than the active area is not shown. Coded lines carry no length and
cannot be cropped without decoding them, so the raster drains the frame's words, sends a black
frame and counts it (BLACK_OVERSIZE). With ``none``, or with no FRAME_INFO by the first active
line, the frame is black (BLACK_NONE), and frame information that arrives later is drained with
its frame. A sink FIFO underrun when a pixel is needed turns the rest of the frame black,
UNDERRUNS counts it, and the rest of the frame's words are drained. An output frame start that
finds the previous frame still in its packets or pixels drains the rest of that frame too.
Black frames carry no InfoFrames.

The raster takes only the FRAME_INFO word that carries its current start count. While it waits
for that word it pops every word that reaches the head of the FIFO, which drains the rest of the
previous frame and every answer to an earlier start, FRAME_INFO words included. Frame
information that comes after the first active line is drained the same way, with its frame.

A drain after the frame's own FRAME_INFO word (an oversized frame, an underrun or late frame
information) pops every word up to the frame's last word or up to the next FRAME_INFO word,
whichever comes first. The last word is popped with its frame. A frame that is cut off (aborted
by the reader, section Reader, or cut by a core or mem reset, section Outcome of each reset
alone) never writes its last word, so its drain ends at the next output frame start. The next
output frame is then shown as usual if its FRAME_INFO word arrives before its first active line,
and is black (BLACK_NONE) otherwise.

A disabled raster stops at the end of the current frame and then discards every word that
reaches the sink FIFO.

Configuration
=============

Configuration packets on ``cfg_rx`` carry a header word (operation, word count, register
address) and data words. ``cfg_rx`` is a plain valid and ready port in front of a receive buffer
of four words. ``cfg_rx_rdy`` comes from a flop that is set whenever the buffer will have room
in the next cycle, whether or not a word is offered, and a word moves in every ``sink_clk``
cycle in which ``cfg_rx_vld`` and ``cfg_rx_rdy`` are both 1.

The parser takes a header word or a word for a sink register as soon as it is at the head of the
buffer, at the earliest in the cycle after it was taken. A data word for a core register is held
until the fourth cycle after it was taken, and only then pushed into the request FIFO. The port
block closes ``cfg_rx_rdy`` at once but reaches the front end's flops only through a two-stage
synchronizer, so the buffer can take a word that the sender saw refused. The synchronized block
resets the front end within those four cycles, and such a word is dropped before it can reach
the core. A sink word taken in that window needs no delay, because the sink reset that follows
undoes it.

Headers and sink register writes therefore leave the buffer at one word per cycle. A data word
of a core write keeps its entry for five cycles, so the four entries sustain 0.8 words per cycle
for core writes, and the request FIFO keeps up with that rate. While the parser answers a read
it takes no word, and ``cfg_rx_rdy`` falls once the buffer is full.

Only the sink reset and the port block reset the front end. While ``core_closing_in_sink`` is
high the parser drops every core write data word that it meets and skips the rest of a core
write up to the next sop. The sink acknowledges the core's close only once the buffer is empty
and the parser is in no core write and no read, so no word taken before the close reaches the
core after the reset (interface specification, section Configuration during a core reset).

Writes reach the raster registers in ``sink_clk`` directly, and reach the core registers,
tables and page lists through ``u_config/u_config_request``, a two-clock flop FIFO of four
entries of {write, address, data}. Read data returns through ``u_config/u_config_response``,
also of four entries, and every response leaves on ``cfg_tx`` in request order. Tables, page
lists and the free-list registers are written only while capture is disabled, and LINK and
TABLE are write-only. The packet format, the register map and the status counters are given in
the interface specification, section Configuration.

Scan and test
=============

Every flop except the reset synchronizers is a scan flop. There are 32 chains of at most 500
flops, with scan ports on the north edge, so the design must stay below 16,000 flops. Chains
are formed domain by domain in placement order and shared out by size, so that no chain changes
clock tree and no lockup latch is needed. Only where that would leave a chain over 500 flops do
chains run through the domains in turn, with a negative-level lockup latch (DLLx1) at each
change of tree. Every clock gate is an ICG cell whose test enable is ``scan_en``. No chain ends
on a flop that samples another domain.

Release 1.3 is made as an ECO on the routed database of release 1.2, so its flops are release 1.2's
with these changes. 81 flops are added as scan flops: the configuration unit's held binary copies of
the vid and mem counts (72; interface specification, section Status counters) and nine
open-handshake registers of FIFO sides whose resets now differ, which release 1.2's synthesis had
merged (``u_config.u_config_request`` ``read_open[4]`` and ``write_open[3]``,
``u_config.u_config_response`` ``read_open[0]`` to ``[2]`` and ``write_open[0]`` to ``[3]``). The 32
flops of ``u_ingress.packet[8]`` are removed, since the ninth word of an InfoFrame now goes straight
to its group. The five registers of ``u_read_staging.write_open`` reuse the AXI4 master's five
address-handshake registers, which the master no longer has. Each added flop takes its clock leaf,
scan enable and chain place from a flop of release 1.2 on a nearby leaf of the same tree, choosing
the shortest chain, so chains of release 1.3 hold up to 500 flops.

In the RTL each scan output is ``scan_out[i] = scan_en & scan_in[i]`` through one
``vcap_scan_out_gate`` per bit, so it is constant in ``func``. The scan stitching later puts
chain i between ``scan_in[i]`` and the gate's input, and nothing else reads ``scan_in``. Scan
is inserted after floorplanning by the project's own scripts, because the flow's scan
replacement does not work on ASAP7.

Floorplan
=========

The outline is 1.2 wide to 1 high, sized for 54% utilization of standard cells and macros,
and fixed at RTL freeze. The die is 245.808 x 205.740 um and the core 240.408 x 200.340 um
(section Area and outline). The edges follow the data
flow.

::

                 north edge: scan pins, test_clk
  core_clk  +-------------------------------------------------------------------+
  (NW)      | clock | coder line buffers (4) |                       | write   |
            | reset |                        |     page lists        | staging |
 west edge: |                                                        +---------+
 vid pins   | ingress   predictor, encoder     packer, allocator      AXI4      | east edge:
            | FIFO                                                    master    | AXI4 pins
            |            reader, decoder,  +--------------------------+---------+
            | sink       reconstruct,      | decoder line buffers (4) | read    |
            | FIFO       config, raster    |                          | staging |
            +-------------------------------------------------------------------+
                 south edge: sink and configuration pins

The northwest corner (24 um of the north edge) is kept for the ``core_clk`` pin, its
multiplexer and the reset synchronizers. The coder line buffers stand along the north edge
toward the west and the decoder line buffers along the south edge toward the east, and their x
ranges do not overlap. The sink FIFO stands in the southwest corner beside the raster, with the
ingress FIFO above it on the west edge. The staging buffers stand at the east edge beside the
AXI4 master, and the page lists stand as a mirrored pair between the decoder line buffers and
the north edge, beside the allocator.

Each macro is placed flush with the core edge or at least 14 um from it, because narrow rows
beside a macro get no tap cells. The macro pins are all on the left edge in the LEF, so a macro
faces only east or west. The line buffers stand in mirrored pairs, so that each pair shares one
vertical pin channel with the logic that uses it. Channels between macros are kept for pin
access, with soft blockages at their mouths. Signals route on M1 to M7.

Column check
------------

A fakeram_256x128 is 84 um high and the core is 200.34 um high. Two line buffers in one column
would leave 200.34 - 168 = 32.34 um between them for the logic and the wiring that serve both,
and a column that also held the sink FIFO (28 um) would keep only 4.34 um. The two
line-buffer rows therefore take x ranges that do not overlap, and each leaves
200.34 - 84 = 116.34 um of its column for logic. The coder line buffers end at x = 121.72 um
and the decoder line buffers start at x = 125.72 um (die coordinates). The floorplan script
stops when a vertical line meets a coder and a decoder line buffer, and
scripts/check_targets.tcl checks the placed design against the same rule.

Each row holds 4 x 16.72 = 66.88 um of macros and two pin channels of 14.07 um, 95.02 um of the
240.408 um core width. The east column holds the write staging (2 x 33.6 = 67.2 um high) at the
top and the read staging (67.2 um) at the bottom, which leaves about 65.9 um between them for
the AXI4 master.

Clocking plan
=============

``core_clk`` enters at the northwest corner and is carried on M6 and M7, with wide wires and
wide-wire spacing (section Clock tree as built), to the middle of the die, where a balanced tree
starts. The trunk and the upper levels use SLVT buffers, and the clock gates stand in the tree as
leaf buffers. Macro clock pins are balanced with
the registers, and skew is measured over the leaf sinks (register and macro clock pins), with
the clock-gate offsets reported beside it.

A macro's 50 ps hold is met by launching its inputs from RVT scan flops beside it. Their slower
clock to output at FF leaves about 8 ps, which is closed with one or two delay cells per input.

``vid_clk``, ``mem_clk`` and ``sink_clk`` serve small regions beside their pins and are kept
short. ``test_clk`` reaches the four clock multiplexers over a buffered net from the north edge.
The trees are built with a clock wire model of 0.025 kohm and 0.111 fF per um, the extracted
figures of the routed trunk of run r23, vias included.

Insertion delay
---------------

+-----------------------------------------------------+--------+--------------+
| Part of the core_clk tree at SS                     | Length | Delay        |
+=====================================================+========+==============+
| Trunk from the NW pin to the middle of the core     | 220 um | about 113 ps |
| (120.2 + 100.2 um), with pin buffer and multiplexer |        |              |
+-----------------------------------------------------+--------+--------------+
| Balanced tree below the middle (six levels, SLVT    |        | about 230 ps |
| upper levels)                                       |        |              |
+-----------------------------------------------------+--------+--------------+
| Planned insertion delay                             |        | about 343 ps |
+-----------------------------------------------------+--------+--------------+
| Limit per functional tree                           |        | 350 ps       |
+-----------------------------------------------------+--------+--------------+

The trunk delay is scaled from about 100 ps for the 195 um trunk of the outline planned before
synthesis (estimate). The present outline is larger, so the planned insertion delay comes
within about 7 ps of the limit. The skew limit is 80 ps. The insertion delay must also match
the other channel of the bridge, which carries the same block.

Clock tree as built
-------------------

The clock and reset pins are placed before global placement, in the gaps between the edge
macros: ``core_clk`` and ``core_rst_n`` at the northwest corner, ``vid_clk`` on the west edge
between the sink and ingress FIFOs, ``mem_clk`` on the east edge between the staging buffers,
``sink_clk`` on the south edge and ``test_clk`` on the north edge. Each clock multiplexer is
fixed beside its functional clock pin and is swapped to SLVT before the tree is built, because
it is the root of its tree in both modes.

Every clock buffer is SLVT. Leaf clusters hold up to 20 registers within 50 um. The tree
builder roots each register tree in a buffer that drives only the next buffer, and that buffer
is bypassed after the tree is built.

A macro clock pin loads its net with 25 fF, as much as about 40 register clock pins. The macro
clock pins are therefore taken off the tree while it is built, and each then gets a BUFx12 leaf
buffer of its own beside it, fed from the input of the nearest register leaf buffer of the same
tree, so that the macros are clocked with their registers. The flops that launch macro inputs
are RVT.

Each clock gate drives its registers directly, as a leaf buffer does. Before the tree is built,
each gate is split by the placement of its registers into groups of at most 20 registers within
30 um (half the perimeter of their bounding box), and each copy of the gate is placed at the
middle of its group. The 36 gates of the RTL became 103 in run r26. The tree builder would put the
gates on a tree of their own, balanced only against the register clock pins, so while the tree
is built each gate is replaced by a placeholder flop at its place. After the tree, each gate
takes the placeholder's leaf net and then moves to the input of that net's leaf buffer, beside
it. A net above the leaves that takes eight or more gates is driven by a BUFx24. Each gate is
then sized from ICGx2 to ICGx5 (SLVT) so that its registers arrive closest to the mean of the
register tree, among the sizes that keep their clock slew at or below 45 ps at SS on the
placement estimate. The routed-database ECO leaves clock nets alone.

In test mode ``test_clk`` reaches the four trees through their multiplexers, and the shift mode
times every scan flop's D pin on it, crossings between trees included. The ``test_clk`` legs of
the vid, mem and sink multiplexers therefore carry delay lines of BUFx4 cells (8, 8 and 10 in
r21), which bring their mean ``test_clk`` arrival within 8 ps of the core tree at the fast corner.

The non-leaf clock nets are routed on M6 and M7 at three times the minimum width with 0.072 um
spacing, the LEF's spacing beside a wire wider than 0.032 um, which the router applies to a net
with a non-default rule only through that rule. Double width is not used, because the kit
forbids widths that are even multiples of the minimum on these layers (rules M6.W.3 and M7.W.3).

The measured insertion delay and skew of each tree are listed in the run records and in the
table of targets.

Timing budget, sizes and margins
================================

Core stage budget
-----------------

+--------------------------------------------------------+-------------+--------------+
| Term at SS (0.63 V, 100 C)                             | Amount      | Remaining    |
+========================================================+=============+==============+
| core_clk period                                        |             | 841.75 ps    |
+--------------------------------------------------------+-------------+--------------+
| Setup uncertainty                                      | 25 ps       | 816.75 ps    |
+--------------------------------------------------------+-------------+--------------+
| Clock to output of an LVT scan flop                    | about 94 ps | 722.75 ps    |
+--------------------------------------------------------+-------------+--------------+
| Setup of the capturing flop                            | 28 ps       | 694.75 ps    |
+--------------------------------------------------------+-------------+--------------+
| 5% OCV on the tree below the common point (5% late on  | about 23 ps | 671.75 ps    |
| launch and 5% early on capture of about 230 ps)        |             |              |
+--------------------------------------------------------+-------------+--------------+
| 5% late derate on the data (671.75 / 1.05)             | about 32 ps | about 640 ps |
+--------------------------------------------------------+-------------+--------------+

About 640 ps of logic and wire remain per stage. A repeated wire costs about 0.65 ps/um at SS,
so a 100 um hop between regions costs about 65 ps. Stages are kept under 500 ps at synthesis
(roughly 14 to 18 ASAP7 gate levels), which leaves about 140 ps for wire and repair after
placement. A path that leaves a region is registered at both ends.

A macro output takes 218 ps from the typical view, taken as about 240 ps with 10% for the
missing slow view (estimate). Only about 400 ps of the stage would remain after it, so every
macro output is registered beside the macro, and every macro input comes from a flop beside
it. The Vt order of the flow is LVT, RVT, SLVT, and SLVT stays under 35% of the instances.

Port budgets
------------

======================  ========  ================  ===========  ==============================
Interface               Period    External delay    Uncertainty  Left inside the block
======================  ========  ================  ===========  ==============================
Ingress inputs          3367 ps   1500 ps in        101 ps       1766 ps to the input register
AXI4 inputs             1000 ps   450 ps in         25 ps        525 ps to the edge register
AXI4 outputs            1000 ps   500 ps out        25 ps        475 ps for clock insertion,
                                                                 clock to output and wire
Sink and configuration  10000 ps  4000 ps each way  300 ps       5700 ps each way
Scan in shift           10000 ps  3000 ps each way  300 ps       6700 ps each way
======================  ========  ================  ===========  ==============================

The AXI4 outputs are the tightest ports. After 94 ps of clock to output, 381 ps remain for the
``mem_clk`` insertion delay and the wire from the edge flop to the pin, which is why every AXI4
output comes straight from a flop at the east edge and the ``mem_clk`` tree is kept short. The
minimum external delay is 0 on every port, so an input register's data must arrive after its
own clock insertion delay plus hold. Short trees beside the pins keep the hold delay cells at
the port registers few.

Area and outline
----------------

==================  ==============  ===========  =====  =============
Macro               LEF size        Area         Count  Total
==================  ==============  ===========  =====  =============
fakeram_256x128     16.72 x 84 um   1404.48 um2  8      11,235.84 um2
fakeram7_256x32     8.36 x 42 um    351.12 um2   2      702.24 um2
fakeregfile_64x64   8.36 x 28 um    234.08 um2   4      936.32 um2
fakeregfile_128x64  8.36 x 33.6 um  280.90 um2   4      1,123.58 um2
All macros                                       18     13,997.98 um2
==================  ==============  ===========  =====  =============

The outline is sized from the synthesized netlist at 8 codeword entries and is fixed at RTL
freeze. That netlist has 10,900.5 um2 of standard cells, with its 15,375 flops counted at scan
size. With 10% of the cell area kept for hold buffers within the 54% utilization, the core is
(1.1 x 10,900.5 + 13,997.98) / 0.54 = 48,125 um2. At 1.2:1, rounded up to whole rows and
sites, it is 240.408 um wide by 200.340 um high, and with a margin of 2.7 um on each side the
die is 245.808 x 205.740 um. An earlier outline, sized from the first synthesis at 16 entries
(13,519.2 um2 of cells, core 253.368 x 211.140 um), left the trimmed design at 46.8%
utilization and was replaced.

The instance count of each synthesis is recorded in the README. The plan of about 50,000
instances was made before the storage was sized, and it is corrected here from the netlist. At
``CW_ENTRIES`` = 8 the synthesized design has 73,410 standard cells (run r19): 15,386 flops,
44,025 logic cells, 13,963 buffers and inverters and 36 clock gates. Outside the SRAMs the
block's storage is in flops, and each flop brings about 2.9 logic cells of load enable and read
multiplexing, so the flops and their logic make up about 59,000 of the cells.

=================================  =====
Unit                               Flops
=================================  =====
Decoder (``u_decode``)             1,715
Allocator and page lists           1,621
Configuration                      1,412
Coder (``u_encode``)               1,345
Reconstruct                        1,061
Prediction                         1,005
Packer                             1,000
Ingress                            970
AXI4 master                        805
Staging buffers and FIFOs          3,157
Raster, reader, unpack, clocks     1,331
=================================  =====

Each codeword entry costs about 550 cells in the coder's and the decoder's tables and their
match logic (86,213 cells at 8 entries against 99,307 at 32 in the first synthesis). The
planned size is therefore about 73,400 + 550 x (``CW_ENTRIES`` - 8) cells, and about 73,400 at
the value of 8 that the block uses. Nothing is padded or cut to move the count.

Throughput
----------

Capture takes one pixel per core cycle, 1188 Mpixel/s, which equals four pixels per
``vid_clk`` cycle at 297 MHz. A 4K120 line takes 4400 core cycles (3.70 us), of which 3840
carry pixels. The testbench measures this as ``FIGURE pixels_per_kcycle``, which must be 1000.

The ingress FIFO holds 64 words, 256 pixels, so the core may pause at a line start for about
250 core cycles after that line's first word arrives without losing a pixel.

A pixel needs at most 66 bits, 0.516 words per cycle. A line of 3840 such pixels therefore
gives 1980 words in 3840 core cycles (3232 ns), 0.613 words per ns, which is 61% of the W
channel at one beat per ``mem_clk`` cycle. Its 560 cycles of blanking take 471 ns.

A word is taken only while the write staging buffer holds at most 124 words. Up to 15 of them
belong to the burst being assembled, which is issued only with its sixteenth word, and about 9
more cover the descriptor crossing and the lag of the level. About 100 words are therefore
left for a backlog. A worst-case line fills them in about 160 ns (about 190 core cycles), which
is the longest write stall that the buffer covers.

The master drains the buffer at the lesser of two rates:

- the W share, the fraction of ``mem_clk`` cycles with ``axi_wready`` high, at one word per
  cycle,
- 128 words (eight 16-beat bursts) per write round trip. The round trip is the B latency (the
  ``mem_clk`` cycles from the WLAST handshake to ``axi_bvalid``), plus the burst time (16 cycles
  with ``axi_wready`` high) and 4 cycles through the master's registers.

A worst-case line is captured when at least 1980 - 100 = 1880 words leave in its 3232 ns, so the
drain must be at least 0.582 words per ns. With ``axi_wready`` high, 128 words per round trip
give that rate up to a round trip of 128 / 0.582 = 220 cycles, so the design tolerates a B
latency of up to 200 ``mem_clk`` cycles. With a B latency of 150 cycles, for example, the drain
is 128 / 170 = 0.75 words per ns. The backlog left at the end of a line is taken during its
blanking, so lines do not add up.

The W share also has a hard lower limit. At most about 130 words of a line can wait inside the
block (124 in the staging buffer, a few pushes in flight, and the read-ahead buffer and W
registers on the ``mem_clk`` side), so at least 1980 - 130 = 1850 words of a worst-case line must
pass the W channel during the line. A W share below 1850 / 3232 = 0.572, sustained over a line,
therefore drops every frame that contains a worst-case line, and DROP_STAGING counts the drop.
Between 0.572 and 0.613 the outcome depends on where the stalls fall and on the burst being
assembled.

Inside a line the decoder delivers one pixel every 6 core cycles (5.05 ns), which is
198 Mpixel/s against the raster's 100 Mpixel/s at one pixel per ``sink_clk`` cycle. A
3840-pixel line decodes in 3840 x 6 + 2 = 23,042 core cycles (19.4 us) and is sent in 38.4 us.
The sink FIFO holds 256 pixels, 2.56 us of output.

Page pool
---------

The pool is 512 pages of 128 KB, 64 MB of DRAM. A 3840 x 2160 frame needs 1,944,000 words
(237.3 pages) raw at 30 bits per pixel, and up to 4,276,834 words (522.1 pages) when every
symbol is escaped, which is more than the pool. The frame budget therefore caps every frame.
Four slots let at most four frames hold pages at once (capturing, awaiting, newest complete
and being read), so a budget of 128 pages (1,048,576 words) keeps four frames within the pool.
At 3840 x 2160 that is 485 words per line, or 16.2 bits per pixel on average.

Known weaknesses
================

The following weaknesses are known and are not fixed in release 1.3:

- A neighbour clock that stops too early hangs a domain's reset, because the close handshake
  waits for every neighbour's acknowledge. The edges that each neighbour must give during and
  after each reset are listed in the Urtica-VCAP integration notes, section Resets, and the
  testbench checks them. The minimum closing counts assume the nominal clock periods, so a
  neighbour clock far slower than nominal while it runs can let an acknowledge left from a
  previous reset pass for a new one.
- Pool (LINK, FREE_*) and table writes are refused only while CTRL[0] = 1. A frame that started
  before capture was disabled keeps capturing until the next frame start, so software must wait
  one input frame after clearing CTRL[0] before it writes the pool or the tables (interface
  specification, section Configuration during capture and replay).
- An output frame start within about five core cycles after the end of a sink reset is
  forgotten, and that output frame is black. After a sink reset the raster stays stopped until
  RASTER_CTRL[0] is written, which normally takes longer than that.
- A core reset waits for a sink register read whose response is being sent, so a host that
  stops taking ``cfg_tx`` words holds the core reset. At most 20,480 ``cfg_tx`` words, those of
  the read in progress and of the reads whose headers are already in the receive buffer, must be
  accepted before the core can enter reset (Urtica-VCAP integration notes, section Resets).
- Frames that await their write responses when a mem reset arrives are dropped without being
  counted.
- ``vid_hs`` is registered and not used. Lines are framed by ``vid_de`` alone.
