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

Neither level is signed off: both are SIGNOFF OPEN, on the two rate goals
alone. The RTL is frozen at commit `f5cfaf8`, with the outlines of
`runs/2026-12-23-rtl-freeze.rst`: the lane is 83.520 x 139.392 um at 52.9%
and the tile 445.824 x 371.520 um. The ECO revision has not been started.

`make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RUN_FLAGS=--record` ran from
a clean checkout of commit `cd07045` on 2026-12-23, in 143 minutes
(`runs/2026-12-23-make-signoff.rst`). It rebuilt both levels to the same
layouts as the frozen run, ran the whole sign-off on the lane and the tile,
and then the project's own checks. Its verdicts:

- `agg_lane`: SIGNOFF OPEN. 27 checks pass; the goals stay open on the
  `spill1` spill rate and the replay rate.
- `agg_tile`: SIGNOFF OPEN. 27 checks pass; the goals stay open on the same
  two rates, and levels on the lane's OPEN verdict.
- own checks: every one passes (flat timing, targets, latency, floorplan,
  scan shift and the four-state run), and each failing case fails.

The figures below come from that run. `make ci` passed on a clean checkout
of commit `8f3dc0c`, with an empty HOME, in 16.3 minutes.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clock | 900 MHz at SS, 5% OCV, 33 ps setup and 8 ps hold uncertainty | lane setup +295 ps, hold +10.9 ps; tile setup +41.6 ps, hold +10.9 ps at FF | sign-off, each level |
| flat timing, both levels | no negative slack | setup +34.9 ps (func, SS), hold +11.0 ps (func, FF); shift mode +765.8 ps and +11.0 ps | `make flat-timing` |
| resident throughput | 4.0 pairs per cycle | 4.000 | bench `workload` |
| spill rate, sustained | memory port bound, 3.6 records per cycle | 4.00 in turn, 4.00 at random | bench `spill1`, sustained part |
| spill rate, `spill1` window | 3.6 records per cycle | 2.90 (open: the window includes the staging fill) | bench `spill1` |
| replay rate | 3.6 records per cycle with 7 lanes replaying | 3.32 (open) | bench `spill1` |
| latency | a pair completes within 9 cycles of entering its lane | 8 cycles | `make check-latency` |
| tile size | about 208,000 cells as placed | 251,905 (spine 47,834 + 7 x 29,153), 21% over (open) | `make check-targets` |
| lane utilisation at the floorplan | 53% | 52.9% | `make check-targets` |
| SLVT share | at most 25% of cells | lane 0.3%, tile 2.8% | `make check-targets` |
| static IR drop | lane 1.0%, tile 2.0%, 3% per rail | lane 0.28%; tile 1.02% on VDD and on VSS; 1.30% in all | sign-off, `make check-targets` |
| channels and spine | at most 12 um | spine 11.52 um, channels 9.79 um | `make check-floorplan` |
| scan | every chain shifts | lane 8 chains of 739 to 744 flops, tile 8 chains of 663 to 11,939 flops, no mismatch | `make scan-shift` |
| coverage | 90% of lines and branches | lane 99.7% / 98.9%, tile 99.8% / 99.5% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | lane 26 / 16, tile 30 / 20 | sign-off |
| DRC, LVS | no class of error beyond a stock block's | lane clean, tile clean | sign-off |

Closed: specification and interface (`doc/`), the review table with its
tests, the protocol models (`make model`), the RTL (frozen) and the
testbench, coverage and mutants, synthesis, scan, floorplan, placement, clock
trees, routing, GDS and views of both levels, equivalence, drop, DRC and LVS
at both levels, flat timing, and every other target in the table that is met.

Open, each in `signoff/pending`: the `spill1` spill rate (2.90, its window
includes the staging buffers' fill) and the replay rate (3.32, head-of-line
blocking in the crossbar), both after three attempts
(`runs/2026-12-23-spill-staging.rst`); the tile's `levels` check, which
waits for a lane run that passes; the tile size, 251,905 placed cells
against about 208,000, after the lane grew with the shared staging rows and
the spine kept 2.5 times its planned cells; the locked planned cell counts,
which are twice the requirements'. Also open: the ECO revision, and the lane
survivors of the mutant draw that no test catches
(`runs/2026-12-23-mutant-survivors.rst`).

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
