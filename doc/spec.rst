.. ============================================================================
.. spec.rst
.. Design specification of Tamarack-XLU
.. ============================================================================

=================================
Tamarack-XLU design specification
=================================

1 Design
========

Tamarack-XLU is the cross-lane permute and reduction unit of a GPU compute
unit. It accepts one wave of 64 lanes of 32 bits in every cycle of the core
clock ``clk`` (1,125 MHz, 889 ps). The wave is either permuted by a 12-level
network or combined by a Brent-Kung scan tree, and the result wave goes to the
writeback arbiter. A reduction returns a 32-bit value to the scalar unit
instead.

The unit is built in ASAP7 as two levels. The lane tile ``xlu_tile`` holds
four lanes and is hardened once and placed sixteen times in a 4 by 4 array.
The top ``xlu_top`` holds the operation queue and decoder, the reduction
return, the APB configuration registers and the resets, and it owns every wire
between tiles. The unit is planned at about 567,000 synthesized cells (about
34,600 in each tile and 12,884 in the top's own logic) on an outline of
about 465 by 449 um (section 10). The routed tile of run T11 and the routed
top of run P7 give about 730,000 cells (sixteen tiles of 43,298 and the
top's 36,761) on an outline of 462.4 by 446.9 um (section 12).

Ports, operation codes, registers, errors and resets at the boundary are
defined in the Tamarack-XLU interface specification. This document gives the
structure behind them.

2 Function
==========

2.1 Operation families
----------------------

The operation families are listed in Table 2.1 with the unit that serves each.
Their codes and the result of every lane are given in the interface
specification, section 3.1.

.. table:: Table 2.1 Operation families

   ==================================  ============  =====================  ==========
   Family                              op_code[5:3]  Unit                   Result on
   ==================================  ============  =====================  ==========
   XOR shuffle, shift up, shift down,  0             network                ``res_``
   rotate, broadcast, quad permute
   inclusive scan                      1             scan tree              ``res_``
   exclusive scan                      2             scan tree              ``res_``
   reduction                           3             scan tree and top      ``red_``
   ==================================  ============  =====================  ==========

Lanes that a shift brings in from outside the wave take the fill value 0.
When ``op_init`` is 1, a scan combines lane *i* of the merge entry into result
lane *i* and a reduction combines ``op_scalar`` into its total. Otherwise both
start from the combiner's identity (interface specification, section 3.4).
Inactive lanes contribute the identity, and result lanes with a mask bit of 0
take the merge entry's lane.

2.2 Combiners
-------------

The seven combiners and their identities are given in Table 3.2 of the
interface specification. Every combiner instance is built around one 32-bit
parallel-prefix adder, written by hand, which serves both the add and the
compare. The compare subtracts two order-preserving keys and takes the order
from the carry out, so one circuit serves all six minimum and maximum
functions. The key inverts bit 31 for signed integers, keeps the value for
unsigned integers, and for FP32 inverts every bit of a negative value and bit
31 of a positive one. This puts -0 below +0 and orders infinities and
denormals as numbers. A NaN on either FP32 input forces the result to
0x7FC00000.

2.3 Register file
-----------------

Each lane holds ``ENTRIES`` entries of 32 bits (4 in this release, the bottom
of the allowed range of 4 to 12) in standard-cell flops, with write ports W0 and
W1 and read ports A, B and C. Their entries and cycles are given in Table 4.1
of the interface specification. Every entry of every lane has its own clock
gate (``xlu_clock_gate``), enabled by its write decode and by ``test_mode``.
The W0 part of the decode is the entry select of cycle 0, without
``ctl_valid``, because the gate's enable check comes ahead of the flops'
clock. A lane whose beat does not come holds its value through its write
mux, which waits for ``ctl_valid``.
W0 has priority over W1 in the write mux, and each read mux bypasses the write
data of its own cycle. W1 takes its data from the result register one cycle
after it is loaded, so both bypassed values come from registers. There is no
interlock, so the scheduler keeps the ordering windows of the interface
specification, section 4.2.

``ENTRIES`` is the sizing parameter of the tile (section 10.2). Throughput
and latency do not depend on it.

3 Tile organisation
===================

A tile holds four lanes (section 5.1). Along the data flow it contains the
following blocks:

* a capture register for the beat lanes and every ``ctl_`` input except
  ``ctl_valid`` (cycle 0)
* the register file of its four lanes
* its slice of the network, with levels 1, 2, 11 and 12 inside the tile and
  seven exchange ports
* its slice of the scan tree, with 13 tree combiners and 4 initial-value
  combiners (17 in all), the exclusive select and the merge
* the result register, which drives ``res_data`` and ``res_mask``, and the
  write back through W1
* the pipeline registers of the control bits, which every stage carries with
  its data

Every tile carries the union of what the sixteen positions need. Its
position comes from ``tile_index``, which the top ties, and selects which tree
inputs a combiner uses. Every pipeline register bank after the capture register
is clock-gated by its stage valid. The capture register loads in every cycle
and has no clock gate, because ``ctl_valid`` arrives in cycle 1 and no enable
from a register exists in the tile in cycle 0. Only control state is reset,
and the reset is synchronous. The tile ports are given in section 5.1.

4 Network and scan tree
=======================

4.1 Network
-----------

The network is a butterfly (levels 1 to 6, lane strides 1 to 32) followed
by an inverse butterfly (levels 7 to 12, strides 32 to 1). The level rule and
the select rules of each family are given in section 5.2. Strides 1 and 2
stay inside a tile. A stride of 4, 8, 16 or 32 lanes is an exchange of 128
bits each way with tile t xor 1, 2, 4 or 8. Levels 6 and 7 share stride 32
and use one exchange, in which each tile evaluates both levels from its own
lanes, its partner's lanes and its partner's level 6 selects
(``ctl_partner_select``). The network therefore has seven exchanges, one per
cycle from cycle 1 to cycle 7.

The crossings are given in Table 4.1. The frame edge is the edge of the
unmirrored tile (section 10.3). A route that faces its partner crosses one
channel, and a two-pitch route runs over the neighbouring tile on M6
(horizontal) or M7 (vertical).

.. table:: Table 4.1 Network crossings

   ======  ======  =========  =============  ==========  =====  ======================
   Level   Stride  Partner    Port           Frame edge  Cycle  Route
   ======  ======  =========  =============  ==========  =====  ======================
   1       1       none                                  1      inside the tile
   2       2       none                                  1      inside the tile
   3       4       t xor 1    ``net3``       east        1      facing, one channel
   4       8       t xor 2    ``net4``       west        2      two pitches on M6
   5       16      t xor 4    ``net5``       south       3      facing, one channel
   6, 7    32      t xor 8    ``net6``       north       4      two pitches on M7
   8       16      t xor 4    ``net8``       south       5      facing, one channel
   9       8       t xor 2    ``net9``       west        6      two pitches on M6
   10      4       t xor 1    ``net10``      east        7      facing, one channel
   11      2       none                                  7      inside the tile
   12      1       none                                  7      inside the tile
   ======  ======  =========  =============  ==========  =====  ======================

Half of the network routes all 64 rotations (levels 7 to 12) and all 64 XOR
shuffles (levels 1 to 6) by pass and swap alone. With broadcast, the local
levels 1, 2 and 12 reach all 256 quad patterns. The reference model must check
every rotation, shuffle, broadcast and quad pattern against the select rules
of section 5.2.

4.2 Scan tree
-------------

The scan tree has eleven combine levels, which follow a register of the
source lanes (section 6.2). The up-sweep (scan levels 1 to 6,
strides 1 to 32) combines lane *i* - *s* into lane *i* for every lane with
(*i* + 1) mod 2\ *s* = 0 and ends with the total in lane 63 of tile 15. The
down-sweep (scan levels 7 to 11, strides 16, 8, 4, 2 and 1) combines lane
*i* - *s* into lane *i* for every lane with (*i* + 1) mod 2\ *s* = *s* and
*i* + 1 >= 3\ *s*. Every cross-tile hop carries lane 3 of its source tile,
so each hop is 32 bits wide and runs in one direction.

The crossings are given in Table 4.2. The top wires each hop only in the
direction that a position uses and ties every other tree input to zero.

.. table:: Table 4.2 Scan tree crossings

   =====  ==========  =====================================  =================  ==========  ======  =====================
   Level  Stride      Source tile to receiving tile          Port               Frame edge  Cycle   Route
   =====  ==========  =====================================  =================  ==========  ======  =====================
   1      up 1        inside                                                                2       inside the tile
   2      up 2        inside                                                                3       inside the tile
   3      up 4        t - 1 to every odd t                   ``tree_up4``       east        4       facing, one channel
   4      up 8        1, 5, 9, 13 to 3, 7, 11, 15            ``tree_up8``       west        5       two pitches on M6
   5      up 16       3 to 7, 11 to 15                       ``tree_up16``      south       6       facing, one channel
   6      up 32       7 to 15                                ``tree_up32``      north       7       two pitches on M7
   7      down 16     7 to 11                                ``tree_down16``    north       8       facing, one channel
   8      down 8      3 to 5, 7 to 9, 11 to 13               ``tree_down8``     west        9, 10   two pitches and a row
   9      down 4      t - 1 to every even t from 2           ``tree_down4``     east        11, 12  see below
   10     down 2      lane 4t - 1 (see below)                ``tree_pair``      east        13      facing, one channel
   11     down 1      lane 4t - 1 (see below)                                               14      inside the tile
   =====  ==========  =====================================  =================  ==========  ======  =====================

Two crossings are too long for a combine in the same cycle, so each gets a
wire stage of its own. Level 8 runs from column 3 to column 1 one row down,
about two pitches and a row. Level 9 from tiles 1, 5, 9 and 13 to their
neighbours 2, 6, 10 and 14 faces across the middle channel, but from tiles 3,
7 and 11 to tiles 4, 8 and 12 it runs from the far end of one row to the
start of the next, about 520 um. Each wire stage registers the 32 bits beside
the receiving tile's pins, and the combine follows in the next cycle.

Levels 10 and 11 and the exclusive select need lane 4t - 1 again, and no
further long crossing is made for it. An even tile keeps the value that it
captured in the level 9 wire stage, which is final by then because (4t - 1)
+ 1 is a multiple of 8. An odd tile takes lane 3 of its stride-4 partner t -
1 through ``tree_pair`` after level 9. Tile 0 has no lane -1 and uses the
identity.

A reduction uses the up-sweep only. Tile 15 drives its total on
``red_total``, and the top adds the initial value (section 7.5).

5 Lane tile
===========

5.1 Tile ports
--------------

Tile t holds lanes 4t to 4t+3. Local lane j of tile t is lane 4t+j. Every
128-bit bus carries local lane j in bits 32j+31 to 32j. The ports of
``xlu_tile`` are given in Table 5.1. The package ``xlu_pkg`` holds
``ENTRIES``.

.. table:: Table 5.1 Ports of xlu_tile

   =============================  ======  =====  =============================================================
   Port                           Dir     Width  Function
   =============================  ======  =====  =============================================================
   ``clk``                        in      1      core clock
   ``reset``                      in      1      synchronous reset, active high, from the column's reset copy
   ``scan_en``                    in      1      scan shift enable
   ``test_mode``                  in      1      clock-gate test enable
   ``scan_in``                    in      4      scan chain inputs (stitched after synthesis)
   ``scan_out``                   out     4      scan chain outputs (tied low in RTL)
   ``tile_index``                 in      4      position t, tied by the top
   ``opnd_data``                  in      128    beat lanes 4t to 4t+3, cycle 0
   ``ctl_valid``                  in      1      cycle 1: execute the beat, from the column's pairing copy
   ``ctl_kind``                   in      2      0 permute, 1 scan, 2 reduction
   ``ctl_exclusive``              in      1      exclusive scan
   ``ctl_init``                   in      1      combine merge lanes as initial values (scan)
   ``ctl_combiner``               in      3      Table 3.2 of the interface specification
   ``ctl_load_en``                in      1      W0 write of the beat
   ``ctl_load_entry``             in      4      W0 entry
   ``ctl_source``                 in      4      read A and B entry
   ``ctl_merge``                  in      4      read C entry
   ``ctl_save_en``                in      1      W1 write of the result
   ``ctl_save_entry``             in      4      W1 entry
   ``ctl_select``                 in      48     bit 4(l-1)+j: level l select of local lane j
   ``ctl_partner_select``         in      4      level 6 selects of the stride-32 partner's lanes
   ``ctl_fill``                   in      4      permute: local lane j takes 0
   ``ctl_mask``                   in      4      execution mask of the four lanes
   ``net3_out`` / ``_in``         out/in  128    level 3 exchange, partner t xor 1
   ``net4_out`` / ``_in``         out/in  128    level 4 exchange, partner t xor 2
   ``net5_out`` / ``_in``         out/in  128    level 5 exchange, partner t xor 4
   ``net6_out`` / ``_in``         out/in  128    levels 6 and 7 exchange, partner t xor 8
   ``net8_out`` / ``_in``         out/in  128    level 8 exchange, partner t xor 4
   ``net9_out`` / ``_in``         out/in  128    level 9 exchange, partner t xor 2
   ``net10_out`` / ``_in``        out/in  128    level 10 exchange, partner t xor 1
   ``tree_up4_out`` / ``_in``     out/in  32     up-sweep stride 4, partner t xor 1
   ``tree_up8_out`` / ``_in``     out/in  32     up-sweep stride 8, partner t xor 2
   ``tree_up16_out`` / ``_in``    out/in  32     up-sweep stride 16, partner t xor 4
   ``tree_up32_out`` / ``_in``    out/in  32     up-sweep stride 32, partner t xor 8
   ``tree_down16_out`` / ``_in``  out/in  32     down-sweep stride 16, in from tile t-4
   ``tree_down8_out`` / ``_in``   out/in  32     down-sweep stride 8, in from tile t-2
   ``tree_down4_out`` / ``_in``   out/in  32     down-sweep stride 4, in from tile t-1
   ``tree_pair_out`` / ``_in``    out/in  32     lane 3 after level 9, partner t xor 1
   ``res_data``                   out     128    result lanes, driven from the result register
   ``res_mask``                   out     4      mask of the delivered result
   ``red_total``                  out     32     up-sweep total of lane 3 (used from tile 15)
   =============================  ======  =====  =============================================================

The top ties inputs that no partner drives (``tree_down*_in`` of the first
tiles) to zero. Every ``*_out`` port is driven from a register, except
``net3_out``, which carries level 2 of cycle 1 (section 5.3). A tile takes
``reset`` and every ``ctl_`` input from the copies that the top keeps for its
tile column, tiles c, c + 4, c + 8 and c + 12 (section 7.3).

5.2 Network levels
------------------

The network has 12 levels with lane strides 1, 2, 4, 8, 16, 32, 32, 16, 8, 4,
2, 1. With x0 the source wave and s_l the stride of level l, level l gives
x_l[i] = x_{l-1}[i xor s_l] when the select of lane i at level l is 1, and
x_{l-1}[i] otherwise. The permute value is x12, and result lane i is then 0
when its fill bit is 1, and merge lane i when its mask bit is 0.

The top sets the selects as follows, with b the bit index of a level's stride.

* XOR shuffle with k: levels 1 to 6 select k[b] in every lane, levels 7 to 12
  pass.
* Rotate by r (r = k mod 64 for rotate and shift down, r = (64 - k) mod 64
  for shift up): levels 7 to 12 select k'[b] xor (i[b-1:0] < r[b-1:0]) for
  lane i, with k' = r; levels 1 to 6 pass. Shift up fills lanes i < k, and
  shift down fills lanes i > 63 - k; a shift of 64 or more fills every lane.
* Broadcast of lane k: levels 1 to 6 select i[b] xor k[b], levels 7 to 12
  pass.
* Quad permute: levels 1, 2 and 12 route every quad alike, levels 3 to 11
  pass. Any pattern of four 2-bit lane numbers is reached (the reference
  model enumerates all 256).

5.3 Pipeline
------------

Tables 6.1 and 6.2 give the pipeline by register stage. Cycle 0 captures the
beat and every ``ctl_`` input except ``ctl_valid``, which arrives in cycle 1
from the column's pairing copy in the top. The stage 1 valids and the W0
enable take ``ctl_valid`` in cycle 1, and a beat that does not execute leaves
only the capture register changed. The capture register holds the operation
kind and the W0 entry already decoded, so ``ctl_valid`` reaches the stage 1
valids and the register-file gate enables through one gate each. The W0 data
select is decoded from registers and waits for ``ctl_valid`` only when W1
writes the same entry in that cycle. Cycle 1 performs the W0 write, reads A
and B with bypass, applies levels 1 and 2, drives level 2 on ``net3_out`` and
registers level 3. Cycles 2 to 6 register levels 4, 5, 6 with 7, 8 and 9, and
port C is read in cycle 6. Cycle 7 registers levels 10 to 12, fill and merge
into the result register, and W1 writes the result register's value in cycle
8.

In cycle 1 the scan tree registers the source lanes from port B, with the
identity in every inactive lane. It registers level 1 (up stride 1) in cycle
2, up strides 2, 4, 8, 16 and 32 in cycles 3 to 7, down stride 16 in cycle 8,
the stride-8 wire stage in cycle 9 and its combine in cycle 10, the stride-4
wire stage in cycle 11 and its combine in cycle 12, and down strides 2 and 1
in cycles 13 and 14. Port C is read in cycle 14. Cycle 15 registers the
exclusive select, the initial value and the merge into the result register,
and W1 writes in cycle 16. When a permute and a scan reach the result
register in the same cycle the scan is taken (section 6.5).

6 Pipeline and latency
======================

6.1 Permute pipeline
--------------------

A stage is one cycle that ends in a register, and cycle 0 is the cycle of the
operand beat. The permute pipeline is given in Table 6.1.

.. table:: Table 6.1 Permute pipeline

   =====  ===============================================================  ====================
   Cycle  Work                                                             Register at the end
   =====  ===============================================================  ====================
   0      beat from ``opnd_`` and settings from the top                    capture
   1      ``ctl_valid``, W0 write, read A with bypass, levels 1 and 2,     level 3
          exchange, level 3
   2      exchange, level 4                                                level 4
   3      exchange, level 5                                                level 5
   4      exchange, levels 6 and 7                                         level 7
   5      exchange, level 8                                                level 8
   6      exchange, level 9, read C                                        level 9, merge lanes
   7      exchange, levels 10 to 12, fill, mask merge                      result
   8      result on ``res_``, W1 from the result register                  register-file entry
   =====  ===============================================================  ====================

The result register drives ``res_data`` and the W1 data in cycle 8. W1 is not
written from the cycle 7 network output because the read bypass of a younger
operation's cycle 1 would then chain two partner crossings into one cycle
(section 6.4).

6.2 Scan and reduction pipeline
-------------------------------

The scan and reduction pipeline is given in Table 6.2. The levels are those
of Table 4.2.

.. table:: Table 6.2 Scan and reduction pipeline

   =====  ================================================================  =====================================
   Cycle  Scan work                                                         Reduction work
   =====  ================================================================  =====================================
   0      capture, as for a permute                                         as for a scan
   1      read B with bypass, identity for inactive lanes, source register  as for a scan
   2      level 1                                                           as for a scan
   3      level 2                                                           as for a scan
   4      level 3                                                           as for a scan
   5      level 4                                                           as for a scan
   6      level 5                                                           as for a scan
   7      level 6, total in tile 15                                         total into the ``red_total`` register
   8      level 7                                                           total across to a register in the top
   9      level 8 wire stage                                                initial value combine in the top
   10     level 8                                                           ``red_`` output register
   11     level 9 wire stage
   12     level 9
   13     level 10
   14     level 11, read C
   15     exclusive select, initial value, mask merge, result register
   16     result on ``res_``, W1 from the result register
   =====  ================================================================  =====================================

The source register of cycle 1 keeps the register-file read, its bypass and
the identity select apart from the first combine. Together in one cycle they
take about 1.4 ns at SS.

6.3 Latency
-----------

A result is valid on its port in the cycle after its last register stage, so
the latency equals the number of register stages from the capture register to
the output register. The derivation is given in Table 6.3 against the bounds
of the requirements (8 cycles for a permute, 17 for a scan or a reduction).

.. table:: Table 6.3 Latency

   =========  =================================================  =======  =====  =====
   Family     Register stages                                    Latency  Bound  Spare
   =========  =================================================  =======  =====  =====
   permute    capture, 7 exchanges                               8        8      0
   scan       capture, source, 11 levels, 2 wire stages, merge   16       17     1
   reduction  capture, source, 6 levels, crossing, combine,      11       17     6
              output
   =========  =================================================  =======  =====  =====

The permute has no spare cycle. Each exchange takes a cycle because the
stride-8 and stride-32 hops span two tile pitches, and eight exchanges would
give 9 cycles. The shared exchange of levels 6 and 7 is what brings the
permute to 8. The scan spends three of its four spare cycles on the wire
stages of the two long crossings and on the source register, and one cycle
is left.

6.4 Tightest stages
-------------------

The tightest scan stages are a combine after a two-pitch crossing (cycles 5
and 7), which takes about 650 ps of the 889 ps at SS, and cycle 15, which
holds a full combine for the initial value with the exclusive select and the
merge. In cycle 1 the level 2 value leaves the tile unregistered on
``net3_out``, so the path runs from one tile's register file through the
channel into its partner's level 3 register. Its bypass takes the W0 data from
the capture register and the W1 data from the result register, so no network
or tree output enters the cycle. ``ctl_valid`` depends on the beat's tag,
which arrives 315 ps after the edge, so the top registers the pairing decision
at the end of cycle 0, in one copy for each tile column, and drives
``ctl_valid`` from these copies in cycle 1 (section 7.2). Taken straight
through the tag compare and about 700 um of fanout into every tile's capture
clock-gate enable, the path had a worst slack of -385 ps in a trial placement
of the top. The permute stages carry 2:1 muxes and are bound by their wires.
The budgets of these paths are given in section 10.6.

6.5 Result register
-------------------

A permute whose beat comes 8 cycles after the beat of a scan reaches the
result register in the same cycle as the scan, because 8 + 8 = 16. Every tile
then takes the scan and drops the permute's result and its W1 write, and the
top sets ``CONFLICT`` (interface specification, section 5.4). A reduction
never uses the result register.

7 Top control
=============

7.1 Operation queue
-------------------

The queue holds eight operations. An entry holds every field of ``op_``
except ``op_valid``, which is 134 bits, so the queue takes about 1,070 flops.
An operation is queued at the edge that samples it unless the rules of the
interface specification, section 5.2, drop it. The late-operation filter
compares ``op_tag`` with the tag of the last beat seen and with ``opnd_tag``
of the same cycle. An operation with an undefined code or an entry of
``ENTRIES`` or more is queued as a null operation. An operation that meets a
full queue is dropped with ``OVERFLOW``. The tags make a skip count
unnecessary, and none exists.

7.2 Beat pairing
----------------

Each beat is handled against the queue as it stands at the start of its cycle
by the three steps of the interface specification, section 5.3. Step 1 removes
every head operation older than the beat's tag, step 2 pairs the operation of
the same tag, and step 3 discards a beat that has none. The top then holds
the beat's tag as the last beat seen. Only a paired operation that was at the
head and decoded executes. The decision is registered at the end of cycle 0
in the pairing copy of each tile column (Table 7.1), and each copy drives
``ctl_valid`` to the four tiles of its column in cycle 1. The other ``ctl_``
bits of the operation reach the tiles in cycle 0 and are captured with the
beat whether it executes or not.

7.3 Decoder and select expansion
--------------------------------

In every cycle the decoder works on the head and the entry behind it, and at
the end of the cycle it registers the setting of the entry that will be the
head in the next cycle. This is cycle -1 of that operation. An operation sent
two cycles before its beat is therefore decoded in time, unless step 1
removed operations in the cycle before its beat (interface specification,
section 5.3).

In cycle -1 the expansion logic turns the head and the entry behind it into
the 768 level selects (64 lanes by 12 levels), the 64 partner selects of
level 6, the 64 fill bits, the kind and the exclusive flag by the rules of
section 5.2. A mux on the D side of the queue's own decode register takes
the fields of the head or of the entry behind it, and a hold keeps a valid
setting. The beat's tag and ``opnd_valid`` steer only the last select of
that mux and the hold. The column copies register both candidates instead,
and the choice between them follows their registers. The clock gates of these registers open whenever
the queue holds an entry, so no signal timed by the beat reaches a gate
enable. With the beat's outcome on the gate enable, the path from
``opnd_valid`` had a worst slack of -329 ps in the trial placement of the
top.

The setting registers are given in Table 7.1. The queue keeps only the
fields that the top reads itself. Each tile column c (tiles c, c + 4, c + 8
and c + 12) takes its ``ctl_`` fields and its reset from copies of its own in
``xlu_column_ctl`` (instance ``g_column[c].u_ctl``), which drive only the
four tiles of that column. The flop counts are those of flat synthesis,
which merges equal bits inside a column, such as one level's select in every
lane of an XOR shuffle (section 13).

.. table:: Table 7.1 Setting, pairing and reset registers

   ===========================  ========  ====================  ===================================================
   Register                     Flops     Clock                 Contents
   ===========================  ========  ====================  ===================================================
   queue decode register        40        queue's decode gate   tag, combiner, initial value, null operation flag
   queue kind register          2         queue's decode gate   kind, for the result tracking
   column candidates            2 x 97    column's own gate     head and second entry's ``ctl_kind``,
                                          each                  ``ctl_exclusive``, ``ctl_init``, ``ctl_combiner``,
                                                                ``ctl_load_en``, ``ctl_load_entry``,
                                                                ``ctl_source``, ``ctl_merge``, ``ctl_save_en``,
                                                                ``ctl_save_entry``, and ``ctl_select``,
                                                                ``ctl_partner_select``, ``ctl_fill`` and
                                                                ``ctl_mask`` of its four tiles
   column outcome               5 each    column's own gate     whether the beat removes the head alone, for the
                                                                shared fields and for each row of tiles
   column pairing               1 each    ``clk``               ``ctl_valid`` (section 7.2)
   column reset                 1 each    ``clk``               ``reset`` (section 8.2)
   ===========================  ========  ====================  ===================================================

The candidate and outcome registers of a column are clocked through a clock
gate of their own, which takes the queue's decode gate enable. The
candidates load the head and second entries from queue registers alone, and
the outcome flops whether the beat removes the head alone, and a 2:1 select
after the registers drives the tiles' ``ctl_`` inputs. A valid decode
register always holds the head entry, so the tiles receive the same values
in the same cycles as from the queue's decode register. The reset and
pairing copies are plain flops on ``clk``. Each tile receives its own 86
``ctl_`` bits and captures all but ``ctl_valid`` with the beat.

The queue's decode register is held in the west strip while the rest of the
top is placed. The 2:1 selects that drive a tile's ``ctl_`` pins are held
beside those pins, just outside the tile's halo, and the selects of the
fields that a column's tiles share beside the middle of their pins. The
outcome flops, whose inputs wait on the beat tag, are held where the tag's
path is shortest: column 0's in the strip, the other columns' at the
crossing of the middle channels. The candidates, which load from queue
registers alone, carry the long wire: columns 0 to 2 keep theirs in the
strip beside the queue, and column 3 in the channel between columns 0 and
1, about half way to its selects, which weighs the queue's head pointer
into them against their wire on to the selects. The long wire to column 3
is budgeted at 400 ps (section 10.6). Placed freely, the selects had
followed the candidates into the west strip, and column 3's control
crossed the die twice (design review DR-49).

An earlier version expanded the setting in cycle 0, after the decode
register, and missed setup by 293 ps at SS from the register into the tiles
of the east column in the routed top (run P7), with about 310 ps of
expansion and 556 ps of wire. The version after it had a single settings
register, reset register and pairing register in the strip, each driving all
sixteen tiles, and missed setup by 172.8 ps at SS from the settings register
into tile 15 in the top of run P8. Both changes are listed in section 13.

7.4 Result tracking
-------------------

A delay line of 16 stages carries each executing operation's valid, kind and
tag. ``res_valid`` and ``res_tag`` are driven from its permute tap at stage 8
and its scan tap at stage 16, with the scan taken on a conflict.
``red_valid`` and ``red_tag`` come from stage 11. ``res_data`` and
``res_mask`` come from the tiles' result registers.

7.5 Reduction return
--------------------

Tile 15 registers the total on ``red_total`` at the end of cycle 7. In cycle
8 the total crosses about 420 um to a register in the top. In cycle 9 the
top's combiner combines ``op_scalar`` when ``op_init`` is 1 and the identity
otherwise. The scalar travels in the delay line. Cycle 10 moves the value to
the ``red_`` output register at the west pins, which keeps the combiner off
the 485 ps output budget.

7.6 Configuration transfer
--------------------------

The APB registers of the interface specification, section 6, live in the
``pclk`` domain. A write to ``CTRL`` or a write with a one in
``STATUS[7:0]`` opens a four-phase request and acknowledge transfer. The
data (``CTRL`` and the bits to clear) is held stable while the request is high, and the request and the
acknowledge each cross through ``xlu_sync``. The core keeps its own ``CTRL``
copy and its ``STATUS`` bits as levels in the ``clk`` domain, and each bit is
read in ``pclk`` through ``xlu_sync``. When both domains are out of reset after
either reset, the ``pclk`` side sends the whole of ``CTRL`` again, so the
core's copy ends equal to the APB register.

8 Clocks, resets and modes
==========================

8.1 Clocks and modes
--------------------

The clocks are given in Table 8.1. They are asynchronous to each other, and
only ``xlu_sync`` and ``xlu_reset_sync`` cross between them. Every clock has
an uncertainty of 27 ps for setup and 8 ps for hold in every mode, and every
constraint set applies 5% early and late derates on cells and nets.

.. table:: Table 8.1 Clocks

   ========  ===========  ============  ==================================================
   Clock     Function     Shift         Drives
   ========  ===========  ============  ==================================================
   ``clk``   889 ps       10 ns         every tile, the top's datapath, queue and decoder
   ``pclk``  10 ns        10 ns         APB interface and configuration registers
   ========  ===========  ============  ==================================================

The modes are given in Table 8.2.

.. table:: Table 8.2 Modes

   =========  ===========  =============  ===============================================
   Mode       ``scan_en``  ``test_mode``  Use
   =========  ===========  =============  ===============================================
   ``func``   0            0              operation at 1,125 MHz
   ``shift``  1            1              scan shift at 100 MHz on both clocks
   =========  ===========  =============  ===============================================

8.2 Resets
----------

Each domain has its own active-low reset, which may be asserted at any
time. Four ``xlu_reset_sync`` instances bring ``rst_n`` and ``presetn``
into both domains. Each clears two stages asynchronously and releases them on the
clock, and two plain stages follow, so both the assertion and the release
reach the synchronous-reset logic on the clock. A reset of one domain resets
that domain's logic and, through its copy in the other domain, the other end
of every crossing. The effects of each reset are given in the interface
specification, section 7.1.

The tiles take their reset from four reset copies in the top, one for each
tile column (Table 7.1). Each is a plain flop on ``clk``, fed by the ``clk``
synchronizer of ``rst_n``, and drives only the four tiles of its column. The
tiles therefore leave reset one edge later than the top's own logic. This is
harmless because the first beat that can execute is sampled at E7, two
cycles after the first accepted operation at E5.

8.3 Reset timing
----------------

With E1 the first rising edge at least 100 ps after the reset rises, the
clearing stages release at E1 and E2 and the plain stages at E3 and E4, so
the logic leaves reset after E4 and accepts its first transfer at E5. An edge
less than 100 ps after the reset rises may count as E1, because the first
clearing stage can take the release at any edge after the rise. On
assertion the plain stages pass the reset at the first and second edges, and
the logic is in reset from the third edge. ``res_valid`` and ``red_valid``
are therefore 0 within 4 ``clk`` cycles of ``rst_n`` falling.

The minimum length of 40 ns is four ``pclk`` periods. The ``pclk`` end of
every crossing is in reset no later than three ``pclk`` edges (30 ns) after
assertion, and the ``clk`` end stays in reset until four ``clk`` edges after
release. With 40 ns both ends of every handshake are in reset together for at
least one ``pclk`` edge, so no request or acknowledge from before the reset
survives it.

9 Scan
======

Every flop except the clearing stages of the reset synchronizers is a scan
flop (SDFHx1 or larger), replaced and stitched after synthesis by the
project's own script. ASAP7 has no scan flop with an asynchronous reset, so
the two clearing stages of each of the four synchronizers (8 flops) stay off
the chains. ``rst_n`` and ``presetn`` are held high in shift, so those stages
hold 1, and the plain stages after them are on the chains. Every clock gate
is enabled by ``test_mode``.

The chains are given in Table 9.1. Each tile has four chains, and the top
joins them into its own. The stitching script orders each chain by placed
location after global placement. A synchronizer's first stage is kept
directly ahead of its second stage, so no chain ends on a first stage, and
``pclk`` flops never share a chain with ``clk`` flops. The lengths are those
of the stitched tile and top at ``ENTRIES`` 4.

.. table:: Table 9.1 Scan chains

   =========  ========  ======================================================  ============
   Chain      Clock     Contents                                                Flops
   =========  ========  ======================================================  ============
   0 to 15    ``clk``   134 of the top's ``clk`` flops nearest tile *c*, then   4,303
                        the four chains of tile *c* in series
   16         ``pclk``  the top's ``pclk`` flops                                52
   =========  ========  ======================================================  ============

A tile chain holds 1,042 or 1,043 of the tile's 4,169 flops. One load of the
longest chain takes 4,303 cycles of 10 ns, or 43 us.

10 Floorplan and clocking
=========================

10.1 Sizes
----------

The sizes in this section are built from the flow's synthesis at ``ENTRIES``
4 of the frozen tile RTL and of the top with its column copies (section
7.3). The tile synthesizes to 34,605 cells and 3,894 um2 before the scan
swap, and 4,169 of the cells are flops. The scan swap replaces each DFFHQNx1
(0.29 um2) by an SDFHx1 (0.36 um2), which adds about 300 um2 and brings the
tile to 4,198 um2. The register file of four entries holds 512 flops and 16
clock gates per tile, and at about 680 cells an entry it takes about 2,700
cells. The top's own logic synthesizes to 12,884 cells and 1,581 um2. Its
flops are its queue with the tag order and pointers (1,108), the queue's
decode and kind registers with the decode valid (43), the column copies
(396, of which 8 are reset and pairing copies), the delay lines and the
reduction's registers (581), the configuration and status logic (60) and the
reset synchronizers (16), 2,204 in all. The sizes per unit are given in
Table 10.1, in which the top's cell area after the swap is an estimate.

.. table:: Table 10.1 Sizes at ENTRIES 4 after the scan swap

   ==========================  ========  ===========  =======  ===============
   Unit                        Flops     Other cells  Cells    Cell area (um2)
   ==========================  ========  ===========  =======  ===============
   register file, 4 entries    512       2,190        2,700    410
   rest of the tile            3,657     28,248       31,905   3,788
   ``xlu_tile``                4,169     30,436       34,605   4,198
   ``xlu_top`` (own cells)     2,204     10,680       12,884   1,740
   unit (16 tiles and top)     68,908    497,656      566,564  68,908
   ==========================  ========  ===========  =======  ===============

The routed tile holds about 44,000 cells with its clock tree, timing repair,
hold buffers and ECO buffers (43,922 in run T12). The top also places
buffers in the channels on its long wires, about 5,300 at one for each
operand, result, control and reduction wire longer than a tile pitch. They
come on top of its 12,884 cells and stay within the top's limit of 22,000
cells.

10.2 Tile
---------

``ENTRIES`` was to be set so that the tile came nearest 24,000 cells, the
plan's estimate. The area-oriented trial of section 12.1 counted 20,205 cells
at 8 entries and 535 to 580 cells an entry, which would have put ``ENTRIES``
at 12. The flow's own synthesis maps for delay and adds buffers and upsized
gates for timing, and it gives 680 to 950 cells and 94 to 109 um2 an entry
(Table 12.2). Every allowed value then lies above 24,000 cells, so
``ENTRIES`` is 4, the bottom of the allowed range, and no function is cut.

The tile stands about 44% over the plan's estimate at 4 entries (34,605
cells against 24,000). Three causes account for the difference. The scan
slice, with 17 combiners over 14 register stages, takes about 10,000 cells
and 2,000 flops. The delay-oriented mapping adds inverters and buffers, about
8,800 of them at 12 entries. The later W1 write and the source register of
cycle 1 (design review findings DR-20 and DR-21) add pipeline stages.

The tile is sized for its cells after global placement. The 52% utilization
is measured there, over the core area, on the synthesized cells with their
scan flops, the taps and the port buffers, and before any timing repair.
Run T12 stood at 52.5% at that point. Timing repair, the clock tree, hold
buffers and fill come after it, and the run table gives the utilization
that they reach. The frozen RTL gives about 4,635 um2 of cells after global
placement. At 52% the core takes about 8,910 um2, a square of 94.4 um, which
is rounded up to whole rows (94.5 um). A 1.08 um margin on every side gives
a tile of about 96.7 um, or 9,343 um2, which is used for the outline below.
The tile's die-area goal is therefore at most 9,350 um2. Each entry per lane
adds about 94 to 109 um2 of cells before the swap.

10.3 Outline
------------

The tiles form a 4 by 4 array with x = t[1:0] counting from the west and
y = t[3:2] from the north. The channels between tiles are 12 um, the top's
logic sits in a 30 um strip on the west edge, and 12 um margins lie on the
other three edges. With the tile of 96.66 um the outline is 30 + 4 x 96.66 +
3 x 12 + 12 = 464.6 um wide. Its height is 12 + 4 x 96.66 + 3 x 12 + 12 =
446.6 um, and the top's floorplan adds up to 2.16 um so that every row of
tiles can snap to a track-aligned origin, about 449 um in all. The outline
of about 464.6 by 449 um, or 208,600 um2, gives the top's die-area goal of
at most 208,700 um2. On the site grid the channels come out at 11.88 um and
the strip at 30.24 um. The synthesized cells with their scan flops take 33%
of the outline, and the strip of about 13,580 um2 holds about 1,740 um2 of
them (13%). The top's floorplan places the tiles from the tile's own
outline, so these figures move with the measured tile side (96.12 um in run
T12, which gave the top of run P8 an outline of 462.4 by 446.9 um).
Its width is set by the west pins, the clock root and the control wires that
turn east into the channels, not by its cells.

The tile positions are given in Table 10.2, with the lower left corner
measured from the lower left corner of the outline, as placed in run P13.
Odd columns are mirrored about the y axis (MY), which swaps frame east and
west, and odd rows about the x axis (MX), which swaps frame north and
south. A tile in an odd column and an odd row is placed R180.

Each origin is the nearest to its target at which the tile's pins meet the
top's tracks in the tile's orientation. In x the origin steps by a site
and every edge pin on M5 lies on an M5 track. In y it steps by 8 nm, the
grid on which the 48 nm M4 and 64 nm M6 pitches meet, and two conditions
hold: every west and east edge pin lies on an M4 track, and every operand
and result pin inside the tile (M5, 96 nm long) holds an M6 track at least
27 nm, the M5 enclosure of the M5 to M6 via, from either end, since the
tile's obstruction leaves the router no other way in. A row step (270 nm)
meets both pitches only every 2.16 um, and with rows only (run P12) the
mirrored rows had a track 8 nm inside each result pin's end: every via
there reached 19 nm into the tile's obstruction, 1,040 M5 shorts that no
detailed-routing pass removed. The top's rows stop a halo short of each
tile in any case. In run P13 the channels between rows come out at
11.976 um, those between columns at 11.88 um, the north margin at
12.042 um and the south margin at 14.40 um, in the same 462.4 by
446.9 um outline.

.. table:: Table 10.2 Tile positions

   ======  ==========  ==========  ===========
   Index   x (um)      y (um)      Mirror
   ======  ==========  ==========  ===========
   x = 0   30.24                   none
   x = 1   138.24                  MY
   x = 2   246.24                  none
   x = 3   354.24                  MY
   y = 0               338.688     none
   y = 1               230.592     MX
   y = 2               122.496     none
   y = 3               14.400      MX
   ======  ==========  ==========  ===========

With this mirroring the stride-4 partners face each other across the
vertical channels 0/1 and 2/3 with their frame east edges, and the stride-16
partners across the horizontal channels 0/1 and 2/3 with their frame south
edges. Frame west edges face across the middle vertical channel and frame
north edges across the middle horizontal channel, which serves the level 9
hops from column 1 to column 2 and the level 7 hop from tile 7 to tile 11.
Stride-8 and stride-32 partners are two pitches apart.

10.4 Tile pins
--------------

The track counts of this section are those of the pin placement on the
96.12 um tile of runs T10 to T12. Along a 96.12 um edge 1,957 M4 tracks at
the 48 nm pitch lie clear of the 1.08 um corners. The tile's M5 straps cross
the north and south edges at a pitch of 10.8 um, so those edges and the
middle of the tile keep 1,876 M5 tracks. Mirroring puts output bit *j* of a
tile opposite output bit *j* of its partner. The output and input pins of
one exchange bit therefore sit on adjacent tracks with a spare track beside
the pair, and where the partners face each other the channel swaps the pair
with a short jog. An exchange pin takes 1.5 tracks, and every other pin
takes two.

The pins of one tile are given in Table 10.3, from the ports of Table 5.1.
The control, reset, test and ``tile_index`` pins sit on frame west between
the two halves of the stride-8 exchange. The clock pin sits at the middle of
frame east with two clear tracks on either side, and the operand and result
pins stand across the middle of the tile.

.. table:: Table 10.3 Tile pins per frame edge and across the middle

   ==========  =====  ===============================================  ===========  ==================
   Place       Layer  Contents                                         Pins         Tracks used
   ==========  =====  ===============================================  ===========  ==================
   east        M4     ``net3``, ``net10``, ``tree_up4``,               2 x 352 + 1  2 x 528 of 976
                      ``tree_pair``, ``tree_down4``, ``clk``
   west        M4     ``net4``, ``net9``, ``tree_up8``,                741          1,162 of 1,957
                      ``tree_down8``, ``ctl_*``, ``reset``,
                      ``scan_en``, ``test_mode``, ``scan_in``,
                      ``scan_out``, ``tile_index``
   south       M5     ``net5``, ``net8``, ``tree_up16``                576          864 of 1,876
   north       M5     ``net6``, ``tree_up32``, ``tree_down16``,        416          640 of 1,876
                      ``red_total``
   middle      M5     ``opnd_data``, ``res_data``, ``res_mask``        260          520 of 1,876
   ==========  =====  ===============================================  ===========  ==================

The east edge holds 704 exchange pins in two halves of 352 around the clock
pin, 528 of the 976 tracks of each half (54%). The west edge holds 640
exchange pins and 101 control, test and index pins, 1,162 tracks (59%). The
south edge uses 864 tracks (46%), the north edge 640 with the 32 ``red_total``
pins at two tracks (34%), and the middle 520 (28%). The tile has 2,698 pins,
2,438 on its 384 um perimeter and 260 across its middle. If the pins do not
fit, a second pin layer pair (M2 and M3) is used before the tile grows.

The operand and result pins stand on M5 across the middle of the tile,
under the top's M7 buses, 0.54 um above and below the centre line in turn
to give the top's vias room. On frame north, where they first stood, they
faced south in the mirrored rows 1 and 3, so the operands of row 3 and the
results of row 0 ran the full height of the array, about 425 um, and made
the two worst paths of the first full pass (design review finding DR-27).
The middle of a tile lies at the same height in a mirrored row, so every
row takes its operands and gives its results halfway along its column, and
no operand or result pin faces a channel. Pins on both frame edges, chosen
by row parity, would need duplicated capture and result registers, about
260 flops a tile, for which the tile's die-area goal leaves no room.

10.5 Wires over the tiles
-------------------------

The tiles route M1 to M5, and the top routes M6 and M7 over them. A 96.12 um
tile has about 1,500 M6 or M7 tracks at the 64 nm pitch. The figures below
are before the vias of the power grid take their share.

M7 (vertical) carries the operand and result buses and the stride-32 hops.
Each row takes its operands and gives its results at the middle of its
tiles (section 10.4). At any height in a tile column the operand buses of
the rows whose middles lie below it and the result buses of the rows whose
middles lie above it pass, four buses or 512 wires in all, whatever the row.
The stride-32 exchange adds 256 wires over the two rows between each pair,
so M7 uses 768 of about 1,500 tracks (51%) over every tile. Column 3 also
carries the 32 level 6 wires from tile 7 to tile 15 over rows 2 and 3, 800
tracks (53%).

M6 (horizontal) carries the stride-8 exchanges, 512 wires over the two
columns between each pair, the 32-bit tree hops of levels 4, 8 and 9, and the
part of the control that the channels cannot hold. Each horizontal channel
serves the eight tiles of the two rows beside it. The copies of a tile column
drive only that column (section 7.3), so the channel carries 27 reset,
pairing and decode wires for each of the four columns, the two test controls
and 68 wires of each tile's own, 654 wires at the strip. The channel's 187 M6
tracks take part of them, and the jogs of the stride-16 pairs keep its M4
tracks. The remaining 467 wires spread over the two rows beside the channel,
about 234 over each tile of column 0 and fewer further east, because the
wires of each column end at that column. M6 therefore uses at most 512 + 32
+ 234 = 778 of about 1,500 tracks (52%) over a tile.

10.6 Port budgets
-----------------

A stage has 889 - 27 = 862 ps after the setup uncertainty. Every path that
crosses the boundary of a tile is split between the launching side, the wire
and the capturing side, and the three parts and any margin add up to one
stage. The budgets of the unit's ports (input 315 ps and 400 ps, output 355
ps and 485 ps) are those of the interface specification, section 2.2. All
budgets count from the mean clock arrival at the registers.

