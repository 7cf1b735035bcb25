.. ============================================================================
.. integration.rst
.. Integration notes of Tamarack-XLU for the chip team
.. ============================================================================

===============================
Tamarack-XLU integration notes
===============================

1 Unit
======

Tamarack-XLU is delivered as one hard block, ``xlu_top``, which contains
sixteen placements of the lane tile ``xlu_tile`` in a 4 by 4 array. Its
outline is 462.4 by 446.9 um in ASAP7, and it uses M1 to M7 for signals and
M8 and M9 for power. The operand bus enters on the north edge, results leave
on the south edge, and the operation, scalar result, APB, clock, reset and
test pins sit on the west edge. The block is placed with its north edge
toward the operand collectors, its south edge toward the writeback arbiter
and its west edge toward the scheduler and the scalar unit.

Ports, operations, registers and errors are defined in the Tamarack-XLU
interface specification, and the structure in the Tamarack-XLU design
specification. These notes give what the chip must provide and what it
receives.

The lane tile is signed off in run T25, and tile figures are that run's
unless a figure names another. The top is not signed off. Its layout of
record of the current RTL is run P29, whose abstract and timing models are
the committed hand-off views of the top and whose open items are listed in
section 13 (Tamarack-XLU run records, section 3.63). T25 and P29 are a
clean build of the committed flow on the project's current machine. The
figures of later sections name the run that measured them. The pin
placement, supply grid and scan chains of P29 are those of P13 and P15,
whose figures are quoted. The clock figures of section 2 come from T25
with P29. Release 1.0 (tag ``v1.0``, commit
``a13e56d``, release run R1) was cut on the RTL before commit
``1642b66``, and its figures are given in the Tamarack-XLU release notes.

2 Clocks
========

The unit has two clocks, given in Table 2.1. They are asynchronous to each
other. Every path between them ends on a synchronizer or on a register
loaded after a synchronized request, and the constraints bound each such
path to one ``clk`` period with no hold check.

.. table:: Table 2.1 Clocks

   ========  ========  =======  ==========================================================
   Clock     Function  Shift    Requirement at the block pin
   ========  ========  =======  ==========================================================
   ``clk``   889 ps    10 ns    insertion at most 590 ps to any register, skew at most 100 ps
   ``pclk``  10 ns     10 ns    asynchronous to ``clk`` and not balanced against it
   ========  ========  =======  ==========================================================

2.1 Incoming clock
------------------

The constraints of both modes drive each clock pin from a BUFx2_ASAP7_75t_R,
and the unit's clock figures hold for an edge of that speed into the pin's
load. A slower edge at the pin adds to every latency. Both clocks carry
27 ps of setup and 8 ps of hold uncertainty in every mode, so jitter of the
incoming clock beyond these is not covered by the unit's timing.

The port budgets count from the mean clock arrival at the unit's registers
(section 8). The registers of the compute unit that exchange data with the
unit should therefore be clocked at that mean arrival. A neighbour clocked
earlier gains the difference on the unit's inputs and loses it on its
outputs, and the reverse holds for a neighbour clocked later. The insertion
report of T25 with P29 (section 2.2) gives a mean arrival over the unit of
495.6 ps at SS, 387.5 ps at TT and 325.3 ps at FF after the edge at the
pin. The top's own registers, to which the top's hand-off constraints
refer, average 499.1 ps at SS. The ``clk`` pin loads its driver with
0.8 fF, which gives a 12.2 ps rising edge at SS.

2.2 Insertion and skew
----------------------

Insertion is the late arrival of ``clk`` at a register's clock pin, counted
from the block pin with the 5% late derate of the constraints. Skew is the
spread of these arrivals over every ``clk`` register of the tiles and the
top. The insertion is shared as 300 ps in the top's trunk to the tile clock
pins and 230 ps in a tile, 530 ps in all or 557 ps with the derate, against
the 590 ps limit (Tamarack-XLU design specification, section 10.7). The
top's own registers are balanced to the tiles.

The flat insertion and skew report is written by
``scripts/clock_insertion.py`` from the netlists and SPEF of both levels at
each corner. It gives the load and slew at the clock pins, the latency of
the top and of each tile copy, the mean arrival to which the port budgets
refer, and a verdict against both limits. Its run on the tile (T25) with
P29 is committed as ``runs/clock_insertion.txt``.

The flat insertion of the routed pair, T25 with P29, is given in
Table 2.2, from the flat timing across the hierarchy on the sign-off
netlists and SPEF of both runs (``runs/flat_timing.txt``). Both limits are
met at both corners.

