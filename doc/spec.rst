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

Ports, registers and formats are given in :doc:`interface`.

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
   GROUP_BASE is outside the block: it is counted in OUT_OF_BLOCK, sets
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

Duplicate filter
----------------

The spine drops a stream pair that equals an earlier pair of the same beat,
or any pair of the previous stream beat that was accepted in the same
query. The copy that is kept always comes first, so the counts are not
changed. The filter applies to stream beats only, never to replayed
records, and it forgets the previous beat when a query starts.

Lane set and counts
-------------------

A lane's set has 512 slots. A pair with set slot ``s`` is looked up in the
window of slots ``s, s+1, s+2, s+3`` (modulo 512). If one of them holds the
pair, the pair is a duplicate and changes nothing. Otherwise, if the lane
has not overflowed, the pair is written into the first free slot of the
window, in that order, and the count of its group slot (the low byte of
the group code) is incremented.

The lane overflows, in its current phase, when a new pair finds no free
slot in its window, or when the set already holds THRESHOLD pairs
(THRESHOLD not 0). The pair that causes the overflow is treated as an
overflowed pair. From then on the set takes no insert. A pair found in the
set is still a duplicate, and every other pair is spilled.

Pairs in flight. A lane takes one pair per cycle. A pair's lookup sees the
effect of every pair that entered the lane before it, including the
pairs in the cycles just before, so two copies of one pair in consecutive
cycles are counted once, and two pairs of one group slot in consecutive
cycles add two.

A pair completes (its insert and count are written) within 9 ``clk``
cycles of entering its lane, when its queue is empty.

Spill and replay
----------------

A spilled pair is written to the level-1 partition that its hash gives
(regions 0 to 7). The lane collects 16 records of one partition in its
staging buffer and sends them as one four-beat burst. At the end of the
stream phase every partly filled partition is sent, padded with invalid
records.

Replay of a level-1 partition clears the set, reads back every burst of
the region and passes its valid records through the spine's hashers to the
lane again. A replay can itself overflow. Its overflowed pairs then go to
the level-2 partition that their hash gives (regions 8 to 15), and these
are replayed, each into a cleared set, before the next level-1 partition.
A level-2 replay that overflows loses its overflowed pairs: it sets
ERROR.LEVEL2_OVERFLOW and the lane's incomplete flag. THRESHOLD applies to
every phase.

A burst whose region already holds ``2**PARTITION_CAPACITY`` bursts is
dropped: it sets ERROR.PARTITION_FULL and the lane's incomplete flag. A
write response or read response other than OKAY sets ERROR.WRITE_ERROR or
ERROR.READ_ERROR and the incomplete flag of the lane that owns the data.
A read beat with an error response is dropped. Nothing is lost without a
flag.

Every distinct pair is counted once. A pair is either resident, or
spilled, but never both: once a lane overflows it inserts nothing more,
so a spilled pair cannot also be in the set of that phase, and every copy
of a spilled pair goes to the same partition.

Results
-------

Each lane's count of group slot ``g`` is the number of distinct pairs of
group ``{GROUP_BASE, g}`` that it counted in all its phases. The result
for group slot ``g`` is the sum over the lanes. It is sent when the sum is
not zero, with the incomplete flag set when any lane's incomplete flag is
set.

Resets
------

``rst_n`` alone
   Every core register, the lanes and the core's halves of the
   clock-domain handshakes are reset. A running query is abandoned: no
   further result is sent, DONE stays clear and nothing further is
   written to memory. While ``rst_n`` is low and until the core has
   cleared its tables after release, ``s_axis_tready``, ``m_axis_tvalid``
   and every AXI valid and ready output are low. The core then writes
   every set and counter row empty, which takes 130 ``clk`` cycles, and
   raises READY. A START request that is pending when the core leaves
   reset is acknowledged without starting a query, and
   START_DISCARDED is set.

``hresetn`` alone
   The registers and the fabric's halves of the handshakes are reset and
   a pending START is cancelled. A running query is not disturbed and
   completes. An AHB transfer in the first ``hclk`` cycle after release is
   served.

Bounds
------

Resident throughput is four pairs per cycle: with every lane resident and
pairs spread by the hash, ``s_axis_tready`` stays high.

The spill rate is bounded by the AXI write channel at one beat, four
records, per cycle. The replay rate is bounded by the read channel at one
beat per cycle, shared by the replaying lanes, and by each lane's one pair
per cycle.