Wire is taken at 0.9 ps/um at SS. This figure was measured on the placed top
over the tile views, with parasitics estimated from placement. It is the
median over 423 sampled nets between tiles longer than 150 um, whose worst
reached 1.13 ps/um. With the resistance and capacitance of M6 or M7 the same
nets take 0.71 or 0.63 ps/um, so the figure leaves room for routes that drop
to lower layers in the channels. The top's own nets from the strip and from
its edge ports are repeated and run on M6 and M7 for most of their length,
so they are taken at 0.7 ps/um. At 0.9 ps/um the capture register's control
inputs were left a setup window at SS narrower than the hold they need at FF
(run T10). The distances are measured from pin to pin on the
placed outline, with a tile of 93.96 um and channels of 11.88 um, or a pitch
of 105.84 um. They are given in Table 10.4 for the longest hop of each kind
that a position uses.

.. table:: Table 10.4 Distances and wire delays

   ===============================================  ==========================================  =========  ======
   Route                                            Ports                                       Distance   Wire
                                                                                                (um)       (ps)
   ===============================================  ==========================================  =========  ======
   facing across one channel                        ``net3``, ``net5``, ``net8``, ``net10``,    11.9       10
                                                    ``tree_up4``, ``tree_up16``,
                                                    ``tree_down16``, ``tree_pair``
   two pitches over a neighbour on M6 or M7         ``net4``, ``net9``, ``net6``,               211.7      190
                                                    ``tree_up8``, ``tree_up32``
   two pitches and a row, tile 11 to tile 13        ``tree_down8``                              408.9      370
   row end, tile 11 to tile 12                      ``tree_down4``                              420.8      380
   north edge to the middle of row 3                ``opnd_data``                               385.8      270
   middle of row 0 to the south edge                ``res_data``, ``res_mask``                  385.0      270
   middle of the strip to the pins of column 3      ``ctl_*``, ``reset``                        577        400
   middle of the strip to the pins of column 3      ``scan_*``                                  577        520
   tile 15 to the strip                             ``red_total``                               324.5      290
   ===============================================  ==========================================  =========  ======

