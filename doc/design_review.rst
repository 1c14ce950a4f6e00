Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Each fault
below was shown with a failing case, and the plan was fixed before the
specification and the RTL were written. DR-12 to DR-16 come from a second
review of the fixed plan. Their fixes are stated in :doc:`interface` and
:doc:`spec`.

Testbench runs are selected with ``+test=NAME``. Physical findings are
covered by the floorplan check and by the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The group slot was an 8-bit hash of the 24-bit group code, so 2**16
       codes shared a slot. Two groups arriving back to back in one lane
       on one empty slot both installed a count of 1 and the second
       overwrote the first without a flag. Across lanes, counts of two
       groups were added under one code.
     - high
     - The group slot is the low byte of the code, and a query's groups
       lie in one aligned block of 256 codes (GROUP_BASE). Pairs outside
       it are dropped, counted in OUT_OF_BLOCK and flagged in ERROR.
       Count forwarding is keyed on the group slot.
     - ``groups``: all 256 slots, back-to-back pairs of different groups
       in one lane, one group in every lane, out-of-block pairs.
   * - DR-2
     - With every lane overflowed and four new pairs per cycle, one
       lane's burst was read out of its 64-bit staging port while it held
       the write channel, so spilling ran at one record per cycle, a
       quarter of the port.
     - high
     - A 16-record burst buffer per lane and a 256-bit spill chain send
       whole bursts at one beat per cycle. The AXI write channel is the
       bound.
     - ``spill1``: all lanes overflowed, distinct pairs, prints the spill
       rate and checks it against the specification's bound.
   * - DR-3
     - A toggle-based start crossed the clocks. ``rst_n`` alone reset the
       core's edge detector while the fabric toggle was 1, and
       ``hresetn`` alone flipped the toggle, so either reset started a
       query that nobody requested.
     - high
     - Four-phase request and acknowledge. The core takes a request only
       while idle, and captures the configuration when it takes it.
     - ``core_reset`` and ``fabric_reset``: each reset alone after a START,
       while idle and in mid-query. No query starts by itself and the
       next START works.
   * - DR-4
     - With a reset synchronizer on ``hresetn``, the AHB registers stayed
       in reset for two ``hclk`` edges after release. A write in that
       window completed with OKAY and was lost.
     - high
     - ``hresetn`` drives the register block's synchronous resets
       directly. ``ahb_hreadyout`` stays high in reset.
     - ``fabric_reset`` and ``core_reset``: AHB write and read-back in the
       first cycle after each reset ends.
   * - DR-5
     - Status bits and counters crossed to ``hclk`` bit by bit. A read
       could show DONE with a stale INCOMPLETE, or a counter as
       0x0001FFFF while it moved from 0x0000FFFF to 0x00010000.
     - high
     - STATUS and the counters are read from a core-side snapshot that a
       four-phase handshake refreshes, all bits from one ``clk`` cycle.
     - ``registers``: reads across counter carries and DONE and INCOMPLETE
       changes at random ``hclk`` phases.
   * - DR-6
     - Moving the result pins from the east edge to the east third of the
       south edge needed routes of 158 to 313 um, with one or two buffers
       on each of 290 ports. That is 290 to 580 changed instances against
       about 320 to 400 allowed (2%).
     - high
     - The result packer, port registers and port buffers sit at the
       south end of the east strip. Base pins are on the east edge within
       60 um of the south-east corner, ECO pins on the south edge east of
       x = 350 um.
     - ECO run record in ``runs/``: disturbed instances in the spine and
       the lane master against 2%.
   * - DR-7
     - The spine was a 40 um gap against the 12 um channel limit, and its
       worst cut was counted at 480 wires instead of about 610 (the merge
       chain was missing).
     - high
     - A 12 um spine, the broadcast on M6 over the lanes' spine-side
       edges, and the worst cut recounted at about 750 wires against
       about 1,070 derated tracks.
     - Floorplan check of channel widths. Tile global route record in
       ``runs/`` without overflow at the spine.
   * - DR-8
     - Replay reads of a lane waited for all of its write responses.
       During a replay every level-2 burst stalled the reads for the
       write round trip, so replay ran at about 0.14 records per cycle
       instead of 1.
     - medium
     - Outstanding writes are counted per region. A region's reads wait
       only for that region's own writes.
     - ``spill2`` with write response latency, and ``replay_order``. The
       testbench's memory model fails a read of a region that overtakes
       a write to it.
   * - DR-9
     - A run of one pair sent four copies per beat to one lane, so the
       tile ran at one pair per cycle. A value at 30% of the input capped
       it at 2.6. The queue's fill rate held only for eight lanes.
     - medium
     - A duplicate filter in the spine (same beat and previous beat), a
       24-entry lane queue, and a hot-pair bound in the specification.
     - ``dups``: runs of one pair and a hot-pair workload. ``workload``:
       resident throughput at the chosen lane count.
   * - DR-10
     - With 6 lanes the tile became 330 x 350 um (0.94 to 1). With 7, one
       column held a single lane and the two-lane merge stage broke.
     - medium
     - ``ceil(LANES/2)`` columns, the last bottom slot empty for 7 lanes
       with its merge stage adding zero, and the outline refitted to 1.2
       to 1.
     - ``random`` at the chosen lane count, elaboration at 6, 7 and 8.
       Floorplan check at the chosen count.
   * - DR-11
     - The 80 x 150 um lane held 7 macros (1,966 um2) and about 3,000 um2
       of cells, 41% utilization at the start instead of 53%. Lane
       origins at x = 60 um put M3 pins 24 nm off the tile's tracks.
     - medium
     - The lane outline comes from trial synthesis as (cell area + macro
       area) / 0.53, at least 139 um tall. Origins and sizes lie on a
       0.576 um grid.
     - Trial synthesis record in ``runs/`` with cell count and area.
       Utilization and pin-grid checks in the floorplan check.
   * - DR-12
     - A spilled pair equal to a pair of the last stream beat was dropped
       by the duplicate filter when it was replayed, and the same
       happened to the first beat of the next query. The pair was never
       counted.
     - high
     - The filter works on stream beats only and forgets the previous
       beat when a query starts.
     - ``replay_order``: replayed pairs equal to the last stream beat.
       ``dups``: back-to-back queries whose first beat repeats the
       previous query's last beat.
   * - DR-13
     - A START request that was high when the core left reset was never
       acknowledged, so the four-phase handshake hung and no later START
       could be taken.
     - high
     - The core acknowledges such a request without starting a query and
       sets START_DISCARDED.
     - ``core_reset`` and ``reset_min``: ``rst_n`` with a START pending, in
       each cycle of the handshake.
   * - DR-14
     - The configuration could change between the START write and its
       capture by the core. ``hresetn`` alone, with a START in flight,
       could start a query with SPILL_BASE cleared to 0.
     - high
     - Holding registers are loaded by the START write, change only
       while request and acknowledge are low, and are not reset by
       ``hresetn``.
     - ``registers``: configuration writes right after START. ``fabric_reset``
       and ``reset_min``: ``hresetn`` in each cycle of the start handshake.
   * - DR-15
     - The set and counter SRAMs kept their contents through a core
       reset. With the tags reset, old rows matched the new generation
       and were counted in the next query.
     - high
     - After every ``rst_n`` the core writes every set and counter row
       empty before it raises READY.
     - ``core_reset``: ``rst_n`` in mid-query, then a query with the same
       and new pairs. Counts are exact.
   * - DR-16
     - A STATUS read soon after a START write could show the previous
       query's DONE, because the snapshot was older than the write.
     - medium
     - A START write shows BUSY = 1 and DONE = 0 until a snapshot
       requested after that START's acknowledge arrives.
     - ``registers``: STATUS read in the first transfer after START, at random
       ``hclk`` phases.
   * - DR-17
     - The message model of the spill protocol: a write answered with an
       error left the memory's content unknown, and the region's replay
       still read it back, so stale valid records of an earlier query or
       of an earlier use of a level-2 region were counted above the exact
       value.
     - high
     - A region with a failed write is marked lost, and its replay reads
       nothing. Counts stay at or below the exact ones, with the
       incomplete flag and WRITE_ERROR set.
     - ``axi_errors``, and the message model's variant without the fix,
       which fails (:doc:`model`).
   * - DR-18
     - The bench's ``spill1`` run: with every lane overflowed on distinct
       pairs, the tile spilled 1.5 to 2.0 records per cycle. The write
       queue did not cover the grant round trip, and a lane copied its
       next burst only after the previous one had left.
     - high
     - The write queue holds the round trip plus one burst, which lets
       the write path alone reach one beat per cycle. The rate is still
       short: ``spill1`` fills every staging partition of a lane in the
       same cycles, and an earlier copy of the next burst did not help.
       The 128 staging rows are now shared by the partitions, which
       brings sustained spilling to 4.0 records per cycle. ``spill1``
       reads 2.9, because its window includes the staging buffers'
       fill, and stays open.
     - ``spill1`` (goal ``bench_spill_records_per_cycle``) and the
       sustained run after it (goals
       ``bench_spill_sustained_records_per_cycle`` and
       ``bench_spill_random_records_per_cycle``).
