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

![Placed top: the 4 by 4 tile array with the top's logic in the west strip and channels, M9 supply](runs/xlu_top_placed.png)

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), and the run records are in `runs/`.

## Status

This is the trial netlist: full-size RTL, testbench, constraints and both
levels placed on their floorplans at the real clock. Clock trees, scan
stitching, routing, GDS and the full sign-off have not been run, so nothing
is signed off yet. RTL freeze has not been declared.

The targets against the measured figures are given in the table below.
Tile figures come from commit `21db901` (run T5 of `runs/`) and top
figures from commit `0caa8bd` (run P3), unless the row says otherwise. Timing is OpenROAD's estimate after
placement at SS with ideal clocks, 5% derates and 27 ps uncertainty, not
sign-off timing.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock | 889 ps at SS, 5% OCV | tile WNS +0.2 ps, TNS 0; top WNS +0.4 ps, TNS 0 (placed, ideal clocks) | T5, P3 | open until routed sign-off |
| Hold at SS and FF | no violation | not run (no clock tree) | | open |
| Throughput | 1 wave per cycle | `bench_results_per_cycle` 1.0 | signoff bench | met in RTL simulation |
| Permute latency | at most 8 | 8 | signoff bench | met in RTL simulation |
| Scan latency | at most 17 | 16 | signoff bench | met in RTL simulation |
| Reduction latency | at most 17 | 11 | signoff bench | met in RTL simulation |
| Tile cells | about 24,000 (estimate) | 34,274 synthesized at ENTRIES 4, 36,139 placed | T5 | about 40% over the estimate at the smallest ENTRIES, see spec section 10 |
| Top own cells | about 11,000 (estimate) | 10,192 synthesized | P3 | |
| SLVT share | at most 32% | tile 5.3%, top 5.0% of synthesized cells | T5, P3 | met at synthesis |
| Tile utilization | 52%, square | 52.2%, 93.96 um square | T5 | met at placement |
| Channels | at most 12 um | 11.88 um | P3 | met |
| Outline | near square | 453.8 by 438.2 um | P3 | |
| Clock insertion | at most 590 ps, skew 100 ps | not run | | open |
| Static IR drop | 0.75% tile, 2.25% top | not run | | open |
| DRC, LVS | clean | not run | | open |

`ENTRIES` (register-file entries per lane, 4 to 12) is 4. The flow's own
synthesis of the tile gave 33,638 cells at 4 entries, 36,372 at 8 and 40,183
at 12 (before the last control change), so 4 comes nearest the 24,000-cell
estimate. The tile still stands about 40% over it, mainly because of the
scan slice (17 combiners over 14 register stages) and the delay-oriented
mapping at SS.

## What is open

- Clock trees, scan chain stitching, routing, fill, GDS, abstracts from the
  routed tile, and every sign-off check that needs them (timing with
  parasitics, clocks, power, IR drop, DRC, LVS, equivalence, crossings).
- Coverage and gate-level simulation have not been run. Mutants run in CI.
  The tile's run catches 30 of 30 mutants and 19 of 20 in control logic (the
  survivor, `reset_q` stuck at 0 on the scan stage valid, needs a better
  test). The top's run cannot start, because with no mutant on seven of the
  ten bench runs fail on the RTL as Yosys reads it, while the RTL as written
  passes all ten. The cause is not found, and the item stands in
  `signoff/pending`.
- The tile port budgets in `constraints/xlu_tile_func.sdc` were planned for
  an 81 um tile and are not yet re-derived for the 94 um tile that the flow
  built; the specification's port-budget table and the SDC differ in some
  rows (for example `opnd_data` and `net3_out`).
- The top's clock budget of 270 ps was set for a shorter trunk and has not
  been rechecked.
- Flat timing across the hierarchy, the scan shift simulation and the
  four-state reset simulation are not written yet.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout's Python
module, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

## Commands

The test command, run by CI:

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants` at both levels, the tile flow through global
placement, `signoff run --early` at both levels and the floorplan check.
On a clean clone it took 11 minutes 55 seconds on 15 cores.

Other targets: `make tile-place`, `make tile-views`, `make top-place`,
`make top-picture`, `make all`. Every stage reruns only when the content of
its inputs changes. `build/` holds all results and is not committed.
