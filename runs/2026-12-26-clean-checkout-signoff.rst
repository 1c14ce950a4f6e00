Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran in a fresh clone of
commit ``dac2aed``, outside the main working tree, with ``build`` linked
to an empty folder, on 15 cores with signoff 1.6d, from 05:07 UTC on
2026-12-26. Nothing was built, copied or run by hand: the target ran every
step in its order. The design files of ``dac2aed`` are those of
``69c6504`` (RTL, constraints and flow as in ``9e67b1c``); the commits
between changed only the README, the interface and specification text and
the run records.

Layouts
-------

The lane's flow, synthesis to GDS and views, took 3 minutes (to 05:10),
and the tile's flow 18 minutes (GDS at 05:27). The final DEF of each level
equals the one of the working tree's build of the run record *Sign-off of
all levels on one build* by SHA-256: lane ``35c30d7255e8f334...``, tile
``69cad2505ad25740...``, ECO revision ``22ce98d3df43ee16...``.

Sign-off
--------

The clone has no locked limits beside it, so the ``lock`` check of each
sign-off reports "not applicable", with nothing compared, as in CI. The lock was compared in the main working tree
at ``dac2aed``: ``signoff lock`` gave LOCK PASS (0 of 9 locked files
missing or changed, 0 pending rows off the locked list), and ``--only
lock`` passed 3 of 3 items at each of the three levels.

The lane's sign-off ran beside the tile's flow, from 05:10 to 05:39::

    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS agg_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=57.324 setup_slack_ns=0.324566 hold_slack_ns=0.010314 ir_drop_pct=0.327

The tile's sign-off, to 07:04::

    PASS  power        4 of 4 items passed, 1915 s
            note: each agg_lane counts with the 57.32 mW of its own run
    PASS  ir           2 of 2 items passed, 4422 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS agg_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=428.586 setup_slack_ns=0.01069 hold_slack_ns=0.010977 ir_drop_pct=0.983

Own checks and the revision's flow
----------------------------------

From 07:04 the project's own checks and the revision's flow and checks ran
side by side. Every own check passed and every failing case failed as it
should, but one, the listed miss:

- ``tile-checks-lanes``: at 6 lanes ``replay_in_order`` gives 3.325
  records per cycle against 3.6 (``tile_checks_lanes`` in
  ``signoff/pending``; its cause is in the run record *What bounds the
  replay rate at six lanes*). At 8 lanes it gives 4.000, and the other
  tests pass at 6 and 8 lanes. At 7 lanes (``tile-checks``) it gives
  3.781.
- ``flat-timing``: no negative slack; func setup +4.1 ps (slow), hold
  +11.3 ps (fast); shift +684.1 ps and +11.3 ps.
- ``check-targets``: 4 passed, 0 failed (lane utilisation 54.7% at the
  floorplan, SLVT 0.3% and 9.3%, drop of both levels 1.31%); 252,279
  placed cells reported (spine 49,006 + 7 x 29,039). Its failing case
  fails at 4.48% with the lane's drop set to 3.5%.
- ``check-latency``: 45 pairs, worst 8 cycles against 9; fails as it
  should against 7.
- ``check-floorplan``, ``check-power-sources``, ``gate-checks`` (12 of 12),
  ``scan-shift`` (lane chains of 866 to 870 flops, tile chains of 8,519 to
  8,523 and 670, no mismatch) and ``four-state`` pass; their failing cases
  fail as they should.

``make eco`` gave 0 added, 0 removed, 91 resized and 291 moved spine
cells, 382 against 1,295, and the clock network equal to the base's (798
cells, 800 nets, 11,642 sinks). ``check-eco-clocks``, ``check-eco-lane``
and the three equivalence proofs of ``eq-eco`` passed, and the failing
cases failed.

ECO revision
------------

The revision's sign-off ran alone after the own checks, to 09:44::

    PASS  frozen       3 of 3 items passed  (clock_tree, logic, outline: 0 changes)
    PASS  slack        36 of 36 items passed
            output_setup/func/SS 0.099494 ns to m_axi_awaddr[23]
    PASS  sdc          21 of 21 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS agg_tile_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    figures: ... power_mw=428.59 setup_slack_ns=0.01069 hold_slack_ns=0.010977 cells_disturbed=397

Result
------

``make signoff`` ended at 09:44, after 4 h 37 min, with an error from
``ci.mk`` because ``tile-checks-lanes`` had failed, the one listed miss of
the run. All three sign-offs passed. ``runs/signoff.csv`` came out
unchanged: every figure written with ``--record`` equals the committed
one. The pictures that the flow draws have the same image data as the
committed ones (their compressed pixel chunks decode equal); only their
other chunks differ, so they were not copied.
