===================================
Urtica-VCAP interface specification
===================================

This document specifies what is seen at the ports and registers of ``vcap``, and the outcome
wherever two requests can meet on one address or resource. The structure behind it and the
frame format are given in the Urtica-VCAP specification.

The top level has one parameter, ``CW_ENTRIES`` (codeword-table entries per component, default
8, legal 8 to 32). The block is built with the default.

Ports
=====

===========  ===  =====  ======  ==============================================================
Name         Dir  Width  Clock   Function
===========  ===  =====  ======  ==============================================================
core_clk     in   1              Core clock, 841.75 ps
core_rst_n   in   1      async   Core reset, active low
vid_clk      in   1              Ingress clock from the link layer, 3367 ps
vid_rst_n    in   1      async   Ingress reset, active low
vid_pix      in   120    vid     Four pixels. Pixel k is [30k+29:30k], k = 0 leftmost.
                                 Component c of a pixel is [10c+9:10c].
vid_de       in   1      vid     The four pixels are active video
vid_hs       in   1      vid     Horizontal sync, active high. Registered and not used, because
                                 lines are framed by vid_de.
vid_vs       in   1      vid     Vertical sync, active high. Its rising edge starts a frame.
vid_pkt_vld  in   1      vid     One data-island packet word this cycle
vid_pkt_sop  in   1      vid     With vid_pkt_vld, the first of the nine words of a packet
vid_pkt_dat  in   32     vid     Packet word
mem_clk      in   1              AXI4 clock from the DRAM controller, 1000 ps
mem_rst_n    in   1      async   AXI4 link reset, active low
axi_awaddr   out  40     mem     Write address, 16-byte aligned
axi_awlen    out  8      mem     Beats - 1, 0 to 15
axi_awvalid  out  1      mem     Write address valid
axi_awready  in   1      mem     Write address ready
axi_wdata    out  128    mem     Write data
axi_wlast    out  1      mem     Last beat of a burst
axi_wvalid   out  1      mem     Write data valid
axi_wready   in   1      mem     Write data ready
axi_bresp    in   2      mem     Write response
axi_bvalid   in   1      mem     Write response valid
axi_bready   out  1      mem     Write response ready
axi_araddr   out  40     mem     Read address, 16-byte aligned
axi_arlen    out  8      mem     Beats - 1, 0 to 15
axi_arvalid  out  1      mem     Read address valid
axi_arready  in   1      mem     Read address ready
axi_rdata    in   128    mem     Read data
axi_rresp    in   2      mem     Read response
axi_rlast    in   1      mem     Last beat of a read burst
axi_rvalid   in   1      mem     Read data valid
axi_rready   out  1      mem     Read data ready
sink_clk     in   1              Emulator clock, 10000 ps
sink_rst_n   in   1      async   Sink and configuration reset, active low
snk_pix      out  30     sink    One pixel per sink_clk cycle, 0 outside the shown frame
snk_de       out  1      sink    Active video, active high
snk_hs       out  1      sink    Horizontal sync, polarity from RASTER_CTRL[1]
snk_vs       out  1      sink    Vertical sync, polarity from RASTER_CTRL[2]
snk_pkt_vld  out  1      sink    One InfoFrame word this cycle
snk_pkt_sop  out  1      sink    With snk_pkt_vld, the first of the nine words
snk_pkt_dat  out  32     sink    InfoFrame word
cfg_rx_vld   in   1      sink    Configuration request word valid
cfg_rx_sop   in   1      sink    First word (header) of a request packet
cfg_rx_dat   in   32     sink    Request word
cfg_rx_rdy   out  1      sink    Request word ready
cfg_tx_vld   out  1      sink    Response word valid
cfg_tx_sop   out  1      sink    First word (header) of a response
cfg_tx_dat   out  32     sink    Response word
cfg_tx_rdy   in   1      sink    Response word ready
test_clk     in   1              Scan shift and capture clock, 10000 ps
test_mode    in   1      static  1 in scan shift and capture, 0 in functional operation
scan_en      in   1      test    Scan shift enable
scan_in      in   32     test    Scan chain inputs
scan_out     out  32     test    Scan chain outputs, 0 while scan_en is 0
===========  ===  =====  ======  ==============================================================

A word moves on a valid and ready pair in a cycle in which both are 1. Every AXI4 output is
driven straight from a flop, and the valid and ready outputs pass only the reset gate after it.
Every AXI4 input is registered at the east edge, and each ready input has a skid register, so
the source stops one cycle after ready falls and the skid register holds the extra beat. The
ready inputs reach only the load selects of the output and skid registers. Every
sink and configuration output comes from a flop, with the reset gate on cfg_rx_rdy and
cfg_tx_vld.

Port timing
===========