.. table:: Table 2.2 Flat insertion, T25 with P29

   ======  =========  ==================  ========  ===============================
   Corner  Registers  Insertion           Skew      Limit
   ======  =========  ==================  ========  ===============================
   SS      69,261     489.8 to 578.5 ps   88.7 ps   590 ps insertion, 100 ps skew
   FF      69,261     313.7 to 386.4 ps   72.7 ps   the same
   ======  =========  ==================  ========  ===============================

In T25's sign-off the tile's tree gives 205.5 ps of latency and 44.0 ps of
skew at SS. After its tree stage the trunk of P25, built by the same tree
flow as P28, whose tree P29 keeps, reached the tile clock pins at 291.2 to
291.7 ps at SS on the trunk's wire estimate. The mean arrival to which the
port budgets count is 495.6 ps at SS. The 56 ``pclk`` registers lie at
70.7 to 74.4 ps at SS.

3 Resets
========

3.1 Reset inputs
----------------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low
and may be asserted at any time without a clock, and they take effect at the
third edge of each clock after the fall. Each must be held low for at least
40 ns with both clocks running (Tamarack-XLU interface specification,
section 7.2), which the design specification derives in section 8.3. They
may be released in either order.
Inside the unit each reset pin reaches its synchronizers within one ``clk``
period (889 ps), which the constraints check. The effect of each reset alone
is given in the interface specification, section 7.1.

3.2 Sequencing
--------------

The first transfers after a reset are given in Table 3.1, with E1 the first
rising edge of the named clock at least 100 ps after the reset rises. An edge
less than 100 ps after the reset rises may count as E1.

.. table:: Table 3.1 First transfers after reset

   ===========  ======  =================================================================
   Reset        Clock   Behaviour
   ===========  ======  =================================================================
   ``rst_n``    clk     operations and beats up to E4 are ignored, and from E5 accepted
   ``rst_n``    clk     ``res_valid`` and ``red_valid`` are 0 within 4 cycles of the fall
   ``presetn``  pclk    ``apb_pready`` is 0 up to E4 and 1 from E5
   ===========  ======  =================================================================

While ``rst_n`` alone is low the APB port keeps working. While ``presetn``
alone is low the core keeps running with its copy of ``CTRL``. After both
resets have ended the unit sends ``CTRL`` to the core again (interface
specification, section 7.1), and ``SYNC.BUSY`` reads 1 until that transfer
has closed. ``CTRL.ENABLE`` resets to 1, so the core accepts operations from
E5 without an APB write. Where software holds ``CTRL.ENABLE`` at 0 across
``rst_n``, the scheduler must send nothing until ``SYNC.BUSY`` reads 0 after
the reset, because the core runs with ``ENABLE`` at 1 until it takes the
resend and then empties its queue without status.

Register-file contents are not reset. Software or the scheduler must write an
entry before an operation reads it.

4 Modes
=======

The unit has two modes, given in Table 4.1. The hand-off constraints cover
these two modes, one file each.

.. table:: Table 4.1 Modes

   =========  ===========  =============  ========  ========  =========================
   Mode       ``scan_en``  ``test_mode``  ``clk``   ``pclk``  ``rst_n``, ``presetn``
   =========  ===========  =============  ========  ========  =========================
   ``func``   0            0              889 ps    10 ns     as in section 3
   ``shift``  1            1              10 ns     10 ns     held high
   =========  ===========  =============  ========  ========  =========================

For function, ``scan_en`` and ``test_mode`` are set to 0, both clocks run,
and both resets are applied and released as in section 3. For shift, both
test inputs are set to 1 and both clocks run at 10 ns (100 MHz) with the
resets held high. ``test_mode`` enables every clock gate. The constraints
hold ``scan_en`` and ``test_mode`` at their mode values, so neither has a
port budget and both must stay static while a mode runs. A capture cycle
(``scan_en`` at 0 with ``test_mode`` at 1) is not a constrained mode of its
own.

5 Scheduler obligations
=======================

The unit has no interlock and no back-pressure. The scheduler keeps the rules
of Table 5.1, in which *c* is the cycle of an operation's beat and *d* the
distance in cycles from an older operation's beat to a younger one's.

