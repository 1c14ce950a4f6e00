Specification
=============

Cangzhou-AGG counts the distinct (group, value) pairs of each group in a
query. The scan engine sends the query's pairs on the ingress stream, four
per beat. The spine hashes each pair and steers it to one of ``LANES`` lane
partitions, where a 512-slot hash set removes duplicates and a counter table
counts the new pairs of each group. When a lane's set overflows, the lane
spills pairs it has not seen to memory, sorted into partitions, and replays
each partition into a cleared set after the input ends. The counts of all
lanes are then added group by group and sent on the result stream.

The tile ``agg_tile`` holds the spine and ``LANES`` instances of the lane
partition ``agg_lane``. ``LANES`` is a parameter from 6 to 8 (8 is planned).
Ports, registers, formats and the hash matrix are given in :doc:`interface`.
The physical derivation is in :doc:`floorplan` and the protocol models in
:doc:`model`.

Query
-----

A query runs through four phases: start, stream, replay and drain.

Start
   The core takes a START request when it is idle and READY, captures the
   configuration and clears ERROR, the counters and LANE_OVERFLOW. Every
   lane starts with an empty set and an empty counter table.

Stream
   ``s_axis_tready`` rises. Every pair that TKEEP marks is counted in
   PAIRS_IN. A pair whose group code's upper 16 bits differ from
   GROUP_BASE is outside the block. It is counted in OUT_OF_BLOCK, sets
   ERROR.OUT_OF_BLOCK and is dropped. The stream phase ends with the beat
   that carries TLAST, after which ``s_axis_tready`` stays low until the
   next query.

Replay
   Each lane that overflowed flushes its partly filled bursts and replays
   its level-1 partitions in order 0 to 7, each with its level-2
   partitions if it overflowed. Lanes replay side by side.

Drain
   When every lane has finished, the counts are added group slot by group
   slot and the results are sent. DONE is set when the beat with TLAST has
   been accepted.

PAIRS_IN and OUT_OF_BLOCK count pairs as they arrive, ahead of the
duplicate filter, so two copies of one pair count twice in both. An
out-of-block pair does not set the incomplete flag, because it does not
belong to any group of the query's block.

Duplicate filter
----------------

The spine drops a stream pair that equals an earlier pair of the same beat,
or any pair of the previous stream beat that was accepted in the same
query. The copy that is kept always comes first, so the counts are not
changed. The filter applies to stream beats only, never to replayed
records, and it forgets the previous beat when a query starts. The previous
beat's pairs are all the pairs that its TKEEP marked, whether or not they
were dropped. Every accepted stream beat becomes the previous beat, also
one with no pair. The filter needs 22 compares of 56 bits (6 within the beat and 16
against the previous beat).

Hashing and lane selection
--------------------------

Each of the four spine hashers computes the 32-bit hash ``h`` of one pair
slot with the XOR matrix of :doc:`interface`, and registers it with the
pair. The hash gives the set slot ``h[8:0]``, the level-1 partition
``h[11:9]``, the level-2 partition ``h[14:12]`` and the lane
``(h[31:16] * LANES) >> 16``. A pair therefore always reaches the same lane,
whether it comes from the stream or from a replay.

The crossbar broadcasts the kept pairs of a beat with one select mask per
lane. A lane writes its pairs of a beat into its 48-entry input queue in
slot order, so every lane sees its pairs in stream order. The queue has
four banks of 12 entries by position, so the up to four pairs of a beat
each go to a bank of their own. The spine keeps a
credit count per lane, initially 48, takes one credit for every stream pair
it sends and gets it back on ``credit_return``. A read burst takes 16
credits of its lane when it is issued. The credits of the records that its
beats do not carry (padding, or a beat with an error response) come back as
each beat leaves the read port. The count runs from 0 to 48 and is updated
every cycle. An end marker takes no credit. A stream beat is accepted only
when every lane that it addresses has a credit for each of its pairs.
Otherwise ``s_axis_tready`` falls and the beat waits. A read beat always
finds room, because its credits were taken with its burst.

The duplicate filter and the out-of-block check read the whole 56-bit
pair. Only the kept pairs' low 40 bits go on the broadcast bus, beside the
query's GROUP_BASE, which the lanes take as the high 16 bits of every
pair. Replayed records get GROUP_BASE the same way.

