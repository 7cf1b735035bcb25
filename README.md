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

![Routed top (run P7): tiles as outlines, the top's M5 wires in red, strip cells in blue, M9 straps in purple](runs/xlu_top_routed.png)

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), and the run records are in `runs/`
(`index.rst`, with the sign-off excerpts `signoff_xlu_tile.txt` and
`signoff_xlu_top.txt`, the flat timing `flat_timing.txt` and the project
checks `checks_final.txt`).

## Status

Both levels are routed to GDS and have had a full sign-off run, and nothing
is signed off yet. The lane tile (run T11) passes 24 checks, DRC, LVS and IR
drop among them, and has `slack` and `electrical` open. The top (run P7)
passes 18 checks and fails `slack`, `clocks`, `ir`, `routing`, `drc`, `lvs`,
`electrical`, `sdc`, `equiv` and `rtl`; `levels` is open since the tile is.
Every open item stands in `signoff/pending` with its figure. The RTL is
frozen at commit `d8e6eff` (specification section 13).

The targets against the measured figures are given below. Tile figures come
from run T11 (RTL `d8e6eff`, flow of commit `52bd572` with the pin fix of
`7d44455`) and its sign-off run (`runs/signoff_xlu_tile.txt`); top figures
from run P7 (same RTL, flow of commit `8b173cf`) and its sign-off run
(`runs/signoff_xlu_top.txt`); flat figures from `scripts/flat_timing.py` on
both (`runs/flat_timing.txt`).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, tile | 889 ps at SS, 5% OCV | setup -35.8 ps at SS (106 endpoints, TNS -0.73 ns), TT +39.8 ps, FF +66.7 ps | T11 sign-off | open |
| Hold, tile | no violation | -8.6 ps SS, -12.7 ps TT, -12.2 ps FF (`scan_in[1]` into one scan input) | T11 sign-off | open |
| Shift, tile | 100 MHz | setup +928 ps at SS, hold as in function | T11 sign-off | hold open |
| Core clock, top | 889 ps at SS | setup -293 ps at SS (TNS -51.6 ns), decode register to the east column's control inputs; output setup -225 ps | P7 sign-off | open |
| Hold, top | no violation | -96 ps SS, -105 ps TT, -112 ps FF (reduction return, late clock) | P7 sign-off | open |
| Flat timing | no violation | func SS setup -351.2 ps (TNS -143.8 ns), hold -96.1 ps; func FF setup -32.3 ps, hold -111.9 ps; shift setup passes, hold as in function | T11 with P7 | open |
| Clock insertion | at most 590 ps, skew 100 ps | 598 to 749 ps at SS, skew 151 ps; 346 to 500 ps at FF, skew 155 ps, over all 68,553 `clk` registers | T11 with P7 | open |
| Throughput | 1 wave per cycle | `bench_results_per_cycle` 1.0 | T11 and P7 sign-off bench | met |
| Permute latency | at most 8 | 8 | sign-off bench | met |
| Scan latency | at most 17 | 16 | sign-off bench | met |
| Reduction latency | at most 17 | 11 | sign-off bench | met |
| Tile cells | about 24,000 (estimate) | 34,605 synthesized at ENTRIES 4, 43,298 routed | T11 | about 44% over the estimate, spec section 12 |
| Top own cells | about 11,000 (estimate) | 11,028 synthesized, 36,761 routed | P7 | |
| SLVT share | at most 32% | tile 7.8%, top 9.2% of cells (flow reports after routing) | T11, P7 | met |
| Tile utilization | 52%, square | 52.5% after global placement, 53.6% placed, 58.7% routed; 96.12 um square | T11 | open: placed 53.6% is outside 52 +- 1% |
| Tile area | | die 9,239 um2, cell area 5,148 um2 | T11 sign-off | |
| Channels | at most 12 um | 11.88 um | P7 | met |
| Top outline | near square | 462.4 by 446.9 um (206,624 um2) | P7 | |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.49% (3.4 mV); top 15.6% (109 mV) | sign-off | top open |
| Power at TT | | tile 11.1 mW; top 212 mW with its tiles | sign-off | |
| DRC, LVS | clean | tile clean; top 24 router markers, 70 deck markers, 5 shorts | sign-off | top open |
| Scan chains | four a tile, joined at the top, `pclk` apart | tile 4 of 1,042 or 1,043; top 16 of 4,284 or 4,285 and one of 52; every chain shifts on the final netlists | `runs/checks_final.txt` | met |
| Four-state reset | no unknown control output | passes on the final netlists | `runs/checks_final.txt` | met |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off, CI | met |
| Mutants | all caught | the mutants check passes at both levels | sign-off, CI | met |

`ENTRIES` (register-file entries per lane, 4 to 12) is 4. The flow's own
synthesis of the tile gave 33,638 cells at 4 entries, 36,372 at 8 and 40,183
at 12, so 4 comes nearest the 24,000-cell estimate. The tile still stands
well over it, mainly because of the scan slice (17 combiners over 14
register stages) and the delay-oriented mapping at SS.

## What is open

- Top timing. The decode register drives the control inputs of the tiles
  of the east column, about 400 um from the strip, at -293 ps, and tile 0's
  results reach `res_data` at -225 ps. Both need either a wire stage or a
  new budget split; the RTL is frozen, so a change needs this report as its
  reason.
- Top clock tree. The tile pins sit at 372 ps at SS after routing (308 ps
  before), over the 270 ps budget of design review DR-10, and the flat
  insertion exceeds 590 ps. Twelve `red_data` flops of the reduction return
  get a clock with 452 ps of slew, which also breaks their pulse width and
  hold.
- Top supply. Static drop is 15.6% against 2.25%, at one node of each
  mirrored tile and at cells in the horizontal channels; the routed
  picture shows the M9 straps over the tile columns' middles, not in the
  vertical channels as planned. The grid needs rework.
- Top routing. The detailed route left 180 violations after four passes and
  the route repair stage 24, in the strip at the row 1/2 boundary and at
  the middle channel's die-edge mouths (DR-25); DRC adds 70 M6 maximum-width
  markers over the tiles, not yet traced.
- Top `equiv` and `rtl`: the tiles' `scan_in` pins are rewired by the scan
  stitch and the command takes only ports under `[[inserted]]` (a `tool:`
  row); the scan shift simulation stands in.
- Top `sdc`: the function SDC gives the core scan ports no valid
  [min, max] budget.
- Tile: `ctl_valid` into the register file (-35.8 ps), hold on one scan
  input, twelve clock-gate SE pins at 331 ps of slew, `scan_out` ports
  without a port buffer, placed utilization 53.6%.
- `make signoff` from a clean checkout was started once (commit `7d44455`)
  and did not finish: it ran the tile through global routing (synthesis
  22 s, placement 146 s, tree 161 s, global route 316 s) and was killed by
  the kernel's out-of-memory handler 33 minutes into the tile's detailed
  route, while the top's sign-off ran beside it. No full clean-checkout
  time exists.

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
`tile-eco`, `tile-gds` and `tile-views` (and `tile-early-views` after the
tree), and the top with `top-synth`, `top-floorplan`, `top-place`,
`top-cts`, `top-grt`, `top-route`, `top-repair`, `top-final` and `top-gds`.
`TILE_VIEWS=build/xlu_tile/views_cts` starts the top on the tile's early
views; P7 ran that way and took its final stage on the routed views.
`make check-scan`, `check-reset` and `check-floorplan` run the project's
own checks on the final netlists, and `scripts/flat_timing.py` the flat
timing. Every stage reruns only when the content of its inputs changes.
`build/` holds all results and is not committed.