.. list-table:: Table 5.1 Scheduler rules
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Requirement
   * - Tags
     - Consecutive operations carry consecutive ``op_tag`` values modulo 16,
       and every beat carries the tag of its operation on ``opnd_tag``.
   * - Lead
     - An operation is sent in cycle *c* - 2 or earlier. An operation sent
       later is discarded with its beat (``UNDECODED`` or ``LATE_OP``).
   * - Queue depth
     - At most eight operations wait for their beats. A ninth is dropped with
       ``OVERFLOW``.
   * - Writeback slot
     - A permute delivers on ``res_`` in cycle *c* + 8 and a scan in cycle
       *c* + 16. A reduction delivers on ``red_`` in cycle *c* + 11 and
       needs no ``res_`` slot. A permute beat 8 cycles after a scan beat is
       never sent, because the permute's result and W1 write would be dropped
       with ``CONFLICT``.
   * - Merge entry
     - The entry that an operation merges from receives no W0 write from an
       operation with *d* of 1 to 5 (permute) or 1 to 13 (scan), and no W1
       write due before its read in cycle *c* + 6 (permute) or *c* + 14
       (scan).
   * - W1 order
     - A younger operation never writes an entry that an older operation
       will still write through W1, because the later write stands.
   * - Saved results
     - A result saved through W1 in cycle *c* + 8 (permute) or *c* + 16
       (scan) is seen by the source read of an operation with *d* of at
       least 7 (permute) or 15 (scan).

The cycles behind these rules are given in the interface specification,
sections 4.1 and 4.2. Every break of a pairing rule sets a sticky bit of
``STATUS``, and the unit stays paired by tag after it.

6 Latency and throughput
========================

Latency counts from the cycle of the operand beat on ``opnd_`` to the cycle
in which the result is valid on its port, without contention. One operation
can start in every cycle, so the unit sustains one wave of 2,048 bits per
cycle. The figures are given in Table 6.1 with the bounds of the
specification and the figures that the testbench measured in the sign-off
of tile run T23, which tests the tile through the top's testbench, and again
in the sign-off of top run P13 with T23 (Tamarack-XLU run records, sections
3.40 and 3.38).

.. table:: Table 6.1 Latency and throughput

   ==========  ===============  ==========  ===========  ========  ===========================
   Operation   Design           Port        Bound        Measured  Bench figure
   ==========  ===============  ==========  ===========  ========  ===========================
   permute     8 cycles         ``res_``    at most 8    8         ``bench_permute_latency``
   scan        16 cycles        ``res_``    at most 17   16        ``bench_scan_latency``
   reduction   11 cycles        ``red_``    at most 17   11        ``bench_reduce_latency``
   throughput  1 wave a cycle               at least 1   1         ``bench_results_per_cycle``
   ==========  ===============  ==========  ===========  ========  ===========================

7 Configuration registers
=========================

The APB registers (``ID``, ``CTRL``, ``STATUS``, ``SYNC`` and ``PARAM``),
their addresses, reset values and access rules, and the transfer of ``CTRL``
and status clears into the core are defined in the interface specification,
section 6. ``apb_paddr`` is a 12-bit byte address, and every access completes
without a wait state.

8 Port timing
=============

The budgets at the ports are given in Table 8.1. An input budget is the time
that the neighbour's launch and wire may take after the clock, and an output
budget the time that the wire and the neighbour's capture need before the
next edge. Every budget counts from the mean clock arrival at the unit's
registers and has a minimum delay of 0 ps. The mean arrival is the mean over
the registers of each one's midpoint between early and late latency. The
top's hand-off constraints refer it to the top's own registers, which are
balanced to the tiles, and the insertion report gives its value at each
corner (section 2.2).

.. table:: Table 8.1 Port budgets

   =================================  ======  ==================  ==================  ==========================
   Ports                              Clock   Function            Shift               Neighbour
   =================================  ======  ==================  ==================  ==========================
   ``opnd_*``                         clk     input 315 ps        input 4.0 ns        operand collectors
   ``op_*``                           clk     input 400 ps        input 4.0 ns        scheduler
   ``res_*``                          clk     output 355 ps       output 4.0 ns       writeback arbiter
   ``red_*``                          clk     output 485 ps       output 4.0 ns       scalar unit
   ``apb_*``                          pclk    4.0 ns in and out   4.0 ns in and out   APB bridge
   ``scan_in``, ``scan_out`` 0 to 15  clk     100 ps in and out   4.0 ns in and out   compute unit's scan chain
   ``scan_in``, ``scan_out`` 16       pclk    100 ps in and out   4.0 ns in and out   compute unit's scan chain
   ``scan_en``, ``test_mode``                 held at 0           held at 1           test controller
   =================================  ======  ==================  ==================  ==========================

