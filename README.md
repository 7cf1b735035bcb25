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

The specification is in `doc/`: the design specification `spec.rst`, the
interface specification `interface.rst`, the integration notes
`integration.rst`, the design review `design_review.rst` and the release
notes of release 1.0 `release.rst`. The run records are `runs/index.rst`,
with short report excerpts beside it; those of the figures below are
`runs/signoff_xlu_tile.txt` (tile sign-off, T23),
`runs/signoff_xlu_top_p24.txt` (top sign-off, P24),
`runs/signoff_xlu_top_p25.txt` and `runs/checks_p25.txt` (P25), and the
release run's `runs/release_xlu_tile.txt` and `runs/release_xlu_top.txt`
(R1). `runs/signoff.csv` holds the figures of record that the sign-off's
`record` check compares with (P24's).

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
  P24, built by make with the flow of commit `89e6dbe`; its sign-off gives
  SIGNOFF FAIL with 27 checks passing (runs/index.rst 3.54 and 3.55).
  `views/` holds its abstract and timing views and the tile's from T23.
- The top's tree stage now balances the own registers on a wire estimate
  measured from P24's routed tree (commit `624c23c`, runs/index.rst 3.56).
  Run P25, built by make with it from P24's placement, shows the own
  register groups within 1.6 ps of their balanced mean after routing
  (P24: 65.5 ps late) and setup at -96.5 ps at sign-off, but its ECO's
  route left the trunk net `clock_feed_0_out` open, so its sign-off
  fails on parasitics, LVS and routing, one long signal net misses the
  slew limit, and the flat scripts stop on the open net (3.57). P25's
  views are not committed, so the views in `views/` are P24's, while the
  committed flow builds P25.
- Release 1.0 is tag `v1.0` (commit `a13e56d`), cut by the release run R1
  (`make signoff SIGNOFF_FLAGS=--release` on a clean clone) on the RTL
  before `1642b66`, with the top's items open (doc/release.rst).

The top of the current RTL is compared with release 1.0's in the table
below, at SS unless a corner is named. P24's and P25's figures come from
their sign-offs, the flat ones from the sign-off's faults run on the good
pair (P24's tile and top), and R1's from its release sign-off and the flat
timing of its pair. No layout of the current RTL yet meets R1 on every
figure.

| Figure | Limit | R1, release 1.0 | P24, layout of record | P25 |
|---|---|---|---|---|
| top setup, function | 0 ps | -60.9 ps, 190 endpoints, TNS -2.97 ns | -107.0 ps, 292 endpoints, TNS -9.82 ns | -96.5 ps, 408 endpoints, TNS -7.20 ns |
| top hold | 0 ps | met, +8.2 ps at FF | -11.2 ps at FF, 33 endpoints | -16.1 ps at FF, 38 endpoints |
| port skew | 44.45 ps | met | 48.7 ps | 56.7 ps, 147 of 1,235 port registers over |
| flat setup and hold | 0 ps | -110.6 ps, -11.6 ps | -80.0 ps, -49.7 ps | not read (open trunk net) |
| flat insertion | 590 ps | 595.6 ps | 647.1 ps | not read (open trunk net) |
| skew across the tiles and the top | 100 ps | 92.2 ps | 128.7 ps | not read (open trunk net) |
| clock-pin slew at TT | 60 ps | one pin at 96.8 ps | met | met |
| LVS and routing check | clean | LVS clean, 60 routing markers | LVS clean, 9 routing markers | `clock_feed_0_out` open, 3 routing markers |

## Targets

The targets against the measured figures are given below. Tile figures
come from T23's sign-off, top figures from P24's sign-off, and flat
figures from the faults run of P24's sign-off, unless a row names another
run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, tile | 889 ps at SS, 5% OCV | setup +2.7 ps at SS, +54.6 ps TT, +80.0 ps FF | T23 | met |
| Hold, tile | no violation | +27.4 ps SS, +16.1 ps TT, +5.8 ps FF, the same in shift | T23 | met |
| Shift, tile | 100 MHz | setup +915 ps at SS, hold as in function | T23 | met |
| Tile clock | planned tree, 230 ps, 40 ps spread | latency 204.7 ps, spread 48.4 ps at SS, port skew 29.3 ps, slew 44.0 ps at TT | T23 | latency met, spread missed by 8.4 ps (specification Table 10.9) |
| Core clock, top | 889 ps at SS | setup -107.0 ps (292 of 27,033 endpoints, TNS -9.82 ns), the beat tag into the columns' outcome flops | P24 | open |
| Hold, top | no violation | -11.2 ps at FF in both modes (33 endpoints, the reduction return's stage registers) | P24 | open |
| Top clock | clock-pin slew at most 60 ps at TT, port skew at most 44.45 ps | slew met, port skew 48.7 ps (55 of 1,235 port registers over) | P24 | open (port skew) |
| Flat timing | no violation | func SS setup -80.0 ps, hold -49.7 ps | P24 | open |
| Clock insertion | at most 590 ps, skew 100 ps | 518.4 to 647.1 ps at SS, skew 128.7 ps | P24 | open |
| Top congestion | no overflow before detailed routing | none after 11 extra passes (M6 39.4%, M7 47.3%), detailed route without markers | P24 | met |
| Throughput | 1 wave per cycle | `bench_results_per_cycle` 1.0 | sign-off bench | met |
| Permute latency | at most 8 | 8 | sign-off bench | met |
| Scan latency | at most 17 | 16 | sign-off bench | met |
| Reduction latency | at most 17 | 11 | sign-off bench | met |
| Tile cells | about 24,000 (estimate) | 34,605 synthesized at ENTRIES 4, 44,934 routed | T23 | about 44% over the estimate, specification section 12 |
| Top own cells | about 11,000 (estimate) | 14,379 synthesized | P24 | |
| SLVT share | at most 32% | tile 8.5%, top 14.1% after the ECO (flow reports) | T23, P24 | met |
| Tile utilization | 52% after global placement | 52.3% after global placement, 59.1% routed; 96.12 um square | T23 | met |
| Tile die area | at most 9,350 um2 | 9,239 um2, cell area 5,180 um2 | T23 | met |
| Top die area | at most 208,700 um2 | 462.4 by 446.9 um (206,620 um2) | P24 | met |
| Channels | at most 12 um | 11.88 um between columns, 11.976 um between rows | P24 | met |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.51% (3.5 mV); top 1.88% on VDD, 2.00% on VSS | T23, P24 | met |
| Power at TT | | tile 11.30 mW; top 221.2 mW with its tiles | T23, P24 | |
| DRC, LVS | clean | tile clean in the deck's windows, LVS clean; top LVS clean, DRC clean in the deck's 423 windows, routing check 1 M2, 1 M3 and 7 M6 spacing markers | T23, P24 | tile met, top open (routing) |
| Scan chains | four a tile, joined at the top, `pclk` apart | tile 4 of 1,042 or 1,043; top 16 of 4,328 or 4,329 and one of 52; every chain shifts | T23 with P25's netlists (`runs/checks_p25.txt`) | met |
| Four-state reset | no unknown control output | passes | T23 with P25's netlists, CI | met |
| Floorplan | tile 52% after global placement, array and channels as planned | `flow/check_floorplan.py` passes | T23 with the placement of P24 and P25 | met |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off, CI | met |
| Mutants | all caught | the mutants check passes at both levels | sign-off, CI | met |

`ENTRIES` (register-file entries per lane, 4 to 12) is 4. The flow's own
synthesis of the tile gave 33,638 cells at 4 entries, 36,372 at 8 and 40,183
at 12, so 4 comes nearest the 24,000-cell estimate. The tile still stands
well over it, mainly because of the scan slice (17 combiners over 14
register stages) and the delay-oriented mapping at SS.

## What is open

- Top setup (pending row `xlu_top:slack`). The worst paths of P24 and P25
  are the beat tag (`opnd_tag`) from its pins at the north-west corner
  into the columns' outcome flops and the queue's decode and position tag
  registers. With
  the own tree balanced as measured (P25), the flow's view after the ECO
  is -91.6 ps, and about 50 ps of it is the 5% derate on two clock
  arrivals near 500 ps.
- Top hold (`xlu_top:slack`). The reduction return's stage registers
  (`g_stage[4]` into `g_stage[5]`) miss by 11.2 ps in P24 and 16.1 ps in
  P25 at FF after the ECO's route, whose hold buffers go in before it.
- Top ECO route. In P24 and P25 the ECO's route laid the trunk net
  `clock_feed_0_out` again: beside it sign-off's routing check found 7 M6
  spacing markers in P24, and in P25 the net is open (LVS) with two M6
  pieces under the minimum area. A trunk net laid again is not routed again
  with the trunk's rule (`xlu_top:routing`).
- Port skew (`xlu_top:clocks`). 48.7 ps in P24 and 56.7 ps in P25
  against 44.45 ps, the queue's slot registers early of the mean.
- Flat timing and insertion (`flat_timing`, `clock_insertion`,
  `xlu_top:faults`). On P24's pair the sign-off's faults run reads setup
  -80.0 ps, hold -49.7 ps, insertion up to 647.1 ps and 128.7 ps of skew,
  from its own tree's lateness; P25 mends that lateness, but its open
  trunk net stops the flat scripts. The faults check cannot show its two
  faults while the good pair fails.
- Tile clock spread (`tile_clock_spread`). 48.4 ps at SS against its
  40 ps share of the skew budget (specification Table 10.9).
- The tree stage's repair reads the M7 estimate, on which the own
  registers now read about 65 ps early, so its hold repair sees the
  own-to-tile paths tighter than they route.
- The final stage reads the constraints before extraction, so the ports'
  reference register is picked without parasitics and its figure is
  pessimistic (P25: -152.2 ps there against -109.5 ps at the ECO's start).
- P25 is made by the flow alone. No ECO script or patch outside the flow
  is kept.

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
`253c395`).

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
