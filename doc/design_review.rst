Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Each fault
below was shown with a failing case, and the plan was fixed before the
specification and the RTL were written. DR-12 to DR-16 come from a second
review of the fixed plan. Their fixes are stated in :doc:`interface` and
:doc:`spec`. DR-19 to DR-26 come from a review of both routed levels at RTL
freeze. DR-27 to DR-29 come from the tile's failures in a whole sign-off
run of the new outline. DR-30 to DR-39 come from a review of a replay
holding stage beside each lane, made from the requirements and the changed
specification alone, after the RTL of the stage had been drafted for the
rate runs. The stage was then taken out, because it did not route, and
their fixes stand only where the table says so. DR-40 to DR-46 come from a
review of the deeper lane queue that replaced it, made the same way.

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
       fill, and carries no goal since DR-21.
     - ``spill1`` (its window figure, whose goal DR-21 replaced) and the
       sustained run after it (goals
       ``bench_spill_sustained_records_per_cycle`` and
       ``bench_spill_random_records_per_cycle``).
   * - DR-19
     - The lane was shaped at its least height for the bank stack
       (83.520 x 139.392 um). Four columns made the tile wide, the 1.2 to 1
       rule made it tall, and the tile came out 445.824 x 371.520 um
       (165,633 um2) with a 79.5 um south strip. The spine's cells sat at
       about 10 to 14% density in the strips and the empty slot.
     - high
     - The lane's width solves the tile's aspect with a 56 um west strip and
       a 20 um south strip (:doc:`floorplan`, section Lane), and the outline
       is pinned at 76.608 x 152.064 um. The tile is 405.504 x 338.112 um
       (137,106 um2). The frozen outline is replaced before the ECO
       revision. The lane outline is one grid step inside its goals: at
       77.184 um the tile is 139,020 um2, at 77.760 um 140,317 um2.
     - Goals ``die_area_um2`` at both levels, the floorplan check, and the
       record of the new outline in ``runs/``: the memory-port logic placed
       along the south and west strips and in the empty slot, with no
       global-route overflow and no detailed-route violation.
   * - DR-20
     - The ``spill1`` replay read 3.32 records per cycle against 3.6. A read
       beat for a lane without queue credit held the crossbar's decision
       stage, and the beats for every other lane waited behind it.
     - medium
     - None kept. A holding stage of four replay beats for each lane in
       the crossbar reached 3.70 in the bench, for 24,734 more synthesized
       cells, but its central select crowded the west strip, drove the
       write queue away from the memory port and missed setup by 183 ps at
       global route. The rate stays open at 3.32 after four attempts.
     - ``spill1`` (goal ``bench_replay_records_per_cycle`` at the tile),
       with the depth and layout runs in ``runs/``.
   * - DR-21
     - The ``spill1`` spill goal counted a window in which the staging
       buffers fill, 128 records a lane, so it measured buffering and not
       the memory port's bound, and no design with 16-record bursts from 8
       partitions reaches 3.6 there. The replay goal was also a goal of the
       lane, whose design does not set it.
     - medium
     - The spill bound is judged in steady state: records written per cycle
       with the partitions in turn and at random, and pairs accepted at the
       ingress per cycle while every lane spills. ``spill1`` still prints
       its window figure as ``spill_window_records_per_cycle``, with no goal.
       Each bound is a goal of the level whose design sets it
       (:doc:`spec`, section Levels of the bounds).
     - ``spill_sustained`` (goals ``bench_spill_sustained_records_per_cycle``,
       ``bench_spill_random_records_per_cycle`` and
       ``bench_spill_ingress_pairs_per_cycle``).
   * - DR-22
     - The spine had 47,834 placed cells against its planned 16,000, with no
       breakdown by unit. The write data queue of 12 beats was said to be
       deeper than the spill rate needed.
     - medium
     - The synthesized cells and registers of each unit and storage are
       recorded, and each storage over 500 registers is held to a bench
       figure. Every depth of the write data queue below 12 lowers every
       spill figure, so no storage shrinks. The specification's planned
       sizes follow the breakdown, beside the requirements' figures.
     - The spine size record in ``runs/`` (synthesis by unit and the depth
       runs of the bench).

   * - DR-23
     - Tile scan chain 6 held 11,939 flops against 6,767 on the other clk
       chains, because it carried lane chains 6 and 7 of every lane, and it
       set the pattern load time (119.39 us at 100 MHz).
     - low
     - The RTL puts the chain 7 segment of lane ``j`` into clk chain
       ``j`` mod 7, behind that lane's own segment. The clk chains hold
       7,505 to 7,506 flops, and a pattern loads in 75.06 us.
     - The floorplan check's lane segment rules, the scan shift run of the
       tile, and the scan balance record in ``runs/``.
   * - DR-24
     - The bench checked ``s_axis_tready``, ``m_axis_tvalid`` and the AXI
       valid and ready outputs only from the eighth cycle of a reset, so a
       port that stayed high for the first cycles of ``rst_n`` would pass.
     - medium
     - The bench checks every one of them at each ``clk`` edge that
       follows an edge which sampled ``rst_n`` low, from time 0, and the
       AHB outputs from the first ``hclk`` edge of ``hresetn``. The RTL
       meets both, so it is unchanged.
     - Every bench run, and ``core_reset``, ``fabric_reset`` and
       ``reset_min`` in particular.
   * - DR-25
     - The lane's mutant draw stood at 26 of 30, exactly at the bar, with
       eight survivors argued harmless by reasoning alone.
     - medium
     - Survivor 3 is caught by a region of 16,385 bursts at the end of
       ``spill2``. Survivors 8 and 104 are caught by a checker on every
       lane clock gate, which sign-off cannot host in its bench. Survivor
       7 cannot show at the tile's ports. The proofs of 27 and 100 ended
       without an answer, and those of 95 and 109 were not run.
     - ``spill2``, ``tests/gating`` and the survivor record in ``runs/``.
   * - DR-26
     - The lane's abstract had M3 to M5 obstructions 23 nm outside its
       outline, over the way into every pin, and the tile read a clipped
       copy instead of the view it hands off.
     - medium
     - The views step clips every abstract to its outline as it writes
       it and lists the layout's own shapes past the outline beside it;
       the tile and its sign-off read the lane's own abstract, and the
       tile's detailed routing takes the list as obstructions.
     - The tile's routes and sign-off on the lane's views, the clip and
       added-shape counts in the views log, and the own spacing rule at
       short edges in sign-off's DRC.
   * - DR-27
     - The lane's abstract split each supply strap into 29 pieces of equal
       length, whose joints drifted across the tile's 5.4 um M6 pitch. The
       grid generator put no via where an M6 strap crossed a joint, which
       left 574 crossings open. The layout tool read 2.51% of drop on VDD
       against the tile's 2.0%, and sign-off 1.37%.
     - medium
     - The joints lie on multiples of 5.4 um from the lane's origin, and
       the grid script counts the crossings of every lane and stops on an
       open one.
     - The crossing count in the floorplan log, which reported 574 open
       crossings on the earlier layout, and the tile's drop check.
   * - DR-28
     - Detailed routes through the channel between the lane rows detoured
       up to three times their pins' span, and nine pins missed the slew
       limit at SS (0.330 ns against 0.320 ns), past the 25% margin of
       repair at global route.
     - medium
     - The tile's final stage mends slew on the extracted wires against
       the kit's limit less 10%, then routes and extracts again.
     - The tile's electrical check.
   * - DR-29
     - The tile's sign-off configuration kept the bump points of an earlier
       outline, so the drop check could not measure the new one.
     - medium
     - ``make check-power-sources`` compares the points of both tile
       configurations with those that the drop script writes for the
       routed tile, and fails on a configuration with one point moved.
     - ``check-power-sources`` and ``check-power-sources-bad`` in
       ``make signoff``.
   * - DR-30
     - The holding stages (7 x 4 beats of 225 bits) were in neither the
       size table nor the floorplan. They add about 6,300 registers to the
       spine's 11,580, placed beside the lanes.
     - medium
     - Stage taken out. The size table has a row for the stages, from the tile's synthesis
       before and after the change. The stages are placed by the data
       flow next to their lanes, and the write queue is held under the
       memory port by a placement region. The stages are not clock-gated.
     - The sizes in :doc:`spec` (Sizes) and the global-route record of the
       change in ``runs/``.
   * - DR-31
     - The depth of 4 rested on runs of a central stage that released one
       held beat a cycle over the bus, at 7 lanes only.
     - medium
     - Stage taken out. The depth is taken from runs of the column stage at depths 2 to 4
       and at 6, 7 and 8 lanes, given in :doc:`spec` (Spill and replay).
     - ``spill1`` in sign-off's bench check, and ``make bench-lanes`` at
       6 and 8 lanes.
   * - DR-32
     - If a release in the cycle let a new beat go straight into the lane,
       or if the release path had one register more than the bus path,
       two beats would meet at the lane's input and one would be lost.
     - low
     - Stage taken out. The decisions use the counts at the start of the cycle, and both
       paths run from the column's registers through one multiplexer.
     - ``spill1``, ``spill2`` and ``replay_order``, and the holding stage's
       protocol model.
   * - DR-33
     - The held data are not reset, while the specification said that
       every register but the START holding registers was.
     - low
     - Stage taken out. The reset rule names the unreset data registers of the spine. A
       held entry reaches the lane only through a release, after a beat
       has been sent into the stage.
     - The four-state simulation (``make four-state``) and the
       ``core_reset`` run.
   * - DR-34
     - A held beat of 225 bits keeps 40 bits of each pair. Had the lane
       taken zeros for GROUP_BASE from a held beat and the true value from
       a direct one, two copies of one pair would differ.
     - low
     - Stage taken out. The lane takes GROUP_BASE from the bus for held and direct beats.
     - The ``groups`` and ``spill2`` runs.
   * - DR-35
     - It was not stated that a read beat with an error response loses its
       pairs when it carries the end marker of its region.
     - low
     - The ingress clears the pairs of every error beat, and one with an
       end marker becomes an end-only beat.
     - The ``axi_errors`` run.
   * - DR-36
     - The stream beat's condition of an empty holding stage is always
       met, because stream and replay beats never meet in a query.
     - low
     - Stage taken out. The specification states it. The condition shares its logic with
       the direct path of replay beats, which the replay runs need.
     - Sign-off's mutant check on the tile.
   * - DR-37
     - The concurrent-requests table and the interface did not say what
       happens at the two new meeting points, and when ``m_axi_rready`` is
       low.
     - low
     - Stage taken out. Two rows in the table and the ``m_axi_rready`` entry of
       :doc:`interface`.
     - ``spill1`` and ``replay_order``.
   * - DR-38
     - When a lane may request its next replay was not stated, and a
       request made with pairs of the previous phase still queued would
       mix two phases.
     - low
     - The specification states that a lane requests its next replay only
       after its previous phase is complete, as the lane already does.
     - ``replay_order`` and ``spill2``.
   * - DR-39
     - The protocol model did not cover the holding stage.
     - low
     - Stage taken out. A model of one lane's holding stage, with its delays, end-only and
       error beats and resets (:doc:`model`).
     - ``make model``.
   * - DR-40
     - The replay rate reaches the bound with 7 lanes only, from one run
       (3.642, about 9 idle cycles of margin). With 6 and 8 lanes it stays
       below, because a read beat for a lane without credit holds the read
       data of every lane.
     - medium
     - Open. The specification gives the 6- and 8-lane figures. Reserving
       a lane's credits when its read burst is issued was proposed and not
       built.
     - ``spill1`` in sign-off's bench check, and ``make bench-lanes`` at 6
       and 8 lanes.
   * - DR-41
     - Where GROUP_BASE replaces the high 16 bits of a pair was not
       stated. Replaced before the filter, an in-block pair that follows
       an out-of-block pair with the same low 40 bits would be dropped.
     - low
     - The specification states that the filter and the out-of-block
       check read the whole pair, and that only the bus carries 40 bits
       beside GROUP_BASE.
     - The ``groups`` and ``dups`` runs.
   * - DR-42
     - The end-of-phase flush was not tied to an empty queue, and a deeper
       queue holds more pairs behind the end marker.
     - low
     - The lane requests its next phase only with its end marker taken and
       its queue and pipeline empty, as the specification states.
     - ``spill2`` and ``replay_order``.
   * - DR-43
     - The interface still gave a 24-entry queue, and the credit rules at
       their limits were not written. A 5-bit count loaded with 32 would
       read 0.
     - low
     - The count is 6 bits, runs from 0 to 32 and is updated every cycle
       by sends and returns. End markers and error pairs take no credit.
       The interface gives 32 entries.
     - ``spill1``, ``axi_errors`` and the ``workload`` run.
   * - DR-44
     - The rule for the high bits of ``pair_data`` could not be checked at
       the lane's port, and the copy's load was not stated.
     - low
     - The high bits must be equal between one ``ctl_start`` and the next,
       and the copy loads from a slot whose mask bit is set.
     - The ``groups`` run, whose GROUP_BASE is not 0.
   * - DR-45
     - The credit round trip of about 5 entries ignores the broadcast
       chain's register per column, which makes the east column's longer.
     - low
     - Not derived again. With 27 of 32 entries left the resident bound
       holds with a wide margin at 6 to 8 lanes.
     - The ``workload`` run at 6, 7 and 8 lanes.
   * - DR-46
     - The 6- and 8-lane replay figures were only in a run record, cited by
       file name.
     - low
     - The specification gives them and cites the record by title.
     - None (documentation).