In function the scan ports carry no data, and their 100 ps leave time for
the compute unit's own chain flop. The constraints of both modes drive every
input from a BUFx2_ASAP7_75t_R and load every output with 5 fF. The hand-off
timing models are written without the input driver, so the chip's own
drivers apply to them. How each budget is split across the tile boundaries
inside the unit is derived in the Tamarack-XLU design specification,
section 10.6.

9 Floorplan edges
=================

The pin placement of run P13 puts 2,053 pins on the north edge, 2,117 on the
south edge and 293 on the west edge. No signal pin lies on the east edge.
The pins of each interface are given in Table 9.1, with the pin centres
measured from the lower left corner of the outline. North and south pins are
M7 shapes of 0.032 by 0.132 um at the die edge, and west pins M6 shapes of
0.069 by 0.032 um (0.132 by 0.032 um for ``clk``).

.. table:: Table 9.1 Pin positions

   =====================================  =====  =====  =====  ==================================================
   Ports                                  Edge   Layer  Pins   Position (um)
   =====================================  =====  =====  =====  ==================================================
   ``opnd_data``                          north  M7     2,048  x 31.2 to 449.4, above the tile column of each lane
   ``opnd_valid``, ``opnd_tag``           north  M7     5      x 15.0 to 15.2, above the west strip
   ``res_data``, ``res_mask``             south  M7     2,112  x 31.6 to 449.0, below the tile column of each lane
   ``res_valid``, ``res_tag``             south  M7     5      x 15.0 to 15.2, below the west strip
   ``op_*``                               west   M6     135    y 231.5 to 248.7
   ``scan_en``, ``test_mode``             west   M6     2      y 229.2 to 229.3
   ``clk``                                west   M6     1      y 223.44, middle of the edge
   ``rst_n``, ``pclk``, ``presetn``       west   M6     3      y 223.18 to 223.57, beside ``clk``
   ``red_*``, ``apb_*``, ``scan_out``     west   M6     135    y 198.2 to 215.4
   ``scan_in``                            west   M6     17     y 196.0 to 198.1
   =====================================  =====  =====  =====  ==================================================

Lane *i* of the operand and result buses sits above or below tile column
(*i*/4) mod 4, so each column carries the 512 bits of tiles x, x + 4, x + 8
and x + 12 within its own width. Each bit is placed on the track nearest the
tile pin that takes or gives it, and its wire runs straight on M7 to that
pin. The tile's operand and result pins stand on M5 across the middle of the
tile, so every row, mirrored or not, takes its operands and gives its
results at the middle of its tiles, and no operand or result pin faces a
channel (Tamarack-XLU design specification, section 10.4). The abstract
blocks every layer from M1 to M9 over the whole outline, so chip signals do
not route over the block.

The tile's own pins are given in Table 9.2, from its committed abstract
(run T23). The tile is 96.12 um square, and the frame edges are those of
the unmirrored tile. Odd columns and odd rows are mirrored in the array
(design specification, section 10.3).

.. table:: Table 9.2 Tile pins

   ======  =====  =====  =================================================================
   Place   Layer  Pins   Contents
   ======  =====  =====  =================================================================
   east    M4     705    ``net3``, ``net10``, ``tree_up4``, ``tree_pair``, ``tree_down4``,
                         ``clk`` at the middle of the edge
   west    M4     741    ``net4``, ``net9``, ``tree_up8``, ``tree_down8``, ``ctl_*``,
                         ``reset``, ``scan_*``, ``test_mode``, ``tile_index``
   south   M5     576    ``net5``, ``net8``, ``tree_up16``
   north   M5     416    ``net6``, ``tree_up32``, ``tree_down16``, ``red_total``
   middle  M5     260    ``opnd_data``, ``res_data``, ``res_mask`` on two lines 0.54 um
                         either side of the centre line
   ======  =====  =====  =================================================================

10 Power
========

10.1 Supply pins and grid
-------------------------

The supply of the unit is given in Table 10.1 as the committed grid script
builds it. ``VDD`` and ``VSS`` are the top's M9 straps, which run north to
south over the whole outline with one pair in the middle of every channel
between tile columns. The compute unit's grid connects to them. Below M9 the
top carries its supply on M8 straps over the tiles, with stacked vias down to
every M5 strap of each tile, and on M9 stacks down to the rails of the strip
and the channels.

