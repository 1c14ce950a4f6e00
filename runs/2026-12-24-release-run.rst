Release run
===========

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran in a clean clone of commit
``099f67e``, with an empty HOME and the default thread count, from 04:03
on 2026-12-24. It rebuilt the lane and the tile to GDS and views, ran the
whole sign-off on both and the project's own checks, and then went on to
the ECO revision. Before the run reached the revision, the clone was moved
forward to ``9dcdce3``, whose later commits change only the revision's
equivalence rule, its configuration's cell limits, the pending list and the
documents; no input of the base's layout or sign-off changed. The base's
final DEF of the clone equals that of the main checkout's build byte for
byte (sha256 ``b671d2ab03bfd815...``).

The run takes in the fixes of ``2026-12-24-tile-slew-and-drop.rst``: the
lane's supply pieces joined on the tile's M6 pitch, and slew mended on the
routed tile's extracted wires.

Lane
----

SIGNOFF PASS::

  SIGNOFF PASS agg_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's layout is unchanged from the closure run of ``dafac44`` (same
final DEF), and so are its figures: setup +318.4 ps, hold +10.6 ps, drop
0.33%, 56.8 mW, lines and branches 99.7% and 98.9%, mutants 27 of 30 and
16 of 20.

Tile
----

SIGNOFF OPEN: every check passes but the goals, where the replay rate
stays open::

  PASS  electrical   13 of 13 items passed, 2924 s
  PASS  ir           2 of 2 items passed, 5675 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        5 of 6 items passed, 0 s
  SIGNOFF OPEN agg_tile (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run (``dafac44``)
     - This run
   * - verdict
     - FAIL (electrical, ir), goals open
     - OPEN (goals)
   * - setup (func, SS), hold (FF)
     - +41.0 ps, +11.2 ps
     - +24.4 ps, +4.3 ps
   * - worst slew at SS
     - 0.3303 ns, 9 pins over 0.32 ns
     - 0.2896 ns, none over
   * - drop, VDD and VSS
     - not measured (stale bump points)
     - 0.98%, 0.99% (at most 2.0%)
   * - power (workload, TT)
     - 425.1 mW
     - 425.0 mW
   * - cells of the spine's layout
     - 65,062
     - 64,578
   * - die area
     - 137,106 um2
     - 137,106 um2
   * - clock arrival at the port registers (SS), port skew
     -
     - 583.7 ps, 11.9 ps
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - replay rate
     - 3.319
     - 3.319 (at least 3.6, open)

The worst setup path is now inside the read engine
(``u_read.u_address.shift_burst[1]`` to ``out_address[31]``, +24.4 ps);
the closure run's was +41.0 ps. The worst hold path is a scan path between
the merge columns (``g_column[1]`` to ``g_column[0]``, SI pin, +4.3 ps at
FF). The drop's worst points are leaf clock buffers in the spine
(VDD 6.84 mV at (224.4, 212.0), VSS 6.92 mV at (137.6, 143.6)).

Own checks
----------

The project's own checks ran in the clone after the tile's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - no negative slack: func setup +15.9 ps (slow), hold +5.4 ps (fast);
       shift +714.7 ps and +5.4 ps
   * - ``check-targets``
     - 4 passed, 0 failed: lane utilisation 52.9%, SLVT 0.3% (lane) and
       11.4% (tile), drop of both levels 1.32% (lane 0.33% + tile 0.99%);
       251,910 placed cells reported (spine 48,049 + 7 x 29,123)
   * - ``check-targets-bad``
     - fails as it should, with the lane's drop set to 3.5% (4.49% in all)
   * - ``check-latency``, ``-bad``
     - 45 pairs, worst 8 cycles against 9; fails as it should at a limit
       of 7
   * - ``check-floorplan``, ``-bad``
     - pass; fails as it should on a top-row lane mirrored
   * - ``check-power-sources``, ``-bad``
     - both configurations hold the 207 VDD and 222 VSS points written for
       the routed tile; fails as it should on one moved point
   * - ``gate-checks``, ``-bad``
     - pass; fails as it should with the spill gate's enable held
   * - ``four-state``
     - pass; the skid-valid case is detected
   * - ``scan-shift``, ``-bad``
     - stopped before simulating: the script read the kit's folder from a
       variable that an interactive shell sets and the run's empty
       environment did not (``FLOW_HOME: unbound variable``). Fixed in
       ``dc85578`` to use the platform folder that make exports, and both
       rerun in the clone with an empty environment: lane chains of 739 to
       744 flops and tile chains of 7,505 to 7,506 and 663, no mismatch,
       75.06 us a pattern at 100 MHz; with one lane link tied low, chain 5
       shows 130 mismatches from cycle 748 and the run fails as it should.

The flat timing's hold at the fast corner (+5.4 ps) lies 1.1 ps above
sign-off's reading of the tile with its lanes as Liberty views (+4.3 ps);
the lanes' clock pins are reached 3.8 to 19.3 ps before the spine's mean at
SS.

ECO revision
------------

The clone built the revision (``make eco``, ``make views-eco``) with the
same stage log as the main build (2 added, 0 removed, 529 resized, 293
moved against 1,291) and ran its whole sign-off::

  PASS  drc          3 of 3 items passed, 3730 s
  PASS  ir           2 of 2 items passed, 4716 s
  PASS  routing      6 of 6 items passed, 5383 s
  OPEN  goals        9 of 10 items passed, 0 s
  SIGNOFF FAIL agg_tile_eco (not signed off): 28 passed; failed: lock; open: goals; not applicable: antenna, rebuilt, faults, record

The lock check failed with "files that are not locked set
timing.port.against, which moves the locked budgets:
signoff/agg_tile_eco.toml". The revision's 55% entry for ``m_axi_*``
repeated ``against = "mean"``, which the locked entry already sets. The
line was removed after the run, and ``--only lock`` then passed. The entry
does not bind (``2026-12-24-eco-revision.rst``), so no other check depends
on it, but the whole revision run has not been repeated with the fix. Its
figures: setup +20.5 ps, hold +4.3 ps, drop 0.99%, 425.0 mW, cells 2
added, 0 removed, 529 resized, 360 moved, DRC clean.

``make eq-eco`` then failed without an answer, as listed in
``signoff/pending``, and ``make signoff`` ended with an error for it.
