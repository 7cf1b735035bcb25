.. ============================================================================
.. spec.rst
.. Design specification of Tamarack-XLU
.. ============================================================================

================================
Tamarack-XLU design specification
================================

(Sections on function, sizes, floorplan, clocking and power follow in the
full document. The sections below fix the internal interfaces.)

5 Lane tile
===========

5.1 Tile ports
--------------

Tile t holds lanes 4t to 4t+3. Local lane j of tile t is lane 4t+j. Every
128-bit bus carries local lane j in bits 32j+31 to 32j. The ports of
``xlu_tile`` are given in Table 5.1. The package ``xlu_pkg`` holds
``ENTRIES``.

.. table:: Table 5.1 Ports of xlu_tile

   ========================  ====  =====  ===========================================================
   Port                      Dir   Width  Function
   ========================  ====  =====  ===========================================================
   ``clk``                   in    1      core clock
   ``reset``                 in    1      synchronous reset, active high, from the top's reset register
   ``scan_en``               in    1      scan shift enable
   ``test_mode``             in    1      clock-gate test enable
   ``scan_in``               in    4      scan chain inputs (stitched after synthesis)
   ``scan_out``              out   4      scan chain outputs (tied low in RTL)
   ``tile_index``            in    4      position t, tied by the top
   ``opnd_data``             in    128    beat lanes 4t to 4t+3, cycle 0
   ``ctl_valid``             in    1      cycle 0: execute the beat
   ``ctl_kind``              in    2      0 permute, 1 scan, 2 reduction
   ``ctl_exclusive``         in    1      exclusive scan
   ``ctl_init``              in    1      combine merge lanes as initial values (scan)
   ``ctl_combiner``          in    3      Table 3.2 of the interface specification
   ``ctl_load_en``           in    1      W0 write of the beat
   ``ctl_load_entry``        in    4      W0 entry
   ``ctl_source``            in    4      read A and B entry
   ``ctl_merge``             in    4      read C entry
   ``ctl_save_en``           in    1      W1 write of the result
   ``ctl_save_entry``        in    4      W1 entry
   ``ctl_select``            in    48     bit 4(l-1)+j: level l select of local lane j
   ``ctl_partner_select``    in    4      level 6 selects of the stride-32 partner's lanes
   ``ctl_fill``              in    4      permute: local lane j takes 0
   ``ctl_mask``              in    4      execution mask of the four lanes
   ``net3_out`` / ``_in``    out/in 128   level 3 exchange, partner t xor 1
   ``net4_out`` / ``_in``    out/in 128   level 4 exchange, partner t xor 2
   ``net5_out`` / ``_in``    out/in 128   level 5 exchange, partner t xor 4
   ``net6_out`` / ``_in``    out/in 128   levels 6 and 7 exchange, partner t xor 8
   ``net8_out`` / ``_in``    out/in 128   level 8 exchange, partner t xor 4
   ``net9_out`` / ``_in``    out/in 128   level 9 exchange, partner t xor 2
   ``net10_out`` / ``_in``   out/in 128   level 10 exchange, partner t xor 1
   ``tree_up4_out`` / ``_in``    out/in 32  up-sweep stride 4, partner t xor 1
   ``tree_up8_out`` / ``_in``    out/in 32  up-sweep stride 8, partner t xor 2
   ``tree_up16_out`` / ``_in``   out/in 32  up-sweep stride 16, partner t xor 4
   ``tree_up32_out`` / ``_in``   out/in 32  up-sweep stride 32, partner t xor 8
   ``tree_down16_out`` / ``_in`` out/in 32  down-sweep stride 16, in from tile t-4
   ``tree_down8_out`` / ``_in``  out/in 32  down-sweep stride 8, in from tile t-2
   ``tree_down4_out`` / ``_in``  out/in 32  down-sweep stride 4, in from tile t-1
   ``tree_pair_out`` / ``_in``   out/in 32  lane 3 after level 9, partner t xor 1
   ``res_data``              out   128    result lanes, driven from the result register
   ``res_mask``              out   4      mask of the delivered result
   ``red_total``             out   32     up-sweep total of lane 3 (used from tile 15)
   ========================  ====  =====  ===========================================================

The top ties inputs that no partner drives (``tree_down*_in`` of the first
tiles) to zero. Every ``*_out`` port is driven from a register, except
``net3_out``, which carries level 2 of cycle 1 (section 5.3).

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

Tables 4 and 5 of the plan hold, restated here by register stage. Cycle 0
captures the beat and every ``ctl_`` input. Cycle 1 performs the W0 write,
reads A and B with bypass, applies levels 1 and 2, drives level 2 on
``net3_out`` and registers level 3. Cycles 2 to 6 register levels 4, 5, 6 with
7, 8 and 9. Port C is read in cycle 6. Cycle 7 registers levels 10 to 12,
fill and merge into the result register and performs W1. The scan tree
registers its levels L1 (up stride 1) in cycle 1, up strides 2, 4, 8, 16, 32
in cycles 2 to 6, down stride 16 in cycle 7, the stride-8 wire stage in cycle
8 and its combine in cycle 9, the stride-4 wire stage in cycle 10 and its
combine in cycle 11, down strides 2 and 1 in cycles 12 and 13, reads C in
cycle 13, and registers the exclusive select, initial value and merge into
the result register in cycle 14 with W1. When a permute and a scan reach the
result register in the same cycle the scan is taken.
