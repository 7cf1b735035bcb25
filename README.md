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

![Routed lane tile (run T25): standard cells, M5 signal wires and the M5 supply straps](runs/xlu_tile_routed_t25.png)

![Routed unit top (run P29): the sixteen tiles, the control strip on the west edge and the wiring of the channels](runs/xlu_top_routed_p29.png)

The specification is in `doc/`: the design specification `spec.rst`, the
interface specification `interface.rst`, the integration notes
`integration.rst`, the design review `design_review.rst` and the release
notes of release 1.0 `release.rst`. The run records are `runs/index.rst`,
with short report excerpts beside it; those of the figures below are
`runs/signoff_t25_p29.txt` (sign-off of the tile T25 and the top P29,
a clean build of commit `b1726ca` on the current machine),
`runs/checks_p29.txt`, `runs/flat_timing.txt` and
`runs/clock_insertion.txt` (the project's checks, the flat timing and the
insertion report on that pair), `runs/signoff_xlu_top_p27.txt` and
`runs/checks_p27.txt` (P27, the earlier top of record), and the release
run's `runs/release_xlu_tile.txt` and `runs/release_xlu_top.txt` (R1).
`runs/signoff.csv` holds the figures of record that the sign-off's
`record` check compares with (T25's and P29's).

## Status

The RTL was frozen at commit `d8e6eff` and changed five times since: at
`2b6eaa8`, `fef2aa1`, `ade2364` and `0a54c60` with reasons from the top's
runs, and at `1642b66` (the operation queue emptied while `CTRL.ENABLE` is
0, STATUS clears kept through the core's reset) with failing bench tests as
its reason (specification section 13).

- Clean build (runs T25 and P29, runs/index.rst 3.63). On the current
  machine `make` from an empty build folder gives the tile T24 and the top
  P28 up to their final stages, and the ECOs of commit `b1726ca` turn them
  into T25 and P29, the layouts of record; `views/` holds their views.
  The same tree database of the tile routes differently here from the
  machine that built T23 (release run R1); the global route here repeats
  byte for byte whatever the OpenMP threads, the cores seen or the math
  library's processor dispatch, and the cause between machines was not
  found (it lies outside the flow).
- Lane tile: signed off. T25 gives SIGNOFF PASS with 30 checks passing:
  setup +4.9 ps at SS, hold +0.2 ps at FF, `rebuilt` 4 of 4 on the
  committed views. Its last ECO round makes four capture registers SLVT,
  which the repair cannot touch. The spread of its own clock tree misses
  its share of the skew budget (see What is open).
- Unit top: not signed off. P29's sign-off passes 29 checks; `slack`
  (setup -56.2 ps at SS, hold -0.2 ps at FF on one endpoint) and `faults`
  are open under their pending rows, and `record` failed only against
  P27's recorded setup, before `runs/signoff.csv` was rewritten with
  P29's figures. The electrical check passes (worst signal slew 307.2 ps
  at SS against 320 ps): the ECO now sizes up drivers of nets within 15%
  of the limit before its route. A second sign-off of P29 with the
  rewritten figures and rows gives SIGNOFF OPEN: 30 checks pass, and only
  `slack` and `faults` are open, under their pending rows.
- Release 1.0 is tag `v1.0` (commit `a13e56d`), cut by the release run R1
  (`make signoff SIGNOFF_FLAGS=--release` on a clean clone) on the RTL
  before `1642b66`, with the top's items open (doc/release.rst).