Each tile has eleven M8 pairs over it. Ten lie at a tenth of the tile's
height (9.61 um), and one more crosses the tile's middle with its straps
1.68 um apart, either side of the band of operand and result pins. The
middle pair was first built in run P14 and first signed off in P15. Run P13
had the ten pairs only.

.. table:: Table 10.1 Supply layers

   ======  ===========  ========  =============================================  =====================================
   Layer   Direction    Width     Pitch and count                                Role
   ======  ===========  ========  =============================================  =====================================
   M9      north-south  0.4 um    10.8 um, 43 per net, 1.0 um apart              supply pins of the unit
   M8      east-west    0.32 um   ten pairs a tile at 9.61 um, 1.0 um apart,     over the tiles only, stacks to M5,
                                  and a middle pair 1.68 um apart                supply pins in the abstract
   M5      north-south  0.12 um   10.8 um, nine per net a tile                   supply pins of each tile
   M1, M2  east-west    0.018 um  0.54 um                                        rails of the strip and the channels
   ======  ===========  ========  =============================================  =====================================

The M9 pins of ``VSS`` are centred at x = 2.0 + 10.8 *k* um and those of
``VDD`` at x = 3.4 + 10.8 *k* um, for *k* = 0 to 42, from y = 1.04 um to
445.81 um (run P13).

The grid makes pins of its M9 straps only. The session that writes the
top's abstract adds the M8 straps over the tiles as a second pin of each
net, so the abstract carries supply pins on M8 and M9, and the abstract
check requires both.

10.2 Static IR drop
-------------------

The 3% static drop limit per rail is shared as 0.75% in a tile and 2.25% in
the top, because a tile's current passes through the top's grid and the two
drops add. The shares and the measured figures are given in Table 10.2. The
drop is measured from the unit's M9 pins with the activity of the
testbench's sustained workload, and the drop of the chip grid above the M9
pins is not part of it.

.. table:: Table 10.2 Static IR drop

   =======  ======  =================  =============================================================
   Level    Share   At 0.70 V          Measured
   =======  ======  =================  =============================================================
   tile     0.75%   5.25 mV            0.50%, 3.5 mV (T25 sign-off)
   top      2.25%   15.75 mV           1.88% on VDD (13.1 mV at tile 9), 2.00% on VSS (P15 sign-off)
   =======  ======  =================  =============================================================

Both shares are met. P13's grid, without the middle pair, read 3.40% on
VDD, because the analysis draws each tile's current at its middle, 4.8 um
along the tiles' 0.12 um M5 straps from the nearest M8 stacks. The power at
TT with the same activity is 11.19 mW a tile (T25) and 219.1 mW for the
unit with its tiles (P29).

11 Scan and test
================

The unit has 17 scan chains, given in Table 11.1 as stitched in run P13.
Each tile has four chains of 1,042, 1,042, 1,042 and 1,043 flops, 4,169 in
all. Top chain *c* holds the top's ``clk`` flops nearest tile *c* followed
by the four chains of that tile, and the top's ``pclk`` flops form a chain
of their own. The flow stitches the chains after global placement in placed
order and buffers each chain input beside its pin. The scan flops have an
inverting output, so the data inverts at every flop and the polarity of each
chain follows from the netlist.

.. table:: Table 11.1 Scan chains

   =========  ========  ===========================================  =========
   Chain      Clock     Contents                                     Flops
   =========  ========  ===========================================  =========
   0 to 8     ``clk``   160 of the top's flops, then tile *c*        4,329
   9 to 15    ``clk``   159 of the top's flops, then tile *c*        4,328
   16         ``pclk``  APB and configuration flops                  52
   =========  ========  ===========================================  =========

The chains hold 69,309 flops. For shift, ``scan_en`` and ``test_mode`` are
set to 1 and both resets held high (section 4). At 100 MHz one load of the
longest chain takes 4,329 cycles, or 43.3 us. Chains 0 to 15 shift on
``clk`` and chain 16 on ``pclk``, and no chain crosses between the two. The
eight clearing stages of the reset synchronizers are on no chain and hold 1
while the resets are high. ``scripts/scan_shift.py`` (``make check-scan``)
shifts every chain through the final netlists. It passes on the four chains
of tile run T23 and on the seventeen chains of P13 with T23
(``runs/checks_final.txt``).

12 Hand-off views
=================

12.1 Views
----------

The views delivered with the unit are given in Table 12.1. Each is built from
the final database (stage ``7_eco``) of its level, which the hand-off reads as
it stands and never rebuilds. The files of the tile land in
``build/xlu_tile/handoff`` and those of the top in ``build/xlu_top/handoff``.

