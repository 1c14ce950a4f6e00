Protocol models
===============

Two Murphi models check the parts of the lane and the spine where requests
meet on one address or resource. ``model/spill_replay.m`` holds the messages
of the spill and replay protocol between the lanes, the replay scheduler and
memory. ``model/lane_pipeline.m`` holds the probe pipeline of one lane, cycle
by cycle, with its set, counter table and hazard buffer. Both are sized at
the smallest configuration in which requests collide, and both follow the
specification (:doc:`spec`) and the lane partition ports of the interface
(:doc:`interface`), not the RTL.

Running the models
------------------

The checker is Rumur, from Debian's packages::

    apt-get update
    apt-get install -y rumur

``make model`` at the top (or ``make -C model``) generates each verifier
into ``build/model/``, compiles it with ``cc -O2 -mcx16 ... -lpthread`` and
runs it on four threads. A run passes when the verifier finds no error and
every ``cover`` statement of the model is reached. ``make -C model variants``
runs the variants that document a design limit. Each of those must end in
the named counterexample, except ``lane_pipeline_minimum``, which must pass.
Neither target runs in CI.

Runs of both targets on this machine (4 threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``lane_pipeline``
     - 8 hazard entries, 5 input pairs
     - 5,272,270
     - 103 s
     - pass
   * - ``spill_replay``
     - 2 records a lane, 2-beat bursts, 2 bursts a region
     - 2,449,941
     - 20 s
     - pass
   * - ``spill_replay_full``
     - 1-beat bursts, 1 burst a region
     - 1,278,969
     - 10 s
     - pass
   * - ``spill_replay_order``
     - 1-beat bursts, 2 bursts a region
     - 2,051,628
     - 16 s
     - pass
   * - ``spill_replay_liveness``
     - 1 record a lane, with the liveness property
     - 41,169
     - 1 s
     - pass
   * - ``lane_pipeline_minimum``
     - 5 hazard entries
     - 2,853,877
     - 57 s
     - pass
   * - ``lane_pipeline_short``
     - 4 hazard entries
     - 616,847
     - 4 s
     - counterexample
   * - ``spill_replay_no_skip``
     - a region with a failed write is read back
     - 5,471
     - under 1 s
     - counterexample
   * - ``spill_replay_no_wait``
     - reads do not wait for the region's writes
     - 187
     - under 1 s
     - counterexample

The states of a failing run are those explored before the error. The times
are the verifier's own and include neither generation nor compilation,
which take about half a minute per run. Both targets together took 7 minutes
of wall time.

Spill and replay model
----------------------

Two lanes (a scalarset, so the checker folds symmetric states) spill records
to two level-1 regions and one level-2 region. Each record has its own
identity and a fixed level-1 and level-2 partition, which stand in for the
hash. In the stream phase the lane has already overflowed, so every pair it
takes is spilled. A replay clears the set, and each replayed record either
fits or overflows it, after which every later record of that phase
overflows. Level-1 overflow goes to the level-2 region, level-2 overflow is
lost with LEVEL2_OVERFLOW and the incomplete flag.

The lane holds a staging row per region, one spill buffer (``spill_req``
with ``spill_region`` and ``spill_burst``), the burst count of each region,
the replay request, and a two-entry input queue that carries read records
and ``pair_end`` in order. It flushes its partly filled bursts when the
stream ends and when a level-1 replay ends, and replays level-2 regions
before the next level-1 region. It requests a replay of a region only after
every burst of that region has been granted.

The scheduler grants bursts, counts outstanding writes per lane and region
from the grant to the write response, acknowledges replay requests, issues
one read per burst, routes read beats to the owning lane by their ID, drops
error beats, sends ``ctl_error`` and ends each replay with ``pair_end`` after
the last read beat. Memory takes a write address with its data, answers
writes in order within an ID and in any order across IDs, and returns read
beats interleaved across IDs and in order within an ID. A write or read
response may be an error (at most one per run). Memory starts with stale
valid records, which stand for an earlier query.

Checks:

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - A burst carries only its own lane's records, is written to its own
       lane's regions, and a read record reaches the lane that wrote it.
   * - data
     - Every record has a state (staged, stored, counted, lost). A replayed
       record must be stored, in the region being replayed, and is read
       once. A stale record reaching a lane is an error. When every lane is
       done, each record is counted or its lane's incomplete flag is set.
   * - order
     - A read may not be issued while a write of its lane and region is in
       flight (design review finding DR-8), and a write may not reach memory
       while a read of the same burst is in flight, which covers the reuse
       of a level-2 region by the next level-1 partition.
   * - messages
     - A grant without ``spill_req``, an acknowledge without a request,
       a record or ``pair_end`` outside a replay, read data without a
       replay, a write response without an outstanding write, or an error
       response after the lane has finished is an error.
   * - deadlock
     - Every state except the finished query has a successor (Rumur's
       ``stuck`` detection). When every lane is done, no write is
       outstanding. In the one-record configuration the liveness property
       "query finishes" is proved: from every reachable state the query can
       still finish.

The covers confirm that each run reaches a level-2 replay, a level-2
overflow, a read that waits for a write, reads of both lanes in flight,
write and read errors, the refill of the level-2 region by the second
level-1 partition, and, in the matching configurations, a full partition and
two reads of one lane in flight.

Left out:

- Resident pairs, duplicates and the hash itself. Duplicate handling is in
  the pipeline model.
- Addresses, ``awlen`` and ``wstrb``. Memory is indexed by lane, region and
  burst. A write address and its data are taken together, and the four
  beats are one buffered burst.
- The credit loop, apart from the two-entry lane queue that can hold up the
  read channel.
- Drain, results, resets and a second query.
- Regions 3 to 7 and 9 to 15, bursts beyond two and records beyond two per
  lane. The liveness proof covers one record per lane only, because it ran
  for hours at two.

Decisions taken in the model:

- The spine grants one burst at a time across all lanes, and the next only
  after ``spill_last``, because the spill chain and the W channel are
  shared and AXI4 does not interleave write data. The interface states this
  rule for one lane only.
- The outstanding-write count is kept per lane and region, which is per
  write ID, so that one lane's reads never wait for another lane's writes.
- A lane registers its inputs in arrival order. A ``ctl_replay_ack`` or
  ``ctl_error`` is therefore seen before a ``pair_end`` that follows it.
- A level-2 region restarts at burst 0 for each level-1 partition. Its
  burst count is cleared when its replay is acknowledged.
- A region with no burst is not replayed.

Pipeline model
--------------

The model runs one lane in one phase, one rule firing per clock cycle.
The set has four slots and a window of two, slot ``s`` in bank ``s mod 2``
and row ``s/2``. The counter table has two group slots, one per bank. Four
pairs (two groups, two values) hash to set slots 0, 3, 0 and 1, which gives
two groups on one slot, a window that wraps and a window that fills. A
query streams five pairs, with any number of idle cycles between them,
and THRESHOLD is 0 or 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - Q
     - queue head
   * - A
     - read both set banks and the counter bank
   * - R
     - register the read data
   * - C
     - merge the in-flight inserts into the window, newest last, and decide
       duplicate, insert into the first free slot, or spill
   * - W
     - write the set slot, take the newest in-flight count of the group
       slot or the read count, and add one
   * - K
     - write the counter

A read issued in a cycle sees the writes of earlier cycles only, and a read
and a write of one row in the same cycle return any value (the checker tries
every value). The hazard buffer is a shift register advanced every cycle and
filled at C, so an idle cycle leaves an empty entry. Overflow (a full window,
or occupancy at THRESHOLD) is a register written at C and seen by the next
pair. There are no stalls.

Checks: a pair is inserted at most once, a spilled pair is never resident,
a pair taken as a duplicate is resident, and once the stream has drained
every distinct pair is either resident or spilled, the set holds exactly the
resident pairs once each, and the counter of each group slot equals the
number of resident pairs of that group.

Hazard buffer
~~~~~~~~~~~~~

Only inserts need an entry. A duplicate or a spill changes neither the set
nor the counter, and once the lane has overflowed the overflow register
decides every pair that is not found. Each entry holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Used at
   * - valid (an insert)
     - 1
     - C and W
   * - pair ``{group, value}``
     - 56
     - C, duplicate compare
   * - set slot
     - 9
     - C, occupancy merge
   * - group slot
     - 8
     - W, count forwarding
   * - count after the insert
     - 32
     - W, written at W one cycle after the entry

At C, entries 0 to 2 (decisions of the last three cycles) cover the set
writes that the window read cannot see, the oldest of them being the write
in the same cycle as the read. At W, entry 0 is the pair's own entry and
entries 1 to 4 cover the counter writes that the counter read cannot see.
Five entries are therefore the minimum, and the eight of the plan pass as
well.

With four entries the model fails. Pairs (group 1, value 0) and
(group 1, value 1) enter four cycles apart. The second reads the counter row
in the cycle in which the first writes it, the read returns an empty word,
the first pair's entry has already left the buffer, and the counter of group
slot 1 ends at 1 with two resident pairs. The trace of the last run (the
threads can pick another of the same kind)::

    cycle 0..2  pairs 0, 1, 2 enter (pair 2 is group slot 1)
    cycle 3     pair 0 again, a duplicate
    cycle 4..5  idle
    cycle 6     pair 3 enters (group slot 1)
    cycle 8     pair 3 reads counter row 1 while pair 2 writes it
    cycle 11    pair 3 at W finds no entry for group slot 1, writes 1
    invariant "counter table equals resident pairs" failed

The same happens without the undefined read, since the row then still holds
the old count.

Decisions taken in the model:

- An SRAM read is issued in A and sampled at the end of that cycle, a set
  write is issued in W and a counter write in K.
- The buffer advances every cycle, not every pair, so the depth counts
  cycles.
- Counts are forwarded by group slot from the newest matching entry.

Left out: the input queue and credits, replays and the generation clear of
the set, the staging buffer and spill partitioner (a spilled pair leaves the
lane), the drain, counts above 3 and set sizes above four slots.

Counterexamples and test cases
------------------------------

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Fix in the design
     - Testbench case
   * - A write response other than OKAY leaves the burst's memory content
       unknown. The replay reads it back and counts stale records, from an
       earlier query or from the previous level-1 partition's use of the
       same level-2 region, so a count can exceed the true one although the
       incomplete flag only says that pairs may be missing.
     - The spine marks the lane and region on a failed write response. At
       that region's replay it waits for the region's outstanding writes,
       issues no read and sends ``pair_end`` at once. The region's records
       are lost and flagged.
     - Memory model preloaded with valid records of another query. SLVERR
       on one level-1 burst, and in a second run on a level-2 burst of the
       second level-1 partition, with that memory location left unchanged.
       No count may exceed the reference, and INCOMPLETE and WRITE_ERROR
       must be set.
   * - A replay read issued while a write of its region is outstanding
       returns stale data (design review finding DR-8).
     - Reads of a region wait until its outstanding-write count is zero.
     - Level-2 replay with a long write-response latency. The memory model
       flags any read of a region that overtakes a write to it.
   * - With four hazard entries, two new pairs of one group slot four cycles
       apart are counted as one.
     - Five or more entries. The plan's eight are kept.
     - Two new pairs of one group slot in one lane, 1 to 6 cycles apart, and
       two copies of one pair and two pairs of one window at the same
       distances.
