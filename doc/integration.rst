==============================
Urtica-VCAP integration notes
==============================

``vcap`` is a flat hard block for the emulator video bridge, which carries two instances, one
per link receiver. It has the ingress on the west edge, the AXI4 master on the east, sink and
configuration on the south and scan on the north, and ``core_clk`` enters at the northwest
corner beside the PLL. Ports, port timing and registers are specified in the Urtica-VCAP
interface specification.

Clocks
======

========  =====================  =========  ==========================
Clock     Source                 Frequency  Notes
========  =====================  =========  ==========================
core_clk  PLL, northwest corner  1.188 GHz  Main clock, 841.75 ps
vid_clk   Link layer, recovered  297 MHz    Asynchronous to the others
mem_clk   DRAM controller        1.0 GHz    Asynchronous to the others
sink_clk  Emulator cable         100 MHz    Asynchronous to the others
test_clk  Test pin               100 MHz    Scan shift only
========  =====================  =========  ==========================

Every clock must run at about its nominal frequency while any reset is in progress, because
the reset of one domain waits for an acknowledge from its neighbours, and the minimum closing
time of each domain assumes the nominal periods. A stopped ``vid_clk`` or ``sink_clk`` hangs a
core reset, and a much slower one can let the reset start before its neighbours have closed. A
recovered ``vid_clk`` or a ``sink_clk`` that can stop when no source is connected must
therefore be replaced by a free-running clock at the chip level while it is absent.

The insertion delay of each functional tree is limited to 350 ps, and it matches the other
instance, which is the same layout. It has not yet been measured on a built tree of the
design.

Resets
======

The four reset pins (``core_rst_n``, ``vid_rst_n``, ``mem_rst_n``, ``sink_rst_n``) are
asynchronous and active low, and they can be asserted and released in any order, together or
alone. Each domain synchronizes its own pin and closes the ports behind it in the cycle in
which the pin falls. A pin pulse shorter than the close and acknowledge handshake still gives
a complete reset of its domain.

===========  ==================================================================================
Reset alone  Effect
===========  ==================================================================================
vid_rst_n    The frame in capture is dropped and counted in DROP_MALFORMED. Stored frames and
             replay continue, and capture resumes at the next rising edge of vid_vs.
core_rst_n   Issued AXI4 bursts finish and their responses arrive first, then the page pool,
             tables, slots, registers and counters of the core are cleared. Replay sends black
             frames, and a pending configuration read gets an error response. Capture stays
             disabled until the pool and tables are written again.
mem_rst_n    The AXI4 outputs drop at once, and frames not complete are dropped. Frames that
             await their write responses are not counted. The pin must also reset the DRAM
             controller's port, so that no response of an earlier burst arrives later.
sink_rst_n   The raster and the configuration front end restart, and the output frame in
             progress is cut. The raster stays stopped until RASTER_CTRL[0] is set.
===========  ==================================================================================

At power-up the four resets are asserted together while the clocks run, and they may be
released in any order. The configuration sequence after a core reset is: write the LINK
entries, FREE_HEAD, FREE_TAIL and FREE_COUNT, the TABLE entries and FRAME_BUDGET, then set
CTRL[0]. To change the pool or the tables later, software clears CTRL[0] and waits one input
frame before it writes them (interface specification, section Configuration during capture and
replay).

AXI4 attributes
===============

The AXI4 master has no ports for the attributes that it never changes. The integration ties
them at the interconnect.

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
AWQOS, ARQOS      by chip policy            Writes tolerate a stall of about 200 ns at
                                            worst-case coding before a frame is dropped
================  ========================  ===================================================

Bursts are 1 to 16 beats and never cross a 256-byte boundary. At most four write and four read
bursts are outstanding. The frame store occupies the DRAM region given by the page bases
written into the LINK entries, 512 pages of 128 KB (64 MB).

Port timing
===========

The block closes its paths against the external delays of the interface specification, section
Port timing, with every port driven by BUFx2_ASAP7_75t_R and loaded by 4 fF. The chip must
keep its own part of each path within the rest of the period.

=======================  ========  ==========================================================
Interface                Clock     Chip's share of the path
=======================  ========  ==========================================================
Ingress inputs           vid_clk   1.5 ns after the clock at the pin
AXI4 inputs and outputs  mem_clk   450 ps in, 500 ps out (the controller sits across the die)
Sink and configuration   sink_clk  4.0 ns each way
Scan                     test_clk  3.0 ns each way in shift
=======================  ========  ==========================================================

The minimum external delay is 0 on every port, and hold is closed inside the block for that.

Scan and test
=============

==============  ===============================================================================
Port            Use
==============  ===============================================================================
test_mode       Static. 0 in functional operation, 1 in scan shift and capture. With 1, every
                domain runs on test_clk and the reset pins have no effect.
scan_en         1 in shift. It also opens every clock gate.
scan_in[31:0]   Inputs of the 32 chains
scan_out[31:0]  Outputs of the 32 chains, gated by scan_en, so they are 0 in functional
                operation
test_clk        Shift clock, 100 MHz
==============  ===============================================================================

There are 32 chains of at most 500 flops. Chains stay within one clock domain, and only where
that would leave a chain over 500 flops does a chain cross domains through a lockup latch.
The reset synchronizers are the only flops not on a chain. The timing modes are ``func``
(test_mode = 0, scan_en = 0) and ``shift`` (test_mode = 1, scan_en = 1). Capture is not a
timing mode.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, shared by the standard cells and the macros, on
the block's own grid. Static IR drop is held to 3% per rail inside the block, taking SRAM power
as 3 mW per fakeram_256x128, 1.5 mW per register file and 1 mW per fakeram7_256x32 (estimates,
38 mW in all). The drop of the chip grid up to the block's pins adds to it, so the chip keeps
its own share of the total.

Hand-off views
==============

``make views`` builds every view from a clean checkout and writes it to ``build/views/``.

=======  ======================================================
View     Contents
=======  ======================================================
GDS      Routed layout of ``vcap``
LEF      Abstract with pins, obstructions and the supply pins
Liberty  Timing model of the block at SS, TT and FF in ``func``
Netlist  Routed Verilog netlist with scan stitched
SPEF     Extracted parasitics of the routed block
SDC      ``vcap_func.sdc`` and ``vcap_shift.sdc``, one per mode
=======  ======================================================

The macros are supplied with typical-corner timing views only. Every timing figure that rests on
them, including the Liberty model at SS and FF, is an estimate.

Status
======

The design is not yet signed off. The open items and their figures are listed in the README.
