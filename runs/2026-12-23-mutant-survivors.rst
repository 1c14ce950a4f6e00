Surviving mutants on the frozen RTL
===================================

The whole sign-off runs on the frozen RTL left three survivors in the tile's
mutant draw and eight in the lane's. The lane's draw stood at 26 of 30,
exactly at the bar. Each survivor was traced in the RTL, and a mutant was
built by hand in a scratch copy of the RTL to confirm each new test.

Tests added
-----------

Commit ``44b9b8e`` changes two bench runs and adds no run. All twelve runs
take about 4.7 s one after another.

.. list-table::
   :header-rows: 1

   * - Survivor (tile draw)
     - Effect
     - Test
   * - 12, ``return_state`` bit 2 stuck at 1
     - a generation wrap during a replay returns to an undefined state and
       the lane never finishes its replays
     - ``groups``: every lane now wraps its generation once inside a replay
       and once at a query start; the query times out
   * - 101, ``generation`` bit 6 stuck at 1
     - the generation wraps at another phase, so the 128-cycle table clear
       comes in the wrong replay; results stay correct
     - ``groups``: a replay that wraps the generation may not read memory
       within 128 cycles of the last input beat (specification, Table tags);
       reads came 65 to 81 cycles after it
   * - 18, round-robin mask bit 1 inverted
     - in the first write arbitration after reset two lanes are granted at
       once and their beats collide
     - ``replay_order``: four lanes now request the write channel in the
       same cycle; records of one lane are written under another's ID

Each test passes on the RTL and fails on its hand-built mutant.

Lane draw
---------

No lane survivor shows at a port that the bench observes. The arguments
below are by reasoning over the RTL and were not proved by a tool.

.. list-table::
   :header-rows: 1

   * - Survivor (lane draw)
     - Finding
   * - 3, ``replay_bursts`` bit 14 stuck at 0
     - shows only with 16,384 bursts in one region, at least 262,144
       records spilled by one lane, longer than the whole bench
   * - 7, reset value of ``error_in`` inverted
     - the lane's ``stat_incomplete`` reads 1 from reset release to the next
       ``ctl_start``; the spine samples it only at the end of a query, so
       only a bench on the lane's own ports can see it (not built)
   * - 8 and 104, clock gate test enable held open
     - the replay and spill clocks run while idle; every register in those
       units has its own enable term, so only power changes
   * - 27, ``clear_level2`` state match stuck at 1
     - equivalent: the early clear comes after region 15's count is read,
       and no level-2 count is read or written after it in that query
   * - 95, ``clear_set`` stuck at 1
     - equivalent: the extra clear happens only at a query tag wrap without
       a generation wrap, when no stale row can match a later generation,
       and inside the 128-cycle clear that runs anyway
   * - 100, ``scan_second`` not cleared in STREAM
     - equivalent: ``scan_second`` is always 0 in IDLE and STREAM
   * - 109, ``queue_empty`` term stuck at 1
     - matters only for a pair presented after ``pair_end``, which the lane
       port rules forbid and the spine never does

Not done
--------

A lane-level bench on the lane's ports would catch survivor 7 and could
check that the spill and replay clocks stop while idle (survivors 8 and
104). It was not written, and sign-off would not count it at a release.
