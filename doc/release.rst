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
final netlists (Tamarack-XLU run records, section 3.43).

The time of each level is given in Table 1.1. The levels overlap: the
top's synthesis, floorplan and placement run beside the tile's tree and
routing, and the top's tree waits for the tile's routed views.

.. table:: Table 1.1 Time of each level in R1

   ================================  ==============  ===================================
   Step                              Wall clock      Peak memory of one tool session
   ================================  ==============  ===================================
   tile, RTL to hand-off views       72.0 min        8.6 GB (ECO)
   tile, sign-off (release bars)     14.9 min
   top, RTL to final stage           about 149 min   40.3 GB (detailed route, 84 min)
   top, ECO                          still running   25 GB
   top, sign-off (release bars)      not yet run
   ================================  ==============  ===================================

2 Verdicts
==========

.. table:: Table 2.1 Release verdicts

   =========  =======================================================  ====================================
   Level      Verdict under the release bars                           Record
   =========  =======================================================  ====================================
   xlu_tile   SIGNOFF PASS: 30 passed; not applicable: frozen,         ``runs/release_xlu_tile.txt``
              macros, antenna, levels
   xlu_top    not yet judged: R1's top was still in its ECO            run records, section 3.43
   =========  =======================================================  ====================================

The tile's release run passes every check that has something to judge,
among them ``rebuilt`` (4 of 4: the abstract and the three timing models
built in R1 equal the committed ones), ``slack`` (30 of 30), ``drc``,
``lvs``, ``ir``, ``bench``, ``coverage``, ``mutants``, ``faults`` and
``record``, whose figures equal those of T23 (setup +2.681 ps and hold
+5.807 ps).

The top is not signed off. Its last full sign-offs are those of P13 and
P15 with tile T23 (run records, sections 3.38 and 3.42), whose open items
stand in the sign-off pending list (section 4).

3 Figures against the targets
=============================

.. table:: Table 3.1 Figures of the release

   ====================  =========================  ====================================================  ========
   Target                Specification              Figure                                                Run
   ====================  =========================  ====================================================  ========
   tile setup, SS        889 ps period, 5% derate   +2.7 ps (TT +54.6, FF +80.0); shift +915 ps            R1 (T23)
   tile hold             no violation               +27.4 / +16.1 / +5.8 ps at SS / TT / FF                R1 (T23)
   tile clock            230 ps, 40 ps spread       latency 204.7 ps, skew 48.4 ps, port skew 29.3 ps      R1 (T23)
   tile IR drop          at most 0.75%              0.51%                                                  R1 (T23)
   tile die area         at most 9,350 um2          9,239 um2                                              R1 (T23)
   top setup, SS         889 ps period, 5% derate   -111.1 ps at R1's final stage; best sign-off -39.3     R1, P13
   top hold              no violation               passes at every corner in P13 and P15                  P13, P15
   top IR drop           at most 2.25%              1.88% VDD, 2.00% VSS                                   P15
   top die area          at most 208,700 um2        206,620 um2                                            P13, P15
   flat insertion, SS    at most 590 ps, 100 skew   499.0 to 578.2 ps, skew 79.2 ps                        T23+P13
   flat setup, SS        no violation               -65.5 ps                                               T23+P13
   latencies             8, 17, 17 cycles           permute 8, scan 16, reduction 11                       R1 bench
   ====================  =========================  ====================================================  ========

4 Open items
============

Each open item is a row of the sign-off pending list, which names its run.

.. table:: Table 4.1 Open items

   ===================  ===========================================================================
   Pending row          Open
   ===================  ===========================================================================
   ``xlu_top:slack``    setup -87.5 ps at SS (P15), -39.3 ps at best (P13); R1's final stage
                        -111.1 ps, column 3's ``leave_q`` into tile 15 and ``opnd_data`` into
                        row 3
   ``xlu_top:routing``  56 M6 and one M7 spacing markers beside the wide clock feed (P15)
   ``xlu_top:clocks``   port skew 55.5 ps on two registers, one clock pin at 97 ps (P15)
   ``xlu_top:faults``   the flat checks fail on the good pair, so their faults cannot be shown
   ``flat_timing``      flat setup -65.5 ps at SS (T23 with P13)
   ``clock_insertion``  597.7 ps and 101.4 ps of skew at SS on T23 with P15; P13 passes
   ===================  ===========================================================================

Beyond the rows: R1's top ECO, sign-off, hand-off views and flat checks
had not finished when these notes were written, so the top's views are not
yet committed and ``make signoff`` has finished for the tile only.

5 Hand-off files
================

The tile's abstract and its timing models at SS, TT and FF are committed
in ``views/``, and R1 rebuilt them identically. The sizes and SHA-256 sums
of the files that are built but not committed (``make handoff-notes``)
follow once R1's top has finished.
