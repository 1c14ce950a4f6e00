# Cangzhou-AGG

Cangzhou-AGG is the distinct-count aggregation tile of a data-warehouse query
accelerator, built in ASAP7 at 900 MHz. It takes (group, value) pairs four per
cycle on a 256-bit AXI4-Stream, removes duplicates in hashed sets spread over
seven lane partitions, spills and replays through an AXI4 memory port when a
set overflows, and returns each group's distinct count on a second stream. An
AHB-Lite port on a separate fabric clock starts queries and reads status.

The tile `agg_tile` holds the spine and seven instances of the hardened lane
partition `agg_lane`, each with seven 128x64 two-port SRAMs (49 in the tile).
Seven lanes were chosen at trial synthesis as the count nearest the planned
208,000 cells (`runs/2026-12-23-lane-trial-synthesis.rst`). The lane is
76.608 x 152.064 um and the tile 405.504 x 338.112 um
(`runs/2026-12-23-tile-outline.rst`).

![routed tile](doc/images/agg_tile.png)

## Status

With seven lanes the tile meets its rates: `spill1` replays 3.708 records
per cycle with read beats interleaved and 3.632 with each burst returned
whole and in address order, and the spill run with each lane's partitions
drawn at random gives 3.98. A read burst takes 16 credits of its lane when
it is issued, so read data never wait for a lane's queue; the lane's input
queue has 48 entries in four banks of 12. STATUS and the other read-only
registers read 0 once the fabric's copy is 32 `hclk` cycles old, as while
`rst_n` holds the core in reset. The ECO revision's added, removed,
resized and moved spine cells are held to one budget of 2%, and its
configuration includes its own locked limits, with the memory port at 55%.

The tile's check bench (`tests/tile`, `make tile-checks`) tests replay
with reads in order, spill with random partitions, STATUS during a core
reset, PAIRS_IN during an ingress stall, and the result stream held back
through a whole drain (`results_stall`), which fails when the first
column's lane count valid leaves reset at 1 (`make tile-checks-bad`,
`runs/2026-12-26-results-stall-test.rst`). The lane has a second bench at
its own ports (`tests/lane`), which its sign-off runs beside the tile's
bench.

Each level's sign-off runs, beside the flow's DRC deck, an own rule on the
whole GDS (`rules/short_edge_space.drc`): metal gaps under 18 nm on M1 to
M3 where an edge under 36 nm takes part, which the deck reports under none
of its rules. The deck itself reads sampled windows of 10 um (36 of the
lane's 128, 279 of the tile's 1394). The lane's row rail and the supply
via stacks on it stand up to 23 nm past its spine-side edge; the views
step lists those shapes beside the lane's abstract, and the tile's
detailed routing takes them as routing obstructions (`doc/floorplan.rst`,
`runs/2026-12-26-short-edge-gap.rst`).

The figures below come from the sign-off runs of one build, made in the
working tree at commit `c854237` on 2026-12-26 and 27 with signoff 1.6d on
15 cores, each with `--record`, and the project's own checks beside them,
in the order that `make signoff` runs them; the steps were run one by one,
not as that one target, and not from a clean checkout
(`runs/2026-12-26-short-edge-gap.rst`). The lane's final DEF equals that
of the clean run of `dac2aed` by SHA-256, and its figures are unchanged;
the base tile and the revision were routed again, with the lane's shapes
past its outline as routing obstructions. The revision's GDS and picture
were made by running their rules' commands by hand, after commit
`4f1478e` made them follow the revision's database. The commits since
`c854237` change a comment of the flow's helpers, those two rules,
documentation and run records; the comment changes what every stage's
stamp reads, so a rebuild redoes every stage (the lane's, redone so far,
gave the same DEF by SHA-256). In the working tree `lock` passed at each
level. CI's run of `.ci/run` on a clean checkout of `ea5d01d` passed in
32 min.

Verdicts:

- `agg_lane`: SIGNOFF PASS, 28 checks passed:
  setup +324.6 ps at SS, hold +10.3 ps at FF, drop 0.33%, 57.3 mW, DRC
  (the own spacing rule included) and LVS clean, coverage 99.7% of lines
  and 98.9% of branches, mutants 28 of 30 (93.3%) and 17 of 20 in control
  (85%).
- `agg_tile`, base revision: SIGNOFF PASS, 29 checks passed: setup
  +6.9 ps at SS, hold +11.0 ps at FF, drop 0.98% with the lanes' power
  (1.31% for both levels together), 428.6 mW, DRC clean (the deck on 279
  of 1394 windows, the own spacing rule on the whole die with no marker)
  and LVS clean, coverage 99.8% of lines and 99.5% of branches, mutants
  30 of 30 and 20 of 20 in control, `levels` passed on the lane's report
  of this build, and all seven goals met (replay 3.708, in order 3.632,
  spill 4.0 in turn and 3.980 at random, ingress 4.0, resident 4.0, die
  137,106 um2).
