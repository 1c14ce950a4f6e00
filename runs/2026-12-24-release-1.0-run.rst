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

Own checks and ECO revision
---------------------------

Running at the time of writing (from 19:59).