Every port is modelled as driven by BUFx2_ASAP7_75t_R and loaded by 4 fF. The delays are
external delays counted from the mean arrival of the clock at the block's registers, and the
minimum is 0 on every port. In ``shift`` every port in the table is also timed against
``test_clk`` with 3.0 ns each way, ``scan_en`` among the inputs. ``test_mode`` is held by case
analysis, at 0 in ``func`` with ``scan_en`` and ``scan_in``, and at 1 in ``shift``, where the SE
pin of each scan flop is held at 1 instead of the ``scan_en`` port.

==========================  ================  ===========  ============  ================
Ports                       Clock             Input delay  Output delay  Edge
==========================  ================  ===========  ============  ================
vid_*                       vid_clk           1.5 ns                     west
axi_*                       mem_clk           450 ps       500 ps        east
snk_*, cfg_*                sink_clk          4.0 ns       4.0 ns        south
scan_in, scan_out           test_clk (shift)  3.0 ns       3.0 ns        north
core_clk, core_rst_n                                                     northwest corner
==========================  ================  ===========  ============  ================

The reset pins are asynchronous and are not timed against a clock. ``test_mode`` is static.

Ingress
=======

A frame starts at each rising edge of ``vid_vs``. A line is a run of cycles with ``vid_de`` =
1, and each such cycle carries four pixels. The width of a frame is four times the number of
active cycles of its first line, and its height is the number of lines up to the next frame
start. A frame must have a width of 4 to 4096 pixels, the same width on every line, and 1 to
4095 lines, or it is dropped as malformed. Lines are separated by at least four ``vid_clk``
cycles with ``vid_de`` = 0.

A packet is nine words on ``vid_pkt_dat``, the first marked by ``vid_pkt_sop``. Cycles
without ``vid_pkt_vld`` may separate the words. Packets are presented as HDMI data island
packets. The first word carries the header bytes HB0 in bits [7:0], HB1 in [15:8] and HB2 in
[23:16], with the packet type in HB0, and the other eight words carry the body. The block keeps
the words as they are and replays them unchanged on ``snk_pkt_dat``.

A DisplayPort link layer must map each secondary data packet to this layout. A DisplayPort
InfoFrame SDP has HB0 = 0x00 and its type (0x80 plus the InfoFrame type) in HB1, so the type
must be moved to HB0. An SDP passed on unmapped has bit 7 of HB0 clear and is discarded without
a count, like an audio packet.

The rules for packets are:

- A packet whose first word has bit 7 set (HB0, bits [7:0]) is an InfoFrame. Every other packet
  of nine words is discarded and not counted; a malformed packet is counted whatever its HB0.
- A packet is committed one cycle after its ninth word. An InfoFrame committed after a frame
  start and before the first active cycle of that frame is kept, up to eight per frame, in
  arrival order. Packets before the first frame start after a reset are discarded and not
  counted.
- The ninth and later InfoFrames of a frame are dropped and counted in PKT_COUNTS[7:0].
- An InfoFrame committed after the first active line has started is dropped and counted in
  PKT_COUNTS[15:8].
- A sop before the ninth word, or words without a preceding sop, make a malformed packet,
  which is discarded and counted once in PKT_COUNTS[23:16]. A sop that ends a short packet
  also starts the next one. A word without sop in the cycle after the ninth word also makes the
  packet malformed; a later one starts a malformed packet.
- A kept InfoFrame must end at least three ``vid_clk`` cycles before the first active cycle of
  its frame. Its words enter the ingress FIFO ahead of pixels, so a pixel word that meets them
  is lost and the frame is dropped.

Pixels and packets are never back-pressured. When the ingress FIFO cannot take a pixel word,
the word is lost and the frame is dropped. LOST_PIXELS grows by 4 for each lost word, one step
per ``vid_clk`` cycle, so it shows the full count a few cycles later. After ``vid_rst_n`` or a
core reset the ingress takes nothing until the next rising edge of ``vid_vs``.

AXI4 master
===========

The master is an AXI4 master with one ID, 16-byte beats and INCR bursts. The attributes that
are not ports are tied by the integration.

- Bursts have 1 to 16 beats and never cross a 256-byte boundary, so they never cross 4 KB.
- Every write burst has all 16 strobes set for every beat.
- A write address is sent only when every beat of the burst is in the block. W beats may be
  presented before the slave accepts their address, as AXI4 allows, and lead it by at most two
  bursts. W beats follow the order of the write addresses, and axi_wlast marks the last beat of
  each burst.
- At most eight write bursts (address sent, response not received) and four read bursts
  (address sent, last beat not received) are outstanding.
- Responses are expected in order, as AXI4 gives for one ID.
- A write response other than OKAY increments AXI_ERRORS[15:0]. The frame still completes.
- A read beat with a response other than OKAY increments AXI_ERRORS[31:16]. Its data is used
  as it is.
