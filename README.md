# Tamarack-XLU

Tamarack-XLU is the cross-lane permute and reduction unit of a GPU compute
unit. It takes one wave of 64 lanes of 32 bits in every cycle of a 1,125 MHz
core clock, routes it through a 12-level butterfly and inverse-butterfly
network (XOR shuffles, shifts, rotations, broadcasts, quad permutes) or
combines it in a Brent-Kung scan tree (INT32 add, signed and unsigned
min/max, FP32 minimum/maximum), and returns the result wave and, for a
reduction, a 32-bit value. It is built in ASAP7 as sixteen placements of one
lane tile (`xlu_tile`, four lanes each) and a top (`xlu_top`) that holds the
operation queue, decode, reduction return and the APB configuration port.

![Routed lane tile (run T23): standard cells, M5 signal wires and the M5 supply straps](runs/xlu_tile_routed.png)

![Routed unit top (run P27): the sixteen tiles, the control strip on the west edge and the wiring of the channels](runs/xlu_top_routed_p27.png)

The specification is in `doc/`: the design specification `spec.rst`, the
interface specification `interface.rst`, the integration notes
`integration.rst`, the design review `design_review.rst` and the release
notes of release 1.0 `release.rst`. The run records are `runs/index.rst`,
with short report excerpts beside it; those of the figures below are
`runs/signoff_xlu_tile.txt` (tile sign-off, T23),
`runs/signoff_xlu_top_p27.txt` and `runs/checks_p27.txt` (top sign-off
and the project's checks, P27), `runs/signoff_p28.txt` (the clean build
T24 and P28), `runs/signoff_xlu_top_p26.txt` (P26),
`runs/signoff_xlu_top_p24.txt` (P24), and the release run's
`runs/release_xlu_tile.txt` and `runs/release_xlu_top.txt` (R1).
`runs/signoff.csv` holds the figures of record that the sign-off's
`record` check compares with (P27's).

## Status

The RTL was frozen at commit `d8e6eff` and changed five times since: at
`2b6eaa8`, `fef2aa1`, `ade2364` and `0a54c60` with reasons from the top's
runs, and at `1642b66` (the operation queue emptied while `CTRL.ENABLE` is
0, STATUS clears kept through the core's reset) with failing bench tests as
its reason (specification section 13).

- Lane tile: signed off. Run T23 gives SIGNOFF PASS with 30 checks
  passing, and the release run R1 and the build beside P24 rebuilt it from
  the committed files with every figure equal (runs/index.rst 3.43 and
  3.54). The spread of its own clock tree misses its share of the skew
  budget (see What is open).
- Unit top: not signed off. The layout of record of the current RTL is
  P27, built by make with the committed flow (commit `675ac46`) from the
  final database of P25 (the own tree balanced on a measured wire
  estimate, commit `624c23c`). Its ECO holds the clock trunk fixed during
  its route, keeps the clock nets out of the nets that it routes again
  (commit `b7220f1`, run P26), buffers the beat tag at its pins and tile
  outputs over the slew limit beside theirs, and repairs hold to 15 ps.
  Its sign-off gives SIGNOFF FAIL with 29 checks passing: setup misses,
  the faults check cannot show one fault while flat setup misses, and the
  electrical check failed only on a pending row written for P26, since
  removed, after which a re-run of the electrical and slack checks passes
  the electrical one (runs/index.rst 3.60 and 3.61). `views/` holds its abstract and
  timing views and the tile's from T23.
- Clean build (runs T24 and P28, runs/index.rst 3.62). `make` from
  commit `f088ebe` in an empty build folder on a new machine does not
  rebuild T23: the tile's global route differs from T22's on the same
  tree database, and T24's sign-off fails on setup (-4.1 ps at SS, two
  endpoints) and on `rebuilt`. The top built on T24's views, P28, passes
  the electrical check (worst slew 306.2 ps at SS against 320 ps) and
  the clocks check (port skew 40.5 ps at SS) and reads setup -55.9 ps at SS (84 endpoints, TNS -2.11 ns) and hold
  -0.1 ps at FF (one endpoint) in `signoff run --only
  electrical,slack,clocks`; its whole sign-off was not run.
- Release 1.0 is tag `v1.0` (commit `a13e56d`), cut by the release run R1
  (`make signoff SIGNOFF_FLAGS=--release` on a clean clone) on the RTL
  before `1642b66`, with the top's items open (doc/release.rst).

The top of the current RTL is compared with release 1.0's in the table
below, at SS unless a corner is named. P24's, P26's and P27's figures
come from their sign-offs, P26's and P27's flat ones from
`scripts/flat_timing.py` and `scripts/clock_insertion.py` on their
sign-off layouts with the tile's, P24's from its sign-off's faults run,
and R1's from its release sign-off and the flat timing of its pair. P27
meets or beats R1 on every figure but top setup, where it misses by
15.7 ps more than R1 on half as many endpoints, with a lower TNS.

| Figure | Limit | R1, release 1.0 | P24 | P26 | P27, layout of record |
|---|---|---|---|---|---|
| top setup, function | 0 ps | -60.9 ps, 190 endpoints, TNS -2.97 ns | -107.0 ps, 292 endpoints, TNS -9.82 ns | -93.5 ps, 118 endpoints, TNS -4.44 ns | -76.6 ps, 93 endpoints, TNS -2.87 ns |
| top hold | 0 ps | met, +8.2 ps at FF | -11.2 ps at FF, 33 endpoints | -1.3 ps at FF, 1 endpoint | met, +1.5 ps at FF |
| port skew | 44.45 ps | met | 48.7 ps | met, 42.0 ps | met, 40.7 ps |
| flat setup and hold | 0 ps | -110.6 ps, -11.6 ps | -80.0 ps, -49.7 ps | -96.8 ps, -1.3 ps at FF | -70.5 ps, met (+1.5 ps at FF) |
| flat insertion | 590 ps | 595.6 ps | 647.1 ps | 579.3 ps | 582.6 ps |
| skew across the tiles and the top | 100 ps | 92.2 ps | 128.7 ps | 94.0 ps | 91.4 ps |
| clock-pin slew at TT | 60 ps | one pin at 96.8 ps | met | met | met |
| LVS and routing check | clean | LVS clean, 60 routing markers | LVS clean, 9 routing markers | both clean | both clean |
| slew of signal pins | 320 ps | met | met | one pin at 369.6 ps | met |

## Targets

The targets against the measured figures are given below. Tile figures
come from T23's sign-off, top figures from P27's sign-off, and flat
figures from the project's flat scripts on P27's sign-off layouts with the
tile's, unless a row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, tile | 889 ps at SS, 5% OCV | setup +2.7 ps at SS, +54.6 ps TT, +80.0 ps FF | T23 | met |
| Hold, tile | no violation | +27.4 ps SS, +16.1 ps TT, +5.8 ps FF, the same in shift | T23 | met |
| Shift, tile | 100 MHz | setup +915 ps at SS, hold as in function | T23 | met |
| Tile clock | planned tree, 230 ps, 40 ps spread | latency 204.7 ps, spread 48.4 ps at SS, port skew 29.3 ps, slew 44.0 ps at TT | T23 | latency met, spread missed by 8.4 ps (specification Table 10.9) |
| Core clock, top | 889 ps at SS | setup -76.6 ps (93 of 27,033 endpoints, TNS -2.87 ns), the beat tag into the columns' outcome flops | P27 | open |
| Hold, top | no violation | +17.1 ps SS, +8.2 ps TT, +1.5 ps FF, the same in shift | P27 | met |
| Top clock | clock-pin slew at most 60 ps at TT, port skew at most 44.45 ps | slew met, port skew 40.7 ps | P27 | met |
| Flat timing | no violation | func SS setup -70.5 ps, hold +17.1 ps; FF setup +98.2 ps, hold +1.5 ps; shift passes | P27 | open (setup) |
| Clock insertion | at most 590 ps, skew 100 ps | 491.2 to 582.6 ps at SS, skew 91.4 ps | P27 | met |
| Top congestion | no overflow before detailed routing | none (M6 39.5%, M7 46.6%), detailed route without markers | P25, whose route P27 keeps | met |
| Throughput | 1 wave per cycle | `bench_results_per_cycle` 1.0 | sign-off bench | met |
| Permute latency | at most 8 | 8 | sign-off bench | met |
| Scan latency | at most 17 | 16 | sign-off bench | met |
| Reduction latency | at most 17 | 11 | sign-off bench | met |
| Tile cells | about 24,000 (estimate) | 34,605 synthesized at ENTRIES 4, 44,934 routed | T23 | about 44% over the estimate, specification section 12 |
| Top own cells | about 11,000 (estimate) | 14,379 synthesized | P27 | |
| SLVT share | at most 32% | tile 8.5%, top 10.5% after the ECO (flow reports) | T23, P27 | met |
| Tile utilization | 52% after global placement | 52.3% after global placement, 59.1% routed; 96.12 um square | T23 | met |
| Tile die area | at most 9,350 um2 | 9,239 um2, cell area 5,180 um2 | T23 | met |
| Top die area | at most 208,700 um2 | 462.4 by 446.9 um (206,620 um2) | P27 | met |
| Channels | at most 12 um | 11.88 um between columns, 11.976 um between rows | P27 | met |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.51% (3.5 mV); top 2.00% (14.0 mV) | T23, P27 | met |
| Power at TT | | tile 11.30 mW; top 220.5 mW with its tiles | T23, P27 | |
| Signal slew | at most 320 ps | met, and 306.2 ps at worst on P28; a clean build of `09c4cf9`: 357.9 ps at `place56659/A` | P27, P28 | met on P27 and P28; open for a clean build |
| DRC, LVS | clean | tile clean in the deck's windows, LVS clean; top LVS clean, DRC clean in the deck's 423 windows, routing check clean | T23, P27 | met |
| Scan chains | four a tile, joined at the top, `pclk` apart | tile 4 of 1,042 or 1,043; top 16 of 4,328 or 4,329 and one of 52; every chain shifts | T23 with P27's netlists | met |
| Four-state reset | no unknown control output | passes | T23 with P27's netlists, CI | met |
| Floorplan | tile 52% after global placement, array and channels as planned | `flow/check_floorplan.py` passes | T23 with the placement of P24 to P27 | met |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off, CI | met |
| Mutants | all caught | the mutants check passes at both levels | sign-off, CI | met |

`ENTRIES` (register-file entries per lane, 4 to 12) is 4. The flow's own
synthesis of the tile gave 33,638 cells at 4 entries, 36,372 at 8 and 40,183
at 12, so 4 comes nearest the 24,000-cell estimate. The tile still stands
well over it, mainly because of the scan slice (17 combiners over 14
register stages) and the delay-oriented mapping at SS.

## What is open

- Top setup (pending row `xlu_top:slack`). P27's worst paths are the
  beat tag (`opnd_tag`) from its pins at the north-west corner into the
  columns' outcome flops and the queue's decode and position tag
  registers: -76.6 ps at SS on 93 endpoints (TNS -2.87 ns), against R1's
  -60.9 ps on 190 (TNS -2.97 ns). The tag passes eight repeaters on its
  way to column 3, and about 50 ps of the miss is the 5% derate on the two
  clock arrivals near 500 ps that bound the path.
- Flat timing (`flat_timing`, `xlu_top:faults`). On P27's pair setup
  misses by 70.5 ps at func SS; hold and shift pass. The faults check
  cannot show `tile_clock_root_weak` while the good pair's flat setup
  fails.
- Signal slew after a clean build (no pending row). A clean build of
  commit `09c4cf9` (`make signoff`) failed the top's electrical check at
  `place56659/A`: 357.9 ps at SS in function and shift, against 320 ps.
  The ECO now makes the driver of each net over 304 ps after its route
  faster by threshold (commit `f088ebe`); on P28 that took six nets down
  by 2 to 10% and left none over 320 ps; a net 12% over, as that one
  was, stays over unless its driver gains more than that. The ECO does not yet size such a driver up
  and route it again, and the clean build of `09c4cf9`'s layout has not
  been rebuilt here (this machine builds T24, not T23).
- Clean builds of the tile (T24). On this machine the tile's global route
  from T22's tree database reads TNS -5,190.0 ps against T22's -5,309 ps,
  the same in a second run, so the committed flow does not rebuild T23
  here; T24 misses setup by 4.1 ps and fails `rebuilt`. The cause was not
  found.
- P27's sign-off failed its electrical check only on a pending row
  written for P26, since removed; re-run with `--only electrical,slack`,
  the electrical check passes (13 of 13). The whole sign-off has not been
  run again.
- Tile clock spread (`tile_clock_spread`). 48.4 ps at SS against its
  40 ps share of the skew budget (specification Table 10.9).
- The tree stage's repair reads the M7 estimate, on which the own
  registers read about 65 ps early, so its hold repair sees the
  own-to-tile paths tighter than they route.
- The final stage reads the constraints before extraction, so the ports'
  reference register is picked without parasitics and its figure is
  pessimistic (P25's final stage, which P27 keeps: -152.2 ps there against
  -109.5 ps at the ECO's start).
- P27 is made by the flow alone, from P25's final database. P26's final
  database was written again after its ECO's session stopped at its end
  (runs/index.rst 3.58); P27's ECO ran to its end. No ECO script or patch
  outside the flow is kept.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout's Python module, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

## Commands

The test command, run by CI:

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels (in the background), the
tile flow through global placement with scan stitching, `signoff run
--early` at both levels, the four-state reset simulation on the synthesized
netlists and the floorplan and chain check. On a clean clone with an empty
HOME it passed all nine steps in about 12 minutes on 15 cores (commit
`253c395`), and in about 18 minutes at lowest priority beside a top ECO
(commit `c05d323`).

The tile builds with `make tile-synth`, `tile-floorplan`, `tile-gpl`,
`tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`,
`tile-eco`, `tile-gds` and `tile-views` (and `tile-early-views` after the
tree), and the top with `top-synth`, `top-floorplan`, `top-place`,
`top-cts`, `top-grt`, `top-route`, `top-repair`, `top-final`, `top-eco`
and `top-gds`. The top's floorplan and placement read the tile's views after
its tree (`tile-early-views`), its tree and routing the routed tile's views
before its ECO (`tile-route-views`), and its ECO and sign-off the final
views (`tile-views`).
`make handoff-tile` and `handoff-top` build the hand-off views of each
level from its final database, `handoff-views` copies the abstracts and
timing views into `views/`, and `handoff-notes` prints their sizes and
SHA-256.
`make check-scan`, `check-reset` and `check-floorplan` run the project's
own checks on the final netlists, and `scripts/flat_timing.py` and
`scripts/clock_insertion.py` the flat timing and the insertion report.

`make signoff` rebuilds every result from the committed files: both
levels, their hand-off views, the sign-off of the tile and then of the
top (with `SIGNOFF_FLAGS=--release` under the release bars), the
project's checks, the flat timing and the insertion report. Every step
runs even after one that failed, and the target then fails naming each.
`scripts/build_times.py` prints each stage's time and peak memory and
each level's wall-clock time. The top's detailed route took 40.3 GB at its
peak in R1, so nothing else should run beside it on a 47 GB machine.
Every stage reruns only when the content of its inputs changes.
`build/` holds all results and is not committed.
