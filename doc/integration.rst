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

The Makefile builds every view from a clean checkout (``make signoff``
builds them all). None is committed. The lane master is the same in both
revisions: the ECO revision places the base's lane views and GDS, and
``make check-eco-lane`` checks that its lanes equal the base's.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - View
     - Tile, base revision
     - Tile, ECO revision
     - Lane master, both revisions
   * - make target
     - ``gds-tile``, ``views-tile``
     - ``eco``, ``views-eco``
     - ``gds-lane``, ``views-lane``
   * - GDS
     - ``build/agg_tile/final.gds``
     - ``build/agg_tile_eco/final.gds``
     - ``build/agg_lane/final.gds``
   * - LEF abstract
     - ``build/agg_tile/views/agg_tile.lef``
     - ``build/agg_tile_eco/views/agg_tile_eco.lef``
     - ``build/agg_lane/views/agg_lane.lef``
   * - Shapes past the outline
     - not written: the abstract is not clipped
     - not written: the abstract is not clipped
     - ``build/agg_lane/views/agg_lane_outside.txt``
   * - Liberty, slow, typical and fast
     - ``build/agg_tile/views/agg_tile_CORNER.lib``
     - ``build/agg_tile_eco/views/agg_tile_eco_CORNER.lib``
     - ``build/agg_lane/views/agg_lane_CORNER.lib``
   * - Netlist
     - ``build/agg_tile/views/agg_tile.v``
     - ``build/agg_tile_eco/views/agg_tile_eco.v``
     - ``build/agg_lane/views/agg_lane.v``
   * - SPEF
     - ``build/agg_tile/views/agg_tile_CORNER.spef``
     - ``build/agg_tile_eco/views/agg_tile_eco_CORNER.spef``
     - ``build/agg_lane/views/agg_lane_CORNER.spef``
   * - SDC
     - ``build/agg_tile/views/agg_tile.sdc``
     - ``build/agg_tile_eco/views/agg_tile_eco.sdc``
     - ``build/agg_lane/views/agg_lane.sdc``

The corners are slow (SS), typical (TT) and fast (FF) of the kit's cell
libraries. Each Liberty view is written in a session of its own, from the
``func`` mode's constraints without driving cells, which the model would
otherwise count into every arc. The SDC view is the ``func`` mode as those
views were written from it. The kit has one set of extraction rules, so
the SPEF of every corner holds the same routed parasitics. The abstract of
the lane gives each supply strap as pieces joined at multiples of 5.4 um,
the tile's M6 pitch, so that a drop analysis draws the lane's current along
its straps. Both revisions' tile abstracts name the macro ``agg_tile``.
The lane's abstract is clipped to its outline, and the shapes that the
lane's layout draws past it (the row rail along its spine-side edge, 9 nm
out, and the supply via stacks on it, up to 23 nm out) are listed beside
it, one per line with its layer and corners in um from the lane's origin.
A parent's router must keep its spacing to them: the tile's detailed
routing takes the list as routing obstructions. Both revisions' tile
abstracts keep the obstructions that the writer bloats past the outline.

The kit's SRAM macro has a typical timing view only, so every figure that
rests on the SRAM arcs, at every corner, is an estimate.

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
insertion delay is part of the tile's Liberty model. The mean clock arrival
at the port registers and the largest departure from it (port skew), from
sign-off's clock check (the release run for the base and the lane, a run of
the clock check on the same ECO build for the revision), in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - SS
     - TT
     - FF
     - Port skew, SS
   * - ``clk``
     - tile, base
     - 583.7
     - 443.9
     - 363.4
     - 11.9
   * - ``hclk``
     - tile, base
     - 189.4
     - 142.0
     - 114.5
     - 1.3
   * - ``clk``
     - tile, ECO
     - 583.8
     - 444.0
     - 363.5
     - 12.1
   * - ``hclk``
     - tile, ECO
     - 189.4
     - 142.0
     - 114.5
     - 1.3
   * - ``clk``
     - lane
     - 296.7
     - 221.5
     - 178.3
     - 9.3

For the lane the arrival is at its registers from its ``clk`` pin. Paths
into and out of the lane's SRAM macros rest on their typical view at every
corner and are estimates.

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
Sign-off times them against the mean clock arrival at the port registers
given above, with a ``BUFx4_ASAP7_75t_L`` driver on every input and 10 fF
on every output.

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
     - 611 ps (55%)
   * - ``ahb_*``
     - ``hclk``
     - 800 ps of 2 ns
     - 800 ps of 2 ns

Setup uncertainty is 33 ps and hold uncertainty 8 ps, with 5% OCV. The
worst port paths at these budgets, from sign-off's slack check, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Base, release 1.0
     - ECO, release 1.0 (clock and slack checks on the same build)
   * - input setup, SS
     - +24.4 or more (the worst path is inside)
     - +20.5 (``m_axi_wready``)
   * - output setup, SS
     - +194.4 (``m_axi_araddr``)
     - +78.0 (``m_axi_araddr``)
   * - output hold, FF
     - +58.1 (``m_axi_wdata``)
     - +58.0 (``m_axi_wdata``)

On the base with the 48-entry lane queue, sign-off's slack check passed
with a worst setup slack of +10.7 ps at SS and a worst hold slack of
+11.0 ps at FF. Its layout repairs the memory port against the
revision's 55%. The revision's own timing report on that base, with
clocks propagated, gives +33.1 ps of setup on the memory port at 55% and
+4.0 ps worst setup at SS. Port paths were not broken out in these runs.
The test ports are constrained in
``shift`` only, and ``scan_en`` and ``test_mode`` are static in ``func``.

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

The ECO revision is a stage on the base's routed tile (``make eco``). Its
RTL, netlist logic, outline, clock network and lanes are the base's. The
stage places the result pins anew, moves their port buffers, repairs
setup and hold on extracted wires against the new memory-port budget,
and refills. Its routed netlist is proved equivalent to the RTL
(``make eq-eco``) in three steps: the RTL against the base's synthesized
netlist, guided by the synthesis stages, then that netlist against the
base's routed netlist and that against the revision's routed netlist, with
the registers paired by name. Every step holds ``scan_en`` and
``test_mode`` at 0 and compares the lanes at their pins.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Change from the base revision
   * - Memory port budget
     - Input and output delay 611 ps (55%) instead of 500 ps (45%),
       because the NoC router stop is one tile farther away. It is in
       the revision's own constraints (``constraints/eco/``).
   * - Result pins
     - The 291 ``m_axis_*`` pins move from the east edge (y = 20.4 to
       58.0 um) to the south edge, x = 361.740 to 403.500 um, 0.144 um
       apart on M5 and M7 in turn, in their former order from south to
       north now from west to east. They lie above the packer, whose
       cells the stage finds by query.
   * - Clock network
     - Unchanged. No clock cell or clock net is touched and no register
       is added (``make check-eco-clocks``), so clock latencies equal the
       base revision's up to the rerouting of data wires beside the tree.
   * - Data path cells
     - At most 2% of the spine's instances resized, added or moved; the
       lane master is unchanged (``make check-eco-lane``).
   * - Other ports, outline, keep-out, power
     - Unchanged.

The measured comparison and the count of disturbed instances are in the
ECO run record in ``runs/``.
