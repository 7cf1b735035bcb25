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
   P2      xlu_top   21db901    placed     -152.0    n/a        not run     not run    not run   27,025   1,740 / 453.8 x 436.1 um
   ======  ========  =========  =========  ========  =========  ==========  =========  ========  =======  ============================================

Runs T1 to T4 came from RTL that changed between them, and their cell
counts include the scan swap, taps and placement repair. The records below
give the cause and the fix of each step.