- The reader issues a read burst only when the read staging buffer has room for the whole
  burst. axi_rready falls only while that buffer holds 124 words or more as seen in
  ``mem_clk``, and it stays high during a core reset, when the beats of issued reads are
  taken and discarded.

Frame words are written from offset 0 of a page upward. The header word at offset 0 of the
first page is always the last write of a frame, as a one-beat burst.

The slave must keep up with the capture of a worst-case line (3840 pixels of 66 bits). With
``axi_wready`` high, the write response of every burst must reach ``axi_bvalid`` within 200
``mem_clk`` cycles of the cycle in which its WLAST beat is accepted. The W channel must also
accept enough beats, and the Urtica-VCAP specification, section Throughput, derives both limits.
A slower slave makes the write staging buffer overflow, and the frame is dropped and counted in
DROP_STAGING.

Sink output
===========

The raster counts ``sink_clk`` cycles in a line and lines in an output frame from its timing
registers. A line is H_SYNC cycles of horizontal sync, then H_BACK, H_ACTIVE and H_FRONT
cycles. An output frame is V_SYNC lines of vertical sync, then V_BACK, V_ACTIVE and V_FRONT
lines. ``snk_vs`` is active for the V_SYNC lines from the first cycle of the first of them.
``snk_hs`` is active for the H_SYNC cycles of every line. ``snk_de`` is 1 for the H_ACTIVE
cycles of each of the V_ACTIVE lines. Every timing register must be 1 or more.

An output frame starts at the first cycle of its first vertical sync line, and FRAMES_OUT
counts it. In each active line, pixel (x, y) of the replayed frame is sent on ``snk_pix`` for x
< width and y < height, and 0 is sent elsewhere. ``snk_pix`` is 0 outside active video.

The kept InfoFrames of the replayed frame are sent in slot order before the first active line,
each as nine consecutive cycles of ``snk_pkt_vld`` with ``snk_pkt_sop`` on the first. A packet
starts only in a vertical sync or back porch line other than the last one before the active
lines, and only when all three of its words are in the sink FIFO. Its position is otherwise
free. Packets that have not started by the first active line are discarded and not counted.

+----------------------------------------------+----------------------------------------------+
| Condition at an output frame                 | Output and count                             |
+==============================================+==============================================+
| A stored frame no larger than the active     | The frame at the top left, padded with 0     |
| area                                         |                                              |
+----------------------------------------------+----------------------------------------------+
| A frame wider than H_ACTIVE or taller than   | Black frame, BLACK_OVERSIZE + 1              |
| V_ACTIVE                                     |                                              |
+----------------------------------------------+----------------------------------------------+
| No complete frame, or no frame information   | Black frame, BLACK_NONE + 1. Frame           |
| by the first active line                     | information that arrives later is drained    |
|                                              | with its frame.                              |
+----------------------------------------------+----------------------------------------------+
| A frame header that the decoder refuses      | Black frame, BLACK_NONE + 1 and              |
| (section Status counters, DECODE_ERRORS)     | DECODE_ERRORS + 1                            |
+----------------------------------------------+----------------------------------------------+
| The sink FIFO is empty when a pixel is       | The rest of the frame black, UNDERRUNS + 1.  |
| needed                                       | The next frame starts clean.                 |
+----------------------------------------------+----------------------------------------------+

A black frame has its syncs and ``snk_de`` as usual and ``snk_pix`` = 0, and no InfoFrame is
sent with it. A frame is shown again at each output frame start until a newer frame completes,
so the output frame rate does not depend on the input frame rate.

Each output frame shows the frame chosen for its own start, or is black. Output frame starts
that come while the reader waits for its previous frame's words to leave are answered once, with
the frame chosen after the wait (section Frame slots). Frame information that answers an earlier
start is drained with its frame and never shown, also after a stop and a restart of the raster.

With RASTER_CTRL[0] = 0 the raster is stopped. ``snk_de`` and ``snk_pkt_vld`` are 0, the syncs
are at the inactive level of the polarity bits in RASTER_CTRL, which act at once while the raster
is stopped, and no output frame starts. Setting RASTER_CTRL[0] starts an output
frame in the next cycle. Clearing it stops the raster at the end of the current output frame,
and from then on every word that reaches the sink FIFO is discarded. The timing registers and
the polarity bits are taken at each output frame start, so a write takes effect at the next
output frame.

Configuration
=============

Requests
--------

A request packet is a header word with ``cfg_rx_sop`` followed by its data words without it.

===========  ===============================================================================
Header bits  Field
===========  ===============================================================================
[31:28]      Operation: 1 write, 2 read
[27:16]      Word count, 1 to 4095
[15:0]       Register word address of the first word, incremented by 1 for each further word,
             wrapping from 0xFFFF to 0x0000
===========  ===============================================================================

