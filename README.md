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

![Routed lane tile: standard cells, M5 signal wires and the M5 supply straps](runs/xlu_tile_routed.png)

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), and the run records are in `runs/`
(`index.rst`, with the sign-off excerpt `signoff_xlu_tile.txt`).

## Status

The lane tile is routed and has had its first full sign-off run. It passes
24 checks, DRC, LVS and IR drop among them, and fails `slack` and
`electrical`, so nothing is signed off yet. The top is placed and has its
clock tree; its global route ended with 51,625 overflows, so it has no
routed database, GDS or sign-off run yet. RTL freeze has not been
declared.

The targets against the measured figures are given in the table below. Tile
figures come from run T9 (RTL of commit `ddd8c92`, the flow of commit
`baf10c6` without its tile port buffers) and its sign-off run; top figures
come from run P4 and its clock tree stage on the T9 tile views. Top timing
is the flow's own estimate, not sign-off.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, tile | 889 ps at SS, 5% OCV | setup -112 ps (820 endpoints), TT -14 ps, FF +27 ps | T9 sign-off | open, in `signoff/pending` |
| Hold, tile | no violation | -66 ps at SS, -45 ps at FF (inputs into the capture register) | T9 sign-off | open, in `signoff/pending` |
| Shift mode, tile | 100 MHz | setup +894 ps at SS, hold as in function | T9 sign-off | hold open |
| Core clock, top | 889 ps at SS | WNS -56 ps, TNS -9.6 ns after the tree (estimate) | P4 tree stage | open |
| Throughput | 1 wave per cycle | `bench_results_per_cycle` 1.0 | T9 sign-off bench | met |
| Permute latency | at most 8 | 8 | T9 sign-off bench | met |
| Scan latency | at most 17 | 16 | T9 sign-off bench | met |
| Reduction latency | at most 17 | 11 | T9 sign-off bench | met |
| Tile cells | about 24,000 (estimate) | 33,493 synthesized at ENTRIES 4, 40,298 routed | T9 | about 40% over the estimate, see spec section 10 |
| Top own cells | about 11,000 (estimate) | 11,028 synthesized (1,905 flops), 32,186 after the tree and hold repair | P4 | |
| SLVT share | at most 32% | tile 6.9%, top 4.8% of cells | T9, P4 | met |
| Tile utilization | 52%, square | 53.2% placed, 59.0% routed, 93.42 um square | T9 | open: placement is over 52 +- 1% |
| Channels | at most 12 um | 11.88 um | P4 | met |
| Outline | near square | 453.8 by 438.2 um | P4 | |
| Clock insertion | at most 590 ps, skew 100 ps | flat 522 to 617 ps at SS, skew 94 ps; 310 to 385 ps at FF, skew 74 ps (top parasitics estimated) | T9 with P4, `runs/flat_timing_estimate.txt` | open: 27 ps over at SS |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.47% (3.3 mV) | T9 sign-off | top open |
| Power | | tile 10.7 mW at TT on the workload | T9 sign-off | |
| DRC, LVS | clean | tile clean | T9 sign-off | top open |
| Scan chains | four a tile, joined at the top, `pclk` apart | tile 4 of 1,042 or 1,043; top 16 of 4,284 or 4,285 and one of 52; the shift simulation passes every chain | T9, P4 | top not routed |
| Coverage | 90% of lines and branches | 100% at both levels | CI | met |
| Mutants | all caught | tile 30 of 30 and 20 of 20, top 27 of 30 (3 equivalent) and 20 of 20 | CI | met |

`ENTRIES` (register-file entries per lane, 4 to 12) is 4. The flow's own
synthesis of the tile gave 33,638 cells at 4 entries, 36,372 at 8 and 40,183
at 12, so 4 comes nearest the 24,000-cell estimate. The tile still stands
about 40% over it, mainly because of the scan slice (17 combiners over 14
register stages) and the delay-oriented mapping at SS.

## What is open

- Top routing. The global route on the T9 views overflowed 51,625 times
  (30,297 on M6), so the plan's M6 and M7 budget over the tiles (design
  review DR-5 and DR-9) does not hold. `runs/xlu_top_congestion.png` shows
  three causes: operands and results funnelling through the middle channel
  to ports near the middle of the north and south edges, the row 1/2
  boundary where the control bundle and the stride-8 and stride-16
  exchanges cross, and the top's supply vias down to the tiles' M5, which
  take M6 and M7 tracks. Halving the M8 straps over the tiles cut the
  overflow by 4% only. A detailed route of the top went from about 42,000
  violations after its first pass to 13,588 late in its second and was
  stopped unfinished, so no routed top database, GDS or sign-off run
  exists yet.
- Tile timing. `ctl_valid` into the register file's entry gates misses by
  112 ps: the gates' clock pins sit ahead of their buffer trees, so the
  gating check gets about 80 ps less than a flop. Hold from the control
  inputs into the capture register misses by 66 ps, where repair stopped
  because the same paths miss setup. The result outputs miss their 735 ps
  budget by 20 to 30 ps.
- Tile electrical check: five clock-gate enables at 323 ps of slew against
  320 ps. The flow now buffers every tile port, which T9 predates.
- Flat timing, clock insertion and skew across the hierarchy have run only
  with the top's placement-estimated parasitics: SS setup -196 ps inside
  tile 13 behind an unbuffered 84 fF tile output, insertion up to 617 ps. The scan shift and the
  four-state reset simulations pass on the routed tile and the top's netlist
  after its tree, not on a routed top.
- RTL freeze, `make signoff`, and the review records for DR-5, DR-8, DR-9
  and DR-11.

Every unmet item stands in `signoff/pending`.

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
netlists and the floorplan and chain check. On a clean clone it passed all
nine steps in 17 minutes 19 seconds on 15 cores (commit `cbf6039`).

The tile builds with `make tile-synth`, `tile-floorplan`, `tile-gpl`,
`tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`,
`tile-gds` and `tile-views`, and the top with `top-synth`, `top-floorplan`,
`top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` and `top-gds`.
`make check-scan`, `check-reset` and `check-floorplan` run the project's
own checks on the final netlists, and `scripts/flat_timing.py` the flat
timing. Every stage reruns only when the content of its inputs changes.
`build/` holds all results and is not committed.
