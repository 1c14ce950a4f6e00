RTL freeze and outlines
=======================

The RTL is frozen at commit ``f5cfaf8``, the change that shares the lane's
staging rows among the spill partitions. It follows the runs and review
findings that called for RTL changes: the lane scan chain order of
``2026-12-23-tile-grid-and-ports.rst`` and the spill rate of
``2026-12-23-spill-staging.rst`` (DR-18). A later RTL change needs a reason
from a report, a review or a failing test.

The outlines below are fixed with it. They come from the floorplans of the
flow at that commit (``build/agg_lane/logs/2_floorplan.log`` and
``build/agg_tile/logs/2_floorplan.log``)::

  outline 83.520 x 139.392 um from 4141 um2 of swapped cells, 50 um2 of taps (estimate) and 1966 um2 of macros
  utilisation 52.9% (cells 4186 um2, macros 1966 um2, core 11631 um2)
  tile 445.824 x 371.520 um, lane 83.520 x 139.392 um, west strip 69.120 um, south strip 79.488 um, spine 11.520 um,  channels 9.792 um
  keep-out 69.120 x 119.808 um, 5.00% of the tile

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Die area
     - Notes
   * - ``agg_lane``
     - 83.520 x 139.392 um
     - 11,642 um2
     - 52.9% utilisation at the floorplan against 53%, seven register files
       of 8.36 x 33.6 um
   * - ``agg_tile``
     - 445.824 x 371.520 um, 1.200 to 1
     - 165,633 um2
     - seven lanes (81,494 um2), spine 11.520 um, channels 9.792 um, west
       strip 69.120 um, keep-out 69.120 x 119.808 um (8,281 um2, 5.00%) in
       the north-west corner

The locked limits in ``signoff/*.limits.toml`` do not yet hold these
outlines.
