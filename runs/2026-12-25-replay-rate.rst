Replay rate at the memory-port bound
====================================

Release 1.0 replayed 3.319 records per cycle in ``spill1`` against the bound
of 3.6. Most idle read cycles came from read data waiting behind a beat for
a lane without queue credit (109 of 131 idle cycles, record *Holding stage
in the crossbar for the replay rate*). Two changes were built against that
cause. A holding stage beside each lane in the spine reached the rate in
the bench but did not route. A deeper lane input queue reached it and is
the design. The rates are from sign-off's bench check on the tile (16 of
16 items passed in every run) and, at 6 and 8 lanes, from
``make bench-lanes``.

Holding stage beside each lane
------------------------------

Each lane's column kept ``HOLD`` replay beats of 225 bits. The crossbar
decided every push and release from its own copy of the stages' counts,
and sent them on the broadcast bus with the beat, so no central select was
needed and every lane could take a held beat in the same cycle.

.. list-table::
   :header-rows: 1

   * - ``HOLD``
     - 6 lanes
     - 7 lanes
     - 8 lanes
     - Tile cells (synthesis)
     - Registers
   * - none (release 1.0)
     - 2.992
     - 3.319
     - 3.213
     - 40,719
     - 11,575
   * - 1
     -
     - 3.258
     -
     -
     -
   * - 2
     - 3.152
     - 3.623
     - 3.436
     - 54,920
     - 14,877
   * - 3
     - 3.196
     - 3.667
     - 3.487
     -
     -
   * - 4
     - 3.329
     - 3.759
     - 3.499
     - 65,994
     - 18,111

The spine has no room for the stages near the lanes' pins. Its 11.5 um
strip holds the columns at the 30% density that its routes allow, so the
placer put the stages in the west strip and the empty slot, and their 225
inputs and 225 outputs each crossed the spine to the pins. Every build was
stopped at global route:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup at placement
     - After clock tree
     - Global route
   * - ``HOLD`` = 4, no region (the scan swap dropped the write queue's)
     - +48.9 ps
     - +4.3 ps
     - failed, 8% over, up to 184% at column 2's spine
   * - 2, whole write queue held in the south strip
     - +39.0 ps
     - +0.7 ps
     - failed, 13% over, up to 595% in the region
   * - 2, whole write queue in the west and south strips
     - +64.9 ps
     - -1.5 ps
     - failed, 15% over, up to 346% at the region's east edge
   * - 2, only the queue's output register held
     - +39.9 ps
     - -2.9 ps
     - failed, 6 edges over, 2,220 nets across column 2's spine for
       2,614 tracks
   * - 2, stages held in the spine and the whole channel beside the lane
     - -454.8 ps
     - -512.4 ps
     - failed, 34% over
   * - 2, crossbar held in the west strip, routability-driven placement
     - +14.3 ps
     - -25.0 ps
     - first pass clean, -394.6 ps before repair, 11 edges over after it
   * - 2, as above with the stages within 48 um of the spine
     - -20.8 ps
     - -99.2 ps
     - failed, 35% over

With the stages held beside the lanes, the release select ran from one
column register to 225 multiplexers spread along the lane's edge and the
channel, and the crossbar's decision, which reads every lane's counts in
one cycle, missed setup by 450 ps once its registers followed the lanes::

  Startpoint: g_column[1].u_column.bus_control[43]$_DFF_P_
  Endpoint: g_lane[1].u_lane (rising edge-triggered flip-flop clocked by clk)
  Startpoint: u_crossbar.held_need[11]$_DFFE_PP_
  Endpoint: u_read.u_read_skid.main_data[266]$_DFFE_PP_
                              -454.8   slack (VIOLATED)

The detailed route was never started, and the stage was taken out.

Deeper lane queue
-----------------

The lane's input queue takes the beats that the stage would have held. Its
credit count in the spine starts at the queue's depth.

.. list-table::
   :header-rows: 1

   * - Queue entries
     - ``spill1`` replay, 7 lanes
   * - 24 (release 1.0)
     - 3.319
   * - 30
     - 3.509
   * - 31
     - 3.623
   * - 32
     - 3.642
   * - 40
     - 3.718

With entries of 71 bits, 32 entries filled the lane's fixed outline to
56.7% at the floorplan, above the flow's 56%, and 31 to about 56.3%. Every
pair in a query has GROUP_BASE in its high 16 bits, so an entry keeps the
low 40 bits with the set slot and partitions (55 bits), and the queue
keeps one copy of GROUP_BASE from the last pair written. The lane then
synthesized to 25,573 cells with 6,036 registers and filled its outline to
53.0% at the floorplan (52.9% in release 1.0). The lane's latency check
still reads 8 cycles against 9. The spine is the release 1.0 spine with a
6-bit credit count, 40,814 cells and 11,582 registers.

The 6- and 8-lane figures of the queue are given in the README. With 8
lanes the spill rates of release 1.0 already stood below the bound (2.414
with the partitions in turn, 3.360 at random, and 2.426 pairs at the
ingress), with or without either change, so the specification's claim of
the bounds across 6 to 8 lanes holds only at 7 lanes, which is the built
tile.

Layout of the queue change
--------------------------

The tile keeps release 1.0's spine, so it was built on release 1.0's
floorplan. A first build also held the write queue's output register,
read pointer and count in the south strip under the memory-port pins by a
placement region. The port paths got worse than without it, and the column
merge adders missed too:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup at placement
     - After clock tree
     - After global route
     - Overflow
   * - release 1.0
     -
     -
     - +24.7 ps
     - 0
   * - queue change, write queue's output register held
     - +24.3 ps
     - -52.5 ps
     - -71.0 ps (``g_column[0]`` to ``g_column[1]`` merge sum), -54.6 ps
       (``m_axi_wready`` to ``u_write.u_w_queue.head_data[18]``)
     - 0
   * - queue change, release 1.0's floorplan
     - +45.7 ps
     - -26.2 ps
     - +9.1 ps, hold +12.0 ps
     - 0

The region was taken out, and the second build went on to detailed
routing. The scan swap now keeps a flop's region group, which it had
dropped in the first holding-stage build.

Lane mutants
------------

The lane's mutant draw on the new RTL caught 25 of 30 (83.3% against 85%).
Survivor 17 holds a queue partition bit at 1. A monitor bound into the
lane's queue, which checks every dequeued pair against its own hash, made
all 12 bench runs fail on that mutant and passed all 12 on the RTL
(sign-off's bench check on a patched copy). Sign-off's design check then
refused the bench, because it reaches inside the design, so the monitor
was taken out and the score stays listed.

Not checked
-----------

The holding stage had a design review, a protocol model and a unit
testbench, which were taken out with it. The queue change was reviewed from
the requirements and the changed specification (DR-40 on).