A write carries ``count`` data words, and each goes to the register at its address. A read
carries no data word. A read of N words is answered with a response header and N data words.

``cfg_rx`` is a valid and ready port. A word moves in every ``sink_clk`` cycle in which
``cfg_rx_vld`` and ``cfg_rx_rdy`` are both 1, and the sender holds the word and ``cfg_rx_vld``
until then. ``cfg_rx_rdy`` does not wait for ``cfg_rx_vld``, so the sender may raise
``cfg_rx_vld`` before or after it sees ``cfg_rx_rdy``. ``cfg_rx_rdy`` is 1 whenever the receive
buffer of four words has room and no reset closes the port. The buffer empties at one word per
cycle for headers and sink register writes, and at 0.8 words per cycle for the data words of a
core write, which wait four cycles before they go to the core. While a read is answered the
buffer does not empty.

Responses
---------

===========  =================================
Header bits  Field
===========  =================================
[31:28]      Operation: 3 read data, 0xE error
[27:16]      Word count of the read
[15:0]       Address of the read
===========  =================================

A read-data response (op 3) carries ``count`` data words. An error response (op 0xE) carries
none. Only reads are answered, and responses leave in request order. Reads of unmapped
addresses and of write-only registers return 0. Writes to read-only or unmapped addresses are
ignored. While ``cfg_tx_rdy`` is low, responses wait and ``cfg_rx_rdy`` may fall, and no
request or response is lost.

+----------------------------------------------+----------------------------------------------+
| Faulty request                               | Outcome                                      |
+==============================================+==============================================+
| Operation other than 1 or 2                  | The header and the words up to the next sop  |
|                                              | are discarded, CFG_ERRORS + 1                |
+----------------------------------------------+----------------------------------------------+
| Count 0                                      | The header is discarded, CFG_ERRORS + 1      |
+----------------------------------------------+----------------------------------------------+
| Words without sop where a header is expected | Discarded up to the next sop, CFG_ERRORS + 1 |
+----------------------------------------------+----------------------------------------------+
| A sop before the last data word of a write   | The words already taken are written, the new |
|                                              | packet starts, CFG_ERRORS + 1                |
+----------------------------------------------+----------------------------------------------+

Register map
------------

Every register is a 32-bit word. Bits that are not listed read 0 and are ignored on writes.
Addresses from 0x1000 up are core addresses, mapped or not.
The rw registers reset to 0, except RASTER_CTRL, which resets to 0x6 (raster stopped, both
syncs active high, so every ``snk_*`` output is 0 in and after a reset). Writes to the rw* and
w* registers are accepted only while CTRL[0] = 0, and otherwise refused and counted in
TABLE_REFUSED.

==================  ==================  ======  ======  =======================================
Address             Name                Domain  Access  Contents
==================  ==================  ======  ======  =======================================
0x0000              RASTER_CTRL         sink    rw      [0] enable, [1] hsync active high, [2]
                                                        vsync active high
0x0001              H_ACTIVE            sink    rw      [12:0] active cycles per line
0x0002              H_FRONT             sink    rw      [12:0] front porch cycles
0x0003              H_SYNC              sink    rw      [12:0] sync cycles
0x0004              H_BACK              sink    rw      [12:0] back porch cycles
0x0005              V_ACTIVE            sink    rw      [12:0] active lines
0x0006              V_FRONT             sink    rw      [12:0] front porch lines
0x0007              V_SYNC              sink    rw      [12:0] sync lines
0x0008              V_BACK              sink    rw      [12:0] back porch lines
0x1000              CTRL                core    rw      [0] capture enable
0x1001              FRAME_BUDGET        core    rw      [31:0] frame budget in words, 0 lets no
                                                        frame fit
0x1002              FREE_HEAD           core    rw*     [8:0] first page of the free list
0x1003              FREE_TAIL           core    rw*     [8:0] last page of the free list
0x1004              FREE_COUNT          core    rw*     [9:0] pages in the free list, 0 for an
                                                        empty list
0x2000 to 0x21FF    LINK[n], n < 512    core    w*      Page-list entry n: [31:23] next page,
                                                        [22:0] base address [39:17]
0x3000 to 0x30BF    TABLE[c][e], c < 3  core    w*      e < CW_ENTRIES: entry e of component c.
                                                        e = 0x3F: escape of component c. [9:0]
                                                        symbol, [21:10] code, [25:22] length.
==================  ==================  ======  ======  =======================================

LINK[n] is at 0x2000 + n and TABLE[c][e] at 0x3000 + 0x40 x c + e. TABLE addresses with
CW_ENTRIES <= e < 0x3F are unmapped.

Status counters
---------------

Every counter saturates at its largest value and is cleared by the reset of the domain that
counts it. A counter read in the cycle of an increment returns the value before or after it.
Counters of the vid and mem domains are read through synchronizers and can be a few cycles old.
While a vid or mem reset closes its domain, that domain's counters read as before the reset, and
0 once it has ended.

