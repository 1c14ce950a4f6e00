Floorplan
=========

The tile ``agg_tile`` is a rectangle about 1.2 wide to 1 tall. Its lanes
stand in two rows of ``ceil(LANES/2)`` columns, with the spine between the
rows and the spine's strips on the west, south and east edges. Each lane is
the hardened partition ``agg_lane``, placed as a macro from its abstract.
All sizes below are derived from the lane outline, so the tile follows the
lane when the lane's trial synthesis changes. The scripts are in
``flow/agg_tile`` and ``flow/agg_lane``.

Origins are at the south-west corner and all figures are in um. Every lane
origin and size and every strip width is a multiple of 0.576 um, the least
common multiple of the 36, 48 and 64 nm track pitches, so that lane pins
fall on the tile's tracks.

Lane
----

The lane outline is sized from its trial synthesis:

.. code-block:: none

   area   = (cell area + macro area) / 0.53
   height = 139 um or more, for the four-bank stack, on the 0.576 um grid
   width  = area / height, on the 0.576 um grid

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area of the trial synthesis
     - 3,012 um2
   * - Macros
     - 7 x ``fakeregfile_128x64`` (8.36 x 33.6 um), 1,966 um2
   * - Outline
     - 67.392 x 139.392 um (9,394 um2)
   * - Utilisation by the derivation
     - 53.0%
   * - Utilisation at the floorplan, after the scan swap and taps
     - 57.6% (3,443 um2 of cells)

The scan flops and taps are not in the trial synthesis, so the floorplan
holds 431 um2 more cells than the outline was derived for, and it falls
outside the 53% +- 3 that the floorplan check allows. The outline must be
derived from the cell area after the scan swap, about 14% over the trial
synthesis.

The four set banks are stacked on the west edge and mirrored (MY), so that
their pins face east. The two counter banks and the staging buffer stand on
the east edge in R0, with their pins facing west. Each macro keeps a 4 um
halo on its pin edge for hold buffers. Signal pins are on the south edge on
M3 and M5, which is the spine side of a top-row lane. The lane routes on M1
to M5 and carries M1 and M2 followpins and M5 straps, and its supply pins
are the M5 straps.

Tile
----

.. code-block:: none

   height = south strip + 2 x lane height + spine + north margin
   width  = 1.2 x height, on the 0.576 um grid
   west strip = width - east strip - columns x lane width - (columns - 1) x channel - west gap

With eight lanes of 67.392 x 139.392 um this gives the following regions.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Holds
   * - Keep-out
     - 0 to 47.232
     - 186.624 to 299.520
     - nothing (placement and M1 to M7 blocked)
   * - West strip
     - 0 to 47.232
     - 0 to 186.624
     - ingress, duplicate filter and hashers at the spine's height, scheduler
       and registers in the south-west
   * - Bottom lanes 4 to 7
     - 50.688, 127.872, 205.056, 282.240
     - 7.488 to 146.880
     - ``agg_lane`` in MX, pins facing north
   * - Spine
     - 47.232 to 349.632
     - 146.880 to 158.400
     - column registers of the broadcast, spill chain, merge chain and
       credits
   * - Top lanes 0 to 3
     - 50.688, 127.872, 205.056, 282.240
     - 158.400 to 297.792
     - ``agg_lane`` in R0, pins facing south
   * - East strip
     - 349.632 to 359.424
     - 0 to 299.520
     - result packer and port registers at its south end
   * - South strip
     - 47.232 to 349.632
     - 0 to 7.488
     - memory-port and ECO wiring

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 359.424 x 299.520 um (1.2 to 1), 107,655 um2
   * - Spine
     - 11.520 um
   * - Channels between lanes
     - 9.792 um
   * - West gap between the west strip and the first column
     - 3.456 um
   * - Keep-out
     - 47.232 x 112.896 um, 5,332 um2, 4.95% of the tile

The keep-out spans the west strip's width and is as tall as 5% of the tile
needs. Its lower edge is kept off the 0.27 um row boundaries, because a
followpin on the boundary would be cut in half by the keep-out. No row,
cell, pin or supply wire lies in it, and routing blockages cover M1 to M7.

With seven lanes the last bottom slot stays empty, and with six the tile
has three columns. The scripts take the lane count from the netlist.

Spine and channels
------------------

The spine and every channel between lanes are held to 12 um. They are
sized against the cut density of channel routing. The channel density
``d`` is the largest number of nets that cross one vertical cut, and no
router can route a channel in fewer tracks ("Yoshimura-Kuh algorithm",
sections "The problem" and "Correctness"). In the two-layer Knock-Knee
model, ``2d - 1`` tracks route any set of two-terminal nets and are needed
in the worst case, and the parallel router for multi-terminal nets uses up
to ``4d - 1`` ("Parallel Algorithms for VLSI Channel Routing", sections 1.1,
4.1 and 4.2).

The worst cut of the spine lies between the first and the second lane
column. About 750 nets cross it:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - Pair broadcast (four pairs with hashes and masks)
     - 350
   * - Spill chain (one beat and its header)
     - 270
   * - Merge chain
     - 70
   * - Control and credits
     - 60

The tracks along the cut are the horizontal layers of the 11.52 um spine
and the M6 tracks over the lanes' spine-side edges, which the lanes leave
free because they stop at M5:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks
     - Counted
     - Usable
   * - M2 in the spine
     - 0.036
     - 320
     - a quarter (rails, cell pins)
     - 80
   * - M4 in the spine
     - 0.048
     - 240
     - half
     - 120
   * - M6 in the spine
     - 0.064
     - 180
     - half
     - 90
   * - M6 over 40 um of each lane row
     - 0.064
     - 1,250
     - 60% (straps, pin drops)
     - 750
   * - Total
     -
     -
     -
     - 1,040