The operand and result buses are measured on the placed tile of 96.12 um
(pitch 108 um) to the pins across the middle of the tile (section 10.4). An
operand bus runs from the north edge over the 13.77 um margin and three
pitches to the middle of row 3, 13.77 + 3 x 108 + 48.06 = 385.8 um. A result
bus runs the same way from the middle of row 0 over the 12.96 um south
margin, 385.0 um. At 0.7 ps/um both take 270 ps.

The column copies sit in the strip beside the queue (section 7.3), so the
control and reset wires of column 3 still run from the middle of the strip.
The frame west pins of column 3 lie on its east side because the column is
mirrored, so these wires cross the whole array. The down-sweep stride 4
pins sit on frame east, which makes the hop from tile 1 to tile 2 two tiles
and a channel long (199.8 um), shorter than the row end.

The launch and capture figures are given in Table 10.5. A capture figure
includes the setup time, and a launch figure the clock to output delay and
the pin driver.

.. table:: Table 10.5 Launch and capture figures

   ==============================================================  =======  ============
   Logic                                                           Side     Figure (ps)
   ==============================================================  =======  ============
   register                                                        launch   100
   read A with bypass and levels 1 and 2 (``net3_out``)            launch   350
   one network level                                               capture  80
   levels 6 and 7                                                  capture  120
   levels 10 to 12, fill and merge into the result register        capture  200
   combiner                                                        capture  400
   wire stage or capture register                                  capture  50
   ==============================================================  =======  ============