Lanes are numbered 0 to ``LANES - 1``. The top row holds lanes 0 to
``ceil(LANES/2) - 1`` and the bottom row the rest, both from west to east,
so there are ``ceil(LANES/2)`` lane columns. With 7 lanes the east slot of
the bottom row is empty, and its merge stage adds zero.

Lane set and counts
-------------------

A lane's set has 512 slots in four banks. Slot ``s`` lies in bank
``s mod 4``, row ``s / 4``. A pair with set slot ``s`` is looked up in the
window of slots ``s, s+1, s+2, s+3`` (modulo 512), one slot from each bank,
in one read. If one of them holds the pair, the pair is a duplicate and
changes nothing. Otherwise, if the lane has not overflowed, the pair is
written into the first free slot of the window, in that order, and the
count of its group slot (the low byte of the group code) is incremented.

The counter table has 256 group slots in two banks. Group slot ``g`` lies
in bank ``g mod 2``, row ``g / 2``. A count word holds the 32-bit count and
the query tag described below.

The lane overflows, in its current phase, when a new pair finds no free
slot in its window, or when the set already holds THRESHOLD pairs
(THRESHOLD not 0). The pair that causes the overflow is treated as an
overflowed pair. From then on the set takes no insert. A pair found in the
set is still a duplicate, and every other pair is spilled. A second copy
of a spilled pair is not in the set, so it is spilled again. THRESHOLD
values above 512 never bind.

Table tags
~~~~~~~~~~

The set and the counter table are never cleared row by row during normal
operation. Each set word carries an 8-bit generation tag beside its 56-bit
pair, and a slot is occupied only when its tag equals the lane's current
generation. Each count word carries an 8-bit query tag, and a group slot
holds a count only when its tag equals the current query tag. Tag 0 marks
an empty row and is never current.

The generation advances at every phase start (the start of a query and of
every replay), which empties the set in one cycle. The query tag advances
at every query start. A query uses at most 73 generations (the resident
phase, 8 level-1 and 64 level-2 replays). When a tag would wrap from 255
to 1, the lane first writes every row of that table with tag 0, which
takes 128 cycles, and then restarts the tag at 1. A query whose start
wraps the query tag therefore opens its stream up to 130 cycles later. A
wrap of the generation during a replay delays that replay by the same
time.

Probe pipeline
~~~~~~~~~~~~~~

A lane takes one pair per cycle from its queue through six stages, Q to
K, behind the boundary register E. The cycle numbers are for a pair
presented on the lane's ``pair_*`` ports in cycle 0 with an empty queue.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - E
     - 0
     - Pair registered at the lane boundary and written into the queue.
   * - Q
     - 1
     - Queue head. The set slot and group slot are known.
   * - A
     - 2
     - Read addresses to the four set banks and to the counter bank of
       the group slot.
   * - R
     - 3
     - SRAM data registered (218 ps clock to output, typical view only).
       The pair's key, window and group slot are compared with the
       in-flight entries and with the pair in stage C.
   * - C
     - 4
     - The pair is compared with the four slots read. Decision:
       duplicate, insert into one slot of the window, or spill.
   * - W
     - 5
     - Set slot written. New count selected and incremented.
   * - K
     - 6
     - Count written. The pair is complete.

A pair completes (its insert and count are written) within 9 ``clk``
cycles of entering its lane, that is by the end of cycle 8 when its queue
is empty. The pipeline above completes it in cycle 6.

Every pair leaving stage C is recorded in an eight-entry in-flight buffer
with its key, chosen slot, group slot and decision, and its new count is
added at W.
An SRAM read misses the writes of the pairs that are still ahead of it in
the pipeline, and also a write to the same row at the same clock edge,
which returns the old data. The set read therefore lacks up to the last
three decisions and the counter read up to the last four counts. The
buffer covers both, and its newest matching entry always takes precedence
over the SRAM data.

Two paths are one-cycle loops. At C, the decision for a pair depends on
the decision made for the pair in the cycle before (which slot it filled,
or whether it inserted at all). At W, the count for a group slot depends on
the count produced for the previous pair. Both loops are closed by making
every equality compare one stage early, when the keys and slots are
already known. Only the valid bits, the merge of slot occupancy and the
newest-first priority select remain inside each loop.