=======  ===============  ==========  =========================================================
Address  Name             Counted in  Contents
=======  ===============  ==========  =========================================================
0x0010   FRAMES_OUT       sink        [31:0] output frames started
0x0011   BLACK_NONE       sink        [31:0] output frames black for want of a frame
0x0012   BLACK_OVERSIZE   sink        [31:0] output frames black because the frame was larger
                                      than the active area
0x0013   UNDERRUNS        sink        [31:0] output frames cut by a sink FIFO underrun
0x0014   CFG_ERRORS       sink        [31:0] faulty requests
0x1010   FRAMES_CAPTURED  core        [31:0] frames completed
0x1011   DROP_BUDGET      core        [31:0] frames over the budget
0x1012   DROP_NO_PAGE     core        [31:0] frames without a slot or a page
0x1013   DROP_STAGING     core        [31:0] frames dropped on a full write staging buffer or
                                      descriptor FIFO
0x1014   DROP_MALFORMED   core        [31:0] malformed frames, ABORT words and damaged frames
0x1015   TABLE_REFUSED    core        [31:0] rw* and w* writes refused during capture
0x1016   FRAMES_REPLAYED  core        [31:0] frames chosen by the reader
0x1017   DECODE_ERRORS    core        [31:0] frame headers refused by the decoder: format
                                      version not 1, CW_ENTRIES not the block's own, width
                                      not a multiple of 4 from 4 to 4096, height not 1 to
                                      4095, packet count over 8, or size not above
                                      HEADER_WORDS
0x1018   AXI_ERRORS       mem         [15:0] write responses other than OKAY, [31:16] read
                                      beats other than OKAY
0x1019   LOST_PIXELS      vid         [15:0] pixels lost at the ingress, 4 per lost word
0x101A   PKT_COUNTS       vid         8-bit counts: [7:0] InfoFrames over eight, [15:8] late
                                      InfoFrames, [23:16] malformed packets
0x101B   STATUS           core        [0] CTRL[0], [4:1] slot s COMPLETE at bit 1+s (a
                                      slot being read shows 0), [14:5] free page count
=======  ===============  ==========  =========================================================

Order of configuration accesses
-------------------------------

Words of one request stream take effect in order. A read of a core register after a write to
it returns the written value, because both pass ``u_config_request`` in order. A write to a
sink register takes effect in ``sink_clk`` before any later word of the stream. Core registers
are read one core cycle after the read request reaches the core.

Where requests meet
===================

Frame slots
-----------

Write completion, the reader's choice and the reader's release are applied in this order
within one core cycle. At an output frame start the reader waits until the decoder has popped
every word that it asked for, pulses ``release_frame``, and pulses ``choose`` two cycles later,
so the two never meet in one cycle.

============================  =================================================================
Events in one cycle           Outcome
============================  =================================================================
Completion                    The oldest AWAITING slot becomes COMPLETE and is the newest
                              complete frame. Every older COMPLETE slot is queued for freeing.
                              FRAMES_CAPTURED + 1.
Choice                        The newest COMPLETE slot becomes READING. FRAMES_REPLAYED + 1.
Completion and choice         The choice takes the frame that has just completed. The older
                              frame is freed.
Completion and release        The completed frame is the newest, so the released frame is
                              freed.
Release alone                 The released frame is freed, unless it is still the newest
                              complete frame, in which case it returns to COMPLETE and can be
                              chosen again.
Choice with no COMPLETE slot  No frame is taken. The output frame is black and BLACK_NONE
                              counts it.
mem closing                   Every AWAITING slot is queued for freeing, and no drop counter
                              counts it.
============================  =================================================================

A slot held by the reader is never freed, and the newest complete frame is never freed.
Frees are queued, and one freed frame is appended per cycle. No page is on two lists at any
time.

Page lists and free list
------------------------

+-------------------------------------+------------------------------------------------------+
| Events                              | Outcome                                              |
+=====================================+======================================================+
| An append in a cycle that can take  | The append waits for a later cycle, so no cycle      |
| a page (a frame start or a carry),  | combines two changes of the free list.               |
| in the cycle that returns a dropped |                                                      |
| frame, or with a configuration      |                                                      |
| write of the pool                   |                                                      |
+-------------------------------------+------------------------------------------------------+
| An append to an empty free list     | The appended frame's pages become the list. Its      |
|                                     | first page is the head and its second page the next  |
|                                     | page.                                                |
+-------------------------------------+------------------------------------------------------+
| An append while the free list holds | The append writes the tail's entry and loads the     |
| one page (the head is the tail)     | appended frame's first page into the next-page       |
|                                     | register in the same cycle.                          |
+-------------------------------------+------------------------------------------------------+
| A frame start or a carry with no    | The frame is dropped (DROP_NO_PAGE). Pages that it   |
| valid free page                     | already holds return to the front of the free list.  |
+-------------------------------------+------------------------------------------------------+
| Two frees in one cycle              | Both are queued, and they are appended in the next   |
|                                     | cycles, one per cycle.                               |
+-------------------------------------+------------------------------------------------------+
| Configuration write, append, head   | Served in this fixed priority. The outcome does not  |
| fetch, tail fetch and link read on  | depend on the order, because configuration writes    |
| the list port                       | are accepted only with capture disabled and must not |
|                                     | touch the pages of stored frames.                    |
+-------------------------------------+------------------------------------------------------+

