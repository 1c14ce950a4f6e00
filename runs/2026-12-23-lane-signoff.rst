Lane to GDS and sign-off
========================

The lane was taken from the scan-stitched placement to GDS with ``make lane``
and signed off with ``signoff run signoff/agg_lane.toml`` on
``build/agg_lane/final.def`` and ``final.gds``. The flow repairs setup with a
20 ps margin and hold with 12 ps at the tree and at global route, at both
corners. The ECO stage on the routed layout repairs again where setup is
under 5 ps or hold under 8 ps. The routed layout read 348.7 ps and 9.3 ps, so
the ECO had nothing to do. A trial of the stage with a 12 ps hold margin
repaired 33 endpoints with 491 buffers, and the changed nets routed again
with no marker.

Stages
------

Run times are wall times with 4 threads, while a sign-off run used 8 cores
beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup (ps)
     - Hold (ps)
     - Other
     - Time
   * - floorplan
     - 21,693
     -
     -
     - utilisation 52.7%
     - 4 s
   * - placement
     - 24,360
     - +371.3
     - -8.0 (ideal clocks)
     - utilisation 55%
     - 16 s
   * - clock tree and repair
     - 25,760
     - +347.1
     - +12.0
     - 1,197 hold buffers
     - 10 s
   * - global route and repair
     - 25,940
     - +347.4
     - +12.0
     - no overflow
     - 12 s
   * - detailed route
     - 25,940
     - +348.7
     - +9.3
     - 0 markers
     - 11 s
   * - ECO, fill
     - 25,940
     - +348.7
     - +9.3
     - 148,428 fillers
     - 8 s
   * - GDS, views, pictures
     -
     -
     -
     -
     - 40 s

The slacks are the flow's own, on extracted wires from the detailed route
on. The whole flow from the floorplan takes under two minutes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS
     - Hold WNS (ps)
     - Hold TNS
   * - func
     - SS
     - +354.2
     - 0
     - +25.4
     - 0
   * - func
     - TT
     - +407.0
     - 0
     - +15.6
     - 0
   * - func
     - FF
     - +432.3
     - 0
     - +9.5
     - 0
   * - shift
     - SS
     - +4,798.7
     - 0
     - +25.4
     - 0
   * - shift
     - TT
     - +4,851.5
     - 0
     - +15.6
     - 0
   * - shift
     - FF
     - +4,876.8
     - 0
     - +9.5
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 73.728 x 139.392 um (10,277 um2)
   * - placed cells, fill and taps aside
     - 25,940 (3,811.8 um2)
   * - utilisation, cells, taps and macros over the core
     - 56.7% (52.7% at the floorplan)
   * - SLVT cells
     - 222 of 25,940 (0.9%)
   * - clock insertion delay, mean of the registers
     - 190.1 ps SS, 141.9 ps TT, 114.3 ps FF
   * - clock skew
     - 15.1 ps
   * - port registers, farthest from the mean arrival
     - 9.5 ps
   * - clock slew at the registers, TT
     - 23.8 ps
   * - power, workload at 1.111 ns
     - 57.0 mW, of which 48.8 mW in the register files
   * - static IR drop
     - 2.6 mV, 0.37% (limit 1.0%)
   * - signal wire
     - 181,107 um, 275,490 vias
   * - router markers, DRC markers judged
     - 0, 0 (13,364 in rules that stock blocks break too)

The flow's own drop estimate (``make ir-lane``), with every net at an
activity of 0.2 and 2 mW a register file, gives 0.45% on VDD and 0.47% on
VSS.

Verdict
-------

``SIGNOFF FAIL``, with 23 checks passed and the function group failed. Every
check outside the function group passed: placement, grid, size, structure,
design, equiv, rtl, crossings, macros, parasitics, electrical, slack,
corners, clocks, sdc, constrained, exceptions, routing, lvs, drc, power, ir
and lock. Antenna (no rules in the kit), frozen, rebuilt, levels, goals and
faults had nothing to judge. The figures were written to ``runs/signoff.csv``.

Bench, coverage, mutants and gatesim failed in the testbench, which is still
being finished (6 of 15 bench runs passed; ``spill1`` reports a spill record
of the wrong lane). No layout item is open, so ``signoff/pending`` has no
row for the lane.

Not checked
-----------

- Flat timing with the tile, where hold is expected 4 to 6 ps worse than the
  lane's +9.5 ps.
- The tile floorplan with the wider lane, which stops at its west strip
  minimum (``2026-12-23-lane-outline.rst``).