A new phase starts only when the pipeline and the queue are empty. Every
write of the last phase is then in the SRAMs, and the in-flight buffer is
cleared, so no entry of one phase is compared in the next.

Spill and replay
----------------

A spilled pair is written to the level-1 partition that its hash gives
(regions 0 to 7). The lane's staging buffer holds 128 records in rows
that the partitions share. A spilled record takes any free row and is
linked behind the last record of its partition. Whenever a partition
holds 16 or more records, the lane copies its oldest 16, one record per
cycle, into its burst buffer and frees each row as it is read. It then
offers them as one burst with ``spill_req``. On ``ctl_spill_grant`` the
lane sends four beats in consecutive cycles. Records keep the order in
which they were spilled, and each region's bursts are numbered from 0 in
the order in which they are offered. At the end of the stream phase every
partition that still holds records is sent in partition order, 16 records
at a time, and a last burst of fewer records is padded after its valid
records with invalid ones.
SPILL_RECORDS counts valid records written, at both levels.

A spill that finds the staging buffer full stalls the lane. The lane's
queue then fills and the spine withholds ``s_axis_tready``, so no pair is
lost. A pair leaves the queue only when a row is free for it and for every
pair ahead of it in the probe pipeline. Because 128 rows are shared by 8
partitions, a full buffer always holds a whole burst and drains.

Replay of a level-1 partition starts a new generation, reads back every
stored burst of the region in burst order and passes its valid records
through the spine's hashers to the lane again, in burst, beat and slot
order. A region with no burst is skipped. A replay can itself overflow. Its
overflowed pairs then go to the level-2 partition that their hash gives
(regions 8 to 15). When the level-1 replay ends, the lane flushes the
level-2 partitions and replays regions 8 to 15 in order, each into a
cleared set, before the next level-1 partition. A level-2 replay that
overflows loses its overflowed pairs. It sets ERROR.LEVEL2_OVERFLOW and the
lane's incomplete flag. THRESHOLD applies to every phase.

A burst whose region already holds ``2**PARTITION_CAPACITY`` bursts is
dropped. It sets ERROR.PARTITION_FULL and the lane's incomplete flag, and
only the stored bursts are replayed. A write response or read response
other than OKAY sets ERROR.WRITE_ERROR or ERROR.READ_ERROR and the
incomplete flag of the lane that owns the data (by ``bid`` or ``rid``). A
read beat with an error response is dropped, and the replay goes on with
the next beat. A write response other than OKAY leaves the memory's
content unknown, so the spine marks that use of the burst's region as lost. Its replay
reads nothing: the spine answers the replay request with ``pair_end``
once the region's other writes have been answered, and the region's pairs
are missing from the counts. Stale records from an earlier query or from
an earlier use of a level-2 region are therefore never counted, and a
count is never above the exact one. Nothing is lost without a flag. A
level-2 region is used afresh by the next level-1 partition.

Every distinct pair is counted once. A pair is either resident or
spilled, never both. Once a lane overflows it inserts nothing more, so a
spilled pair cannot also be in the set of that phase, and every copy of a
spilled pair goes to the same partition.

The replay scheduler in the spine grants whole bursts onto the write
channel at one beat per cycle, issues the replay reads of each lane (one
burst sequence per lane at a time) and routes read beats to their lane by
``rid``. Lanes take the write channel in round-robin order, whatever
their column. A burst's beats reach the end of the spill chain one cycle
later for each column east of the first, so the lane whose turn it is
waits until its beats follow the previous burst's without overlap, and no
other lane is granted meanwhile. A read burst is issued only when its lane
has 16 credits free, and lanes with credits take the read address channel
in round-robin order. Read data of one lane therefore never wait for
another lane's queue, in whatever order the memory returns them.

A read beat with an error response loses its pairs at the ingress. With
its region's end marker it becomes an end-only beat. Without one it
addresses no lane and leaves the crossbar without using the bus. A lane
raises its next replay request only after the previous phase is complete,
with its end marker taken and its queue and pipeline empty.

The queue depth follows from the replay rate. A lane's credits are held
from a burst's issue, across the memory's latency, until its records leave
the queue, and a level-1 region of ``spill1`` holds three bursts. The
``spill1`` run gave these replay rates with 7 lanes (records per cycle,
bound 3.6), with the read beats of waiting bursts returned in random order
and with each burst returned whole in the order of the addresses:

.. list-table::
   :header-rows: 1

   * - Queue entries
     - Random order
     - In order
   * - 32
     - 3.122
     - 2.977
   * - 40
     - 3.239
     - 3.030
   * - 48
     - 3.708
     - 3.632

Forty-eight is the depth taken, the first that holds a whole region's
reads. The queue keeps the low 40 bits of each pair and one copy of
GROUP_BASE, the high 16 bits, which is the same for every pair of a query.
With 48 entries the ``spill1`` replay rate is 3.339 in random order and
3.241 in order with six lanes, below the bound, and 3.889 and 3.903 with
eight (run record *Read credits reserved at issue*).

Results
-------

Each lane's count of group slot ``g`` is the number of distinct pairs of
group ``{GROUP_BASE, g}`` that it counted in all its phases. The result
for group slot ``g`` is the sum over the lanes. It is sent when the sum is
not zero, with the incomplete flag set when any lane's incomplete flag is
set. A lane counts at most 512 pairs in each of its 73 possible phases, so
a count never exceeds ``73 * 512 * LANES`` and cannot wrap.

The drain steps through counter rows 0 to 127 once. Each step reads one
row of both counter banks in every lane, so every lane delivers the counts
of group slots ``2*row`` and ``2*row + 1`` together. The merge is a chain
with one stage per lane column. Each stage adds the counts of its two
lanes to the partial sums from the west and registers them, and the east
end feeds the result packer in the south-east corner. The packer drops
zero sums and packs the others four per beat in ascending group slot
order. The last beat carries TLAST and marks its filled slots with TKEEP.
A query with no counted pair sends one beat with TKEEP all zero and TLAST
set. RESULTS counts the results sent.

While ``m_axis_tready`` is low the packer holds its beat and the drain
stops stepping once the rows already in the chain would overfill the
packer's buffer. The drain resumes where it stopped, so no result is lost
or repeated.

Registers in use
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Use
   * - THRESHOLD
     - Captured at START, sent to every lane (``ctl_threshold``) and
       applied in every phase.
   * - GROUP_BASE
     - Captured at START. The ingress compares it with bits 23:8 of every
       group code. Results carry ``{GROUP_BASE, g}``.
   * - SPILL_BASE, PARTITION_CAPACITY
     - Captured at START. They set the spill addresses and each region's
       size (``ctl_capacity`` in the lanes).
   * - CONTROL.START
     - Copies the four registers above into the holding registers and
       raises the start request.
   * - STATUS, ERROR, counters, LANE_OVERFLOW
     - Read from the snapshot. ERROR bits and LANE_OVERFLOW are sticky
       for the query and cleared, with the counters, when the core takes
       a START.

LANE_OVERFLOW bit ``l`` is set when lane ``l`` overflowed in its resident
phase (``stat_overflow``). Bits for lanes that are not present read 0.
STATUS.INCOMPLETE is set when the last query's results carry the incomplete
flag, that is when any lane's incomplete flag was set.

Concurrent requests
-------------------