Configuration during capture and replay
---------------------------------------

+-------------------------------+------------------------------------------------------------+
| Write                         | Outcome                                                    |
+===============================+============================================================+
| CTRL during a frame           | Accepted. CTRL[0] is sampled at each frame start, so the   |
|                               | frame in capture continues and the next frame is taken or  |
|                               | skipped.                                                   |
+-------------------------------+------------------------------------------------------------+
| FRAME_BUDGET during a frame   | Accepted. The budget is loaded at each frame start, so it  |
|                               | applies from the next frame.                               |
+-------------------------------+------------------------------------------------------------+
| TABLE, LINK or FREE_* with    | Refused, TABLE_REFUSED + 1 for each refused word. The      |
| CTRL[0] = 1                   | tables, lists and free list are unchanged.                 |
+-------------------------------+------------------------------------------------------------+
| TABLE, LINK or FREE_* within  | Accepted at once, although the frame that began before     |
| one input frame after CTRL[0] | CTRL[0] was cleared may still be in capture. Its stored    |
| was cleared                   | tables then disagree with its coded lines, and pool writes |
|                               | can break it. Software must therefore wait one input frame |
|                               | (until the next rising edge of vid_vs has passed) after    |
|                               | clearing CTRL[0] before it writes TABLE, LINK or FREE_*.   |
+-------------------------------+------------------------------------------------------------+
| LINK or FREE_* with CTRL[0] = | Accepted at once. Writing the entries of a stored frame's  |
| 0 while frames are stored or  | pages or a free list that overlaps them breaks that frame, |
| replayed                      | so the pool is written after a core reset and before       |
|                               | capture is first enabled.                                  |
+-------------------------------+------------------------------------------------------------+
| Raster registers while the    | Accepted. They are taken at the next output frame start.   |
| raster runs                   |                                                            |
+-------------------------------+------------------------------------------------------------+
| Status registers              | Ignored.                                                   |
+-------------------------------+------------------------------------------------------------+

Two-clock FIFOs
---------------

Each side of a two-clock FIFO is held empty, with zero pointers, while its reset is high, and
neither side passes data until both sides are open. In every reset the read side of a FIFO is
held empty no later than its write side is reset, so an open read side never sees the write
pointer move back. A write side that sees the read pointer move back only takes the FIFO for
fuller than it is, which is safe. With the writer in domain W and the reader in domain R, the
write side is reset by ``W_rst`` and ``R_closing_in_W``, and the read side by ``R_rst``,
``R_closing`` and ``W_closing_in_R``. There are two exceptions. The mem side of the write
staging buffer is held only from the mem domain's acknowledge of a core reset
(``core_closed_in_mem``), so that the master can finish the bursts already issued while the core
closes. The sink side of the sink FIFO takes ``core_closing_in_sink`` only once no started
InfoFrame has groups left in it, so that the packet leaves whole. In both, the core resets its
side only after it has seen the acknowledge, which comes no earlier, so the order still holds.
The two configuration FIFOs sit inside ``u_config``.

===================  ============  ==============================  ==============================
FIFO                 Direction     Write side reset by             Read side reset by
===================  ============  ==============================  ==============================
u_ingress_fifo       vid to core   vid_rst, core_closing_in_vid    core_rst, core_closing,
                                                                   vid_closing_in_core
u_write_staging      core to mem   core_rst, mem_closing_in_core   mem_rst, mem_closing,
                                                                   core_closed_in_mem
u_write_descriptors  core to mem   core_rst, mem_closing_in_core   mem_rst, mem_closing,
                                                                   core_closing_in_mem
u_read_descriptors   core to mem   core_rst, mem_closing_in_core   mem_rst, mem_closing,
                                                                   core_closing_in_mem
u_read_staging       mem to core   mem_rst, core_closing_in_mem    core_rst, core_closing,
                                                                   mem_closing_in_core
u_sink_fifo          core to sink  core_rst, sink_closing_in_core  sink_rst, sink_closing,
                                                                   core_closing_in_sink once no
                                                                   InfoFrame is open
u_config_request     sink to core  sink_rst, core_closing_in_sink  core_rst, core_closing,
                                                                   sink_closing_in_core
