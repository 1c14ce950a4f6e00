Read credits reserved at issue
==============================

The base's replay rate of 3.642 records per cycle held only for a memory
that interleaves the lanes' read beats. With each read burst returned whole
and in the order of the addresses, ``spill1`` replayed 2.08, and the spill
run with each lane's partitions drawn at random gave 3.467 against 3.6.
Two register faults came with them: STATUS kept the last snapshot from
before ``rst_n`` for the whole core reset, and PAIRS_IN and OUT_OF_BLOCK
lagged by the beats in the ingress skid buffer during a stall. This record
gives the cause and fix of each, the runs that chose the queue depth, and
the layout of the result.

Causes and fixes
----------------

Replay with reads in order. The read scheduler issued every burst of a
lane's region as fast as its address queue took them. The crossbar held a
read beat in its decision stage until its lane had credit for all its
pairs, and the read skid buffer then held ``m_axi_rready`` low, so a run of
one lane's 12 beats against its 32 credits stopped the read data of every
lane. A read burst now takes 16 credits of its lane when it is issued, and
the read scheduler issues only for lanes with 16 credits free. The credits
of records that a beat does not carry come back as the beat leaves the read
port. A read beat never waits in the crossbar.

Spill with random partitions. A lane in column ``c`` could be granted the
write channel only once the grant spacing had fallen to ``c``, and the
round-robin arbiter saw only such lanes, so the lanes of column 0 were
passed over whenever a lane of another column was ready first. Their
staging buffers and queues stayed full, and the ingress stalled for every
lane. The arbiter now picks the next ready lane whatever its column, and
that lane waits for its spacing.

STATUS during ``rst_n``. The fabric changed its copy only when a snapshot
arrived, and ``rst_n`` holds the core's half of the handshake, so the copy
aged without bound. The fabric now counts the ``hclk`` cycles since its
last snapshot, and after 32 its copy reads as the core's reset state.

PAIRS_IN during a stall. The ingress counted a beat when it left the skid
buffer. It now counts at the port handshake, so the up to two beats in the
skid buffer are counted too. ERROR.OUT_OF_BLOCK follows the same count.

Queue depth
-----------

Reserving credits at issue holds them across the memory's latency, so with
32 credits a lane had two of its region's three bursts in flight. The
locked bench's ``spill1`` run (seed 1) gave these replay rates with 7
lanes, each from a copy of the RTL with the queue depth and the credits
changed together:

.. list-table::
   :header-rows: 1

   * - Read credits
     - Queue entries
     - Random order
     - In order
   * - held by the beat (base)
     - 32
     - 3.642
     - 2.08
   * - reserved at issue
     - 32
     - 3.122
     - 2.977
   * - reserved at issue
     - 40
     - 3.239
     - 3.030
   * - reserved at issue, 16 more issued than free, beat held when short
     - 32
     - 3.556
     - 2.196
   * - reserved at issue
     - 48
     - 3.708
     - 3.632

The fourth row let a lane have one burst more in flight than its queue
holds, with the crossbar holding a beat that finds no room as before. With
reads in order a lane's bursts then came back together and held the read
data again, so that scheme was dropped. Forty-eight entries hold a whole
region of ``spill1``. At 6 lanes the 48-entry queue gave 3.339 and 3.241,
below the bound, and at 8 lanes 3.889 and 3.903.

A queue of 48 entries written as one array, each entry taking any of the
four slots of a beat, synthesized the lane to 30,275 cells and filled its
floorplan to 59.6%, over the rule of 56%. It routed at 64% with no DRC and
+327.5 ps of setup. The queue was then split into four banks of 12 entries
by position, so the up to four pairs of a beat go to four different banks
and each entry has one write source. The lane synthesized to 26,633 cells
(25,573 with the 32-entry queue), 54.7% at its floorplan, with the same
bench figures.

Check bench
-----------

The tile's check bench (``tests/tile``) has one test for each fault. Every
test failed on the RTL of ``d4296cc`` at 7 lanes and passes on the new RTL:

.. list-table::
   :header-rows: 1

   * - Test
     - ``d4296cc``
     - New RTL
   * - ``replay_in_order`` (memory in order, 20 cycles)
     - 2.110, ``m_axi_rready`` low 602 cycles
     - 3.781
   * - ``spill_random``, seeds 1 to 8
     - 3.259 to 3.584
     - 3.961 to 3.987
   * - ``status_reset``
     - 10 of 10 reads in reset show 0x11
     - none
   * - ``pairs_stall``
     - 157 of 314 reads lag (PAIRS_IN 324 of 332)
     - none

At 6 lanes ``replay_in_order`` gives 3.325 against 3.6 and fails, which is
listed. ``spill_random`` gave 3.69 at 6 lanes on both RTLs, so that test
does not show the fault at 6 lanes. In ``pairs_stall`` no outside pair fell
among the beats held in the skid buffer, so its OUT_OF_BLOCK half was not
seen to fail.

Memory port of the ECO revision
-------------------------------

On the first base of this RTL, laid out with the memory port at 45%, the
revision's stage (its timing with a 50 ps port margin, clocks propagated)
read -97.8 ps at SS before any change and -84.5 ps after its repair, on
``m_axi_wready`` to the write data queue's head register. The path ran
through ten inverters that the base's repair had strung along the pop
signal's fanout of 229 bits:

.. code-block:: none

   661.0 1254.2 ^ input external delay
    21.3 1283.1 ^ input8430/Y (BUFx12f_ASAP7_75t_SL)
    ...  ten INVx4 to INVx11 rebuffers, 1335.7 to 1439.9
    37.5 1497.6 v rebuffer4245/Y (BUFx12f_ASAP7_75t_SL)
         1598.3   data arrival time
         1513.8   data required time
          -84.5   slack (VIOLATED)

Three repairs in the stage were tried on that base, each in a scratch
folder with its own hook: the stage's own repair of a few cells at a time
(-84.5 ps, 79 cells resized), setup moves limited to removing buffers,
buffering, sizing and pin swaps (-87.1 ps, 65 resized), and the plain
repair with area weighed at 30% per percent of the period (-85.0 ps, 69
resized). None took the chain apart. The base's layout stages now repair
the memory port against the revision's 55% with a layout-only margin of
111 ps, while sign-off and the written views keep 45%. On that base the
stage read +1.3 ps before its repair and +3.7 ps after it, with 22 cells
resized and the 291 result-pin buffers moved (313 of 68,568 spine cells).

Scan chain end
--------------

That base's sign-off failed the crossing check: the hclk chain ended on
the first stage of the snapshot synchronizer (``stage1[130]`` fed
``scan_out[7]``). The stitch looked for a flop of another clock at a
first stage's D pin, but the synthesized flops have QN only, and an
inverter restores the polarity, so the check saw an inverter and let the
stage end the chain. The stitch now follows inverters and buffers back to
the source flop, and the base was laid out again.

Result
------

The crossbar's lane of released credits was decoded by a shift of a
one-hot vector, whose lane index has no reset, so the four-state run saw
every lane's credit count unknown after reset and ``s_axis_tready``
unknown from 240 ns. It is now decoded bit by bit, which changed the
netlist, so the base was laid out once more. That base signed off with 28
checks passing (setup +10.7 ps at SS, hold +11.0 ps at FF, DRC and LVS
clean, every goal met) and failed ``levels``: the lane's own sign-off,
SIGNOFF PASS, had judged an earlier build of the same lane, whose DEF,
netlists and views are equal, but the GDS writer stamps the time, so the
merged file differed. The revision's stage on that base ended at -16.9 ps
with its 50 ps port margin (382 of 64,795 spine cells disturbed), and its
own report, without margins, at +33.1 ps on the memory port. Its sign-off
was started and had not ended in the session. At 6 lanes the replay rate
with reads in order stays at 3.325 in the check bench, which is listed.