Where two requests meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Pairs in flight on one set slot or window
     - The newest in-flight entry wins over older entries and the SRAM
       data. Each pair sees the inserts of all pairs ahead of it in its
       lane. Two copies of a pair in consecutive cycles are counted once.
       Of two different pairs aimed at one free slot in consecutive
       cycles, the earlier takes the slot and the later takes the next
       free slot of its window or overflows.
   * - Pairs in flight on one group slot
     - Each inserted pair adds one. The newest count is forwarded, so two
       pairs of one group slot in consecutive cycles add two.
   * - Copies of a pair within a beat or in consecutive beats
     - The first copy in stream order is kept and the others are dropped
       by the filter.
   * - Replay read and spill write of one partition
     - The read waits until that region has no outstanding write (from
       grant to write response). Writes to other regions do not delay it.
   * - Level-2 region reuse
     - A level-2 region is only rewritten, by the next level-1 replay,
       after its own replay has received every read beat.
   * - Bursts of several lanes
     - The order in which lanes are granted the write channel, and in
       which read data of different lanes return, is free. Within a lane
       and region, bursts are written in burst order.
   * - AHB access during a query
     - Writes to THRESHOLD, GROUP_BASE, SPILL_BASE and PARTITION_CAPACITY
       take effect at the next START write. Reads of RW registers return
       the last value written. Reads of read-only registers return the
       snapshot.
   * - AHB write followed by a read of the same register
     - The read returns the value just written.
   * - START while a query runs
     - Held (pending) until the query ends, then taken.
   * - START while another START is pending
     - Ignored. The holding registers keep the first START's copy.
   * - Pair outside the GROUP_BASE block
     - Counted in PAIRS_IN and OUT_OF_BLOCK, sets ERROR.OUT_OF_BLOCK and
       is dropped.
   * - START pending when ``rst_n`` ends
     - Acknowledged without starting a query. START_DISCARDED is set.
   * - STATUS read right after a START write
     - BUSY = 1, DONE = 0 and START_DISCARDED = 0, never the earlier
       query's DONE. INCOMPLETE, ERROR, the counters and LANE_OVERFLOW
       show the earlier query until the first snapshot after the core
       has taken the START.
   * - Result beats with ``m_axis_tready`` low
     - The drain pauses. Nothing is lost or repeated.
   * - Ingress beat while lanes lack credits
     - ``s_axis_tready`` is low and the beat waits.
   * - Read burst for a lane with fewer than 16 free credits
     - The burst is not issued until the lane has them, and other lanes'
       bursts go ahead.

Resets
------

Each reset is synchronous to its own clock. Both may be asserted at any
time, alone or together, and are released synchronously (AMBA). ``rst_n``
is also the ARESETn of the three AXI interfaces, so the scan engine, the
next operator and the memory port's NoC stop are reset with it, and a
transfer in flight is abandoned on both sides.

``rst_n`` alone
   Every core register, the lanes and the core's halves of the
   clock-domain handshakes are reset. A running query is abandoned. No
   further result is sent, DONE stays clear and nothing further is
   written to memory. The core's half of the snapshot handshake stays in
   reset while ``rst_n`` is low, so no snapshot arrives, and 32 ``hclk``
   cycles after the last one the read-only registers read 0, the core's
   reset state. The snapshot that follows release shows BUSY, DONE,
   INCOMPLETE, ERROR and the counters as 0. While ``rst_n`` is low and
   until the core has cleared its tables after release,
   ``s_axis_tready``, ``m_axis_tvalid`` and every AXI valid and ready
   output are low. The core then writes every set and counter row empty
   (tag 0), which takes 130 ``clk`` cycles, restarts both tags at 1 and
   raises READY. SRAM contents from before the reset can therefore never
   appear in a later query. The AHB registers, the holding registers and
   the fabric's halves of the handshakes keep their state.

START at the end of ``rst_n``
   A START request that is high at the edge that releases ``rst_n`` is
   pending at reset end. The core acknowledges it without starting a
   query and sets START_DISCARDED, so the handshake completes. A request
   that rises later is taken once READY is set. A START written within
   three ``clk`` cycles of the release may fall either way, but it is
   never both taken and discarded and never dropped without
   START_DISCARDED.

``hresetn`` alone
   The AHB registers (to their reset values in :doc:`interface`) and the
   fabric's halves of the handshakes are reset, and a pending START is
   cancelled. The holding registers are not reset, so a request that the
   core takes while ``hresetn`` falls still runs with the configuration of
   its START write. A running query is not disturbed and completes. The
   AHB slave ignores transfers while ``hresetn`` is low (the master drives
   IDLE then, as AMBA requires) and serves an AHB transfer in the first
   ``hclk`` cycle after release. Read-only registers read 0 until the
   first snapshot after release arrives, within 40 ``hclk`` cycles.

No port accepts a transfer while the logic behind it is in reset. The
AXI ports hold their valid and ready outputs low, and the AHB slave keeps
``ahb_hreadyout`` high and ignores the transfer.

Minimum lengths
~~~~~~~~~~~~~~~

