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

Release 1.0 is commit `e697e67`. Its release run, one
`make signoff SIGNOFF_RUN_FLAGS=--record` from a fresh clone of that commit
in an environment holding only an empty HOME, PATH and LANG, ran from 17:34
to 23:28 UTC on 2026-12-24 through both levels of both revisions
(`runs/2026-12-24-release-1.0-run.rst`). Later commits touch only the
README and `runs/`. Every figure below comes from that run. It rebuilt
every layout from committed files; the lane's, the base tile's and the
revision's final DEF equal those of the earlier builds byte for byte.
`make signoff` ends with an error because `make eq-eco` fails, which is
listed. `.ci/run` passed on a clean clone of `e694dca` with an empty HOME and
four sign-off cores.

Neither revision of `agg_tile` is signed off: both end SIGNOFF OPEN, on
the listed replay miss alone. Every failed item stands in `signoff/pending`
with its best figure and cause. `agg_lane` is signed off (SIGNOFF PASS) and
serves both revisions unchanged. The RTL is the frozen design of `f5cfaf8`
with one later change, the tile's scan wiring
(`runs/2026-12-23-scan-balance.rst`).

Verdicts:

- `agg_lane`: SIGNOFF PASS, 28 checks. It serves both revisions.
- `agg_tile`, base revision: SIGNOFF OPEN. 28 checks pass, slew and drop
  among them; goals stay open on the replay rate, 3.319 against 3.6.
- `agg_tile`, ECO revision: SIGNOFF OPEN. 29 checks pass (lock, frozen
  with 0 changes to the clock tree, logic and outline, slack, electrical,
  drop 0.99%, DRC, LVS and routing among them); goals stay open on the
  base's replay rate alone. Disturbed: 2 added, 0 removed, 529 resized and
  360 moved against 1,291.
- The revision's own equivalence check (`make eq-eco`) failed without an
  answer, as listed.
- The project's own checks: all pass, and each failing case fails as it
  should.

| Target | Specification | Base revision | ECO revision | Source |
|---|---|---|---|---|
| clock | 900 MHz at SS, 5% OCV, 33 ps setup and 8 ps hold uncertainty | lane setup +318.4 ps, hold +10.6 ps; tile setup +24.4 ps, hold +4.3 ps | tile setup +20.5 ps, hold +4.3 ps | sign-off |
| memory port budget | 45% of the period (base), 55% (ECO) | output setup +194.4 ps | 611 ps in the constraints, timed by sign-off (+20.5 ps on `m_axi_wready`); the command's audit binds the locked 45% (open, `tool:`) | sign-off, `make eco` timing |
| result pins | east edge (base), east third of the south edge (ECO) | east edge, y 20.4 to 58.0 um | south edge, x 361.740 to 403.500 um, packer's cells around x 386.9 um | `make eco` log |
| ECO disturbance | at most 2% of the spine's instances of each kind (1,291), lane master unchanged | | 2 added, 0 removed, 529 resized, 360 moved; lanes equal to the base's | sign-off frozen figures, `make check-eco-lane` |
| ECO clock network | no clock cell or net changed, no new register | | equal: 1,048 cells, 1,050 nets, 11,582 sinks; frozen check 0 changes | `make check-eco-clocks`, sign-off |
| ECO equivalence | routed netlist equal to the RTL | | sign-off equiv (full proof against the synthesized netlist) and rtl pass; own check with the equivalence tool without answer (open) | sign-off, `make eq-eco` |
| flat timing, both levels | no negative slack | setup +15.9 ps (func, SS), hold +5.4 ps (func, FF); shift +714.7 ps and +5.4 ps | not run | `make flat-timing` |
| resident throughput | 4.0 pairs per cycle | 4.000 | same RTL | bench `workload` |
| spill rate, steady state | memory port bound, 3.6 a cycle | 4.000 records in turn, 3.997 at random, 4.000 pairs at the ingress | same RTL | bench `spill_sustained` |
| spill1 window | no goal: it includes the staging fill | 2.904 records per cycle | same RTL | bench `spill1` |
| replay rate | 3.6 records per cycle with 7 lanes replaying | 3.319 (open) | 3.319 (open) | bench `spill1` |
| latency | a pair completes within 9 cycles of entering its lane | 8 cycles | same RTL | `make check-latency` |
| outline | lane at most 11,800 um2, tile at most 140,000 um2 | lane 76.608 x 152.064 um (11,649 um2), tile 405.504 x 338.112 um (137,106 um2) | unchanged | sign-off goals |
| tile size | about 208,000 cells as placed | 251,910 (spine 48,049 + 7 x 29,123), 21% over (open) | | `make check-targets` |
| spine size | about 16,000 cells | 40,660 synthesized, 64,578 in the spine's layout with buffers | | sign-off figures |
| lane size | about 24,000 cells | 26,361 synthesized | | sign-off |
| SLVT share | at most 25% of cells | lane 0.3%, tile 11.4% | | `make check-targets` |
| static IR drop | lane 1.0%, tile 2.0%, 3% per rail | lane 0.33%, tile 0.98% (VDD) and 0.99% (VSS) | 0.99% | sign-off |
| slew, capacitance, fanout | the kit's limits | pass at both levels (tile's worst slew 0.2896 ns of 0.32) | pass (same worst) | sign-off |
| scan | every chain shifts | lane 8 chains of 739 to 744 flops; tile 7 clk chains of 7,505 to 7,506 and the hclk chain of 663, no mismatch; 75.06 us a pattern at 100 MHz | not run | `make scan-shift` |
| coverage | 90% of lines and branches | lane 99.7% / 98.9%, tile 99.8% / 99.5% | | sign-off |
| mutants | 85% of all, 70% of control | lane 27 of 30, 16 of 20; tile 30 of 30, 20 of 20 | | sign-off |
| DRC, LVS | no class of error beyond a stock block's | lane and tile clean | clean | sign-off |

Closed: specification and interface (`doc/`), the review table with its
tests (DR-1 to DR-29), the protocol models (`make model`), the RTL and the
testbench, coverage and mutants, synthesis, scan, floorplan, placement,
clock trees, routing, GDS and views of both levels in both revisions,
equivalence by sign-off, DRC and LVS, flat timing, the lane's whole
sign-off, the ECO revision's scripted stage with its frozen clock network,
and every other target in the table that is met.

Open, each in `signoff/pending` with its best figure and cause:
- the replay rate, 3.32 against 3.6, after four attempts; the last, a
  holding stage of four beats a lane in the crossbar, read 3.70 in the bench
  but missed setup by 183 ps at global route
  (`runs/2026-12-23-replay-holding-stage.rst`); the ECO revision carries the
  same miss;
- the tile size, 251,910 placed cells against about 208,000 (spine 48,049
  and seven lanes of 29,123);
- the ECO revision's own equivalence check with the equivalence tool, which
  gave no answer in three attempts; sign-off's equivalence checks pass on
  the revision (`runs/2026-12-24-eco-revision.rst`);
- a fault of the command: the ECO revision's 55% memory-port entry does not
  bind in its constraint audit, which keeps the locked 45% entry; the 55%
  constraints are timed, and the revision's own timing report stands in;
  version 1.6d of the command was tried again, with the same result.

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
to the whole run); the lane's flow through placement with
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
