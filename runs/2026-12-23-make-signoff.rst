Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RUN_FLAGS=--record`` ran in
a clean clone of commit ``de1db22``, which holds the frozen RTL
(``f5cfaf8``) and the flow of the present layouts. It rebuilt the lane and
the tile to GDS and views, ran the whole sign-off on the lane and then the
tile, and would then run the project's own checks. The lane and the tile
rebuilt to the same instance counts as the working tree (31,514 and 66,307
cells).

Lane
----

SIGNOFF OPEN: 27 checks pass, and only the goals stay open::

  OPEN  goals        2 of 4 items passed, 0 s
  SIGNOFF OPEN agg_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold
     - +295.0 ps, +10.9 ps
   * - drop
     - 0.28%
   * - power
     - 56.8 mW
   * - synthesized cells
     - 26,371
   * - coverage, lines and branches
     - 99.7%, 98.9%
   * - mutants, all and control
     - 26 of 30, 16 of 20
   * - spill rate (``spill1``), sustained in turn, sustained at random
     - 2.904, 4.000, 3.997
   * - replay rate
     - 3.319

The run recorded the lane's row of ``runs/signoff.csv``.

Tile
----

SIGNOFF FAIL on pending rows alone: 26 checks pass. DRC found no marker and
record wrote the tile's 19 figures, but both failed because the pending list
still named their old items; those rows are removed since. Levels and goals
stay open::

  FAIL  drc          3 of 5 items passed, 2050 s
          fail pending/rule/M7.W.2: nothing fails under the pending row agg_tile:drc:rule/M7.W.2: remove the row
  PASS  slack        36 of 36 items passed, 2922 s
  PASS  ir           2 of 2 items passed, 4404 s
  PASS  clocks       16 of 16 items passed, 5327 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row agg_tile:record: remove the row
  SIGNOFF FAIL agg_tile (not signed off): 26 passed; failed: drc, record; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup (func, SS), hold (FF)
     - +41.6 ps, +10.9 ps
   * - drop, VDD and VSS
     - 1.02%, 1.02%
   * - mutants, all and control
     - 27 of 32 drawn, 19 of 21

Unchecked
---------

The project's own checks (flat timing, targets, latency, floorplan, scan
shift and the four-state run) had not finished when this record was
written. Their last results are on the layouts before the freeze.
