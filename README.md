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
208,000 cells (`runs/2026-12-23-lane-trial-synthesis.rst`).

![routed tile](doc/images/agg_tile.png)

## Status

Neither level is signed off. The lane's whole sign-off run passes every check
but its two rate goals (SIGNOFF OPEN); the tile's first whole run failed and
its open items are listed in `signoff/pending`. The ECO revision has not been
started.

Figures below come from these runs, on the RTL of commit `e37d530` (the last
RTL change):

- lane: whole `signoff run signoff/agg_lane.toml` of 2026-12-23, layout built
  by the flow of commit `d00200e` (`runs/2026-12-23-lane-signoff.rst`);
- tile: whole `signoff run signoff/agg_tile.toml` of 2026-12-23, layout built
  by the flow of commit `8853776` (`runs/2026-12-23-tile-route.rst`);
- own checks: `make flat-timing`, `make check-targets`, `make check-latency`
  on those layouts.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clock | 900 MHz at SS, 5% OCV, 33 ps setup and 8 ps hold uncertainty | lane setup +313 ps, hold +10.4 ps; tile setup +74 ps, hold -3.3 ps at FF (3 endpoints) | sign-off, each level |
| flat timing, both levels | no negative slack | setup +24.8 ps, hold +8.2 ps, func and shift at SS and FF | `make flat-timing` |
| resident throughput | 4.0 pairs per cycle | 4.000 | bench `workload` |
| spill rate | memory port bound, 3.6 records per cycle | 1.97 (open) | bench `spill1` |
| replay rate | 3.6 records per cycle with 7 lanes replaying | 3.30 (open) | bench `spill1` |
| latency | a pair completes within 9 cycles of entering its lane | 8 cycles | `make check-latency` |
| tile size | about 208,000 cells as placed | 217,300 (spine 46,885 + 7 x 24,345) | `make check-targets` |
| lane utilisation at the floorplan | 53% | 52.7% | `make check-targets` |
| SLVT share | at most 25% of cells | lane 1.1%, tile 9.7% | `make check-targets` |
| static IR drop | lane 1.0%, tile 2.0%, 3% per rail | lane 0.37%; tile not measured (feed points rejected) | sign-off |
| channels and spine | at most 12 um | spine 11.52 um, channels 9.79 um | `make check-floorplan` |
| coverage | 90% of lines and branches | tile 99.8% / 99.5%, lane 99.7% / 98.8% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | tile 28 / 18, lane 26 / 15 | sign-off |
| DRC, LVS | no class of error beyond a stock block's | lane clean; tile fails (mirrored lanes misplaced in the GDS merge) | sign-off |

Closed: specification and interface (`doc/`), the review table with its
tests, the protocol models (`make model`), the RTL and the testbench, coverage
and mutants, synthesis, floorplan, placement, clock tree, routing, GDS and
views of the lane, and the lane's sign-off apart from its rate goals.

Open: the spill and replay rate goals; at the tile, the lane chain order of
the scan stitch against the RTL (equivalence), hold at the fast corner, the
IR feed points, the M7 strap width, unread inputs, the mirrored lanes in the
GDS merge (DRC and LVS) and a whole run on the final layout; `make signoff`
from a clean checkout has not yet been run end to end; the ECO revision.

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
goals, coverage and mutant checks; the lane's flow through placement with
its equivalence proof; the tile's placement; the early constraint checks of
both levels; and the floorplan check with its failing case. `.ci/run` calls
it. `make signoff` rebuilds both levels to GDS and runs the whole sign-off and
the project's own checks.
