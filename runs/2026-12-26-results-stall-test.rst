A test for the result stream held back through a drain
======================================================

The first column's lane count valid (``lane_valid`` in
``rtl/spine/agg_column.v``) set to 1 in reset, in place of 0, passed every
test that CI runs: the sign-off command's bench and mutant draw at both
levels and the tile's check bench. This record gives what that fault does
at the tile's ports and the test that now shows it.

What the fault does
-------------------

``lane_valid`` is read only in the first column (``FIRST``), where it is
the merge row's valid. Held at 1 through reset, it makes one row valid in
the first cycle after the core reset ends. That row walks the merge chain
into the packer's row queue, and the packer takes it and returns a row
credit to the drain control, which then holds 9 credits for the 8 rows
that the queue holds (7 entries behind an output register). The START of
the next query clears the packer's row count and fill, but not the credit.
While the result stream flows, rows leave as fast as the drain steps, and
the extra credit is never used. When TREADY stays low long enough for the
packer to stop, the drain sends a ninth row into a full queue, whose
3-bit count wraps to 0: the queued rows are lost, and the last beat of the
result stream never comes.

No test held TREADY low through a drain: the sign-off bench's result sink
draws TREADY at random with a share of 40% or more, and the fault passed
that bench, so the row queue never took a ninth row there.

The test
--------

``results_stall`` in the tile's check bench (``tests/tile``): 256 groups of
one block, each with 1 to 3 distinct pairs on random lanes (no lane
overflows in the model, no slot is empty), TREADY low from before START
until 400 cycles after the first result beat is offered, then high. The
bench checks that TVALID holds through the stall and compares every
result with the reference model (count, order, slot, incomplete bit), the
number of results and the registers after DONE. It runs in
``make tile-checks`` (CI and the whole sign-off) and at 6 and 8 lanes in
``make tile-checks-lanes``.

``make tile-checks-bad`` copies the RTL, applies
``tests/cases/column_lane_valid_reset.patch`` (the fault above) and runs
the test, which must fail.

Runs
----

On commit ``4d29b51``, seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - Lanes
     - First result beat (cycle)
     - TVALID low in the stall
     - Verdict
   * - as committed
     - 7
     - 375
     - 0 cycles
     - CHECK PASS
   * - as committed
     - 6, 8
     - 
     - 0 cycles
     - CHECK PASS
   * - with the fault
     - 7
     - 375
     - 0 cycles
     - CHECK FAIL: no result beat with TLAST within 100000 cycles

The other tests of the check bench gave the same verdicts as before at 7,
6 and 8 lanes (``replay_in_order`` at 6 lanes fails at 3.325, as listed).