u_config_response    core to sink  core_rst, sink_closing_in_core  sink_rst, sink_closing,
                                                                   core_closing_in_sink
===================  ============  ==============================  ==============================

The outcome at each FIFO of a reset of the writing and of the reading domain is:

+---------------------+-------------------------------------+-------------------------------------+
| FIFO                | Reset of the writing domain         | Reset of the reading domain         |
+=====================+=====================================+=====================================+
| u_ingress_fifo      | vid reset. The core empties its     | core reset. The ingress writes      |
|                     | side and drops the frame in         | nothing, and every frame in capture |
|                     | capture.                            | is lost.                            |
+---------------------+-------------------------------------+-------------------------------------+
| u_write_staging,    | core reset. The master first        | mem reset. The core holds its side  |
| u_write_descriptors | finishes every issued burst, then   | at zero and drops every frame that  |
|                     | both sides are cleared. Words       | is not complete.                    |
|                     | without an issued address are lost  |                                     |
|                     | with their frame.                   |                                     |
+---------------------+-------------------------------------+-------------------------------------+
| u_read_descriptors  | core reset. Reads already issued    | mem reset. The reader aborts the    |
|                     | are finished and their beats        | frame being read.                   |
|                     | discarded, then both sides are      |                                     |
|                     | cleared.                            |                                     |
+---------------------+-------------------------------------+-------------------------------------+
| u_read_staging      | mem reset. The core side is         | core reset. The master discards the |
|                     | emptied, the decoder stops and the  | R beats of issued reads, then both  |
|                     | raster counts an underrun.          | sides are cleared.                  |
+---------------------+-------------------------------------+-------------------------------------+
| u_sink_fifo         | core reset. The raster sees no      | sink reset. The core holds its side |
|                     | frame information and sends black   | at zero and the reader aborts the   |
|                     | frames.                             | output frame.                       |
+---------------------+-------------------------------------+-------------------------------------+
| u_config_request    | sink reset. Both sides are emptied  | core reset. cfg_rx_rdy stays low.   |
|                     | and the request in progress is      | Core write words not yet written    |
|                     | lost.                               | are dropped, and none reaches the   |
|                     |                                     | core after the reset (section       |
|                     |                                     | Configuration during a core reset). |
+---------------------+-------------------------------------+-------------------------------------+
| u_config_response   | core reset. Pending core reads are  | sink reset. Both sides are emptied  |
|                     | answered with an error response.    | and pending responses are lost.     |
+---------------------+-------------------------------------+-------------------------------------+

Configuration during a core reset
---------------------------------

A core reset clears neither the receive buffer nor the request parser. While the core closes,
headers and sink register words leave the buffer as at other times, and the parser drops every
data word of a core write that it meets while ``core_closing_in_sink`` is high. A parser
inside a write to a core address moves to its skip state, which drops words up to the next
``cfg_rx_sop`` without a count in CFG_ERRORS. This includes data words of that write that are
still at the host and are taken after the reset. A write to sink registers that the closed port
cuts short continues after the reset at the next address.

The sink acknowledges the core's close only once the receive buffer is empty, the parser is in
no core write and no read, and no InfoFrame that has started on ``snk_pkt_*`` has words left, or
once the sink is itself committed to a reset. No InfoFrame starts while ``core_closing_in_sink``
is high. Every word taken before the close has then been handled under the rules above, and none
reaches the core after the reset.