The density of 750 uses 72% of the 1,040 usable tracks, so the cut meets
the lower bound with margin. It does not meet ``2d - 1`` as a two-layer
channel, and it need not: the nets leave the cut at every column, where
they drop to the lane pins within 20 um of the spine, and the router has
six layers. The merge and spill paths are chains of one stage per column
for this reason. Separate counter and spill buses from every lane would put
about 2,500 nets through the same cut.

The 9.792 um channels between lanes carry only the clock branches, the
scan chains and the south strip's wires, far below their 272 M3, 204 M5
and 153 M7 tracks. A global route of the tile without overflow in the spine
is the test of this sizing.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Layers
   * - ``clk``, ``rst_n``
     - west
     - at the spine's west end
     - M4
   * - ``s_axis_*``
     - west
     - from 50 um below to 40 um above the spine's middle, below the
       keep-out
     - M4, M6
   * - ``scan_*``, ``test_mode``
     - west
     - below the ingress pins
     - M4, M6
   * - ``m_axis_*``
     - east
     - within 60 um of the south-east corner
     - M4, M6
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - south
     - under the west strip
     - M5, M7
   * - ``m_axi_*``
     - south
     - from the west strip to x = 138
     - M5, M7
   * - ``VDD``, ``VSS``
     - top
     - the M9 straps
     - M9

The ECO revision moves the result pins to the south edge east of x = 350,
within reach of the same port registers in the east strip.

Power grid
----------

Signals use M1 to M7 (cell pins on M1, routing from M2), and supplies use
M8 and M9 as well. The grid runs from the cell rails up to an M8 and M9
mesh that covers the tile except for the keep-out, and it meets the lanes'
M5 supply pins through the M6 straps that cross them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - followpins in the strips and the spine
     - 0.018
     - 0.54
   * - M5
     - straps in the strips and the spine
     - 0.12
     - 10.8
   * - M6
     - straps, also over the lanes, with vias to their M5 pins
     - 0.288
     - 10.8
   * - M7
     - straps
     - 0.544
     - 21.6
   * - M8, M9
     - mesh, supply pins on M9
     - 1.6
     - 21.6

The pitch is that of each net, and VDD and VSS alternate. The vias between
M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 a cut
pitch of 0.114 um, because the default via arrays break the via spacing
rules above M6.

The static drop budget is 3% of the supply for each rail. The lane takes
1.0%, from its M5 pins to its cells, and the tile takes 2.0%, from its
sources to the lane pins and its own cells. Each register file counts as
2 mW. The mesh is the main term of the tile's share: a strap of width
``w`` and sheet resistance ``R`` that carries a current density ``J`` over
a pitch ``p`` between feed points ``L`` apart drops

.. code-block:: none

   V = J x p x (R / w) x L^2 / 8

For feed points on every second M9 strap (``L`` = 43.2 um), ``R`` = 0.4
ohm a square and an assumed 250 mW at 0.7 V over the tile (3.3 A/mm2),
this is about 4 mV or 0.6% of the supply on one mesh layer alone. The tile
power and the drop have not been measured yet.

Scan chains
-----------

The tile has eight chains from ``scan_in[i]`` to ``scan_out[i]``, and none
mixes clocks. The RTL strings lane chain ``i`` through every lane in turn.
After the spine's flops are stitched by location, each clk chain runs
through its lane chain first and then through its spine flops, and lane
chain 7 follows lane chain 6. Chain 7 holds the hclk flops of the register
block alone, so its ports are timed on ``hclk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Clock
   * - 0 to 5
     - lane chain ``i`` of every lane, then spine flops
     - ``clk``
   * - 6
     - lane chains 6 and 7 of every lane, then spine flops
     - ``clk``
   * - 7
     - register block
     - ``hclk``

Floorplan check
---------------

``make check-floorplan`` reads the floorplan and placed DEFs of the lane and
the placed DEF of the tile, and fails unless every rule below holds.
``make check-floorplan-bad`` runs it on a tile DEF whose first lane is
turned to MX (``tests/cases/tile_lane_mirrored.sed``) and passes only if
the check fails there.

.. list-table::
   :header-rows: 1

   * - Level
     - Rule
   * - lane
     - Utilisation at the floorplan 53% +- 3 (cells and macros over the core)
   * - lane
     - Outline on the 0.576 um grid
   * - lane
     - Set banks MY on the west edge, the other macros R0 on the east edge,
       seven macros
   * - lane
     - Every signal pin on the south edge
   * - lane
     - Top routing layer M5 in the settings, no signal pin or wire above M5
   * - tile
     - ``ceil(LANES/2)`` lanes in the top row in R0, the rest in MX below
   * - tile
     - Lane origins and sizes on the 0.576 um grid
   * - tile
     - Channels and spine more than 0 and at most 12 um
   * - tile
     - One keep-out in the north-west corner, 4 to 6% of the tile, blocked on
       M1 to M7, with no cell, pin or wire in it
   * - tile
     - ``clk`` on the west edge within the spine's height, ``s_axis_*`` on
       the west edge within 60 um of the spine's middle
   * - tile
     - ``m_axis_*`` on the east edge within 60 um of the south-east corner
   * - tile
     - ``m_axi_*`` and ``ahb_*`` on the south edge west of x = 140
   * - tile
     - Top routing layer M7 in the settings, no signal pin or wire above M7,
       lane abstract pins on M5 and below
   * - both
     - Every flop a scan flop, every scan flop on exactly one chain, each
       chain from ``scan_in[i]`` to ``scan_out[i]``
