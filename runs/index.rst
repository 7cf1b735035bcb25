.. ============================================================================
.. index.rst
.. Table of implementation runs
.. ============================================================================

==========================
Tamarack-XLU run records
==========================

1 Runs
======

Every run that decided something is listed in Table 1.1, failed ones too.
Timing is at the SS corner (0.63 V, 100 C) with 5% derates, 27 ps setup
uncertainty and ideal clocks, as estimated by OpenROAD after placement.
No run has reached clock tree synthesis or routing yet, so the hold, overflow
and DRC columns hold "not run".

.. table:: Table 1.1 Runs

   ======  ========  =========  =========  ========  =========  ==========  =========  ========  =======  ============================================
   Run     Level     RTL        Stage      WNS ps    TNS ps     Hold        Overflow   DRC       Cells    Area (cells um2 / die)
   ======  ========  =========  =========  ========  =========  ==========  =========  ========  =======  ============================================
   T1      xlu_tile  first      placed     -481.9    -221,508   not run     not run    not run   32,877   4,151 / ENTRIES 8 trial
   T2      xlu_tile  first      placed     -217.2    -67,200    not run     not run    not run   36,984   4,656 / ENTRIES 12 trial
   T3      xlu_tile  W1 later   placed     -11.7     -79        not run     not run    not run   42,893   5,279 / ENTRIES 12 trial
   T4      xlu_tile  read pre   placed     0.0       0.0        not run     not run    not run   41,964   5,218 / 100.2 um square
   T5      xlu_tile  21db901    placed     +0.2      0.0        not run     not run    not run   36,139   4,367 / 94.0 um square
   P1      xlu_top   first      placed     -385.6    n/a        not run     not run    not run   28,016   trial tile abstract 85 um
   P2      xlu_top   21db901    placed     -152.0    -33,763    not run     not run    not run   27,041   1,740 / 453.8 x 436.1 um
   P3      xlu_top   0caa8bd    placed     +0.4      0.0        not run     not run    not run   27,141   1,748 / 453.8 x 438.2 um
   ======  ========  =========  =========  ========  =========  ==========  =========  ========  =======  ============================================

Runs T1 to T4 came from RTL that changed between them, and their cell
counts include the scan swap, taps and placement repair. The records below
give the cause and the fix of each step.

2 Trial synthesis and ENTRIES
=============================

The flow's synthesis of the tile at three settings of ENTRIES is given in
Table 2.1 (Yosys with read_slang, delay-oriented ABC at SS, before the scan
swap, RTL of commit 694e4fc).

.. table:: Table 2.1 Tile synthesis against ENTRIES

   =======  =======  ==========
   ENTRIES  Cells    Area um2
   =======  =======  ==========
   4        33,638   3,798
   8        36,372   4,175
   12       40,183   4,611
   =======  =======  ==========

An entry costs about 680 to 950 cells, so the 24,000-cell estimate is out of
reach and 4, the bottom of the range, comes nearest. The flow run T5 at
ENTRIES 4 with the registered ctl_valid gave 34,274 cells, 4,169 flops and
5.3% SLVT.

3 Records
=========

3.1 T1, first tile placement
----------------------------

The first tile RTL was mapped by ABC with a delay target equal to the
period. The placed tile missed by 482 ps. The report showed ripple carry
chains in the adders behind the exchange inputs, because ABC times every
input from zero and so found slack there.

::

   3_place   -481.9   -221507.5   32877   4151.0   57.5

The ABC target went to 600 ps, below which its own critical path stops
moving, and placement gained repair_timing.

3.2 T2 and T3, register-file bypass
-----------------------------------

With those settings the tile reached -217 ps. The worst group ran from the
W1 write of cycle 7 through the same-cycle read bypass, read port A, levels 1
and 2 and out on net3_out, two partner crossings in one cycle. W1 was moved to
the cycle after the result register (DR-20), and the scan got its own read
stage (DR-21). The next run reached -11.7 ps, and a second repair after
legalization failed the flow's own supply check on eight new buffers, which
led to a global_connect before the check.

3.3 T4 and T5, read pre-decode and ENTRIES 4
--------------------------------------------

Source and merge entry decodes and the bypass matches were moved one cycle
ahead, which left the 12:1 read multiplexers with registered selects. T4 met
timing at 12 entries (41,964 cells, 100.2 um). T5 at 4 entries met it with
+0.2 ps and 36,139 cells on a 94.0 um tile at 52.2% placed utilization.
The worst endpoints are listed below.

::

   slack   ends  from               to
     0.2    122  captured           net3_out
     1.0     32  tree_pair_in       u_scan.u_down2_bank.q
     1.6     30  tree_up4_in        u_scan.u_up4_bank.q
     2.5     32  tree_down16_in     u_scan.u_down16_bank.q
     3.8    120  u_scan.u_down1_bank.q  u_result_bank.q

These paths sit at zero slack only after repair_timing (they were near -100
ps after global placement), so routing will need margin.

3.4 P1, pairing fanout in cycle 0
---------------------------------

The top was first placed on a trial tile abstract of 85 um while the tile
was still being built. The pairing decision went from opnd_tag through the
tag compare and about 700 um of fanout into every tile's capture clock-gate
enable at -385.6 ps. The pairing decision is now registered and reaches the
tiles as ctl_valid in cycle 1 (DR-22).

3.5 P2 and P3, top placement on the real tile views
---------------------------------------------------

On the tile's own abstract the top placed at -152 ps. The worst paths ran
from the decode register through the select expansion to tile 15 and from
opnd_tag into the decode register, with slow unrepaired gates (an AND2x2
driving 29 fF at 234 ps of slew). The top's placement had only run
repair_design. With repair_timing before and after legalization, P3 placed
at +0.4 ps.

::

   3_1_gpl   -234.8   -48965.2   27036   143964.6   73.4
   3_place     +0.4        0.0   27141   143996.0   73.4

The south margin was 10.8 um in P2, because rows snap to track-aligned
origins from the north. The die height now holds the snapping, and P3 has
margins of 13.77 (north), 12.04 (east) and 12.96 um (south), channels of
11.88 um and a 30.24 um strip. The floorplan check passes on P3 and T5.

3.6 Not run
-----------

No clock tree, routing, extraction, power, IR drop, DRC or LVS has been run
at either level, and no figure here is sign-off timing.
