Release 1.0 run
===============

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran in a fresh clone of commit
``e697e67``, in an environment holding only HOME (an empty folder), PATH
and LANG, from 17:34 UTC on 2026-12-24, with version 1.6d of the sign-off
command. Nothing the run reads changed while it ran: the clone stayed at
``e697e67`` throughout. The run follows the order of ``9e50b47``: the lane's
flow, the lane's sign-off beside the tile's flow, the tile's sign-off alone,
the project's own checks beside the ECO revision's flow and checks, and the
revision's sign-off.

Lane
----

The lane's flow, synthesis to GDS and views, took 4 minutes (17:35 to
17:38), and its sign-off 36 minutes, beside the tile's flow::

  SIGNOFF PASS agg_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its final DEF equals that of the main checkout's build (sha256
``00e77aedd3e7d8d6...``), and the 19 figures written to the figure file are
those already committed: setup +318.4 ps, hold +10.6 ps, 56.8 mW, 26,371
synthesized cells.

Tile, base revision
-------------------

The tile's flow took 34 minutes (to 18:12), and its sign-off 106 minutes
(18:13 to 19:59)::

  PASS  ir           2 of 2 items passed, 5723 s
  PASS  routing      6 of 6 items passed, 6290 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        5 of 6 items passed, 0 s
  SIGNOFF OPEN agg_tile (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The final DEF equals the one of the earlier release run of ``099f67e``
(sha256 ``b671d2ab03bfd815...``), and so do the figures: setup +24.4 ps
(func, SS), hold +4.3 ps (FF), worst slew 0.2896 ns at SS against 0.32 ns,
drop 0.98% (VDD) and 0.99% (VSS) against 2.0%, 425.0 mW (workload, TT),
mutants 30 of 30 and 20 of 20. The goals stay open on the replay rate
alone: 3.319 records per cycle against 3.6, as listed in
``signoff/pending``.

The pictures that the flow draws have the same pixels as the committed
ones; only the PNG time and text chunks differ, so they were not copied.

Own checks
----------

The project's own checks ran from 19:59 to 21:46, beside the revision's
flow; all passed, and each failing case failed as it should:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - no negative slack: func setup +15.9 ps (slow), hold +5.4 ps (fast);
       shift +714.7 ps and +5.4 ps
   * - ``check-targets``
     - 4 passed, 0 failed: lane utilisation 52.9%, SLVT 0.3% (lane) and
       11.4% (tile), drop of both levels 1.32%; 251,910 placed cells
       reported (spine 48,049 + 7 x 29,123)
   * - ``check-targets-bad``
     - fails as it should, at 4.49% with the lane's drop set to 3.5%
   * - ``check-latency``, ``-bad``
     - 45 pairs, worst 8 cycles against 9; fails as it should at 7
   * - ``check-floorplan``, ``-bad``
     - pass; fails as it should on a top-row lane mirrored
   * - ``check-power-sources``, ``-bad``
     - both configurations hold the 207 VDD and 222 VSS points; fails as
       it should on one moved point
   * - ``gate-checks``, ``-bad``
     - 12 of 12 tests pass; all 12 fail as they should with the spill
       gate's enable held
   * - ``four-state``
     - pass; the skid-valid case is detected
   * - ``scan-shift``, ``-bad``
     - lane chains of 739 to 744 flops and tile chains of 663 to 7,506, no
       mismatch; with one lane link tied low, chain 5 shows 130
       mismatches from cycle 748 and the cut is found

ECO revision
------------

The revision's flow and checks ran from 19:59, beside the own checks.
``make eco`` gave the stage log of the earlier builds: result pins from
x 361.744 to 403.504 um around the packer's cells at x 386.9 um; 2 added,
0 removed, 529 resized and 293 moved against 1,291; clock network of
1,048 cells, 1,050 nets and 11,582 sinks, equal to the base's, and 11,575
registers and clock gates before and after. Its final DEF equals the one
of the main checkout's build (sha256 ``5690a95eae0fa412...``). The
revision's own timing of the memory-port paths at 55% reads +77.3 ps setup
and +114.9 ps hold at the slow corner. ``check-eco-clocks`` found the
clock network equal, and its failing case (one clock buffer resized) was
found. The seven lane instances are placed as in the base, with the same
lane views.

``make eq-eco`` failed without an answer, as listed in
``signoff/pending``: after 1,401 s of its search "no relation between the
registers was found", with 320 registers of the reference without a
partner.

The revision's whole sign-off then ran alone, from 21:47 to 23:28::

  PASS  routing      6 of 6 items passed, 6054 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        9 of 10 items passed, 0 s
  SIGNOFF OPEN agg_tile_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Its figures are those of the earlier rerun on the same layout: setup
+20.5 ps (SS), hold +4.3 ps (FF), drop 0.98% (VDD) and 0.99% (VSS),
425.0 mW; the frozen check finds 0 changes to the clock tree, the logic
and the outline, with 2 cells added, 0 removed, 529 resized and 360 moved
against 1,291 (1,949 nets rerouted). The goals stay open on the base's
replay rate alone. The sdc check passed 21 of 21 items; the memory port's
55% entry still does not bind (``eco_memory_port_budget`` in
``signoff/pending``).

Result
------

``make signoff`` ended at 23:28, after 5 h 54 min, with an error from
``ci.mk`` because ``make eq-eco`` had failed, the one listed miss of the
run. The figure file ``runs/signoff.csv`` came out unchanged: all 59
figure rows written by the three sign-offs equal the committed ones.
