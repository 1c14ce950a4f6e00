Shared staging rows and the rate runs
=====================================

The ``spill1`` run read 1.97 spilled records per cycle against the bound of
3.6. The run aims each lane's spilled pairs at the level-1 partitions in
turn. With the 128 staging rows split into 8 partitions of 16, every
partition of a lane filled in the same cycles, the lane stalled while the
write channel drained 56 bursts, and the channel stood idle while all
partitions refilled. A deeper write queue in the spine and an early burst
copy in the lane had not moved it.

Measurement
-----------

``spill1`` measures from input beat 200 to the end of the input, 384
spilled records a lane. Over that window the staging buffers still fill,
up to 128 records a lane, before a burst can be ready, so even a design
whose write channel never idles once a burst is ready reads about 3.0 to
3.1 there. ``spill1`` and its goal stay as they are. The bench gained a
second measurement, run after ``spill1``: 2,048 spilled records a lane,
measured from the 1,000th record written to the end of the input, with the
partitions in turn and then at random. On the old RTL it read 2.32 and 3.40.

Fix
---

The partitions now share the 128 rows. A free-row pool gives a spilled
record any free row, linked behind its partition's last record. A burst is
ready whenever a partition holds 16 or more, the copy follows the links and
frees each row as it reads it, and the probe keeps one credit count of free
rows. Because 128 rows are shared by 8 partitions, a full buffer always
holds a whole burst. Blocks of 4 rows were tried first and deadlock: 8
partitions of 13 to 15 records fill all 32 blocks with no burst ready.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``spill1`` spill rate
     - 1.974
     - 2.904
   * - sustained, partitions in turn
     - 2.323
     - 4.000
   * - sustained, random partitions
     - 3.401
     - 3.997
   * - ``spill1`` replay rate
     - 3.302
     - 3.319
   * - lane, synthesized cells
     - 21,703
     - 26,378
   * - lane outline at 53%
     - 73.728 x 139.392 um
     - 83.520 x 139.392 um

The twelve bench runs pass before and after (sign-off's bench check on the
tile, 18 of 18 items). The lane's whole sign-off run on the new layout
passes every check but its two open goals and the record, which the later
recorded run renews.

Replay rate
-----------

The replay rate stays at 3.32 against 3.6. A monitor on ``spill1`` counted
142 idle read-channel cycles between the first read address and the last
read beat: 92 with read data held back because the crossbar kept a beat for
a lane without queue credit (the lanes replay in step), 48 of memory latency
between regions and 2 with nothing outstanding. Variants that were built and
run, none kept:

.. list-table::
   :header-rows: 1

   * - Variant
     - Replay rate
     - Result
   * - read issued only with room for the whole burst
     - 2.482
     - each lane throttled to one burst in flight
   * - same, with half a burst of slack
     - 3.027
     - still throttled
   * - next region requested as the current one starts
     - 3.765
     - ``replay_order`` fails: after a level-1 overflow the early region is
       read twice
   * - next level-1 region requested once the overflow flag is final
     - 3.129
     - no gain
   * - same, with fixed-priority read issue
     - 3.360
     - not enough

A holding stage for each lane in the crossbar, so that a blocked beat no
longer stops the others, is the remaining candidate and was not built.

Mutant
------

The lane's surviving mutant that forces the state match of
``clear_level2`` to 1 raises it whenever the level-2 scan reaches region 15,
in any state, which is earlier than the design does. Region 15's count is
read in the first check cycle, and no level-2 count is read or written
after it in that query, so the early clear has no effect at the ports and
the mutant is taken as equivalent. A new run after ``spill2`` overflows two
and three level-1 partitions of one lane in one query. It fails on a copy of
the RTL that never raises ``clear_level2`` (68 errors, counts above the
exact ones) and passes on the design.