- `agg_tile`, ECO revision: SIGNOFF PASS, 30 checks passed, on this
  base: setup +6.9 ps at SS, hold +11.0 ps at FF, the memory port at 55%
  of the period (its outputs +97.9 ps at SS), drop 0.98%, 428.6 mW, DRC
  (the own spacing rule on the whole die with no marker) and LVS clean,
  the clock network and logic frozen (0 changes), and all eight goals
  met, 291 disturbed spine cells against 1,295 among them.
- The project's own checks: the tile's check bench at 7 lanes (all five
  tests) and its failing case, the own spacing rule on its two cases, flat
  timing, latency, floorplan, power sources, gate checks, scan shift and
  the four-state run pass, `make check-targets` passes 4 of 4, and each
  failing case fails as it should. At 6 lanes the check bench's replay
  with reads in order gives 3.325 against 3.6 and fails (listed).

Release 1.0 stays buildable from its commit `e697e67`. Its release run
(`runs/2026-12-24-release-1.0-run.rst`) gave `agg_lane` SIGNOFF PASS (28
checks), and both revisions of `agg_tile` SIGNOFF OPEN on the replay rate
alone (3.319 against 3.6).

| Target | Specification | Base revision | ECO revision | Source |
|---|---|---|---|---|
| clock | 900 MHz at SS, 5% OCV, 33 ps setup and 8 ps hold uncertainty | lane setup +324.6 ps, hold +10.3 ps; tile setup +6.9 ps, hold +11.0 ps | setup +6.9 ps, hold +11.0 ps | sign-off |
| memory port budget | 45% of the period (base), 55% (ECO) | met in the base's sign-off (slack, sdc); laid out against 55% | met in sign-off (slack 36 of 36, sdc 21 of 21; outputs +97.9 ps at SS); the stage's own report at 55%, clocks propagated: setup +31.1 ps, hold +73.1 ps at SS | sign-off, `make eco` |
| result pins | east edge (base), east third of the south edge (ECO) | east edge | south edge, pin centres at x 361.740 to 403.500 um | `make eco` log |
| ECO disturbance | added, removed, resized and moved spine cells together at most 2% of the spine (1,295 of 64,784), lane master unchanged | | 0 added, 0 removed, 0 resized and 291 moved, 291 together (stage log); 291 in sign-off's goal (at most 1,295); lanes equal to the base's | `make eco`, sign-off goals, `make check-eco-lane` |
| ECO clock network | no clock cell or net changed, no new register | | equal: 798 cells, 800 nets, 11,642 sinks; 11,635 registers and clock gates in both | `make check-eco-clocks`, `make eco` |
| ECO equivalence | routed netlist equal to the RTL | | three complete proofs: RTL to synthesized, to base routed, to revision routed; the bad case fails | `make eq-eco`, `make eq-eco-bad` |
| flat timing, both levels | no negative slack | setup +0.7 ps (func, SS), hold +11.3 ps (func, FF); shift +684.6 ps and +11.3 ps | not run | `make flat-timing` |
| resident throughput | 4.0 pairs per cycle | 4.000 | same RTL | bench `workload` |
| spill rate, steady state | memory port bound, 3.6 a cycle | 4.000 records in turn, 3.980 at random, 4.000 pairs at the ingress | same RTL | bench `spill_sustained` |
| spill rate, each lane's partitions at random | 3.6 | 3.961 to 3.987 over 8 inputs (7 lanes); 3.691 to 3.693 with 6 lanes, 3.979 to 3.997 with 8 | same RTL | `make tile-checks`, `make tile-checks-lanes` |
| spill1 window | no goal: it includes the staging fill | 2.904 records per cycle | same RTL | bench `spill1` |
| replay rate | 3.6 records per cycle with 7 lanes replaying | 3.708 with read beats interleaved, 3.632 with each burst whole and in order; 3.781 with a 20-cycle memory in order; with 6 lanes 3.339, 3.241 and 3.325 (open), with 8 lanes 3.889, 3.903 and 4.000 (the bench's 8-lane run on this RTL) | same RTL and bench | bench `spill1`, `make bench-lanes`, `make tile-checks(-lanes)` |
| STATUS during `rst_n` | no READY or BUSY once 40 `hclk` cycles of the reset have passed | met | same RTL | `make tile-checks` |
| PAIRS_IN during a stall | the accepted count within 40 `hclk` cycles | met | same RTL | `make tile-checks` |
| latency | a pair completes within 9 cycles of entering its lane | 8 cycles | same RTL | `make check-latency` |
| outline | lane at most 11,800 um2, tile at most 140,000 um2 | lane 76.608 x 152.064 um (11,649 um2), tile 405.504 x 338.112 um (137,106 um2) | unchanged | sign-off goals |
| tile size | about 208,000 cells as placed | 252,279 (spine 49,006 + 7 x 29,039 after detailed placement), 21% over (open) | | `make check-targets` |
| spine size | about 16,000 cells | 40,063 synthesized, 64,784 in the spine's layout with buffers | | synthesis log, `make eco` log |
| lane size | about 24,000 cells | 26,626 synthesized, 31,283 placed | | sign-off figures |
| SLVT share | at most 25% of cells | lane 0.3%, tile 9.3% | | `make check-targets` |
| static IR drop | lane 1.0%, tile 2.0%, 3% per rail | lane 0.33%, tile 0.98% with the lanes' power, 1.31% both levels together | 0.98% (tile) | sign-off, `make check-targets` |
| slew, capacitance, fanout | the kit's limits | pass at both levels | pass | sign-off |
| scan | every chain shifts | lane 8 chains of 866 to 870 flops; tile 7 `clk` chains of 8,519 to 8,523 and the `hclk` chain of 670, no mismatch; 85.23 us a pattern at 100 MHz | not run | `make scan-shift` |
| coverage | 90% of lines and branches | lane 99.7% / 98.9%, tile 99.8% / 99.5% | | sign-off |
| mutants | 85% of all, 70% of control | lane 28 of 30 (93.3%), control 17 of 20 (85%); tile 30 of 30 (100%), control 20 of 20 | | sign-off |
| DRC, LVS | no class of error beyond a stock block's | lane clean, tile clean; the own spacing rule at short edges finds no marker at either level | clean; the own rule finds no marker | sign-off |

Closed: specification and interface (`doc/`), the review table with its
tests (DR-1 to DR-46), the protocol models (`make model`), the RTL, the
testbench and the tile's and lane's own benches, coverage and mutants of
both levels, synthesis, scan, floorplan, placement, clock trees, routing,
GDS and views of both levels with the lane's shapes past its outline
kept clear by the tile's routing, the own DRC rule at short edges, the
sign-off of the lane and of both revisions of the tile, the ECO
revision's scripted stage with its frozen
clock network, one disturbance budget and its own equivalence proof, and
every other target in the table that is met.

Open, each in `signoff/pending` with its best figure and cause, or below:
- the replay rate with 6 lanes: 3.339 with read beats interleaved, 3.241
  with bursts in order, and 3.325 in the check bench, against 3.6
  (`tile_checks_lanes`); 7 and 8 lanes meet it. The sign-off verdicts
  above are of the tile as built, with 7 lanes; a 6-lane build of this RTL
  would miss the replay rate with reads in order. The cause is a memory
  round trip at each of a lane's region boundaries, since a lane has one
  region's reads outstanding; more credits do not change the figure
  (`scripts/replay_bound_probe.sh`, `runs/2026-12-26-six-lane-replay-bound.rst`);
- the tile size, 252,279 placed cells against about 208,000
  (`tile_cells`).

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | RTL: `agg_tile.v`, `spine/`, `lane/`, `common/` wrappers |
| `models/` | simulation models of the SRAM macro and the clock gate cell |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | Murphi models of the spill protocol and the lane pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: shared stages in `lib/`, one folder per level |
| `tools/` | the tool bindings, the synthesis script and tool versions (see `tools/README.rst`) |
| `signoff/`, `designs/` | sign-off configuration, locked limits and open items of each level |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, floorplan, models, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS signs a
level off), Verilator, Yosys, OpenROAD, KLayout and the ASAP7 kit as laid out
by OpenROAD-flow-scripts, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. `make model` needs Debian's
`rumur`.