Where two registers share a hop, in two tiles or in a tile and the top, the
time left after launch, wire and capture is split evenly between the two
sides. The ``net3`` hop is the exception. Its launch through the read bypass
and levels 1 and 2 took 645 ps in run T9, so the launching side is given that
and a port buffer, and the capturing side keeps 191 ps for its single level.
On a path from a port or register of the top into a tile, the top's side is
its port budget or launch and the wire, and the tile takes the rest less any
margin stated below. On a path from a tile to a port of the unit, the wire
and the port budget lie outside the tile. The paths are given in Table 10.6.

.. table:: Table 10.6 Budgets of paths across a tile boundary (ps)

   ================================================  ========  ===============  ====  ===============  ====
   Path                                              Cycle     Launching side   Wire  Capturing side   Sum
   ================================================  ========  ===============  ====  ===============  ====
   ``opnd_`` to the tile's capture register          0         315 (outside)    270   247 (tile)       862
   column settings copy to expanded ``ctl_`` fields  0         250 (top)        400   212 (tile)       862
   column decode copy to the other ``ctl_`` fields   0         100 (top)        400   362 (tile)       862
   column pairing copy to ``ctl_valid``              1         100 (top)        400   362 (tile)       862
   column reset copy to ``reset``                              100 (top)        400   362 (tile)       862
   ``net3`` exchange                                 1         661 (tile)       10    191 (tile)       862
   ``net4`` and ``net9`` exchanges                   2, 6      346 (tile)       190   326 (tile)       862
   ``net5`` and ``net8`` exchanges                   3, 5      436 (tile)       10    416 (tile)       862
   ``net6`` exchange                                 4         326 (tile)       190   346 (tile)       862
   ``net10`` exchange                                7         376 (tile)       10    476 (tile)       862
   facing tree hop with combine                      4 to 13   276 (tile)       10    576 (tile)       862
   two-pitch tree hop with combine                   5, 7      186 (tile)       190   486 (tile)       862
   ``tree_down8`` into its wire stage                9         271 (tile)       370   221 (tile)       862
   ``tree_down4`` into its wire stage                11        266 (tile)       380   216 (tile)       862
   scan hop from the top's chain into a tile                   166 (top)        520   176 (tile)       862
   scan hop from a tile to the top's chain                     196 (tile)       520   146 (top)        862
   ``red_total`` to the top's register               8         311 (tile)       290   261 (top)        862
   tile result to ``res_``                           8, 16     207 (tile)       270   355 (outside)    862
   ``op_`` into the queue                                      400 (outside)          462 (top)        862
   ``red_`` register to port                         11        377 (top)              485 (outside)    862
   ================================================  ========  ===============  ====  ===============  ====

