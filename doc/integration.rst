Integration notes
=================

Cangzhou-AGG is delivered as a hard macro ``agg_tile`` in ASAP7, built from
one lane partition ``agg_lane`` that is placed ``LANES`` times. The chip
carries four tiles. Both revisions are delivered, the base revision and
the ECO revision that follows the chip floorplan (see below). Port and
register behaviour is in :doc:`interface`, and the floorplan in
:doc:`floorplan`.

Delivered views
---------------

The Makefile builds every view from a clean checkout. Each is delivered
for the tile and for the lane, in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - Final layout. The tile's GDS contains the lane master.
   * - LEF
     - Abstract with pins, obstructions on M1 to M7 (M1 to M5 for the
       lane) and power pins.
   * - Liberty
     - Timing model per corner: slow (SS, 0.63 V, 100 C) and fast (FF,
       0.77 V, 0 C).
   * - Netlist
     - Routed Verilog netlist with scan chains stitched.
   * - SPEF
     - Parasitics extracted from the routed layout.
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes.

The kit's SRAM macro has a typical timing view only, so every figure that
rests on the SRAM arcs, in both corners, is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Requirement
   * - ``clk``
     - 900 MHz (1.111 ns) in ``func``, 100 MHz in ``shift``. Must run
       while ``rst_n`` is low.
   * - ``hclk``
     - 500 MHz (2.0 ns) in ``func``, asynchronous to ``clk``, 100 MHz in
       ``shift``. Must run while ``hresetn`` is low.
   * - ``rst_n``
     - Active low, released synchronously to ``clk``, at least 16 ``clk``
       cycles. It is also the ARESETn of the ingress, result and memory
       interfaces, so their partners must be reset with it.
   * - ``hresetn``
     - Active low, released synchronously to ``hclk``, at least 8
       ``hclk`` cycles.

The two resets are independent, and either may be asserted at any time.
After ``rst_n`` the core clears its tables for 130 ``clk`` cycles before
STATUS.READY is set. A START written while ``rst_n`` is low is discarded
and reported in STATUS.START_DISCARDED, so software waits for READY after a
core reset.

``clk`` enters at the west end of the spine, and the tile's clock tree
drives the lane clock pins and the spine registers from there. Its
insertion delay is part of the tile's Liberty model.

Scan
----

The tile has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
shifted at 100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. Chains stay
within one clock domain. ``test_mode`` must be 0 and ``scan_en`` 0 in
functional operation.

Port timing
-----------

Every port is registered inside the tile, so the budgets below are the
input and output delays that the chip's paths outside the tile may use.
All are given against the clock at the tile's clock pin, with a
``BUFx4_ASAP7_75t_L`` driver on every input and 10 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Interface
     - Clock
     - Base revision
     - ECO revision
   * - ``s_axis_*``
     - ``clk``
     - 500 ps (45%)
     - 500 ps (45%)
   * - ``m_axis_*``
     - ``clk``
     - 445 ps (40%)
     - 445 ps (40%)
   * - ``m_axi_*``
     - ``clk``
     - 500 ps (45%)
     - 610 ps (55%)
   * - ``ahb_*``
     - ``hclk``
     - 800 ps of 2 ns
     - 800 ps of 2 ns

Setup uncertainty is 33 ps and hold uncertainty 8 ps, with 5% OCV. The
test ports are constrained in ``shift`` only, and ``scan_en`` and
``test_mode`` are static in ``func``.

Outline, pins and keep-out
--------------------------

The tile is a rectangle about 1.2 wide to 1 tall. Its outline and pin
coordinates are in the LEF of each revision and derived in
:doc:`floorplan`.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Pins
     - Base revision
     - ECO revision
   * - ``s_axis_*``
     - West edge, beside the spine
     - Unchanged
   * - ``m_axis_*``
     - East edge, within 60 um of the south-east corner
     - South edge, east third
   * - ``m_axi_*``, ``ahb_*``
     - South edge, west part
     - Unchanged

A keep-out of about 5% of the tile area at the north-west corner is left
for the die's process and thermal monitor. The tile places no cell there,
routes nothing on M1 to M7, and its M8 and M9 power mesh stops at the
keep-out's edges. The chip places the monitor there and supplies and wires
it. The positions of the clock, reset and test pins are given in
:doc:`floorplan`.

The tile routes signals on M1 to M7 and uses M8 and M9 for power. The chip
must not route over the tile below M8.

Power
-----

The tile has one supply pair, ``VDD`` and ``VSS``, with pins on the M9
mesh. The static IR drop budget is 3% of the supply per rail, shared as
1.0% inside a lane (from the lane's M5 pins) and 2.0% from the tile's
power pins to the lane pins. The chip grid's own drop up to the tile's
pins is outside this budget. The IR analysis counts each 128x64 SRAM macro
at 2 mW (56 macros with 8 lanes) and the logic at the activity of the
sustained workload run.

ECO revision
------------

The ECO revision is a change of the routed base database, with the RTL
unchanged and proved equivalent to it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Change from the base revision
   * - Memory port budget
     - Input and output delay 610 ps (55%) instead of 500 ps (45%),
       because the NoC router stop is one tile farther away.
   * - Result pins
     - Moved from the east edge to the east third of the south edge,
       because the next operator is relocated.
   * - Clock network
     - Unchanged. No clock cell or clock net is touched and no register
       is added, so clock latencies equal the base revision's.
   * - Data path cells
     - At most 2% of instances resized, added or moved, in the spine and
       in the lane master.
   * - Other ports, outline, keep-out, power
     - Unchanged.

The measured before-and-after comparison and the count of disturbed
instances are in the ECO run record in ``runs/``.