Every control register has a synchronous reset. The START holding
registers are not reset, nor are the data registers of the spine's
pipelines (pairs, slots and partitions), whose valid bits,
masks and end markers are. Each clock must therefore run during its reset, and a register is cleared
at the first edge at which it sees the reset. Only the reset distribution
and the clock-domain handshakes take longer. The SRAM contents are cleared
after release.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - What it must clear
     - Time needed
   * - ``rst_n``, 16 ``clk``
     - Two registered distribution stages to the lanes and the core's
       handshake halves, then one edge to clear them. The
       acknowledges must then stay low until the fabric's two-stage
       synchronizers and its handshake state have seen them (3 ``hclk``,
       6 ns), so an in-flight START is either complete or still pending
       at release.
     - 3 + 5.4 = 8.4 ``clk``, so 16 gives 1.9 times margin.
   * - ``hresetn``, 8 ``hclk``
     - The request flops clear at the first edge. The core sees them low
       through its two-stage synchronizers (3 ``clk``) and drops its
       acknowledges one ``clk`` later. These must then reach the fabric's
       synchronizers (2 ``hclk``), so both handshakes are at rest when
       the fabric leaves reset.
     - 1 + 2.2 + 2 = 5.2 ``hclk``, so 8 gives 1.5 times margin.

The table clear after ``rst_n`` (130 ``clk``) runs after release and is
covered by READY, not by the reset length.

Bounds
------

Resident throughput
   Four pairs per cycle. Each lane takes one pair per cycle and, on
   uniform hashes, is offered 0.5 pairs per cycle with 8 lanes (0.67 with
   6). A beat brings up to four pairs to one lane, so a queue grows in
   bursts. For these arrivals the probability that a queue holds more
   than ``n`` entries falls by a factor of about 4.9 per entry with 8
   lanes and 2.7 with 6. Of the 48 entries, about 5 are taken up by the
   credit round trip, and the remaining 43 fill far less than once in
   ``10**8`` cycles with 6 lanes. The ``workload`` run prints
   ``FIGURE resident_pairs_per_cycle X`` and must reach 4.0.

Hot pairs
   The filter passes at most one copy of a pair per beat, and none when
   the previous beat held it. A pair at a fraction ``f`` of the input,
   placed at random, reaches its lane ``(1-(1-f)**4) * (1-f)**4`` times
   per beat, never more than 0.25. Its lane's load then stays below
   ``0.25 + 4*(1-f)/LANES``, under 0.92 with 6 lanes, so a single hot
   pair placed at random does not saturate its lane. Without the previous-beat compare, a pair
   over about a fifth of the input would load its lane at one pair per
   cycle with 8 lanes (``1 - 0.8**4 + 0.4 = 0.99`` at ``f = 0.2``). The
   worst placement puts one copy in every second beat. Its lane then gets
   ``0.5 + 3.5/LANES`` pairs per cycle, which exceeds one only with 6
   lanes (1.08, about 3.7 pairs per cycle for the tile). The ``dups`` run
   checks at least 3.9 pairs per cycle with one pair at 20% of the input
   placed at random and at least 3.6 with a copy in every second beat.

Spill rate
   A lane fills its staging buffer at one record per cycle and the spine
   sends whole bursts at one beat (four records) per cycle, so the AXI
   write channel bounds spilling at four records per cycle, and the
   ingress at four pairs per cycle while every lane spills. The bound is
   judged in steady state, once every lane spills and its staging buffer
   holds a burst. The ``spill_sustained`` run, which the bench starts
   after ``spill1``, overflows every lane and measures from the 1,000th
   record written to the end of an input of 2,048 spilled records a lane,
   with a memory that accepts a beat per cycle. It prints the records
   written per cycle as ``FIGURE spill_sustained_records_per_cycle X``
   with the partitions in turn and ``FIGURE spill_random_records_per_cycle
   X`` with random ones, and the pairs accepted at the ingress per cycle
   over the first window as ``FIGURE spill_ingress_pairs_per_cycle X``.
   Each must reach 3.6.

   The ``spill1`` run prints ``FIGURE spill_window_records_per_cycle X``,
   the records written per cycle from its input beat 200 to the end of its
   input, 384 spilled records a lane. That window includes the filling of
   the staging buffers, 128 records a lane in which no burst can be ready,
   so the figure measures the buffering rather than the bound (about 3.0 at
   best with 16-record bursts from 8 partitions), and no goal is set on it.