The top of the current RTL is compared with release 1.0's in the table
below, at SS unless a corner is named. P27's and P29's figures come from
their sign-offs, their flat ones from `scripts/flat_timing.py` and
`scripts/clock_insertion.py` on their sign-off layouts with the tile's
(T23's beside P27, T25 beside P29), and R1's from its release sign-off and
the flat timing of its pair.

| Figure | Limit | R1, release 1.0 | P27 | P29, layout of record |
|---|---|---|---|---|
| top setup, function | 0 ps | -60.9 ps, 190 endpoints, TNS -2.97 ns | -76.6 ps, 93 endpoints, TNS -2.87 ns | -56.2 ps, 82 endpoints, TNS -1.98 ns |
| top hold | 0 ps | met, +8.2 ps at FF | met, +1.5 ps at FF | -0.2 ps at FF, 1 endpoint |
| port skew | 44.45 ps | met | met, 40.7 ps | met, 41.1 ps |
| flat setup and hold | 0 ps | -110.6 ps, -11.6 ps | -70.5 ps, met (+1.5 ps at FF) | -63.1 ps, -0.2 ps at FF |
| flat insertion | 590 ps | 595.6 ps | 582.6 ps | 578.5 ps |
| skew across the tiles and the top | 100 ps | 92.2 ps | 91.4 ps | 88.7 ps |
| clock-pin slew at TT | 60 ps | one pin at 96.8 ps | met | met, 19.5 ps |
| LVS and routing check | clean | LVS clean, 60 routing markers | both clean | both clean |
| slew of signal pins | 320 ps | met | met | met, 307.2 ps |

## Targets

The targets against the measured figures are given below. Tile figures
come from T25's sign-off, top figures from P29's sign-off, and flat
figures from the project's flat scripts on P29's sign-off layouts with
T25's (runs/index.rst 3.63), unless a row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, tile | 889 ps at SS, 5% OCV | setup +4.9 ps at SS, +50.4 ps TT, +74.8 ps FF | T25 | met |
| Hold, tile | no violation | +15.8 ps SS, +4.6 ps TT, +0.2 ps FF, the same in shift | T25 | met |
| Shift, tile | 100 MHz | setup +925 ps at SS, hold as in function | T25 | met |
| Tile clock | planned tree, 230 ps, 40 ps spread | latency 205.5 ps, spread 44.0 ps at SS, port skew 26.1 ps, slew 43.0 ps at TT | T25 | latency met, spread missed by 4.0 ps (specification Table 10.9) |
| Core clock, top | 889 ps at SS | setup -56.2 ps (82 of 27,033 endpoints, TNS -1.98 ns), the beat tag into the queue's decode register | P29 | open |
| Hold, top | no violation | +13.4 ps SS, +5.3 ps TT, -0.2 ps FF on one endpoint, the same in shift | P29 | open (0.2 ps at FF) |
| Top clock | clock-pin slew at most 60 ps at TT, port skew at most 44.45 ps | slew 19.5 ps, port skew 41.1 ps | P29 | met |
| Flat timing | no violation | func SS setup -63.1 ps, hold +13.4 ps; FF setup +114.0 ps, hold -0.2 ps; shift SS passes, shift FF hold -0.2 ps | P29 | open |
| Clock insertion | at most 590 ps, skew 100 ps | 489.8 to 578.5 ps at SS, skew 88.7 ps | P29 | met |
| Top congestion | no overflow before detailed routing | none, detailed route without markers | P28, whose route P29 keeps | met |
| Throughput | 1 wave per cycle | `bench_results_per_cycle` 1.0 | sign-off bench | met |
| Permute latency | at most 8 | 8 | sign-off bench | met |
| Scan latency | at most 17 | 16 | sign-off bench | met |
| Reduction latency | at most 17 | 11 | sign-off bench | met |
| Tile cells | about 24,000 (estimate) | 34,605 synthesized at ENTRIES 4, 43,790 routed | T25 | about 44% over the estimate, specification section 12 |
| Top own cells | about 11,000 (estimate) | 14,379 synthesized | P29 | |
| SLVT share | at most 32% | tile 9.0%, top 11.4% after the ECO (flow reports) | T25, P29 | met |
| Tile utilization | 52% after global placement | 52.3% after global placement, 58.2% routed; 96.12 um square | T25 | met |
| Tile die area | at most 9,350 um2 | 9,239 um2, cell area 5,100 um2 | T25 | met |
| Top die area | at most 208,700 um2 | 462.4 by 446.9 um (206,620 um2) | P29 | met |
| Channels | at most 12 um | 11.88 um between columns, 11.976 um between rows | P29 | met |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.50% (3.5 mV); top 1.98% (13.9 mV) | T25, P29 | met |
| Power at TT | | tile 11.19 mW; top 219.1 mW with its tiles | T25, P29 | |
| Signal slew | at most 320 ps | 307.2 ps at SS, 312.3 ps at FF | T25, P29 | met |
| DRC, LVS | clean | tile clean in the deck's windows, LVS clean; top LVS clean, DRC clean in the deck's 423 windows, routing check clean | T25, P29 | met |
| Scan chains | four a tile, joined at the top, `pclk` apart | tile 4 of 1,042 or 1,043; top 16 of 4,328 or 4,329 and one of 52; every chain shifts | T25 with P29's netlists | met |
| Four-state reset | no unknown control output | passes | T25 with P29's netlists, CI | met |
| Floorplan | tile 52% after global placement, array and channels as planned | `flow/check_floorplan.py` passes | T25 with the placement of P24 to P29 | met |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off, CI | met |
| Mutants | all caught | the mutants check passes at both levels | sign-off, CI | met |

`ENTRIES` (register-file entries per lane, 4 to 12) is 4. The flow's own
synthesis of the tile gave 33,638 cells at 4 entries, 36,372 at 8 and 40,183
at 12, so 4 comes nearest the 24,000-cell estimate. The tile still stands
well over it, mainly because of the scan slice (17 combiners over 14
register stages) and the delay-oriented mapping at SS.

## What is open

- Top setup and hold (pending row `xlu_top:slack`). P29's worst paths are
  the beat tag (`opnd_tag`) from its pins at the north-west corner into
  the queue's decode register `dec[7]` and the columns' outcome flops:
  -56.2 ps at SS on 82 endpoints (TNS -1.98 ns). Hold misses by 0.2 ps at
  FF on one endpoint, a reduction return register into the scan input of
  a queue slot, in function and shift.
- Flat timing (`flat_timing`, `xlu_top:faults`). On P29's pair with T25
  setup misses by 63.1 ps at func SS, and hold by 0.2 ps at FF on the same
  top endpoint as in the top's sign-off; the faults check cannot show
  `tile_clock_root_weak` while the good pair's flat timing fails.
- Tile clock spread (`tile_clock_spread`). 44.0 ps at SS against its
  40 ps share of the skew budget (specification Table 10.9).
- Clean builds on other machines. T25 is this machine's result. The tile
  route differs between machines (T23 was rebuilt to the figure on the
  release run's machine and beside P24, and not here); on this machine it
  repeats byte for byte. On a machine that routes the tile as T23's did,
  the committed views would not be rebuilt and `rebuilt` would fail. Its
  cause was not found.
- The whole `make signoff` was not run as one command on the final
  commit: its steps were run one by one on the build of T25 and P29
  (runs/index.rst 3.63), and the top's sign-off once more after the
  figures of record and the pending rows were rewritten (SIGNOFF OPEN,
  30 passing, open: slack and faults).
- The ECO's slew pass reports tile input pins over 304 ps that sign-off
  does not judge (the scan enables of tiles 1 and 2, 339.6 ps in the
  flow's extraction of P29); a buffer beside such a pin is not yet
  placed.
- The tile's hold at FF is +0.2 ps (a scan hop inside it), under the 6 ps
  by which flat timing has read hold inside the tile worse than the tile
  alone; flat timing on P29's pair reads the tile's own paths at +0.2 ps
  at worst, the same scan hop in tile 11.
- The tree stage's repair reads the M7 estimate, on which the own
  registers read about 65 ps early, so its hold repair sees the
  own-to-tile paths tighter than they route.
- The final stage reads the constraints before extraction, so the ports'
  reference register is picked without parasitics and its figure is
  pessimistic (P28's final stage, which P29 keeps: -95.8 ps there against
  -60.1 ps after the ECO).
- No ECO script or patch outside the flow is kept.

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
