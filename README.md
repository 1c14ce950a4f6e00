# Cangzhou-AGG

Cangzhou-AGG is the distinct-count aggregation tile of a data-warehouse query
accelerator, built in ASAP7 at 900 MHz. It takes (group, value) pairs four per
cycle on a 256-bit AXI4-Stream, removes duplicates in hashed sets spread over
seven lane partitions, spills and replays through an AXI4 memory port when a
set overflows, and returns each group's distinct count on a second stream. An
AHB-Lite port on a separate fabric clock starts queries and reads status.

The tile `agg_tile` holds the spine and seven instances of the hardened lane
partition `agg_lane` (seven 128x64 two-port SRAMs each, 49 in the tile).

![placed tile](doc/images/agg_tile_placed.png)

## Status

Status as of the commit that last changed this file. Figures name their run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| resident throughput | 4.0 pairs/cycle | not yet measured | - |
| clock, core | 1.111 ns at SS, 5% OCV, 33 ps | lane placed: +367 ps (ideal clocks) | lane trial, `runs/2026-12-23-lane-trial-synthesis.rst` |
| tile size | about 208,000 cells | about 217,000 (7 lanes, estimate) | same |
| lane utilisation at start | 53% | 57.6% (to be refitted) | same |
| SLVT share | at most 25% | 0.8% (lane, placed) | same |

Closed: specification, interface, review table, protocol models, RTL of
both levels, synthesis and placement of both levels.

Open: clock trees, routing, GDS, views and sign-off of both levels; the ECO
revision.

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
| `signoff/`, `designs/` | sign-off configuration and locked limits of each level |
| `doc/` | specification, interface, floorplan, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS signs a
level off), Verilator, Yosys, OpenROAD, KLayout and the ASAP7 kit as laid out
by OpenROAD-flow-scripts, plus the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`.

## Test

```
make ci
```

`make ci` runs the function checks of both levels (lock, design, bench), the
lane's flow through placement with its equivalence proof, the early
constraint checks of both levels, and the floorplan check. `.ci/run` calls it.