The expanded ``ctl_`` fields are ``ctl_select``, ``ctl_partner_select``,
``ctl_fill``, ``ctl_kind`` and ``ctl_exclusive``, which come from the
column's settings copies (section 7.3). Their top side keeps the 250 ps
budgeted for the former expansion after the register, of which the copy's
launch takes 100, so 150 ps are spare on the long wire to the east column.

The operand and result wires take 270 ps to the pins across the middle of
the tile. The tile keeps its capture of 247 ps and its launch of 207 ps, on
which its constraints in Table 10.7 are built, so these two rows leave 30 ps
of margin on the top's side.

The facing tree hops are ``tree_up4`` (cycle 4), ``tree_up16`` (cycle 6),
``tree_down16`` (cycle 8) and ``tree_pair`` (cycle 13), and the two-pitch
ones ``tree_up8`` and ``tree_up32``. The ``tree_down16`` budget holds for
the hop from tile 7 to tile 11 alone, which faces across the middle channel.
Every other ``tree_down16_in`` must be tied to zero (section 4.2), because
a hop from tile 3 to tile 7 or from tile 11 to tile 15 spans 199.8 um and
does not fit. The scan hops carry nothing in function and are budgeted as
hops at the strip's distance. On the way into a tile the tile's side takes
176 ps, 30 ps more than the top's side on the way out, because the tile's
scan input has to meet setup at SS and hold at FF with no minimum delay
through one port buffer chain: in run T20 no threshold choice of those
buffers met both (-4.1 ps of setup on one hop, -2.3 ps of hold on another).
The top's chain flop keeps 66 ps of the spare on that hop. The unit's own scan ports take 100 ps
outside in function, for the compute unit's chain flop. A budget of exactly
zero is written back by the timer as one delay for both ``-min`` and
``-max``, which the sign-off constraint check read as above zero against the
mean clock arrival. The wire of the ``op_`` and ``red_``
paths lies inside the top's side.

