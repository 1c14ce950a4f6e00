ECO revision: whole sign-off with the fixed configuration
=========================================================

The release run (``2026-12-24-release-run.rst``) signed off the ECO
revision with a configuration whose memory-port entry repeated ``against =
"mean"``, and the lock check failed on it alone. The entry was fixed in
``216aa7a``. This run repeats the revision's whole sign-off with that fix,
on the layouts that the release run built in its clean clone.

How it ran
----------

- The release clone, whose build holds the base's lane and tile from the
  clean checkout of ``099f67e`` and the revision built at ``9dcdce3``, was
  moved to ``9e50b47``. No input of the revision's layout changed between
  those commits: the later ones touch documents, the scan shift script, the
  revision's configuration (the fix), ``make signoff``'s order and the stamp
  script.
- ``signoff run signoff/agg_tile_eco.toml --record -j 8`` ran from the
  clone's root with an empty environment (only HOME, PATH and LANG set),
  version 1.6d of the command, from 15:06 on 2026-12-24.

Result
------

SIGNOFF OPEN: every check passes but the goals, which stay open on the
base's listed replay rate alone::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       3 of 3 items passed, 898 s
  PASS  drc          3 of 3 items passed, 4762 s
  PASS  ir           2 of 2 items passed, 5481 s
  PASS  routing      6 of 6 items passed, 6479 s
  OPEN  goals        9 of 10 items passed, 0 s
          fail bench_replay_records_per_cycle: 3.319 (at least 3.6) [open: ...]
  SIGNOFF OPEN agg_tile_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Figures from its report: setup +20.5 ps (func, SS; +124.7 TT, +177.9 FF),
hold +4.3 ps (FF; +8.4 TT, +17.7 SS), shift setup +720.9 ps (SS); drop
6.925 mV (0.99%); 425.0 mW; clock latency 583.8 ps, skew 43.8 ps, port
skew 12.4 ps; disturbed cells 2 added, 0 removed, 529 resized, 360 moved
against 1,291 each. These equal the figures of the release run's revision
sign-off, which failed on lock alone. The run took 108 minutes, the last
half beside a CI run.

The memory port's 55% entry, tried again
----------------------------------------

The entry for ``m_axi_*`` at 55% of the period still does not bind with
version 1.6d of the command. A copy of the revision's configuration with
the entry at 60%, above the 55% that the constraints give, was run with
``--only sdc`` on the revision's layout of the main build, whose final DEF
equals the clone's byte for byte (sha256 ``5690a95eae0fa412...``); it passed, 21 of
21 items, with ``input_delay/func`` and ``output_delay/func`` holding at
three corners::

  PASS  sdc          21 of 21 items passed, 3811 s
          pass input_delay/func: holds at 3 corners
          pass output_delay/func: holds at 3 corners
          pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)
  SIGNOFF PARTIAL eco60 (not signed off): 1 passed; not run: ...

Had the 60% entry bound, the constraints' 55% input and output delays would
have failed it. The included locked limits list ``m_axi_*`` at 45% first,
and the first matching entry binds. The row ``eco_memory_port_budget``
stays in ``signoff/pending`` with its ``tool:`` reason, and the revision's
own timing report of the memory-port paths at 55% stands in.

A release run of ``9e50b47`` that was stopped
---------------------------------------------

A clean checkout of ``9e50b47`` started ``make signoff
SIGNOFF_RUN_FLAGS=--record`` at 14:44 with an empty environment. The new
order of that commit runs the lane's sign-off beside the tile's flow, and
the base's own checks beside the revision's flow and checks, which brings
the run to about five hours. It was stopped after 21 minutes, with the lane
built and the tile in detailed routing, because five hours no longer fitted
the working day, and this revision run took its place. That run has no
result. The order of ``make signoff`` was checked on a scratch makefile
whose steps only print or fail: every step ran, failed steps were listed,
and the target failed.
