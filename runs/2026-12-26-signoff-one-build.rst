Sign-off of all levels on one build
===================================

The layouts of the read-credit RTL (run record *Read credits reserved at
issue*) had passed every sign-off check of the base tile but ``levels``,
because the lane's own sign-off had judged an earlier build of the lane.
That build's DEF, netlists and views were equal to the tile's lane by
SHA-256, but the GDS writer stamps the time, so the lane GDS that the tile
merged had never been judged. This record gives the sign-off of the lane,
the base tile and the ECO revision on one build, with the design files of
commit ``69c6504`` (RTL, constraints and flow as in ``9e67b1c``), on 15
cores with signoff 1.6d, from 23:43 UTC on 2026-12-25.

Build
-----

``make signoff SIGNOFF_RUN_FLAGS=--record`` was started in the working
tree at ``69c6504``. The stamps of the lane's floorplan and of the tile's
synthesis had changed, though no design file had (the input whose
content differed was not traced), so both levels
were laid out again from those stages. The layouts came out equal to the
earlier build's: the lane's synthesized netlist, floorplan, placement,
final DEF, routed netlist, LEF and timing views are equal by SHA-256 to
those of the earlier build, and the tile's flow printed the same slack
after every stage (-18.2 ps setup with the layout-only margin of the
memory port, +11.3 ps hold, after the final ECO and fill). Only the GDS
files and the pictures differ.

Lane
----

The lane's sign-off ran beside the tile's flow:

::

    SIGNOFF PASS agg_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=57.324 period_ns=1.111 setup_slack_ns=0.32457 hold_slack_ns=0.010314
             timed_endpoints=29592 exceptions=2 excepted_endpoints=0

Base tile
---------

The tile's first sign-off on this build passed 28 checks and failed
``levels`` on the pending row for the lane's report, which no longer
covered a failing item:

::

    PASS  levels ... agg_lane: build/signoff/agg_lane/report.json says PASS
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/agg_lane: nothing fails under the pending row agg_tile*:levels:agg_lane: remove the row
    SIGNOFF FAIL agg_tile (not signed off): 28 passed; failed: levels

``make signoff`` was stopped there, while the own checks and the
revision's flow had just begun. The row was removed, and the rest of the
target's steps were run by hand in its order: the tile's whole sign-off
again on the same build, beside the project's own checks and the
revision's flow and checks, then the revision's sign-off:

::

    PASS  power        4 of 4 items passed
            note: each agg_lane counts with the 57.32 mW of its own run
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.98343 % (at most 2), 6.88 mV; drop/VSS 0.96514 % (at most 2), 6.76 mV
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS agg_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=428.59 period_ns=1.111 setup_slack_ns=0.01069 hold_slack_ns=0.010977
             timed_endpoints=52151 exceptions=6 excepted_endpoints=832

The goals: replay 3.708 records per cycle with read beats interleaved and
3.632 with each burst whole and in order, spill 4.0 in turn and 3.98 with
each lane's partitions at random, ingress 4.0, resident 4.0, die 137,106
um2. Coverage 99.8% of lines and 99.5% of branches; mutants 30 of 30 and
20 of 20 in control. With the lanes' power counted, the tile's drop is
0.98% (0.65% for the spine alone before), and ``make check-targets``
gives 1.31% for both levels together (lane 0.33%).

Own checks
----------

The project's own checks ran beside the tile's sign-off. All passed but
these:

- ``tile-checks-lanes``: at 6 lanes the replay with reads in order gives
  3.325 records per cycle against 3.6, as before (listed in
  ``signoff/pending``). At 8 lanes it gives 4.000, and the other tests
  pass at 6 and 8 lanes.
- ``check-targets`` and ``check-targets-bad`` failed because they read
  the tile's sign-off report while the rerun had emptied its folder (in
  ``make signoff`` they run after it). Run again after the sign-off, the
  first passed 4 of 4, and in the second the case with the lane's drop
  set over the rail's 3% failed (4.48%), as it should.

The locked bench at 8 lanes on this RTL (``make bench-lanes BENCH_LANES=8
BENCH_TESTS=spill1``) gave replay 3.889 interleaved and 3.903 in order,
spill 4.000 in turn and 3.989 at random: equal to the figures of the copy
with the queue as a single array.

ECO revision
------------

``make eco`` rebuilt the revision on this base with the same result as
before: 382 of 64,795 spine cells disturbed (limit 1,295), the clock
network equal to the base's (798 cells, 800 nets, 11,642 sinks), 11,635
registers and clock gates in both, lanes equal to the base's. Its three
equivalence proofs passed and the bad case failed.

Its sign-off ran alone after the tile's, from 02:53 to 04:10 UTC:

::

    PASS  frozen       3 of 3 items passed  (clock_tree, logic, outline: 0 changes)
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.01069 ns; output_setup/func/SS 0.099494 ns to m_axi_awaddr[23]
            hold/func/FF 0.010977 ns
    PASS  sdc          21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
            cells_disturbed 397 (at most 1295)
    SIGNOFF PASS agg_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The memory port is held at 55% of the period by the revision's own locked
limits. The goal counts 397 disturbed spine cells where the stage counts
382; both are under the 1,295 that 2% of the base's 64,795 spine cells
allow. The stage counts a resized cell that also moved once, as resized,
and the goal counts it in both classes: a comparison of the base's and the
revision's final DEF of this build finds 91 resized spine cells, 15 of
them also moved, and 291 moved alone.