The tile constraints that follow from Table 10.6 are given in Table 10.7.
An input delay is 862 ps less the tile's capturing side, and an output delay
862 ps less its launching side. ``tile_index`` is tied and has a maximum
delay of 1,778 ps (two cycles) with no hold check instead of a budget.

Minimum delays are zero except on the ``net3`` hop. Its sending side
reaches ``net3_out`` no sooner than 107 ps after the mean clock arrival at
FF (run T21), from a register through the read bypass and levels 1 and 2.
The receiving side counts 60 ps of that as its minimum input delay on
``net3_in``, and the sending side is held to it by a minimum output delay
of -60 ps on ``net3_out``, so the flat path keeps at least what each tile
assumes; the wire between them only adds. With a zero minimum, hold repair
at FF put two buffers on the 191 ps capturing side, which then missed setup
at SS by 10.2 ps (run T21). Shift takes the same minimum on these ports.

.. table:: Table 10.7 Tile port constraints (ps)

   ======================================================================  ============  =============
   Ports                                                                   Input delay   Output delay
   ======================================================================  ============  =============
   ``opnd_data``                                                           615
   expanded ``ctl_`` fields                                                650
   other ``ctl_*``, ``reset``                                              500
   ``net3_in``, ``net3_out`` (minimum 60 and -60)                          671           201
   ``net4_*``, ``net9_*``                                                  536           516
   ``net5_*``, ``net8_*``                                                  446           426
   ``net6_*``                                                              516           536
   ``net10_*``                                                             386           486
   ``tree_up4_*``, ``tree_up16_*``, ``tree_down16_*``, ``tree_pair_*``     286           586
   ``tree_up8_*``, ``tree_up32_*``                                         376           676
   ``tree_down8_*``                                                        641           591
   ``tree_down4_*``                                                        646           596
   ``scan_in``, ``scan_out``                                               686           666
   ``res_data``, ``res_mask``                                                            655
   ``red_total``                                                                         551
   ======================================================================  ============  =============