Replay rate
   Read data return at most one beat (four records) per cycle, shared by
   the replaying lanes, and each lane takes one pair per cycle. With
   ``R`` lanes replaying the bound is ``min(4, R)`` records per cycle.
   The ``spill1`` run, in which every lane replays its eight level-1
   partitions, prints ``FIGURE replay_records_per_cycle X`` and its number
   of replaying lanes, and the figure must reach 90% of the bound, 3.6
   with seven lanes.

Levels of the bounds
   Each bound is a goal of the level whose design sets its figure. The
   bench runs on the whole tile at both levels.

   .. list-table::
      :header-rows: 1

      * - Bound
        - Set by
        - Goal of
      * - Resident throughput
        - the crossbar and the lanes' queues and pipelines
        - ``agg_tile``, and the ``workload`` run fails below it at both
      * - Spill rate and spill ingress
        - the lane's staging buffer and bursts, and the spine's write
          scheduler
        - ``agg_lane`` and ``agg_tile``
      * - Replay rate
        - the spine's read scheduler and crossbar, which steer read beats
          to the replaying lanes
        - ``agg_tile``

Resident capacity
   With uniform hashes a 4-slot window is first found full after about
   150 inserts in a lane on average, and after 87 to 214 inserts for 90%
   of lanes. Resident mode therefore holds about 1,200 distinct pairs in
   the tile with 8 lanes (900 with 6), counted as the sum of the lanes
   at their overflow. Lanes fill unevenly, so the first lane overflows
   earlier, at about 420 to 1,070 distinct pairs in the tile.

Capacity with spill levels
   Every replay gets a fresh 512-slot set. A lane that fills each set to
   its first full window holds about 9 sets' worth with one spill level
   (the resident set and 8 level-1 replays) and 73 with two. With 8 lanes
   that is about 11,000 distinct pairs counted without a level-2 spill
   and about 89,000 counted without loss. Partitions fill unevenly, so
   the first level-1 replay overflows earlier, at about 3,600 to 6,400
   distinct pairs in the tile, and the first pair is lost at about 21,000
   to 39,000. These are estimates from random insertion with
   THRESHOLD = 0. The memory area holds ``16 * 2**PARTITION_CAPACITY``
   records per region and must also fit the spilled pairs.

Latency
   A pair completes within 9 ``clk`` cycles of entering its lane when its
   queue is empty. The probe pipeline completes it in 7.

Clocking
--------

The core runs on ``clk`` (1.111 ns, 900 MHz) and the AHB register block
on ``hclk`` (2.0 ns, 500 MHz). The clocks are asynchronous. Only two
four-phase handshakes cross between them, each through two-stage
synchronizers behind the synchronizer wrapper. Their data buses are not
synchronized. They are held stable while the request or acknowledge that
qualifies them is high, and they are constrained to a maximum delay of
one ``clk`` period, so they settle before the qualifier has passed its
synchronizer.

Start handshake
   A START write copies THRESHOLD, GROUP_BASE, SPILL_BASE and
   PARTITION_CAPACITY (58 bits) into the holding registers and raises the
   request. The holding registers change only while request and
   acknowledge are both low, and ``hresetn`` does not reset them. The core
   takes the request when it is idle and READY, captures the holding
   registers and raises the acknowledge. The fabric then drops the
   request, and the core drops the acknowledge when it sees the request
   low.

Status snapshot
   The fabric raises its snapshot request whenever the previous exchange
   has returned to zero. The core copies STATUS, ERROR, the counters and
   LANE_OVERFLOW, all from one ``clk`` cycle, into the snapshot register
   and raises the acknowledge. The fabric loads its copy on seeing the
   acknowledge and drops the request, and the core drops the acknowledge
   when it sees the request low. Each of the four transitions takes up to
   three synchronizer edges and one register edge in the receiving
   domain, so an exchange takes about 8 ``clk`` and 8 ``hclk`` cycles
   (25 ns, about 12 ``hclk``). A snapshot is therefore at most about 17
   ``hclk`` old when it is read, within the 40 ``hclk`` that
   :doc:`interface` allows. The fabric counts the ``hclk`` cycles since
   it loaded its copy. After 32 without a new snapshot, as while ``rst_n``
   holds the core in reset, the copy reads as all zero, with STATUS 0,
   until the next snapshot arrives.

