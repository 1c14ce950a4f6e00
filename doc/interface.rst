Interface
=========

This document gives what is seen at the ports and registers of ``agg_tile``
and of the lane partition ``agg_lane``. Everything a testbench needs to check
the tile is stated here once. Behaviour inside a query is described in
the specification (:doc:`spec`).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns (900 MHz). All ports except ``ahb_*`` are
       sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``. It also resets the
       three AXI interfaces. Minimum length 16 ``clk`` cycles.
   * - ``hclk``
     - in
     - Fabric clock, 2.0 ns (500 MHz), asynchronous to ``clk``. Only the
       ``ahb_*`` ports are timed on it.
   * - ``hresetn``
     - in
     - Fabric reset, active low, synchronous to ``hclk``. Minimum length
       8 ``hclk`` cycles.

Both resets may be asserted at any time and are released synchronously to
their own clock, as AMBA requires. Each clock must run while its reset is
low, because every register that has a reset has a synchronous one. The minimum lengths
cover the longest chain that each reset has to clear: ``rst_n`` passes
through two registered stages to reach the lanes and the core's halves of
the clock-domain handshakes, and ``hresetn`` has to outlast the two-stage
synchronizers on the fabric side.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - Held at 1 during scan test. It opens every clock gate. Held at 0 in
       functional operation.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. The RTL drives them low. The chains are
       stitched after placement.

``agg_lane`` has the same test ports with the same widths.

Ingress stream (``s_axis_*``)
-----------------------------

AXI4-Stream slave, 256 bits. Each beat carries four pair slots.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``s_axis_tvalid``
     - in
     -
   * - ``s_axis_tready``
     - out
     - High only while a query is in its stream phase and the lanes have
       room.
   * - ``s_axis_tdata[255:0]``
     - in
     - Pair slot i in bits ``[64*i+63 : 64*i]``.
   * - ``s_axis_tkeep[31:0]``
     - in
     - Byte enables. The eight bytes of a slot are either all set (the slot
       holds a pair) or all clear. A slot whose bytes are mixed is
       treated as empty.
   * - ``s_axis_tlast``
     - in
     - Last beat of the query's input. A beat with TLAST may hold no pair.

Pair format, 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - reserved, ignored on input
   * - 55:32
     - group code (24 bits)
   * - 31:0
     - value code (32 bits)

A pair is the 56-bit value ``{group, value}``. Two pairs are equal when
these 56 bits are equal.

Result stream (``m_axis_*``)
----------------------------

AXI4-Stream master, 256 bits. Each beat carries up to four results.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``m_axis_tvalid``
     - out
     -
   * - ``m_axis_tready``
     - in
     -
   * - ``m_axis_tdata[255:0]``
     - out
     - Result slot i in bits ``[64*i+63 : 64*i]``.
   * - ``m_axis_tkeep[31:0]``
     - out
     - All ones except on the last beat, where only the slots holding a
       result are set, from slot 0 upwards.
   * - ``m_axis_tlast``
     - out
     - Last beat of the query's results.

Result format, 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - zero
   * - 57
     - incomplete: a pair of the query was lost or a memory response was
       an error, so a count may be below the exact one, never above it
   * - 56
     - valid, always 1 in a slot that TKEEP marks
   * - 55:32
     - group code
   * - 31:0
     - distinct count

One result is sent for every group of the query's block that has at least
one counted pair, in ascending order of group slot (the low byte of the
group code). A query with no counted pair sends a single beat with
``m_axis_tkeep`` all zero and ``m_axis_tlast`` set.

Memory port (``m_axi_*``)
-------------------------