The flat timing across the hierarchy checks every path with its real clock
arrivals.

10.7 Clock trees and budgets
----------------------------

The clock insertion limit is 590 ps at SS from the ``clk`` pin of the unit
to any register, and the skew limit is 100 ps across all sixteen tiles and
the top. Both are measured by the flat timing across the hierarchy. It
counts insertion as the late arrival of the rising clock at a register's
clock pin, with the 5% late derate of the constraint sets on cells and nets,
and skew as the spread of these derated arrivals over every ``clk``
register of the tiles and the top. Before the derate the insertion must
therefore stay within 590 / 1.05 = 562 ps.

The insertion is shared between the two trees as given in Table 10.8. The
top's share runs from the ``clk`` pin to the tile clock pins after routing,
and the tile's from its clock pin to its registers.

.. table:: Table 10.8 Clock insertion budget at SS (ps)

   =============================================  ========  =======================================
   Part                                           Budget    Spread
   =============================================  ========  =======================================
   top trunk, ``clk`` pin to the tile clock pins  300       at most 20 across the sixteen tile pins
   tile tree, clock pin to the registers          230       at most 40 inside a tile
   sum                                            530
   sum with the 5% late derate                    557
   limit                                          590
   margin                                         33
   =============================================  ========  =======================================

The top's own registers are balanced into the tiles' register window, so
they add neither insertion nor spread. In the first full pass both trees
exceeded the earlier shares of 270 ps and 220 ps (372 ps in the top after
routing and 211 to 292 ps in a tile), and the flat insertion reached 627 to
744 ps with 116 ps of skew (design review finding DR-26).

The skew limit is shared as given in Table 10.9. Besides the spread of each
tree, the derate and the variation that it stands for can move two
branches apart by 5% of their insertion, so 5% of the 530 ps insertion is
set aside, split between the two trees.

.. table:: Table 10.9 Skew budget at SS (ps)

   ==================================================  ======
   Share                                               Budget
   ==================================================  ======
   spread inside a tile                                40
   spread across the sixteen tile clock pins           20
   5% of the top trunk's 300 ps                        15
   5% of the tile tree's 230 ps                        12
   margin                                              13
   limit                                               100
   ==================================================  ======

The tile's tree is planned and built by the flow itself. Its root buffer
(BUFx16f) stands at the tile's clock pin and drives one branch buffer for
each half of the tile's clock sinks, each branch drives four leaf buffers
(BUFx12) at the centres of its quarters, and every leaf drives clock gates
and the drivers of free registers. Each clock gate is an SLVT ICGx8DC at
the middle of the spread of its registers, which it drives without a tree
of its own. The gate's enable setup at SS is 107 to 207 ps in RVT and 59 to
144 ps in SLVT, and the enables that come from ``ctl_valid`` have a 500 ps
input budget, so the RVT gate missed by 24.5 ps in run T14. A gate whose
registers spread over more than 30 um (58 of the 128) is copied, so that
two to eight gates on the same enable each drive one part of them from its
middle. This keeps the clock-pin slew within 60 ps at TT and every gated
register one gate below a leaf. Buffers below the gate, as in runs T14 to
T17, put one stage more under each wide group, and the balance then
delayed every other group to match. The 243 free
registers are split by place into eight groups, and a group spread over
more than the same 30 um is halved again, two to eight parts, each part
behind a BUFx8, so that every register lies four cells below the clock
pin. In run T21 one group of 30 registers spread over 35 by 29 um gave
85.6 ps of clock-pin slew at TT. Every register
group (the registers behind one gate or one free driver) is then delayed,
one buffer stage a round with the arrivals measured again after each
round, until its mean arrival lies within 16 ps of the latest group's.

The top's tree is an H-tree from the ``clk`` pin at the middle of the west
edge (y = 224.5 um). Each tile's clock pin sits at the middle of its frame
east edge, so tiles 0 and 1 of a row share a leaf in channel 0/1 (x =
132.8 um) and tiles 2 and 3 a leaf in channel 2/3 (x = 349.9 um). A chain of
feed buffers runs 241 um east to the root at the centre between the leaf
columns. The tree then runs 109 um east or west to a leaf column, 109 um
north or south to the centre of a row pair and 54 um to the row centre,
about 513 um in all to every leaf. Every trunk buffer is placed at a planned
site in the strip or the channels and held there through legalization. The
trunk nets are routed with the ``clock_trunk`` rule, three times the minimum
width and spacing on M6 and M7 (96 nm), which cuts their resistance to a
third and keeps signal neighbours off them. The width is an odd multiple of
the minimum, since the rule deck flags an M6 or M7 wire at an even multiple
of the minimum width wherever no via pad widens its end (M6.W.3 and
M7.W.3; 14 markers at double width in run P13), and the spacing clears the
layers' 72 nm rule for wires over the minimum width. The ``clk`` pin drives a single BUFx4 beside it, which
feeds the first trunk buffer and the first delay stage of the own
registers' branch, so that the port's driver sees a few fF. That stage is
held on a site beside the BUFx4. Legalized among the strip's cells it moved
126 um east, and its wire slowed the BUFx4, and with it every tile pin, by
21 ps (run P11, 328.7 ps to the tile pins against 289.6 ps with the stage
held).

The top's own registers hang from a tap beside the first feed buffer. A
clock gate of the top whose registers spread over more than 40 um is copied
as in the tile, so that two to eight gates on the same enable each drive one
part of them. The settings copies of each column lie between the strip and
their tiles over 230 to 270 um, and under one gate their registers arrived
from 480 to 616 ps at SS. The branch is delayed one stage at a time, with the
arrivals measured again after each stage, and each group then takes its own
remainder, until the group means lie at the middle of the tiles' register
window. Before the balance, every leaf buffer of the tree builder (one
with no buffer among its loads) whose loads spread over more than 50 um
(half perimeter) is cut into parts in the same way, each part driven by a
copy on the same input at its middle: the builder takes its leaves' loads
by the points of its own H-tree, and in run P13 one BUFx12 drove 15
registers spread over 222 um at 153.8 ps of slew at TT. Run P14 cut the
builder's upper levels as well, and their parents' wires came out 90 to
100 ps long after routing. The builder's dummy loads leave each leaf that
is cut or moved, since they balance its own H-tree and a dummy buffer
among the loads would keep the leaf from being cut, and each part is cut
again until it spreads no wider than 50 um (release run R1 left a register
and a dummy load 108 um apart behind one copy, at 96.8 ps of slew at TT). The balance measures its delay step over up to
four stages and then measures every group again, taking stages off or on
where a group ends more than three quarters of a step from the middle. The middle is the tile pins' mean arrival plus the mean of the
earliest and latest latency that the tile's timing view states. Balanced to
the latest latency instead, the own registers ended about 23 ps later than
the tiles' middle and set the unit's insertion. The ``pclk`` tree is local
to the strip and meets the same insertion limit.

11 Power
========

Tiles have their supply on M1 and M2 rails and M5 straps at a 10.8 um pitch,
and the straps are their power pins. The top carries its supply on M8 and M9
with stacked vias down to the tiles' M5 straps and to the rails of the strip
and channels. The unit is fed over its M9 power pins.

Over each tile the top runs eleven pairs of M8 straps (0.32 um, 1 um
apart): ten at a pitch of a tenth of the tile's height, centred 4.8 um from
its middle and from each other, and one pair across the middle with its
straps 1.68 um apart, either side of the band of inside operand and result
pins (47.47 to 48.65 um from the tile's edge in every orientation). A stack
from each M8 strap lands on every M5 strap of the tile it crosses. The drop
analysis draws each tile's current at its middle; without the middle pair
(run P13) the current ran 4.8 um along each 0.12 um M5 strap from the
nearest stacks, and every tile read 23 to 24 mV against 1 to 12 mV in the
channels. The grid estimate (``scripts/grid_estimate.tcl``, every tile at
11.3 mW and no other load, on the floorplan databases of runs P13 and P14)
gives 11.6 mV (1.65%) on VDD with the middle pair against 22.2 mV (3.18%)
without it.

The static IR drop limit of 3% per rail at full load is shared as 0.75% in a
tile and 2.25% in the top, or 5.25 mV and 15.75 mV at the nominal 0.70 V. The
drops add because a tile's current passes through the top's grid. The top
takes three times the tile's share because its grid carries the current of
all sixteen tiles and the strip from the M9 pins through M8 and the via
stacks, while a tile's current runs at most 5.4 um along its rails to a
strap. The activity for the IR and
power analysis comes from the testbench's sustained workload run.

Every register-file entry is gated by its own write decode, and every
pipeline register bank after the capture register by its stage valid. The
capture register of a tile (128 beat bits and 87 control bits at ``ENTRIES``
4) loads in every cycle because ``ctl_valid`` arrives a cycle after the beat.
An idle unit therefore clocks these 3,440 flops, its queue and its control
flops. SLVT cells are limited to 32% of the cells, and LVT
and RVT cells are unrestricted.

12 Measured sizes
=================

12.1 Area-oriented trial
------------------------

The trial synthesis of the first tile RTL at ``ENTRIES`` 8 (Yosys with the
ASAP7 RVT SS library, mapped for area) gave the counts of Table 12.1. They
were taken once with the units kept apart and once flat. The trial preceded
the source register of cycle 1 (section 6.2).

.. table:: Table 12.1 Trial counts of xlu_tile at ENTRIES 8

   ============================================  ========  ========  ===========
   Unit                                          Cells     Flops     Clock gates
   ============================================  ========  ========  ===========
   register file                                 6,181     1,024     32
   scan tree slice                               9,205     1,889     13
   network slice                                 5,209     948       6
   control                                       316       194       13
   capture, merge and result                     985       470       3
   ``xlu_tile``, units kept apart                21,896    4,525     67
   ``xlu_tile``, flat                            20,205    4,525     67
   ============================================  ========  ========  ===========

12.2 Flow synthesis
-------------------

The flow's own synthesis script (Yosys with ``read_slang``, and ABC mapped for
delay at SS with the LVT, RVT and SLVT libraries) was run on the current tile
RTL at three values of ``ENTRIES``. The counts before the scan swap are given
in Table 12.2, with the step per entry from the row above.

