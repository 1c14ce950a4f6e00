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

The replay rate now reaches its bound in the RTL: each lane's input queue
has 32 entries of 55 bits, with one copy of GROUP_BASE, and the spine gives
32 credits a lane (`runs/2026-12-25-replay-rate.rst`). `spill1` replays
3.642 records per cycle against 3.6 with seven lanes, and every other bench
figure is unchanged. A holding stage beside each lane in the spine reached
the rate too but did not route, and was taken out. The lane and the base
tile were rebuilt on this RTL; the ECO revision was rebuilt from the new
base's routed tile.

Release 1.1 is not cut. No clean-checkout `make signoff` of the new RTL has
run. The figures below come from builds in the working tree of the design
files of commit `dec35f8` (RTL, flow and constraints are unchanged since),
made between 05:51 and 08:20 UTC on 2026-12-25 with signoff 1.6d. The
lane's second sign-off ran at `f4bfbd4`, and `runs/signoff.csv` holds the
figures of the base's run and of that lane run. The parts of `make ci`
ran on this tree, not from a clean clone: the function checks of both
levels (the lane's open only on its listed mutant score), the lane's
equivalence proof, the early checks of both levels and the floorplan check
with its failing case.

Verdicts:

- `agg_tile`, base revision: SIGNOFF FAIL on two items only. Its other 27
  checks pass, the replay goal among them (3.642), with setup +44.9 ps at
  SS and hold +8.6 ps at FF, drop 1.12%, DRC and LVS clean. `levels` fails
  because the lane's report said FAIL, and `goals` because the pending row
  of the replay rate no longer failed; that row is now removed. The run
  recorded its figures in `runs/signoff.csv`. After the lane's second run
  (below), a `--only levels,goals` run marks `levels` open, following the
  lane's open item; its goals need the whole run's figures.
- `agg_lane`: SIGNOFF OPEN, 27 checks pass (setup +353.4 ps, hold +9.4
  ps, drop 0.55%, 57.0 mW, DRC and LVS clean); open on its mutant score
  alone, 83.3% of all against 85% (control 80%), listed. The run recorded
  its figures in `runs/signoff.csv`.
- `agg_tile`, ECO revision: rebuilt from the new base's routed tile, with
  its own checks passing (clock network equal to the base's, lanes equal,
  disturbed 0 added, 0 removed, 278 resized and 291 moved against 1,190),
  but its sign-off was not run on this base (open). The stage's own
  timing, which holds the memory port 50 ps inside its budget, ends at
  -51.7 ps on that port at SS.
- The revision's own equivalence check (`make eq-eco`) now passes as a
  chain of three complete proofs (`runs/2026-12-25-eco-equivalence.rst`),
  and fails on a netlist with one register tied high.
- The project's own checks of the base: flat timing, latency, floorplan,
  power sources, gate checks (12 of 12), scan shift and the four-state run
  pass, and each failing case fails as it should.
  `make check-targets` passes 4 of 4 after both sign-offs, with the drop
  of both levels at 1.67% against 3%, and its failing case fails.

Release 1.0 stays buildable from its commit `e697e67`. Its release run
(`runs/2026-12-24-release-1.0-run.rst`) gave `agg_lane` SIGNOFF PASS (28
checks), and both revisions of `agg_tile` SIGNOFF OPEN on the replay rate
alone (3.319 against 3.6).

| Target | Specification | Base revision | ECO revision | Source |
|---|---|---|---|---|
| clock | 900 MHz at SS, 5% OCV, 33 ps setup and 8 ps hold uncertainty | lane setup +353.4 ps, hold +9.4 ps; tile setup +44.9 ps, hold +8.6 ps | sign-off not run on the new base | sign-off |
| memory port budget | 45% of the period (base), 55% (ECO) | met in the base's sign-off (slack, sdc) | stage timing -51.7 ps at SS with its 50 ps port margin; sign-off not run; the command's audit binds the locked 45% (open, `tool:`) | sign-off, `make eco` log |
| result pins | east edge (base), east third of the south edge (ECO) | east edge | south edge, x 361.744 to 403.504 um, packer's cells around x 385.4 um | `make eco` log |
| ECO disturbance | at most 2% of the spine's instances of each kind (1,190 of 59,549), lane master unchanged | | 0 added, 0 removed, 278 resized, 291 moved (stage log); lanes equal to the base's | `make eco`, `make check-eco-lane` |
| ECO clock network | no clock cell or net changed, no new register | | equal: 749 cells, 751 nets, 11,589 sinks | `make check-eco-clocks` |
| ECO equivalence | routed netlist equal to the RTL | | three complete proofs: RTL to synthesized (19 s), to base routed (6 s), to revision routed (3 s); the bad case fails | `make eq-eco`, `make eq-eco-bad` |
| flat timing, both levels | no negative slack | setup +35.7 ps (func, SS), hold +8.3 ps (func, FF); shift +748.7 ps and +8.3 ps | not run | `make flat-timing` |
| resident throughput | 4.0 pairs per cycle | 4.000 | same RTL | bench `workload` |
| spill rate, steady state | memory port bound, 3.6 a cycle | 4.000 records in turn, 3.997 at random, 4.000 pairs at the ingress | same RTL | bench `spill_sustained` |
| spill1 window | no goal: it includes the staging fill | 2.904 records per cycle | same RTL | bench `spill1` |
| replay rate | 3.6 records per cycle with 7 lanes replaying | 3.642 (3.191 with 6 lanes and 3.167 with 8, open) | same RTL and bench | bench `spill1`, `make bench-lanes` |
| latency | a pair completes within 9 cycles of entering its lane | 8 cycles | same RTL | `make check-latency` |
| outline | lane at most 11,800 um2, tile at most 140,000 um2 | lane 76.608 x 152.064 um (11,649 um2), tile 405.504 x 338.112 um (137,106 um2) | unchanged | sign-off goals |
| tile size | about 208,000 cells as placed | 245,419 (spine 48,159 + 7 x 28,180), 18% over (open) | | `make check-targets` |
| spine size | about 16,000 cells | 40,807 synthesized, 59,549 in the spine's layout with buffers | | sign-off figures, `make eco` log |
| lane size | about 24,000 cells | 25,573 synthesized | | synthesis log |
| SLVT share | at most 25% of cells | lane 0.3%, tile 9.9% | | `make check-targets` |
| static IR drop | lane 1.0%, tile 2.0%, 3% per rail | lane 0.55%, tile 1.12% | not run | sign-off |
| slew, capacitance, fanout | the kit's limits | pass at both levels | not run | sign-off |
| scan | every chain shifts | lane 8 chains of 751 to 755 flops; tile 7 clk chains of 7,595 to 7,596 and the hclk chain of 663, no mismatch; 75.96 us a pattern at 100 MHz | not run | `make scan-shift` |
| coverage | 90% of lines and branches | lane 99.7% / 98.9%, tile 99.8% / 99.5% | | sign-off |
| mutants | 85% of all, 70% of control | lane 25 of 30 (83.3%, open), control 80%; tile 100% of all and of control | | sign-off |
| DRC, LVS | no class of error beyond a stock block's | lane and tile clean | not run | sign-off |

Closed: specification and interface (`doc/`), the review table with its
tests (DR-1 to DR-46), the protocol models (`make model`), the RTL and the
testbench, coverage and mutants of the tile, synthesis, scan, floorplan,
placement, clock trees, routing, GDS and views of both levels, the base
tile's sign-off checks but `levels`, the ECO revision's scripted stage with
its frozen clock network and its own equivalence proof, and every other
target in the table that is met.

Open, each in `signoff/pending` with its best figure and cause, or below:
- the lane's mutant score, 83.3% of all against 85%: survivor 17, a queue
  partition bit stuck at 1, was killed by a monitor inside the lane, which
  sign-off's design check refuses in a bench, and no test at the lane's
  ports has been written yet (`runs/2026-12-25-replay-rate.rst`);
- the replay rate with 6 and 8 lanes, 3.191 and 3.167 against 3.6; with 8
  lanes the spill rates of release 1.0 stand below the bound too (2.414
  in turn, 3.360 at random), so the bounds hold at the built 7 lanes only
  (`runs/2026-12-25-replay-rate.rst`);
- the tile size, 245,419 placed cells against about 208,000 (spine 48,159
  and seven lanes of 28,180);
- the ECO revision's sign-off on the new base, which was not run, and its
  memory port, at -51.7 ps in the stage's timing with a 50 ps margin;
- a fault of the command: the ECO revision's 55% memory-port entry does not
  bind in its constraint audit, which keeps the locked 45% entry; the 55%
  constraints are timed, and the revision's own timing report stands in;
- release 1.1: no clean-checkout `make signoff` of this RTL has run, so
  none of these figures comes from a release run.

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
core reset, PAIRS_IN during an ingress stall); the lane's flow through placement with
its equivalence proof; the tile's placement; the early constraint checks of
both levels; and the floorplan check with its failing case. `.ci/run` calls
it. `make signoff` rebuilds both levels of the base to GDS and views, runs
the whole sign-off on each and the project's own checks, then builds the ECO
revision from the base's routed tile (`make eco`, `make views-eco`) and runs
its sign-off and its own checks. The lane's sign-off runs beside the tile's
flow, and the base's own checks beside the revision's flow and checks, with
one whole sign-off at a time. In that order it took 5 h 54 min on 15 cores in the release run of
`e697e67`.
`make signoff-eco` runs the ECO revision's sign-off alone. The hand-off
views of both revisions are listed in `doc/integration.rst`.
