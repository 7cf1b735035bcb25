.. ============================================================================
.. release.rst
.. Release notes of Tamarack-XLU 1.0
.. ============================================================================

========================
Tamarack-XLU release 1.0
========================

1 Release
=========

Release 1.0 of Tamarack-XLU is commit ``a13e56d``. Its figures come from
one run, R1: ``make signoff SIGNOFF_FLAGS=--release`` with make's ``-j 2``
on a clean clone of that commit, with an empty home folder and nothing else
running on the machine (15 cores, 47 GB). The run builds both levels from
the committed files, writes the hand-off views ahead of each level's
sign-off, signs off the tile and then the top under the release bars, and
runs the project's checks, the flat timing and the insertion report on the
final netlists (Tamarack-XLU run records, section 3.43). The stage times are
in ``runs/release_times.txt`` (``scripts/build_times.py``). The run ended
after 420.8 minutes with three failed steps, the top's sign-off, the flat
timing and the insertion report; the project's checks passed
(``runs/checks_release.txt``).

The time of each level is given in Table 1.1. The levels overlap: the
top's synthesis, floorplan and placement run beside the tile's tree and
routing, and the top's tree waits for the tile's routed views.

.. table:: Table 1.1 Time of each level in R1

   ================================  ==============  ===================================
   Step                              Wall clock      Peak memory of one tool session
   ================================  ==============  ===================================
   tile, RTL to hand-off views       72.0 min        8.6 GB (ECO)
   tile, sign-off (release bars)     14.9 min
   top, RTL to final stage           164 min         40.3 GB (detailed route, 84 min)
   top, ECO and GDS                  185 min         25 GB (three partial routes)
   top built (from the run's start)  347.6 min
   top, sign-off (release bars)      46.8 min
   hand-off, checks, flat timing     26.4 min
   whole run                         420.8 min
   ================================  ==============  ===================================

2 Verdicts
==========

.. table:: Table 2.1 Release verdicts

   =========  =======================================================  ====================================
   Level      Verdict under the release bars                           Record
   =========  =======================================================  ====================================
   xlu_tile   SIGNOFF PASS: 30 passed; not applicable: frozen,         ``runs/release_xlu_tile.txt``
              macros, antenna, levels
   xlu_top    SIGNOFF FAIL: 26 passed; failed: routing, slack,         ``runs/release_xlu_top.txt``
              clocks, faults, record; not applicable: frozen,
              antenna, rebuilt
   =========  =======================================================  ====================================

The tile's release run passes every check that has something to judge,
among them ``rebuilt`` (4 of 4: the abstract and the three timing models
built in R1 equal the committed ones), ``slack`` (30 of 30), ``drc``,
``lvs``, ``ir``, ``bench``, ``coverage``, ``mutants``, ``faults`` and
``record``, whose figures equal those of T23 (setup +2.681 ps and hold
+5.807 ps).

The top is not signed off. Under the release bars it passes lock, size,
placement, structure, design, crossings, equiv, grid, bench, coverage,
macros, power, parasitics, gatesim, electrical, corners, rtl, ir, lvs,
exceptions, constrained, sdc, mutants, drc (no judged marker in the deck's
423 windows), levels and goals. It fails:

* ``slack``: setup -60.9 ps at SS in function, from column 3's row 3
  outcome register into tile 15's control pins, 190 of 27,044 endpoints
  and -2.97 ns in all; +104.6 ps at TT and +161.1 ps at FF; shift +694.0,
  +755.5 and +789.3 ps; hold +13.6, +11.4 and +8.2 ps at SS, TT and FF in
  both modes;
* ``routing``: 56 M6 and 4 M7 spacing markers of the rule check beside the
  wide clock feed and trunk, where the check holds nets with a
  non-default rule to the LEF's spacing;
* ``clocks``: one clock pin at 96.8 ps of slew at TT against 60 ps
  (``g_column[1].u_ctl.ctl_valid``); port skew now passes;
* ``faults``: the flat checks fail on the good pair (R1's tile with R1's
  top, function at SS: setup -110.6 ps, hold -11.6 ps, insertion 595.6 ps
  against 590 ps, skew 92.2 ps), so the faults of the two flat checks
  cannot be shown as the only cause of a failure;
* ``record``: setup moved from P15's recorded -87.5 ps to -60.9 ps; the
  record now holds R1's figures;

and ``rebuilt`` had nothing to judge, since the top's views were committed
from R1 after the release commit (section 5).

The ECO's partial route of R1's top held 898 markers of the router's own
count at its end (run records, section 3.43); the sign-off's routing
check, which reads its own windows of the die, found only the spacing
markers above, and ``lvs`` passes.

3 Figures against the targets
=============================

.. table:: Table 3.1 Figures of the release

   ====================  =========================  ====================================================  ========
   Target                Specification              Figure                                                Run
   ====================  =========================  ====================================================  ========
   tile setup, SS        889 ps period, 5% derate   +2.7 ps (TT +54.6, FF +80.0); shift +915 ps            R1 (T23)
   tile hold             no violation               +27.4 / +16.1 / +5.8 ps at SS / TT / FF                R1 (T23)
   tile clock            230 ps, 40 ps spread       204.7 ps, spread 48.4 ps (8.4 ps over), port 29.3 ps   R1 (T23)
   tile IR drop          at most 0.75%              0.51%                                                  R1 (T23)
   tile die area         at most 9,350 um2          9,239 um2                                              R1 (T23)
   top setup, SS         889 ps period, 5% derate   -60.9 ps (TT +104.6, FF +161.1); best -39.3 (P13)      R1
   top hold              no violation               +13.6 / +11.4 / +8.2 ps at SS / TT / FF                R1
   top IR drop           at most 2.25%              passes (figure in runs/release_xlu_top.txt)            R1
   top die area          at most 208,700 um2        206,620 um2                                            R1
   flat insertion, SS    at most 590 ps, 100 skew   503.4 to 595.6 ps, skew 92.2 ps (T23+P13: 578.2)       R1
   flat insertion, FF    reported                   301.4 to 381.4 ps, skew 80.0 ps                        R1
   flat setup, SS        no violation               -110.6 ps, hold -11.6 ps (T23+P13: -65.5 ps)           R1
   latencies             8, 17, 17 cycles           permute 8, scan 16, reduction 11                       R1 bench
   ====================  =========================  ====================================================  ========

4 Open items
============

Each open item is a row of the sign-off pending list, which quotes R1.

.. table:: Table 4.1 Open items

   =====================  =========================================================================
   Pending row            Open
   =====================  =========================================================================
   ``xlu_top:slack``      setup -60.9 ps at SS, column 3's outcome registers into tile 15's
                          control pins, then the operand wires into row 3; P13 reached -39.3 ps
   ``xlu_top:routing``    56 M6 and 4 M7 spacing markers beside the wide clock feed and trunk
   ``xlu_top:clocks``     one clock pin at 96.8 ps of slew at TT against 60 ps
   ``xlu_top:faults``     the flat checks fail on the good pair, so their faults cannot be shown
   ``flat_timing``        flat setup -110.6 ps and hold -11.6 ps at SS on R1 (-65.5 ps on T23
                          with P13)
   ``clock_insertion``    flat insertion 595.6 ps at SS on R1 against 590 ps (skew 92.2 ps met);
                          T23 with P13 passes
   ``tile_clock_spread``  the spread inside a tile is 48.4 ps at SS against its 40 ps share of
                          the 100 ps skew limit (design specification Table 10.9)
   =====================  =========================================================================

The top's ECO in R1 needed two retries of its partial route past pins
without access (DRT-1231), and the router's own count ended at 898 markers
(run records, section 3.43). The sign-off's rule check of the routing and
its LVS, which read the final layout, found only the spacing markers of
``xlu_top:routing``.

5 Hand-off files
================

At tag ``v1.0`` the abstracts and timing models of both levels are
committed in ``views/`` with their generator on each first line: the
tile's from T23, which R1 rebuilt identically (``rebuilt`` 4 of 4 in the
tile's release run), and the top's from R1's final database (``rebuilt`` 4
of 4 on R1's build, in a run of that check alone). The top's views on the
main line have since been replaced by those of later layouts, so this
section and Table 5.2 hold for the tag only. The top's abstract has 4,463 signal
pins (293 on M6, 4,170 on M7), VDD and VSS on M8 (176 shapes each) and M9
(43 each), and blockages on M1 to M9. The files that R1 built and that are
not committed are given in Table 5.1, as ``make handoff-notes`` printed
them. ASAP7 has one extraction model, so each level's one SPEF serves SS,
TT and FF.

.. table:: Table 5.1 Hand-off files built by R1 and not committed

   ===============================  ===========  ================================================================
   File                             Bytes        SHA-256
   ===============================  ===========  ================================================================
   ``xlu_tile.gds``                 50,463,372   043120b760faf3d498fd8ba72107b7c47a9c8d5ea856098b53ffc8352df409c9
   ``xlu_tile.odb``                 73,241,463   185f4a356527227e6bad2d4c7415eb535a04e21c5a1ffe5d93076202e12cc46f
   ``xlu_tile.spef``                62,835,903   2de1c494b3ede23206c1ef4859d260c61ee5d7f11b882eb0cda05072961661b7
   ``xlu_tile.v``                   6,582,325    210f519e727fc00cac1674f1bd70591f355f9a46b49796f73d4722731263f658
   ``xlu_tile_func.sdc``            1,131,082    65c8b9843e29abf3ab3ee01c8e2e4f1664e24cb8ea7670aee2db98c4e616c802
   ``xlu_tile_shift.sdc``           1,063,809    895999ac400ac4deb52a4df9a799927397a1d0651b2b9e889f94b50714c46480
   ``xlu_top.gds``                  154,144,070  5dff353899dab84e0973f69b4861e4c07d5eae76d77165be80954d33aed0b263
   ``xlu_top.odb``                  176,752,139  5d999df279e63c1b6ab536ce22272180a824e6db5f8eea953d5507976f7de21d
   ``xlu_top.spef``                 105,041,829  b57b565fbee42fc3ad911ff55750c4c7d43378abbeb91d349661d5817e871674
   ``xlu_top.v``                    13,924,130   f30c2b2bd6a25bc795cf4a75599c669c2935f195f624d6ec20519f4d129aa17f
   ``xlu_top_func.sdc``             1,988,665    8ad4075349c9721c576eeb6b4897464fdc42e5325b5b3070023b8e0b1a07dab4
   ``xlu_top_shift.sdc``            1,958,051    e14d47373f26987516a73d912e5f9c7673794e71269c55e5eb02df7a8deaa96a
   ===============================  ===========  ================================================================

The views committed at the tag are given in Table 5.2.

.. table:: Table 5.2 Views committed at tag v1.0

   ===========================  ==========  ====================
   File                         Bytes       Built from
   ===========================  ==========  ====================
   ``views/xlu_tile.lef``       414,639     T23, rebuilt by R1
   ``views/xlu_tile_ss.lib``    2,233,551   T23, rebuilt by R1
   ``views/xlu_tile_tt.lib``    2,231,025   T23, rebuilt by R1
   ``views/xlu_tile_ff.lib``    2,228,554   T23, rebuilt by R1
   ``views/xlu_top.lef``        722,589     R1
   ``views/xlu_top_ss.lib``     3,664,966   R1
   ``views/xlu_top_tt.lib``     3,656,806   R1
   ``views/xlu_top_ff.lib``     3,653,071   R1
   ===========================  ==========  ====================
