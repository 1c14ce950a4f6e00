What bounds the replay rate at six lanes
========================================

With 6 lanes the check bench's ``replay_in_order`` test gives 3.325 records
per cycle against 3.6 (``make tile-checks-lanes``). The open item named as
its cause that the 48 credits of a lane kept too few bursts in flight. This
record measures that cause and finds another.

Run
---

``scripts/replay_bound_probe.sh`` on commit ``dac2aed``, 6 lanes, seed 1,
on 15 cores. Each variant is a copy of the committed RTL and bench with one
setting changed, through ``tests/tile/run_tile_checks.sh --lanes 6``:

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Records per cycle
     - Cycles (first to last read)
   * - as built
     - none (``make tile-checks-lanes``)
     - 3.325
     - 693
   * - ``rows14``
     - lane queue 4 x 14 entries, 56 credits
     - 3.325
     - 693
   * - ``rows15``
     - lane queue 4 x 15 entries, 60 credits
     - 3.325
     - 693
   * - ``latency4``
     - bench memory read latency 4 cycles (20 as built)
     - 3.959
     - 582
   * - ``latency40``
     - bench memory read latency 40 cycles
     - 2.766
     - 833

Every run reads 2,304 records: 8 regions of 48 records in each of the 6
lanes.

Reading
-------

More credits do not change a cycle, so credits are not the bound. The span
grows by about 0.87 cycle for each cycle of read latency, that is by one
memory round trip for each of a lane's 8 regions. The RTL shows why: a lane
has one region's reads outstanding (the read scheduler's lane state returns
to idle when the region's last burst is back), and the lane asks for its next
region only after the last region's records have passed its pipeline (the
replay control's ``CHECK`` state waits for an empty pipeline). Each
48-record region therefore costs about 87 cycles at a 20-cycle latency: 48
records at one a cycle, the round trip, and the request, write check and
pipeline drain. Six lanes give 6 x 48 / 87 = 3.3 records per cycle, and
seven 7 x 48 / 87 = 3.9, where the check bench measures 3.781.

A remedy would let a lane request its next region while the last one is
still passing its pipeline, so that the next region's reads cover the round
trip. That changes the lane's replay control and the read scheduler, and
the layouts and sign-off of both levels; it is not made in this revision.
The open item's cause is restated from this record.