AXI4 master, 256-bit data, 40-bit address, 8-bit IDs. Every burst is four
beats of 32 bytes (128 bytes, 16 records) with INCR addressing, so
``awsize``, ``awburst``, ``arsize``, ``arburst``, ``wstrb`` and the cache,
protection, lock and QoS signals take their AXI4 default values and are
not ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     -
   * - ``m_axi_awid[7:0]``
     - out
     - ``{1'b0, lane[2:0], region[3:0]}``
   * - ``m_axi_awaddr[39:0]``
     - out
     - See spill addresses below.
   * - ``m_axi_awlen[7:0]``
     - out
     - Always 3.
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     -
   * - ``m_axi_wdata[255:0]``
     - out
     - Record slot i in bits ``[64*i+63 : 64*i]``.
   * - ``m_axi_wlast``
     - out
     -
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     -
   * - ``m_axi_bid[7:0]``
     - in
     - Bits 6:0 name the lane and region of the burst. Bit 7 is ignored,
       because the tile drives ID bit 7 as 0.
   * - ``m_axi_bresp[1:0]``
     - in
     - Any value other than OKAY (0) is an error.
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     -
   * - ``m_axi_arid[7:0]``
     - out
     - ``{1'b0, lane[2:0], region[3:0]}``
   * - ``m_axi_araddr[39:0]``
     - out
     -
   * - ``m_axi_arlen[7:0]``
     - out
     - Always 3.
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - ``m_axi_rready`` is low during reset, and for one cycle for each
       end marker of a lost region that goes ahead of waiting read data.
   * - ``m_axi_rid[7:0]``
     - in
     - Bits 6:4 name the lane that the beat goes to. Bits 3:0 are ignored,
       because a lane has one region's reads outstanding at a time, and bit
       7 is ignored because the tile drives ID bit 7 as 0.
   * - ``m_axi_rdata[255:0]``
     - in
     - Record slot i in bits ``[64*i+63 : 64*i]``. Bits 63:57 and 55:40 of
       each record are ignored (see the record format below).
   * - ``m_axi_rresp[1:0]``
     - in
     - Any value other than OKAY is an error.
   * - ``m_axi_rlast``
     - in
     -

Read data of different IDs may interleave and may return in any order. The
tile issues at most one outstanding read burst sequence per lane at a time,
so reads with one ID return in order as AXI4 requires.

Spill record format, 64 bits: bit 56 is the record's valid bit, bits 63:57
are zero, and bits 55:0 are the pair. A burst that is flushed before it is
full is padded after its valid records with records whose valid bit is 0.
Only pairs whose group
lies in the GROUP_BASE block are spilled, so the upper 16 bits of a
record's group (bits 55:40) equal GROUP_BASE. On replay the tile takes
GROUP_BASE in their place and ignores those bits.

Spill addresses. Each lane owns 16 regions: regions 0 to 7 hold the
level-1 partitions and regions 8 to 15 the level-2 partitions of the
level-1 partition being replayed. With ``C`` the value of
PARTITION_CAPACITY, a region holds ``2**C`` bursts, and burst ``b`` of
region ``r`` of lane ``l`` is at::

    address = SPILL_BASE * 4096 + ((l * 16 + r) * 2**C + b) * 128

The sum wraps modulo 2**40. Software keeps the spill area below that
limit.

Control port (``ahb_*``)
------------------------

AHB-Lite slave, 32 bits, on ``hclk``. Every transfer completes with no
wait state and an OKAY response: ``ahb_hreadyout`` is always 1 and
``ahb_hresp`` always 0, also during ``hresetn``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ahb_hsel``
     - in
     -
   * - ``ahb_haddr[31:0]``
     - in
     - Bits 7:2 select the register. Other bits are ignored.
   * - ``ahb_htrans[1:0]``
     - in
     - NONSEQ and SEQ start a transfer. IDLE and BUSY are ignored.
   * - ``ahb_hwrite``
     - in
     -
   * - ``ahb_hsize[2:0]``
     - in
     - Only 32-bit transfers are supported. Other sizes are treated as
       32-bit.
   * - ``ahb_hwdata[31:0]``
     - in
     - Bits 31:28 are ignored, because no register has them.
   * - ``ahb_hready``
     - in
     -
   * - ``ahb_hrdata[31:0]``
     - out
     -
   * - ``ahb_hreadyout``
     - out
     - Always 1.
   * - ``ahb_hresp``
     - out
     - Always 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - W
     - 0
     - Bit 0 START. Writing 1 requests a query. Reads as 0.
   * - 0x04
     - STATUS
     - R
     - 0
     - Bit 0 BUSY, bit 1 DONE, bit 2 INCOMPLETE, bit 3 START_DISCARDED,
       bit 4 READY.
   * - 0x08
     - THRESHOLD
     - RW
     - 0
     - Bits 9:0. A lane overflows when its set holds THRESHOLD pairs.
       0 means no threshold.
   * - 0x0C
     - GROUP_BASE
     - RW
     - 0
     - Bits 15:0, the upper 16 bits of the query's group codes.
   * - 0x10
     - SPILL_BASE
     - RW
     - 0
     - Bits 27:0, bits 39:12 of the spill area's address.
   * - 0x14
     - PARTITION_CAPACITY
     - RW
     - 0
     - Bits 3:0, ``C``. Each spill region holds ``2**C`` bursts.
   * - 0x18
     - ERROR
     - R
     - 0
     - Bit 0 OUT_OF_BLOCK, bit 1 WRITE_ERROR, bit 2 READ_ERROR,
       bit 3 PARTITION_FULL, bit 4 LEVEL2_OVERFLOW. Cleared when the core
       takes a START.
   * - 0x1C
     - PAIRS_IN
     - R
     - 0
     - Pairs accepted on the ingress stream in the current query.
   * - 0x20
     - OUT_OF_BLOCK
     - R
     - 0
     - Of those, pairs whose group lies outside the GROUP_BASE block.
   * - 0x24
     - SPILL_RECORDS
     - R
     - 0
     - Valid records sent on the write data channel in the current query,
       counted as each beat is accepted, whatever the write response.
   * - 0x28
     - RESULTS
     - R
     - 0
     - Results sent in the current query.
   * - 0x2C
     - LANE_OVERFLOW
     - R
     - 0
     - Bit l is set when lane l overflowed in the current query.

Other offsets read as 0 and ignore writes. Writes to read-only registers
are ignored. Unused bits read as 0.

Read-only registers come from a snapshot of the core's state that is
refreshed continuously by a four-phase handshake. A snapshot is never more
than 40 ``hclk`` cycles old when it is read, and all its bits belong to one
``clk`` cycle. While ``rst_n`` holds the core in reset no snapshot arrives,
and the read-only registers read 0 (STATUS too) from 32 ``hclk`` cycles after
the last one.
After ``hresetn`` the read-only registers read 0 until the first
snapshot arrives, within 40 ``hclk`` cycles of the release. PAIRS_IN,
OUT_OF_BLOCK, SPILL_RECORDS and RESULTS wrap modulo ``2**32``.

STATUS bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - A START has been written and its query has not finished, or a query
       is running.
   * - 1
     - DONE
     - The last query has sent its last result beat. Cleared by a START
       write.
   * - 2
     - INCOMPLETE
     - Cleared when the core takes a START. Set when the drain starts, if
       the query's results carry the incomplete flag.
   * - 3
     - START_DISCARDED
     - A START that was pending when the core left reset was dropped.
       Cleared by the next START write.
   * - 4
     - READY
     - The core is out of reset and has finished the table clear that
       follows ``rst_n``. It stays set while a tag wrap clears the tables.

Query control
-------------

A START write copies THRESHOLD, GROUP_BASE, SPILL_BASE and
PARTITION_CAPACITY into holding registers and raises a request to the
core. The holding registers change only while the request and its
acknowledge are both low, and ``hresetn`` does not reset them, so a
configuration write after START affects the next query only. The core
takes the request when it is idle and READY, captures the holding
registers, clears ERROR and the counters, and opens the ingress stream.

A START written while a query runs is held until that query finishes. A
START written while an earlier START is still pending is ignored. A START
stays pending until the fabric has seen the core's acknowledge, at most 3
``hclk`` cycles after ``s_axis_tready`` rises for it. After a
START write, STATUS reads BUSY = 1 and DONE = 0 until that query has
finished, never the state of an earlier query. While ``rst_n`` holds the
core in reset, STATUS reads 0 instead.

Pair hash
---------

Each pair ``p`` (56 bits) is hashed by a fixed XOR matrix into 32 bits:
bit ``i`` of the hash ``h`` is the parity of ``p & M[i]``. The fields are:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - set slot
     - ``h[8:0]``
   * - level-1 partition
     - ``h[11:9]``
   * - level-2 partition
     - ``h[14:12]``
   * - lane
     - ``(h[31:16] * LANES) >> 16``

With eight lanes the lane is ``h[31:29]``.

.. list-table::
   :header-rows: 1

   * - i
     - M[i]
     - i
     - M[i]
   * - 0
     - 56'hce0113e509323a
     - 16
     - 56'hc088e8b81257a2
   * - 1
     - 56'h78f63fb904c228
     - 17
     - 56'h5529c17eb88c61
   * - 2
     - 56'h48d0d03e29b915
     - 18
     - 56'h06f679e2ed7aa2
   * - 3
     - 56'h73fe98c7b88ad4
     - 19
     - 56'hc4dfb1e0a25326
   * - 4
     - 56'h1176c29c4c8c1f
     - 20
     - 56'h7fa3f649a7171b
   * - 5
     - 56'h0a250fdbb02f1d
     - 21
     - 56'hb1462553064afb
   * - 6
     - 56'hadc010591b5abf
     - 22
     - 56'h3b87e8fde83f22
   * - 7
     - 56'h2fdf299d4d1cd0
     - 23
     - 56'h07b3cd207fde75
   * - 8
     - 56'ha406e7c13e56c8
     - 24
     - 56'h2cf697cd7aab36
   * - 9
     - 56'hfc6f7e9f25b400
     - 25
     - 56'h4e1b53137461d3
   * - 10
     - 56'hf8f36680ba5e1e
     - 26
     - 56'h86b5277668dd37
   * - 11
     - 56'hf36dcbffb9f3f8
     - 27
     - 56'h64ad578c70d3d7
   * - 12
     - 56'ha1152bcd424af1
     - 28
     - 56'he5387c2939de25
   * - 13
     - 56'h5020a5f07536b3
     - 29
     - 56'hcfd1b9fb56b87d
   * - 14
     - 56'hf9bc7aea16439d
     - 30
     - 56'h8f984a29fd49ef
   * - 15
     - 56'hc53015eacfec3b
     - 31
     - 56'heb86156f2b88e8

Lane partition ports
--------------------

``agg_lane`` is placed ``LANES`` times. It has no lane number: the spine
tells each instance which pairs are its own. Every input is registered
where it enters the lane and every output is driven by a register.
``clk``, ``rst_n`` and the test ports are as for the tile.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``pair_mask[3:0]``
     - in
     - Bit i set: broadcast slot i holds a pair for this lane.
   * - ``pair_data[223:0]``
     - in
     - Slot i's pair ``{group, value}`` in bits ``[56*i+55 : 56*i]``. The
       high 16 bits of the group (GROUP_BASE) must be equal for every pair
       between one ``ctl_start`` and the next. The queue loads its one copy
       of them from a slot whose mask bit is set, as it writes that entry.
       The tile gives every slot the query's GROUP_BASE.
   * - ``pair_slot[35:0]``
     - in
     - Slot i's set slot in bits ``[9*i+8 : 9*i]``.
   * - ``pair_part[23:0]``
     - in
     - Slot i's partitions ``{level2, level1}`` in bits
       ``[6*i+5 : 6*i]``.
   * - ``pair_end``
     - in
     - Every pair of the current input (the stream, or the replay that the
       lane requested last) has been presented, in this cycle or before.
   * - ``credit_return``
     - out
     - One entry of the lane's 48-entry input queue was freed.
   * - ``ctl_start``
     - in
     - One-cycle pulse: a query starts. It arrives before any pair of the
       query.
   * - ``ctl_threshold[9:0]``
     - in
     - THRESHOLD of the query, stable from ``ctl_start`` to the drain.
   * - ``ctl_capacity[3:0]``
     - in
     - PARTITION_CAPACITY of the query, stable likewise.
   * - ``ctl_spill_grant``
     - in
     - One-cycle pulse: the spine takes the burst that ``spill_req``
       offers.
   * - ``ctl_replay_ack``
     - in
     - One-cycle pulse: the spine takes the replay request.
   * - ``ctl_error``
     - in
     - One-cycle pulse: a memory response for this lane's data was an
       error.
   * - ``ctl_drain``
     - in
     - Drain step: read the next row of both counter banks.
   * - ``spill_req``
     - out
     - A full or flushed burst is ready. Held until ``ctl_spill_grant``.
   * - ``spill_region[3:0]``
     - out
     - Region of the offered burst, valid with ``spill_req``.
   * - ``spill_burst[14:0]``
     - out
     - Burst number within the region, valid with ``spill_req``.
   * - ``spill_valid``
     - out
     - A beat of the granted burst. The four beats are sent in
       consecutive cycles.
   * - ``spill_last``
     - out
     - Last beat of the burst.
   * - ``spill_data[255:0]``
     - out
     - Four spill records, record i in bits ``[64*i+63 : 64*i]``.
   * - ``stat_replay_req``
     - out
     - The lane asks to replay a region. Held until ``ctl_replay_ack``.
   * - ``stat_replay_region[3:0]``
     - out
     - Region to replay, valid with the request.
   * - ``stat_replay_bursts[15:0]``
     - out
     - Number of bursts to read from it, 1 to 32768.
   * - ``stat_ready``
     - out
     - The lane has finished clearing its tables and can take
       ``ctl_start``.
   * - ``stat_done``
     - out
     - The query's input and every replay have been processed and no burst
       is left to send. Cleared by ``ctl_start``.
   * - ``stat_overflow``
     - out
     - The lane's set overflowed in the resident phase.
   * - ``stat_incomplete``
     - out
     - Sticky for the query: a pair was lost or a memory response was an
       error.
   * - ``stat_partition_full``
     - out
     - Sticky for the query: a burst found its region full.
   * - ``stat_level2_overflow``
     - out
     - Sticky for the query: a level-2 replay overflowed.
   * - ``count_valid``
     - out
     - Drain data of one counter row, a fixed number of cycles after its
       ``ctl_drain`` step. Rows come in order 0 to 127.
   * - ``count_even[32:0]``
     - out
     - ``{occupied, count}`` of group slot ``2*row``.
   * - ``count_odd[32:0]``
     - out
     - ``{occupied, count}`` of group slot ``2*row + 1``.

Handshake rules between spine and lane:

- After a grant the spine grants the same lane again only after it has
  received that burst's ``spill_last``. The lane drops ``spill_req`` when it
  sees the grant and raises it again no earlier than the cycle after
  ``spill_last``. Because the ports are registered, ``spill_req`` and
  ``stat_replay_req`` are still high at the port in the cycle after the
  grant or acknowledge, so the spine ignores them then.
- The first beat of a granted burst leaves the lane a fixed number of
  cycles after ``ctl_spill_grant`` arrives, the same in every lane, and
  the four beats follow back to back. The spine spaces its grants by this
  so that beats of two lanes never meet in the spill chain.
- The spine counts a burst as an outstanding write of its region from the
  grant until its write response. Reads of a region wait until the region
  has no outstanding write.
- The lane requests a replay of a region only after every burst of that
  region has been granted.
- The drain latency from ``ctl_drain`` to ``count_valid`` is the same in
  every lane, so the merge chain can align the lanes by delaying the steps.