A read whose addresses reach the core range and that is pending when ``core_closing_in_sink``
rises is answered with an error response (op 0xE, with the read's count and address). If part
of its read-data response has already been sent, that response ends early and the error header
follows it. A read-data header already offered on ``cfg_tx`` counts as sent, and the acknowledge
waits until it is taken. The words of the read still owed are dropped. A read of sink registers alone is
answered in full, and the acknowledge, and with it the core reset, waits until its last word has
been taken on ``cfg_tx``. A host that holds ``cfg_tx_rdy`` low therefore holds the core reset.
The Urtica-VCAP integration notes, section Resets, give the longest wait.

``cfg_rx_rdy`` stays low while ``core_closing_in_sink`` is high and for one ``sink_clk`` cycle
after it falls, because the ready flop takes the fallen flag at the next edge. After the reset
every core register and counter holds its reset value (CTRL = 0), the first request after
``cfg_rx_rdy`` rises is served normally, and pool and table writes are accepted.

Release 1.2
-----------

Release 1.2 differs from the rules above at four FIFOs, in the configuration path and at the
ports.

- The core read side of ``u_config_request`` was not held on ``core_closing``. During a core
  close the sink write side was reset while the read side was still open, so the core saw the
  write pointer return to 0 and popped up to seven stale requests before ``core_rst``, which then
  cleared what they wrote.
- The sink read side of ``u_config_response`` was not held on ``sink_closing``, so in a sink
  reset it stayed open after the core write side had been reset.
- The write sides of ``u_ingress_fifo`` and ``u_read_staging`` were also reset on their own
  domain's closing flag (``vid_closing``, ``mem_closing``), while the core read side was still
  open. In a mem reset the core side of ``u_read_staging`` saw the write pointer move back. In a
  vid reset the core side of ``u_ingress_fifo`` closed before the moved pointer reached it.
- The sink acknowledged a core close on the first ``sink_clk`` edge after ``core_closing_in_sink``
  rose, whatever the receive buffer and the parser held, so a core reset never waited for
  ``cfg_tx_rdy``. The parser dropped no core write word. A data word of a core write that had left
  the buffer by the end of the first cycle in which ``core_closing_in_sink`` was high was lost
  with the reset, whether or not it was written before ``core_rst``. The core data words still in
  the buffer at that point, which always included those taken in the last three cycles before
  ``core_closing_in_sink`` rose, waited there through the reset. They were written after it, once
  the write side of ``u_config_request`` had opened again, and ahead of any later request. The
  rest of a core write cut short by the closed port was taken after the reset and continued at the
  next address.
- After a core reset every core register and counter was 0 except those written by such words. A
  CTRL[0] = 1 written that way enabled capture, and the pool and table writes that followed were
  refused.
- The AXI4 master offered a burst's W beats only after the slave had accepted its address, so a
  slave that waits for WVALID before it raises AWREADY stopped every write.
- A kept InfoFrame had to end four ``vid_clk`` cycles before the first active cycle. At three, a
  pixel word was lost and the frame was dropped.
- A frame start did not cut the groups still owed of a kept InfoFrame, so they were written
  after its FRAME_START word and stored as the next frame's packet.
- Malformed packets before the first frame start after a reset were counted, and the first run
  of words without sop after it was not.
- A ``sink_rst_n`` pulse shorter than one ``sink_clk`` period opened ``cfg_rx_rdy``,
  ``cfg_tx_vld`` and ``snk_*`` for one cycle in the middle of the reset.
- A core reset emptied the sink FIFO in the middle of an InfoFrame, which then left with three
  or six words.
- A vid or mem reset cleared its Gray-coded counts in one step, so a read in the following
  cycles could return a count that was never reached.
- The raster took the first frame information that reached it after an output frame start as
  that start's answer. Once an answer to an earlier start was ahead of the current one, for
  example after output frames shorter than their answer or after a stop and a quick restart,
  every later output frame showed the frame chosen at the start before it.

Reads were answered as they are in release 1.3.

Resets at the ports
===================

Each reset pin is asynchronous and active low. A port stops accepting in the cycle in which the
reset behind it is asserted, and no port handshakes while the logic behind it is in reset.

==========  =========================================  ========================================
Reset       Ports during the reset                     After the reset
==========  =========================================  ========================================
vid_rst_n   vid_* inputs are ignored. The frame in     Capture resumes at the next rising edge
            capture is dropped and counted in          of vid_vs.
            DROP_MALFORMED.
core_rst_n  cfg_rx_rdy is low for the whole internal   Every core register and counter holds
            reset, however short the pin pulse. The    its reset value (CTRL = 0). The pool and
            internal reset waits until a sink          tables must be written again. A request
            register read in progress has been         in the first cycle of cfg_rx_rdy is
            answered, and so depends on cfg_tx_rdy     served.
            (section Configuration during a core
            reset). No new AXI4 address is sent,
            issued write bursts finish and their
            responses are awaited, and the R beats of
            issued reads are accepted. vid_* inputs
            are ignored. The raster sends black
            frames.
mem_rst_n   axi_awvalid, axi_wvalid, axi_arvalid,      No response from before the reset is
            axi_bready and axi_rready are 0 from the   expected. Writes resume with the next
            cycle in which the pin falls. Frames not   frame taken and reads at the next output
            complete are dropped, and the frame being  frame.
            read is cut. Frames that await write
            responses are not counted.
sink_rst_n  cfg_rx_rdy and cfg_tx_vld are 0 from the   The raster is stopped (RASTER_CTRL =
            cycle in which the pin falls. Every snk_*  0x6) until enabled. A request in the
            output is 0. A configuration packet in     first cycle of cfg_rx_rdy is served. An
            progress is lost.                          output frame start within about five
                                                       core cycles after the reset ends is
                                                       forgotten, and that frame is black.
==========  =========================================  ========================================

The close and acknowledge handshake passes through every domain that faces the one being
reset, so each neighbour clock must give a number of edges for a reset to complete. The
Urtica-VCAP integration notes, section Resets, list them. The minimum closing counts of the
Urtica-VCAP specification, section Resets, assume the nominal clock periods while the clocks
run. In ``test_mode`` the reset pins have no effect.