.. table:: Table 12.2 Flow synthesis of xlu_tile before the scan swap

   =========  ========  ===============  ================  =================
   ENTRIES    Cells     Cell area (um2)  Cells per entry   um2 per entry
   =========  ========  ===============  ================  =================
   4          33,638    3,798
   8          36,372    4,175            684               94
   12         40,183    4,611            953               109
   =========  ========  ===============  ================  =================

The estimates for ``ENTRIES`` at 4 are given in Table 12.3 beside the measured
values. The plan's estimates stand in the first three rows, and those that
section 10 gave before the first full pass in the others. The measured
figures come from the routed tile of run T11 and the routed top of run P7
(the run records give both), and section 10 now builds on them.

.. table:: Table 12.3 Estimated and measured sizes at ENTRIES 4

   ========================================  ==============  ==================
   Quantity                                  Estimate        Measured
   ========================================  ==============  ==================
   register-file entry, cells per tile       600             684 to 953
   ``xlu_tile``, cells after synthesis       24,000          34,605
   ``xlu_tile``, cell area after synthesis   3,300 um2       4,198 um2 (scan)
   ``xlu_tile``, placed cell area            4,310 um2       4,697 um2
   ``xlu_tile``, placed cells                about 35,300    38,937
   ``xlu_tile``, routed cells                                43,298
   ``xlu_tile``, die side                    93.4 um         96.12 um
   ``xlu_top``, own cells                    11,000          11,028
   unit, cells                               549,240         about 730,000
   ========================================  ==============  ==================

The tile's synthesized area counts the scan flops. The routed count adds the
clock tree and hold buffers, and the unit's count takes sixteen routed
tiles and the top's 36,761 routed cells. The tile core is now sized for 9%
growth over the synthesized area with its scan flops, which covers the taps
and port buffers, so that the cells fill about 52% of the core after global
placement (52.5% in run T12, section 10.2).

13 RTL freeze
=============

The RTL was frozen at commit ``d8e6eff``, the RTL of the tile runs T10
and T11 and the top runs P6 and P7. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and each change
is listed in Table 13.1 with that reason.

.. table:: Table 13.1 RTL changes after the freeze

   ========  ==========================================  ===========================
   Commit    Change                                      Reason
   ========  ==========================================  ===========================
   2b6eaa8   settings register of expanded selects       top sign-off of run P7:
             ahead of the decode register (7.3)          setup -293 ps at SS from
                                                         the decode register into
                                                         the east column's
                                                         ``ctl_select``
   fef2aa1   tile reset, pairing, decode and settings    top sign-off of run P8:
             registers copied for each column of tiles   setup -172.8 ps at SS (TNS
                                                         -20.8 ns) from the settings
                                                         register into tile 15's
                                                         ``ctl_select``, and the
                                                         tile reset and pairing
                                                         registers each drove all
                                                         sixteen tiles from the
                                                         strip
   ade2364   head or second entry chosen in each         top run P9 after its clock
             column copy from its own 16-tag vector      tree: setup -94.5 ps at SS
             and copy of the queue front                 (TNS -54.9 ns) from
                                                         ``opnd_tag`` through the
                                                         queue's outcome select
                                                         into the decode and
                                                         settings flops of the
                                                         column copies
   0a54c60   both candidates and the beat's outcome      top run P10 after its
             registered in each column copy, with the    clock tree: setup
             select after the registers                  -98.7 ps at SS (TNS
                                                         -37.9 ns) from
                                                         ``opnd_tag`` into the
                                                         decode and settings
                                                         copies of every column
   1642b66   queue emptied and last beat forgotten       failing bench tests (runs
             while ``CTRL.ENABLE`` is 0; STATUS clears   enable, apb and
             kept through the core's reset and carried   reset_core): operations
             by the resend of ``CTRL``                   lost after a disable, and
                                                         clears written near
                                                         ``rst_n`` lost
   ========  ==========================================  ===========================

The second change gives each column c of tiles (tiles c, c + 4, c + 8 and
c + 12) its own copies of the tile reset register, the pairing register and
the decode and settings fields that the tiles read. They sit in
``xlu_column_ctl`` (instance ``g_column[c].u_ctl``) and drive only the four
tiles of their column. The copies load the same values in the same cycles as
the queue's decode register, so no port and no cycle changes. The queue keeps
only what the top reads itself, which is the tag, combiner and initial value
of the decode register and the kind.

Flat synthesis merges flops with equal D input and clock. The decode and
settings copies of each column are clocked through a clock gate of their own,
which takes the queue's decode gate enable, so they stay apart, while copies
inside one column still merge, to 97 decode and settings flops. The reset and
pairing copies share the core clock, and the synthesis script keeps them
apart by name. The top synthesizes to 12,884 cells with 2,204 flops and 27
clock gates (12,258 cells, 2,040 flops and 23 gates before). Every copy is
held in the west strip beside the queue during placement (section 7.3).

The third change moves the choice between the queue's head and second
entries, which waits on the beat tag, from the queue into each column copy.
In run P9 after its clock tree every worst path started at ``opnd_tag``,
whose budget is 315 ps, and ran through the queue's 16-way outcome select
and the head or second select into about 440 decode and settings flops of
the four column copies. About 520 ps of the path lay between the port and
the flops, most of it in the buffer tree of that select, and setup missed by
94.5 ps at SS with a TNS of -54.9 ns. The queue now sends both candidates to
every column (the head and second entries with their expanded settings),
together with its decode valid bit and the beat enable. Each column keeps
its own copy of the tags of the first two queue positions, loaded with the
same next state as the queue's order registers, and derives from it for
each of the 16 tags whether a beat with that tag removes the head alone. The
beat tag selects one bit of this vector in each column, so it drives four
small selects, each of which loads only the 97 decode and settings flops of
its own column. The copies load the same values in the same cycles as
before, so no port and no cycle changes. Four selects of one shared vector
would be merged by flat synthesis into a single select, which is why the
vector is derived in each column. The synthesis script keeps the column
copies of the queue front and the queue's own order registers apart by name.
The top synthesizes to 13,537 cells with 2,237 flops and 27 clock gates
(12,884 cells, 2,204 flops and 27 gates before). The added flops are the 32
copies of the queue front and one flop of the queue's kind register, which
synthesis now encodes one-hot.

The fourth change takes the beat tag out of the D inputs of the column
copies. In run P10 after its clock tree, setup missed by 98.7 ps at SS with a
TNS of -37.9 ns, and every worst path still ran from ``opnd_tag`` into the
decode and settings copies and the copies of the queue front. About 136 ps of
each path was wire from the port to the strip, about 380 ps was logic (the
16-way select of the outcome vector, the hold and load select, the buffer
tree to about 100 flops and the mux on the D side) and about 87 ps went to
clock skew and the 5% derate. Capture into the copies missed by 45 to 97 ps
in every column, and launch from the copies of column 3 to their tiles had
only -56 to +72 ps, so useful skew could not repair column 3. Each column copy
now registers both candidates, the decode fields and expanded settings of the
head and second entries for its four tiles, in every cycle that its clock
gate opens, from queue registers alone. Whether the beat removes the head
alone is registered beside them, and a 2:1 select after the registers drives
the tiles' ``ctl_`` inputs. The fields that the four tiles share and each row
of tiles take an outcome flop of their own (``leave_q`` and
``g_row[r].row_leave_q``), so that no select drives more than about 45 muxes.
The queue's hold needs no flop of its own. A valid decode register always
holds the head entry, whose slot is not written while it is queued, so
holding it and loading the head give the same value. The copies of the queue
front are removed, and the queue's own outcome select feeds the outcome
flops. The beat tag now reaches 121 registers of the top instead of 521.
They are the 20 outcome flops, the four ``ctl_valid`` flops, the queue's own
pointer, order and decode registers, and the valid bits of the result
tracking and the status bits. In function, where ``test_mode`` is 0, the
tiles receive the same values in the same cycles as before, so no port and no
cycle changes. The synthesis script keeps the outcome flops apart by name, and the queue's order registers, which no
copy shares any more, are no longer kept. The top synthesizes to 14,327
cells with 2,613 flops and 27 clock gates (13,537 cells, 2,237 flops and 27
gates before). Each column holds 97 flops for each candidate and five
outcome flops, where it held 97 decode and settings flops and 8 flops of the
queue front.