## Test

```
make ci
```

`make ci` runs, at both levels, the sign-off command's lock, design, bench,
coverage and mutant checks (the goals need a measured layout and are left
to the whole run); the tile's check bench at 7 lanes (`make tile-checks`:
replay with reads in order, spill with random partitions, STATUS during a
core reset, PAIRS_IN during an ingress stall, results held back through a
drain) and its failing case (`make tile-checks-bad`); the own spacing
rule on its two small cases (`make check-short-edge-rule`); the lane's flow through placement with
its equivalence proof; the tile's placement; the early constraint checks of
both levels; and the floorplan check with its failing case. `.ci/run` calls
it. `make signoff` rebuilds both levels of the base to GDS and views, runs
the whole sign-off on each and the project's own checks, then builds the ECO
revision from the base's routed tile (`make eco`, `make views-eco`) and runs
its sign-off and its own checks. The lane's sign-off runs beside the tile's
flow, and the base's own checks beside the revision's flow and checks, with
one whole sign-off at a time. In that order it took 4 h 37 min on 15 cores
from a clean checkout of `dac2aed`, and failed only on the listed 6-lane
miss of `make tile-checks-lanes`.
`make signoff-eco` runs the ECO revision's sign-off alone. The hand-off
views of both revisions are listed in `doc/integration.rst`.
