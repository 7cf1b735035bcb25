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

![Routed lane tile (run T23, signed off, and rebuilt identically by the release run R1): standard cells, M5 signal wires and the M5 supply straps](runs/xlu_tile_routed.png)

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`, and the release notes
`release.rst`), and the run records are in `runs/` (`index.rst`, with the
sign-off excerpts `signoff_xlu_tile.txt` (T23), `signoff_xlu_top.txt`
(P13), `signoff_xlu_top_p15.txt` (P15) and the release run's
`release_xlu_tile.txt` (R1), the flat timing `flat_timing.txt`, the
insertion and skew report `clock_insertion.txt`, the project checks
`checks_final.txt` (T23 with P13), the routed top's picture
`xlu_top_routed.png` (P13), and P24's sign-off `signoff_xlu_top_p24.txt`
with its pictures `xlu_top_placed_p24.png` and `xlu_top_routed_p24.png`).

## Status

Release 1.0 is cut from commit `a13e56d` by the release run R1: `make
signoff SIGNOFF_FLAGS=--release` on a clean clone, with an empty home
folder and nothing else running (runs/index.rst 3.43, doc/release.rst).

- Since release 1.0 the top's control RTL has changed once (`1642b66`):
  the operation queue is emptied and the last beat tag forgotten while
  `CTRL.ENABLE` is 0, and STATUS clears written while the core is in reset
  are carried by the resend of `CTRL`. The bench's new tests (runs
  `enable`, `apb` and `reset_core`) fail on the RTL before it and pass on
  it, with coverage at 100% and no surviving mutant. R1's top and every
  top run up to P23 were laid out from the earlier RTL, so the top figures
  below describe that top, and the top views in `views/` are still R1's.
  The top's first layout of the current RTL is P24 (runs/index.rst 3.54
  and 3.55, `runs/signoff_xlu_top_p24.txt`), built by make from an empty
  build folder with P23's flow unchanged, whose views are now committed.
  Its sign-off gives SIGNOFF FAIL: setup -107.0 ps at SS (292 endpoints,
  TNS -9.82 ns, the beat tag into the columns' outcome flops) and hold
  -11.2 ps at FF (the reduction return's stage registers), port skew
  48.7 ps against 44.45 ps, and the routing check's 2 spacing markers
  between top nets and tiles 2 and 4 and 7 M6 markers beside
  `clock_feed_0_out`, the trunk net that the ECO's route laid again;
  27 checks pass (DRC in the deck's 423 windows, LVS, IR 1.88% VDD and
  2.00% VSS, bench, coverage, mutants, equivalence and `rebuilt` among
  them), and the faults check's flat runs on the good pair miss (func SS
  setup -80.0 ps, hold -49.7 ps, insertion 518.4 to 647.1 ps with
  128.7 ps of skew). The cause of P24's timing, worse than P23's, is the top's own
  clock tree, 60 to 130 ps later after routing than balanced at the tree
  stage on placement parasitics (3.54).
- The tile's RTL and flow did not change. Rebuilt by make on a new
  machine beside P24, it signs off again with SIGNOFF PASS, 30 checks
  passing and every figure equal to T23's (runs/index.rst 3.54).
- The lane tile is signed off. R1 rebuilt it by make in 72 minutes and
  signed it off under the release bars in 15: SIGNOFF PASS, 30 checks
  passing, `rebuilt` 4 of 4 on the committed views, every figure equal to
  T23's (`runs/release_xlu_tile.txt`). Setup is +2.7 ps at SS, hold
  +5.8 ps at FF, port skew 29.3 ps against 44.45 ps, clock-pin slew
  44.0 ps at TT, static IR drop 0.51%, DRC and LVS clean.
- The top is not signed off. R1's top, built by make in 347 minutes
  beside the tile, ends with SIGNOFF FAIL under the release bars: 26
  checks pass (IR 1.88% VDD and 2.00% VSS, DRC in the deck's 423 windows,
  LVS, port skew, bench, coverage, mutants, levels and goals among them);
  routing (56 M6 and 4 M7 spacing markers beside the wide clock feed),
  slack (setup -60.9 ps at SS, column 3's outcome registers into tile 15;
  hold passes at every corner), clocks (one clock pin at 96.8 ps of slew),
  faults (the flat checks fail on the good pair: setup -110.6 ps, hold
  -11.6 ps, insertion 595.6 ps at SS) and record fail
  (`runs/release_xlu_top.txt`). Its ECO's partial route needed two
  retries past pins without access and ended with 898 markers of the
  router's own count, none of which the sign-off's routing check or LVS
  found in the final layout. The top's views are committed from R1.
- Earlier full sign-offs of the top with T23:
  P13 (runs/index.rst 3.38, `runs/signoff_xlu_top.txt`) has the best
  timing: setup -39.3 ps at SS, hold passes, flat insertion 499.0 to
  578.2 ps at SS with 79.2 ps of skew; it fails IR (3.40%), 14 M6.W.3 DRC
  markers and clock-pin slew on 107 pins. P15 (runs/index.rst 3.42,
  `runs/signoff_xlu_top_p15.txt`, built by make from `80182dd`) passes IR
  (1.88% VDD, 2.00% VSS), DRC in the deck's windows and LVS, with one
  clock pin over the slew limit; it misses setup by 87.5 ps, port skew by
  11 ps on two registers, and has 57 spacing markers beside the wide clock
  feed. `signoff/pending` and `runs/signoff.csv` now follow R1.
- After the release: run P17 (runs/index.rst 3.44) rebuilt only the top's
  ECO on R1's final database. Routing the changed cells' neighbours at
  once took its ECO from 185 to 70 minutes with no stop on a pin without
  access; its keep-outs beside the wide clock trunk made the router lay
  part of the trunk again on M2 to M5 (tiles' clocks 48 ps later at FF),
  and its removal of delay stages from late register groups left -74.0 ps
  in the flow's view. Both are off again (commit `2324661`). Run P18
  (runs/index.rst 3.45) rebuilds the top from its tree with the leaf cut of
  DR-47, which reads 58.5 ps of worst clock-pin slew at TT at the tree
  stage against R1's 118.4 ps, and -99.8 ps of setup after extraction
  (R1: -111.1 ps). Its ECO stopped three times on one tile pin without an
  access point and was stopped.
- Run P19 (runs/index.rst 3.46 and 3.48) finished P18's ECO on a gcell grid
  that no tile pin straddles (DR-48) and was signed off with R1's tile
  (`runs/signoff_xlu_top_p19.txt`): SIGNOFF FAIL, 27 checks passing. The
  leaf cut of DR-47 closes the clock-pin slew after routing, and DRC, LVS
  and IR pass; setup is -98.7 ps at SS and hold -2.6 ps at FF (both worse
  than R1), one port register is 55.6 ps ahead of the mean clock against
  44.45 ps, and the routing check finds 155 M6 and 7 M7 markers beside the
  clock trunk. Their cause is found (DR-46): the router reads the trunk's
  paths at the layer's width unless a rectangle of the rule's width lies
  over each, as in sign-off's own DEF of the wiring. Run P21 (3.49 and
  3.50) is the ECO with those rectangles, signed off with R1's tile
  (`runs/signoff_xlu_top_p21.txt`): SIGNOFF FAIL, 27 checks passing, and
  the routing check finds no marker beside the trunk, so DR-46 is closed;
  setup is -106.8 ps and hold -3.2 ps, and `u_op_queue.dec_valid` is
  56.9 ps ahead of the mean clock. R1 stays the top's record.
- Reading P21's worst path by cell location showed column 3's control
  crossing the die twice: from its outcome flop at the die's centre west
  to a select in the strip, then east to tile 3 (DR-49). Runs P22 and P23
  (runs/index.rst 3.51 and 3.52, branches merged) place the top anew with
  each tile's control selects held beside its pins, the outcome flops at
  the strip or the middle channels' crossing, and (P23) the candidates
  beside the queue or, for column 3, half way to its selects. At the global
  route P23 reads -40.4 ps and a TNS of -1.34 ns (P18: -47.0 ps and
  -6.77 ns; P22: -50.2 ps and -5.98 ns). After its detailed route (no
  marker) and extraction it reads -108.1 ps, on column 3's candidates into
  tiles 11 and 15 along weak placement buffers; its ECO's sizing took its
  own estimate to -19.1 ps and hold to +12.0 ps, and a new ECO step gave
  the one port register ahead of the mean a delay stage. After the ECO's
  route (no marker) P23 reads -41.6 ps of setup at SS with a TNS of
  -0.30 ns and +5.1 ps of hold in the flow's view (R1: -60.9 ps and
  -2.97 ns); every control path into the tiles passes, and the misses are
  the operands into row 3 and the beat tag into five clock gate enables.
  Its sign-off's slack check (runs/index.rst 3.53,
  `runs/signoff_xlu_top_p23_partial.txt`, run alone, the other checks not
  yet run) reads setup -42.9 ps at SS on 41 endpoints (TNS -0.34 ns) and
  passes every hold item. R1 stays the record until P23 is signed off in
  full.

The RTL was frozen at commit `d8e6eff` and changed five times since: at
`2b6eaa8`, `fef2aa1`, `ade2364` and `0a54c60` with their reasons from the
top's runs, and at `1642b66` with failing bench tests as its reason
(specification section 13).

The targets against the measured figures are given below. Tile figures come
from the release run R1, which rebuilt T23 identically (runs/index.rst 3.40
and 3.43), as did P24's build; top figures of the current RTL from the
sign-off of P24, built by make from the RTL and flow of commit `1642b66`
(`runs/signoff_xlu_top_p24.txt`), and of the
earlier RTL from R1's release sign-off (`runs/release_xlu_top.txt`) and,
where better, from P13 and P15 with T23 (`runs/signoff_xlu_top.txt`,
`runs/signoff_xlu_top_p15.txt`); flat figures from the sign-off's faults run
on R1 and from `scripts/flat_timing.py` on T23 with P13
(`runs/flat_timing.txt`). Release commit `a13e56d`.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, tile | 889 ps at SS, 5% OCV | setup +2.7 ps at SS, +54.6 ps TT, +80.0 ps FF | T23 sign-off | met |
| Hold, tile | no violation | +27.4 ps SS, +16.1 ps TT, +5.8 ps FF, the same in shift | T23 sign-off | met |
| Shift, tile | 100 MHz | setup +915 ps at SS, hold as in function | T23 sign-off | met |
| Tile clock | planned tree, 230 ps, 40 ps spread | latency 204.7 ps, skew 48.4 ps at SS, port skew 29.3 ps, slew 44.0 ps at TT (sign-off) | T23 | latency met; spread missed by 8.4 ps against its 40 ps share of the skew budget (specification Table 10.9) |
| Top clock | clock-pin slew at most 60 ps at TT, port skew at most 44.45 ps | P24: slew passes, port skew 48.7 ps at SS (55 of 1,235 port registers over, the queue's slots early of the mean); earlier RTL: R1 one pin at 96.8 ps, port skew passes; P19 slew passes, port skew 55.6 ps | P24 sign-off, R1 release sign-off | open (port skew in P24) |
| Core clock, top | 889 ps at SS | P24 (current RTL): setup -107.0 ps at SS (292 of 27,033 endpoints, TNS -9.82 ns), the beat tag into the columns' outcome flops; earlier RTL: R1 -60.9 ps at SS (190 endpoints, TNS -2.97 ns), +104.6 ps TT, +161.1 ps FF; best -39.3 ps (P13) | P24 sign-off, R1 release sign-off, P13 | open |
| Hold, top | no violation | P24: -11.2 ps at FF in both modes (33 endpoints, the reduction return's stage registers); earlier RTL: R1 +13.6 ps SS, +11.4 ps TT, +8.2 ps FF | P24 sign-off, R1 release sign-off | open on P24, met on R1 |
| Flat timing | no violation | R1, func SS: setup -110.6 ps, hold -11.6 ps (sign-off faults run); T23 with P13: func SS setup -65.5 ps, hold +25.3 ps; FF setup +115.5 ps, hold +5.8 ps; shift passes | R1, T23 with P13 | open |
| Clock insertion | at most 590 ps, skew 100 ps | R1: 503.4 to 595.6 ps at SS with the derate, skew 92.2 ps (sign-off faults run); T23 with P13: 499.0 to 578.2 ps, skew 79.2 ps; FF 300.2 to 380.9 ps, skew 80.8 ps (`runs/clock_insertion.txt`) | R1, T23 with P13 | missed on R1 by 5.6 ps, met on P13 |
| Top congestion | no overflow before detailed routing | P13: none (M6 37.8%, M7 45.6%), detailed route without markers after seven passes; P14, P15, P16: none (M6 37.7 to 38.0%, M7 45.5 to 46.5%); P15 without markers after eight passes | P13 to P16 | met |
| Throughput | 1 wave per cycle | `bench_results_per_cycle` 1.0 | sign-off bench | met |
| Permute latency | at most 8 | 8 | sign-off bench | met |
| Scan latency | at most 17 | 16 | sign-off bench | met |
| Reduction latency | at most 17 | 11 | sign-off bench | met |
| Tile cells | about 24,000 (estimate) | 34,605 synthesized at ENTRIES 4, 44,934 routed | T23 | about 44% over the estimate, spec section 12 |
| Top own cells | about 11,000 (estimate) | 14,327 synthesized | P12 | |
| SLVT share | at most 32% | tile 8.5% after ECO, top 13.4% after ECO (flow reports) | T23, P15 | met |
| Tile utilization | 52% after global placement | 52.3% after global placement, 59.1% routed; 96.12 um square; `flow/check_floorplan.py` passes on T23's global placement and on P13 with it | T23, P13 | met |
| Tile die area | at most 9,350 um2 | 9,239 um2, cell area 5,180 um2 | T23 sign-off | met |
| Top die area | at most 208,700 um2 | 462.4 by 446.9 um (206,620 um2) | P13 sign-off | met |
| Channels | at most 12 um | 11.88 um | P10 | met |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.51% (3.5 mV); top 1.88% on VDD, 2.00% on VSS (14.0 mV at tile 8) | R1 release sign-off | met |
| Power at TT | | tile 11.30 mW (T23); top 218.9 mW with its tiles (P15) | sign-off | |
| DRC, LVS | clean | tile clean in the deck's windows and LVS clean; top (P24) LVS clean, DRC clean in the deck's 423 windows, routing check 1 M2, 1 M3 and 7 M6 spacing markers; earlier RTL: R1 56 M6 and 4 M7 routing markers, P21 routing check, DRC and LVS clean | P24 sign-off, R1, P21 | tile met, top open (routing in P24) |
| Scan chains | four a tile, joined at the top, `pclk` apart | tile 4 of 1,042 or 1,043; top 16 of 4,328 or 4,329 and one of 52; every chain shifts on the final netlists of T23 and P13 | `runs/checks_final.txt` | met |
| Four-state reset | no unknown control output | passes on the synthesized netlists of this RTL | CI | met |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off, CI | met |
| Mutants | all caught | the mutants check passes at both levels | sign-off, CI | met |

`ENTRIES` (register-file entries per lane, 4 to 12) is 4. The flow's own
synthesis of the tile gave 33,638 cells at 4 entries, 36,372 at 8 and 40,183
at 12, so 4 comes nearest the 24,000-cell estimate. The tile still stands
well over it, mainly because of the scan slice (17 combiners over 14
register stages) and the delay-oriented mapping at SS.

## What is open

- Tile. Signed off (T23). The spread of its own clock tree, 48.4 ps at
  SS, misses its 40 ps share of the skew budget (specification Table
  10.9) by 8.4 ps (pending row `tile_clock_spread`); the unit's 100 ps
  limit held with it in R1 (92.2 ps) and with P13 (79.2 ps), and P24's
  own tree takes the flat skew to 128.7 ps. Its setup margin at SS is thin (+2.7 ps, a
  `ctl_select` input into the capture register), and each ECO round's
  partial route can still stop on a pin without access (DRT-1231) and fall
  back to a new global route (runs/index.rst 3.39 and 3.40). Its hand-off
  abstract and timing models are committed in `views/` and the sign-off's
  `rebuilt` check passes on them (4 of 4).
- Top ECO. The nets of cells within 0.5 um of each changed cell are routed
  again with the repair's (P17: 70 minutes, no stop), nets with a tile pin
  only where the repair changed their own cells. Its detailed route runs on
  a gcell grid that no tile pin straddles (600 nm in x, 546 nm in y), since
  column 2's left edges lie on a line of the global router's 570 nm grid
  and the router stopped there on a tile pin without access (DR-48). The
  changed nets' guides were made on the old grid, and laid on the new one
  they took 10% more vias than R1's ECO and the worst path came out at
  -98.7 ps against -52.8 ps estimated (P19); guides made on the new grid
  are the next step. The top ECO must run alone: beside a sign-off's drc
  and faults steps it was killed for memory (P21's first start).
- Top clock tree after routing. In P24, the layout of the current RTL,
  the top's own registers are clocked 60 to 130 ps later after routing
  than the tree stage balanced them on placement parasitics (540.8 to
  617.8 ps at SS against 480.7 ps), which sets its setup (-107.0 ps),
  hold (-11.2 ps) and port skew (48.7 ps) misses (runs/index.rst 3.54).
  The tree stage is to balance the own registers on global-route or
  routed parasitics, or aim them earlier by the measured lateness, before
  the top is laid out again.
- Top timing on the earlier RTL. Setup at SS: R1 -60.9 ps at sign-off (column 3's outcome
  registers into tile 15's control pins, then the queue head into the
  columns' settings copies); best -39.3 ps (P13). The control's double
  crossing of the die is removed by placement in P23 (DR-49): -41.6 ps in
  the flow's view after its ECO, with the operands into row 3 and the beat
  tag into clock gate enables left; P23 is to be signed off next. Attempts that missed: the
  decode register at the strip's north end (P12), landing tracks with the
  ECO on the final tile views (P13), resistance-aware routing with the
  tree's leaves at their registers (P14, P15), non-leaf clock nets on M6
  and M7 (P16, R1), and delay stages taken off late register groups in
  the ECO (P17: -74.0 ps, since the groups' captured paths fell); P19's
  ECO on the pin-clear route grid ended at -98.7 ps. What
  limits it: the column copies' control wires (1.7 to 2.0 ps/um against
  0.7 assumed), operand wires at 0.84 ps/um, and the own registers' tree
  routed later than balanced.
- Top clocks. R1 leaves one clock pin at 96.8 ps of slew at TT, behind a
  cut part that held a register and a dummy load 108 um apart (DR-47).
  With the dummy loads left out and each part cut down to 50 um, P19's
  sign-off passes every clock-pin slew item; its port skew misses on
  `u_op_queue.dec_valid`, clocked 55.6 ps ahead of the mean (limit
  44.45 ps), and its latest own register (`g_column[1].u_ctl.ctl_valid`)
  sets the flat insertion at 615.1 ps.
- Top routing check. The ECO's partial route leaves signal wires 64 nm
  beside the trunk's 96 nm wires, where the LEF asks 72 nm (56 M6 and 4 M7
  markers in R1, 155 and 7 in P19; DR-46). The router reads the trunk's
  paths from the database at the layer's width, not the rule's; a level
  routed in one pass has no such marker (P18's final stage). The ECO now
  reads the trunk back with a rectangle of the rule's width over each M6
  and M7 path, as sign-off's DEF of the wiring has it, which makes the
  router's check see sign-off's markers (53 in a strip box of P19 against
  1 without), and routes any net in a marker with the trunk again. That
  ECO (P21) passes sign-off's routing check with no marker. P24's ECO
  laid the trunk net `clock_feed_0_out` again, and the routing check
  finds 7 M6 markers beside it that the ECO's check along the trunk did
  not see, besides the 2 markers that its partial route kept.
- Flat timing and insertion. R1's pair: setup -110.6 ps and hold -11.6 ps
  at SS, insertion 503.4 to 595.6 ps (limit 590) with 92.2 ps of skew; FF
  passes. T23 with P13 remains the best pair (setup -65.5 ps, insertion
  and skew met). The sign-off's faults check cannot show its two flat
  faults while the good pair fails.
- Top IR drop and DRC are met (R1: 1.88% and 2.00%; no marker in the
  deck's windows).
- Mutants. Three mutants of the top's draw (3, 5 and 26) survived every
  bench test in the sign-offs of P13 and P15. The bench now covers them:
  orphan beats behind lost operations at every queue position and tag,
  traffic after an APB reset ahead of the next APB write, and waves at and
  near each combiner's identity. `signoff run --only bench,coverage,mutants`
  passes at both levels with no survivor listed.
- Release. R1 is the first `make signoff` from a clean clone
  (doc/release.rst): 420.8 minutes in all (`runs/release_times.txt`); the
  tile passes under the release bars, the project's checks pass
  (`runs/checks_release.txt`), and the top's sign-off, the flat timing
  (`runs/flat_timing_release.txt`) and the insertion report
  (`runs/clock_insertion_release.txt`) fail on the items above. Release
  1.0 is cut at `a13e56d` with those items open.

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