.. list-table:: Table 12.1 Hand-off views
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Content
   * - GDS
     - ``xlu_top.gds``, ``xlu_tile.gds``
     - full layout of each level
   * - Database
     - ``xlu_top.odb``, ``xlu_tile.odb``
     - OpenROAD database of the final stage
   * - LEF
     - ``xlu_top.lef``, ``xlu_tile.lef``
     - outline, signal pins, supply pins and blockages. The top's abstract
       takes supply pins on M8 and M9 (section 10.1) and blocks M1 to M9
       over the whole outline, and the tile's takes its M5 supply pins and
       blocks M1 to M5.
       ``scripts/check_abstract.py`` checks both as they are written.
   * - Liberty
     - ``xlu_top_ss.lib``, ``xlu_top_tt.lib``, ``xlu_top_ff.lib`` and the
       same for ``xlu_tile``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session of its own and without port drivers.
       The top's model reads the tile's model of the same corner.
   * - Netlist
     - ``xlu_top.v``, ``xlu_tile.v``
     - Verilog of each level with the scan chains stitched. The top
       instantiates ``xlu_tile`` sixteen times.
   * - SPEF
     - ``xlu_top.spef``, ``xlu_tile.spef``
     - extracted parasitics of each level. ASAP7 has one extraction model,
       so the one SPEF serves SS, TT and FF alike.
   * - SDC
     - ``xlu_top_func.sdc``, ``xlu_top_shift.sdc`` and the same for
       ``xlu_tile``
     - constraints of each mode as the timer writes them back on the
       extracted tree, so that the port budgets name their reference
       register

The flat timing report across the hierarchy (``runs/flat_timing.txt``,
written by ``scripts/flat_timing.py``) and the insertion and skew report of
``clk`` (``runs/clock_insertion.txt``, section 2.2) come with the views.

12.2 Build
----------

The make targets of the hand-off are given in Table 12.2.

.. table:: Table 12.2 Hand-off targets

   =======================  ==========================================================================
   Target                   Result
   =======================  ==========================================================================
   ``make handoff-tile``    every view of the tile from its final database
   ``make handoff-top``     every view of the top, with the tile's hand-off Liberty at each corner
   ``make handoff-views``   copies of the abstracts and timing models of both levels in ``views/``
   ``make handoff-notes``   size and SHA-256 of every hand-off file that ``views/`` does not hold
   =======================  ==========================================================================

The abstracts and timing models are copied into ``views/`` and committed
there as built, each with its generator on its first line. The sizes and
SHA-256 sums of the other views are recorded with the release, not in these
notes. The tile's abstract and its timing models at SS, TT and FF are
committed from the signed-off tile (run T25, ``make handoff-tile``), and the
sign-off's ``rebuilt`` check compares them with the ones built (4 of 4 items
passed). The abstract check passes on them: 1,446 signal pins on M4 and
1,252 on M5, VDD and VSS on M5, blockages on M1 to M5. The top's abstract,
with the M8 supply pins added, and its timing models are committed from
P29's final database (``make handoff-top``), which is not signed off, and
the ``rebuilt`` check of P29's sign-off passes on them (4 of 4).

13 Open items
=============

The items still open are the rows of the sign-off pending list
(``signoff/pending``), each named by its row, and are given in Table 13.1
for P29, the top's layout of record. The tile has no open row of the
sign-off, because T25 is signed off, and its one missed budget is listed
last.

.. list-table:: Table 13.1 Open items
   :header-rows: 1
   :widths: 24 76

   * - Pending row
     - Open
   * - ``xlu_top:slack``
     - Setup -56.2 ps at SS in function (82 of 27,033 endpoints, TNS
       -1.98 ns), the beat tag ``opnd_tag`` into the queue's decode
       register and the columns' outcome flops. Hold -0.2 ps at FF on one
       endpoint, a reduction return register into the scan input of a
       queue slot, in function and shift.
   * - ``xlu_top:faults``
     - The flat timing check fails on the good pair, so its fault cannot
       be shown to be the only cause of a failure.
   * - ``flat_timing``
     - Function at SS: setup -63.1 ps; at FF hold -0.2 ps on the same top
       endpoint, in function and shift (the project's flat timing of P29's
       pair with T25). Shift at SS passes.
   * - ``tile_clock_spread``
     - The spread of the tile's own tree is 44.0 ps at SS against its
       40 ps share of the 100 ps skew limit (Tamarack-XLU design
       specification, Table 10.9).
