Lane outline after the scan swap
================================

The lane outline had been derived from the cell area of the trial synthesis.
The scan swap (DFFHQNx1 at 0.292 um2 to SDFHx1 at 0.365 um2) and the taps come
after the outline, so the floorplan held 3,443 um2 of cells where 3,012 um2
had been planned, and the floorplan check failed::

  FAIL  lane: utilisation 57.6% at the floorplan, 50 to 56% allowed
  FAIL  lane: flow/agg_lane/setup.tcl sets max_routing_layer None, the plan's top signal layer is M5

Fix
---

``flow/agg_lane/floorplan.tcl`` now derives the width from the netlist as it
will be after the swap. Each DFFHQNxN counts at the area of its SDFHxN twin,
and the taps are estimated from the row count (two end caps a row and one tap
per two tap distances between the macro columns):

.. code-block:: none

   width  = (swapped cells + taps + macros) / 0.53 / height, on the 0.576 um grid
   height = 139 um or more, on the 0.576 um grid

The lane setup gives ``max_routing_layer`` M5, and the stages from the clock
tree on route signals on M2 to M5 and clocks on M4 and M5. The supply pins are
the M5 straps, clipped to the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells after the swap, taps included
     - 3,443 um2
     - 3,449 um2 (3,403 swapped cells, 47 of taps estimated, 45 placed)
   * - outline
     - 67.392 x 139.392 um
     - 73.728 x 139.392 um (10,277 um2)
   * - utilisation at the floorplan
     - 57.6%
     - 52.7%
   * - floorplan check, lane rules
     - 2 failed
     - all passed

The straps were moved too. A strap pair stood 0.7 um from the pin edge of the
east banks, where the router later left knots (see
``2026-12-23-lane-route.rst``). The floorplan now puts the pairs on the M5
track farthest from both macro pin edges, x = 4.944 um, 2.34 um clear of them.

Open
----

The lane is 6.3 um wider than before. The tile floorplan, which is derived
from the lane outline, stops at its own minimum for the west strip::

  error: the west strip is 21.88800000000003 um wide, less than 40.0 um

so ``make check-floorplan`` does not reach the tile rules. The lane rules
were checked by the same script on the lane's DEFs alone and all passed.
