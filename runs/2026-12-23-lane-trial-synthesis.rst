Lane trial synthesis
====================

The first synthesis of ``agg_lane`` was run as soon as the lane RTL
elaborated, to size the lane outline. It used the slow-corner Liberty of the
LVT and SLVT cells, every register kept as written, and the functional
constraints at 1111 ps (``make synth-lane``).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, macros included
     - 21,700
   * - registers
     - 4,818
   * - area, cells and macros
     - 4,978.4 um2
   * - macros (7 x fakeregfile_128x64, 8.36 x 33.6 um)
     - 1,966.3 um2
   * - cell area
     - 3,012.1 um2
   * - SLVT cells
     - 154 of 21,693 (0.7%)
   * - estimated slack at 1111 ps
     - 9 ps

The estimate's latest path runs inside the input queue, from
``u_queue.head_onehot[20]`` to ``u_queue.count[4]``. From the synthesis
report (``build/agg_lane/reports/synth_results.txt``)::

  cells 21700
  registers 4818
  area 4978.391

Outline
-------

The outline is (cell area + macro area) / 0.53, at least 139 um tall for the
stack of four set banks (4 x 33.6 um), with both sizes on the 0.576 um grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - area at 53%
     - (3,012.1 + 1,966.3) / 0.53 = 9,393 um2
   * - height
     - 242 x 0.576 = 139.392 um
   * - width
     - 9,393 / 139.392 = 67.39, so 117 x 0.576 = 67.392 um
   * - outline
     - 67.392 x 139.392 um (9,394 um2)

The cell area is frozen in ``flow/agg_lane/setup.tcl``, so the outline does not
move with later synthesis runs. A run on the RTL as edited later the same hour
gave the same netlist.

Note that the scan swap (DFFHQNx1 at 0.292 um2 to SDFHx1 at 0.365 um2) adds
about 350 um2 after the outline is fixed. The floorplan therefore reports
57.6% with the swapped netlist and the taps, against 53.0% for the trial
netlist.

Placement
---------

The lane was then placed at that outline (``make place-lane``), with scan
flops, clock gates, 5% derates and 33 ps of setup uncertainty, on ideal
clocks. Port buffers (700), the scan enable's buffer tree and timing repair
took the cell count from 21,693 to 24,369.

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan
     - Placed
   * - cells (no taps or macros)
     - 21,693
     - 24,369
   * - taps
     - 1,360
     - 1,360
   * - utilisation
     - 57.6%
     - 60.2%
   * - setup slack, slow corner
     - 
     - +366.9 ps
   * - SLVT cells
     - 0.7%
     - 0.8%

The worst paths run from spill and status registers to their output ports,
whose budget is half the period. The worst register-to-register path, from
``u_queue.head_onehot[19]`` to ``u_probe.has_credit[7]`` through 14 cells,
has 376 ps to spare, so no RTL path needs attention at this stage.

Tile size and lane count
------------------------

The tile was synthesized with the lane as a black box at 6, 7 and 8 lanes.
Cells as placed were estimated with the growth seen from synthesis to
placement, which was 12.3% for the lane (21,693 to 24,369) and 26.4% for the
spine (36,826 to 46,548 cells, measured at 8 lanes).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Spine, synthesized
     - Spine, placed
     - Lanes, placed
     - Tile, placed
   * - 6
     - 34,158
     - 43,200 (estimate)
     - 146,214
     - 189,400
   * - 7
     - 36,653
     - 46,300 (estimate)
     - 170,583
     - 216,900
   * - 8
     - 36,826
     - 46,548
     - 194,952
     - 241,500

Seven lanes come nearest the planned 208,000 cells (4.3% over, against 9.0%
under at six lanes). Each lane
takes one pair a cycle, so seven lanes keep the resident throughput of four
pairs a cycle, and the spine has four lane columns at both 7 and 8 lanes.

Not checked
-----------

- Hold is not judged at this stage, because the clocks are ideal. The scan
  paths from QN to SI show up to 8.7 ps of hold miss, which the repair after
  clock tree synthesis must cover.
- The tile estimate at 6 and 7 lanes uses the spine's growth at 8 lanes.