On a START write the fabric shows BUSY = 1, DONE = 0 and
START_DISCARDED = 0 in place of the snapshot's bits, unless the copy reads
as zero, until a snapshot that was requested after that START's
acknowledge arrives. START_DISCARDED is kept by the core and cleared when
it takes the next START.

Nothing else crosses. The resets are released synchronously by the chip
in their own domains. Scan chains stay within one clock domain and end on
no synchronizer's first stage.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - Conditions
   * - ``func``
     - ``clk`` 1.111 ns, ``hclk`` 2.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0. Clock gates in every lane
       close the spill, replay and drain logic when idle.
   * - ``shift``
     - both 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1. Every clock gate is open
       through its test enable. Each level has 8 chains.

Both modes use 33 ps setup and 8 ps hold uncertainty and 5% OCV. Setup is
checked at the slow corner (SS, 0.63 V, 100 C) and hold also at the fast
corner.

Sizes
-----

The requirements give about 16,000 cells for the spine, 24,000 for a lane
and 208,000 for the tile as placed, with no split among the spine's units.
The planned sizes below are the synthesized cells of the frozen RTL at 7
lanes, by unit, and the requirements' figure stands beside each total. The
spine's units are counted with the hierarchy kept, which leaves the
inverters between units at the tile level and repairs less than the flat
synthesis, so they add up to about 39,800 against the spine's 40,700.
The totals are those of the RTL with the 48-entry lane queue in four banks
and the read credits reserved at issue. The unit rows keep their frozen
counts, and the crossbar, read scheduler, write scheduler, registers and
ingress have changed since by the logic that those mends added.

.. list-table::
   :header-rows: 1

   * - Unit
     - Requirements
     - Planned, synthesized
     - Registers
   * - Ingress, duplicate filter and skid buffer
     -
     - 4,200
     - 930
   * - Hashers
     -
     - 1,600
     - 330
   * - Crossbar
     -
     - 1,100
     - 350
   * - Write scheduler
     -
     - 12,100
     - 3,530
   * - of which the write data queue (229 bits x 12 places)
     -
     - 9,700
     - 2,760
   * - Read scheduler
     -
     - 4,700
     - 1,220
   * - Query control
     -
     - 1,000
     - 410
   * - Registers
     -
     - 1,700
     - 660
   * - Packer
     -
     - 4,400
     - 1,410
   * - Four columns (broadcast, spill chain, merge)
     -
     - 5,800
     - 2,730
   * - Tile level, mostly inverters between units
     -
     - 3,200
     -
   * - Spine
     - about 16,000
     - 40,100 (49,000 placed)
     - 11,640
   * - Lane
     - about 24,000
     - 26,600 (29,000 placed)
     - 6,960
   * - Tile
     - about 208,000 placed
     - 252,300 placed
     -

The placed counts are those of the detailed placement. The clock tree and
the later repairs bring the spine to 64,795 cells and each lane to 31,283
in the routed layout, among them the buffers that lay the memory port out
for the ECO revision's budget of 55% of the period.

The write data queue alone takes a quarter of the spine. It needs its 12
places for the spill rates, and every other storage is either fixed by the
function or sized for a bench figure, as the run record *Spine size by unit
and the write queue depth* shows.

Floorplan summary
-----------------

The tile is about 1.2 wide to 1 tall, with the lanes in two rows of
``ceil(LANES/2)`` columns and a 12 um spine between the rows. The top row
is placed R0 with its pins facing south, the bottom row mirrored about x
with its pins facing north. A keep-out of about 5% of the tile at the
north-west corner is left free for the die's process and thermal monitor,
and the west strip below it holds the ingress, duplicate filter, hashers,
replay scheduler and registers. Ingress pins are on the west edge beside
the spine, result pins on the east edge within 60 um of the south-east
corner, and the memory port and AHB pins on the south edge. In the ECO
revision the result pins move to the south edge, east third. The lane
outline is derived from trial synthesis at 53% utilization. The broadcast,
spill and merge buses run as chains along the spine with one register
stage per column, and the worst spine cut (about 750 wires) uses about 70%
of the derated tracks. The derivation, the region table and the power grid
are in :doc:`floorplan`.

Model checking
--------------

The spill and replay ordering and the lane's probe pipeline were
model-checked before the RTL. The models, their sizes, what they leave
out and the decisions they forced are in :doc:`model`.
