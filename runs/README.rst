============
Flow runs
============

Every run that decided something is listed here, failed ones too. Figures are at the SS
corner in ``func`` with 5% OCV and the specification's uncertainty, from placement parasitics
with ideal clocks unless a row says otherwise. Cell counts are standard cells without the 18
macros.

====  =====================================  ============  ========  ==========  ======  ========  =====  ============================
Run   Change                                 Stage         WNS (ps)  TNS (ps)    Hold    Overflow  DRC    Area
====  =====================================  ============  ========  ==========  ======  ========  =====  ============================
r01   first synthesis, ``CW_ENTRIES`` 16      synthesis     +174.0    0           n/a     n/a       n/a    90,639 cells, 12,093 um2
r02   first floorplan and placement           global place  -60.2     -1,841      n/a     n/a       n/a    utilization 51.7%
r03   ``CW_ENTRIES`` 8 and 32                 synthesis     n/a       n/a         n/a     n/a       n/a    86,213 / 99,307 cells
r04   second placement, scan stitched         global place  -77.1     -1,172.9    +14.4   n/a       n/a    utilization 51.7%
r05   FIFO trims, 8-entry descriptors, CW 8   synthesis     n/a       n/a         n/a     n/a       n/a    73,314 cells, 15,341 flops
r06   r05 through global placement            global place  -57.8     -414.0      n/a     n/a       n/a    73,314 cells, 3 lockups
====  =====================================  ============  ========  ==========  ======  ========  =====  ============================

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
