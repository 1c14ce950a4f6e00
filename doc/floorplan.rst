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

The lane's area comes from its netlist and its shape from the tile. The area
is the swapped cells, the taps and the seven macros at 53% utilisation, with
each plain flop counted at the area of its scan twin, since the scan swap
comes after the outline:

.. code-block:: none

   A = (swapped cells + taps + macros) / 0.53

The lane width ``w`` is then chosen so that the tile of the next section is
1.2 wide to 1 tall with its west strip at the 56 um minimum and its south
strip at 20 um. With ``C`` columns, east strip ``e``, channel ``c``, west
gap ``g``, west strip ``W0``, south strip ``S0``, spine ``p`` and north
margin ``n``, the tile's width ``e + C w + (C - 1) c + g + W0`` equals 1.2
times its height ``S0 + 2 A / w + p + n``, so

.. code-block:: none

   C w**2 + b w - 2.4 A = 0,   b = e + (C - 1) c + g + W0 - 1.2 (S0 + p + n)
   w = (sqrt(b**2 + 9.6 C A) - b) / (2 C)
   h = A / w

Both are rounded up to the 0.576 um grid, so the utilisation stays at or
below 53%. The south strip's 20 um hold the port buffers and registers of
the memory and AHB ports under their pins and the memory port's wires
below the bottom lanes. The four-bank stack (4 x 34.56 um) needs 139 um,
which the height clears.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after the scan swap, taps included
     - 4,141 um2 swapped, 52 um2 of taps (estimate)
   * - Macros
     - 7 x ``fakeregfile_128x64`` (8.36 x 33.6 um), 1,966 um2
   * - ``A``
     - 11,621 um2
   * - ``b`` with ``C`` = 4
     - 58.726 um
   * - ``w``, ``h``
     - 76.480 and 151.95 um, rounded up to 76.608 and 152.064 um
   * - Outline
     - 76.608 x 152.064 um (11,649 um2)
   * - Utilisation at the floorplan
     - 52.9%

The outline is pinned in the lane's settings (``lane_width_um`` and
``lane_height_um``), so a new netlist changes the utilisation that the
floorplan reports and checks, not the shape. The lane's outline goal is
11,800 um2 and the tile's 140,000 um2. One grid step wider, 77.184 um,
gives a lane of 11,737 um2 and a tile of 139,020 um2. Two steps wider,
77.760 um, the tile is 140,317 um2, over its goal.

An earlier outline, 83.520 x 139.392 um, took the least height that holds
the bank stack. Four such columns made the tile wide, the 1.2 to 1 rule
then made it tall, and the south strip came out 79.5 um tall. The tile was
445.824 x 371.520 um (165,633 um2), and the spine's 9,300 um2 of cells sat
at about 14% density in its strips and the empty slot.

The four set banks are stacked on the west edge and mirrored (MY), so that
their pins face east. The two counter banks and the staging buffer stand on
the east edge in R0, with their pins facing west. Each macro keeps a 4 um
halo on its pin edge for hold buffers. Signal pins are on the south edge on
M3 and M5, which is the spine side of a top-row lane. The lane routes on M1
to M5 and carries M1 and M2 followpins and M5 straps, and its supply pins
are the M5 straps.

Tile
----

The tile is 1.2 wide to 1 tall. Its height is set by the two lane rows, the
spine and a north margin, unless the width that follows would leave the west
strip too narrow. The west strip must be at least 56 um wide, and wide
enough that a keep-out of 5% of the tile above it stays 20 um above the top
lane row's lower edge. The south strip is at least 20 um tall and grows
until the west strip meets both.

.. code-block:: none

   fixed width = east strip + columns x lane width + (columns - 1) x channel + west gap
   height      = max(south strip + 2 x lane height + spine + north margin,
                     (fixed width + west + 0.576) / 1.2), on the 0.576 um grid
   west        = the least width from 56 um up, in 0.576 um steps, whose keep-out clears the top row
   width       = 1.2 x height, on the 0.576 um grid
   west strip  = width - fixed width
   south strip = height - (2 x lane height + spine + north margin)

With seven lanes of 76.608 x 152.064 um the tile has four columns, and the
west strip and the south strip come out at their minimums. The top row
holds lanes 0 to 3, the bottom row lanes 4 to 6 under the first three
columns, and the east slot of the bottom row is empty, because the merge
stage of that column adds zero for the missing lane. The empty slot holds
rows like the strips and takes spine logic.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Holds
   * - Keep-out
     - 0 to 56.448
     - 217.152 to 338.112
     - nothing (placement and M1 to M7 blocked)
   * - West strip
     - 0 to 56.448
     - 0 to 217.152
     - ingress, duplicate filter and hashers at the spine's height, the
       memory-port logic and registers below them
   * - Bottom lanes 4 to 6
     - 59.904, 146.304, 232.704
     - 20.736 to 172.800
     - ``agg_lane`` in MX, pins facing north
   * - Empty slot
     - 319.104 to 395.712
     - 20.736 to 172.800
     - spine logic
   * - Spine
     - 56.448 to 395.712
     - 172.800 to 184.320
     - column registers of the broadcast, spill chain, merge chain and
       credits
   * - Top lanes 0 to 3
     - 59.904, 146.304, 232.704, 319.104
     - 184.320 to 336.384
     - ``agg_lane`` in R0, pins facing south
   * - East strip
     - 395.712 to 405.504
     - 0 to 338.112
     - result packer and port registers at its south end
   * - South strip
     - 56.448 to 395.712
     - 0 to 20.736
     - memory-port logic and wires, ECO wiring

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 405.504 x 338.112 um (1.199 to 1), 137,106 um2
   * - Lanes
     - 7 x 11,649 um2, 81,545 um2
   * - Spine
     - 11.520 um
   * - Channels between lanes
     - 9.792 um
   * - West gap between the west strip and the first column
     - 3.456 um
   * - North margin
     - 1.728 um
   * - Keep-out
     - 56.448 x 120.960 um, 6,828 um2, 4.98% of the tile, 32.8 um above the
       top row's lower edge

The keep-out spans the west strip's width and is as tall as 5% of the tile
needs. Its lower edge is kept off the 0.27 um row boundaries, because a
followpin on the boundary would be cut in half by the keep-out, and it must
stay 20 um above the top lane row's lower edge. No row, cell, pin or
supply wire lies in it, and routing blockages cover M1 to M7.

Rows stop 2 um short of the lanes' spine-side edges and 0.5 um from their
other edges. Each lane has about 700 signal pins along 55 um of that edge, on
every second M3 and M5 track, and the strip in front of them holds no cell
pins or rails. The abstract writer bloats each occupied layer's obstruction
by its spacing, 23 nm past the outline on M3 to M5, and that covers the
way into every pin. The lane's abstract is therefore clipped to its outline
as it is written (``flow/lib/clip_abstract.py``), and the tile reads it as
handed off. The lane's own metal does pass that edge: the row rail along it
(M1, V1 and M2) stands 9 nm outside, and the ten supply via stacks on that
rail up to 23 nm on M5 and 17 nm on M3. The views step reads the lane's GDS
and lists each shape past the outline, on every routing layer, beside the
abstract (``agg_lane_outside.txt``), and the tile's detailed routing, in
the routing stage, the final stage and the ECO revision's stage, takes each
as a routing obstruction around every lane, so that the router keeps its
spacing to them. The obstructions are removed before the database is
saved, and no other step reads the list, so placement, the clock tree and
global routing are as they were without it.

The scripts take the lane count and the lane size from the netlist and the
lane abstract, so the tile follows a new lane outline when the lane's views
change. With six lanes the tile has three full columns.

.. figure:: images/agg_tile.png
   :width: 100%

   The routed tile, north up, with the keep-out in the north-west corner and
   the empty slot at the east end of the bottom row.

Placement
---------

The spine and the channels between lanes are only 11.52 and 9.792 um wide, and
their wires leave them on their own layers or on M6 over the lane edges. The
global placer sees partial blockages over both that allow 30% of their area
to be filled. Without them it packed the spine full of logic that was not
column logic, and the global route then asked for three times the tracks
that the spine has (8,400 nets across the edge of one column's spine
segment). The blockages are removed once global placement is done, because
DEF cannot hold a blockage that is both soft and partial.

The target density of the global placer is 0.40. The spine logic takes about
9,300 um2 of cells after repair, on about 42,000 um2 of strips and the empty
slot outside the lanes and the keep-out. The placer follows the data flow
with the pins placed from a first placement: the ingress, the hashers and
the duplicate filter stand in the west strip at the spine, the packer at
the south-east corner under the result pins, and the memory-port logic
spreads from its pins in the south-west along the south strip and up the
west strip toward the spine's spill chain. Column logic stays in the spine
and in the empty slot, which also takes the merge and drain logic of the
east end.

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
free because they stop at M5. The M6 supply straps (two of 0.576 um every
5.4 um) take 23% of M6:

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
     - 139 between straps
     - half
     - 69
   * - M6 over 40 um of each lane row
     - 0.064
     - 963 between straps
     - 60% (pin drops)
     - 578
   * - Total
     -
     -
     -
     - 847

The density of 750 uses 89% of the 847 usable tracks, so the cut meets the
lower bound, with less margin than before the straps were widened for the
drop. It does not meet ``2d - 1`` as a two-layer channel, and it need not:
the nets leave the cut at every column, where they drop to the lane pins
within 20 um of the spine, and the router has six layers. The merge and
spill paths are chains of one stage per column for this reason. Separate
counter and spill buses from every lane would put about 2,500 nets through
the same cut.

The routed tile gives the measured side (``make cut-tile``, nets whose wires
cross the cut within the spine and 40 um of lane row on either side):

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
     - M2
     - M4
     - M6
   * - between columns 0 and 1 (x = 139.1)
     - 673
     - 200
     - 304
     - 179
   * - between columns 1 and 2 (x = 222.6)
     - 719
     - 166
     - 350
     - 208
   * - between columns 2 and 3 (x = 306.1)
     - 1,259
     - 347
     - 694
     - 389

The last cut also runs through the empty slot, whose rows hold spine logic
up to 40 um below the spine, and its local wires are counted there.

The 9.792 um channels between lanes carry only the clock branches, the
scan chains and the south strip's wires, far below their 272 M3, 204 M5
and 153 M7 tracks (fewer where an M7 strap pair crosses). A global route of
the tile without overflow in the spine is the test of this sizing, and the
routed tile passes it (``runs/2026-12-23-tile-route.rst``).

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
     - 0.576
     - 5.4
   * - M7
     - straps
     - 0.544
     - 5.4
   * - M8, M9
     - mesh, supply pins on M9
     - 2.0
     - 10.8

The pitch is that of each net, and VDD and VSS alternate. The deck allows
M7 up to 0.64 um and M8 and M9 up to 2 um wide, so the grid over the lanes
gets more straps rather than wider ones. The vias between M6 and M7 use a
cut pitch of 0.078 um and those between M8 and M9 a cut pitch of 0.114 um,
because the default via arrays break the via spacing rules above M6. The
keep-out's grid metal is clipped back to its edge.

The static drop budget is 3% of the supply for each rail. The lane takes
1.0%, from its M5 pins to its cells, and the tile takes 2.0%, from its
sources to the lane pins and its own cells. The tile is fed from bumps over
its M9 straps, 43.2 um apart for each net, VDD's counted from the south-west
corner and VSS's from the north-east one, so that each net has a row near
one die edge and the other net's row lies between. Each bump is a 16 um pad,
fed at three points along its strap, and no bump stands over the keep-out.
Sign-off takes the same points as its sources (``signoff/agg_tile.toml``,
written by ``flow/agg_tile/ir_drop.tcl``).

The lanes draw most of the current: 57 mW each, about 5.5 W/mm2, against
about 40 mW for all of the spine's cells. The drop analysis draws a block's
current at the centre of each of its supply pin shapes. An abstract that
gives each M5 strap as one shape the lane's height long puts each lane's
81 mA into its 0.12 um straps (about 3.9 ohm per um) at one row, and
sign-off read 7.7% on VDD and 9.1% on VSS there. The lane's abstract
therefore gives each supply strap as abutting pieces of 5.4 um, the M6
pitch over the lanes (``flow/lib/clip_abstract.py``), so that the current
enters along the strap as the lane's rails draw it. The metal is
unchanged. The joints lie on multiples of 5.4 um from the lane's origin.
The lanes stand on the same 5.4 um grid in both rows, so no M6 strap of
the tile crosses a joint, where the grid generator would leave out its
via. Pieces of equal length (29 of 5.243 um on the 152.064 um lane) had
drifted across runs of four or five M6 straps, which lost 574 of the 5,488
crossings between the M6 straps and the lanes' M5 straps, most of them on
VDD in the bottom row. The grid script now counts the crossings of every
lane and stops on one without a via. With those pieces, M7 at 0.544 um every 5.4 um and the mesh at
10.8 um, sign-off read 1.16% on VDD and 1.19% on VSS on an earlier 7-lane
tile of 394.56 x 328.90 um. The figures of the present tile are in the
README.

The layout tool's own static analysis (``make ir-tile``) reads the same
layout differently from sign-off, by up to five times at the lanes, and is
kept only as an estimate between sign-off runs.

Clock tree
----------

``clk`` enters on the west edge at the spine's middle. A trunk of repeaters,
at most 120 um apart, runs along the spine to the middle of the lane
columns, and from there the trunk is halved level by level, one buffer in
the middle of each half, down to one tap buffer at the middle of each lane
column. Every tap sees the same buffers and about the same wire, so the taps
are clocked within 7 ps of each other. All trunk cells stand in the
spine and are kept from later repairs.

Each tap drives the two lane ``clk`` pins of its column and that column's
spine registers (``g_column[c]``). Every other ``clk`` register goes to the
tap nearest to it in x, so the west strip hangs on column 0 and the east
strip on column 3. The tree builder then builds a tree under each tap and
balances it with the lane's insertion delay from its timing view
(``max_clock_tree_path``, about 195 ps at the slow corner). The lane pins
thus come out early, close to the tap, and the spine registers late, so that
the lanes' registers and the spine's are clocked together. A latency set
on the lane pins in the constraints would do nothing here, because the tree
builder ignores latencies on pins. ``hclk`` drives the register block alone
and has a tree of its own.

The constraints are read again once the tree is built, because the port
budgets count from the mean clock arrival at the registers, and setup and
hold are then repaired at both corners.

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted)
     - Slow
     - Fast
   * - Arrival at the taps
     - 189 to 197 ps
     - 127 to 134 ps
   * - Lane ``clk`` pins
     - 266 to 323 ps
     - 174 to 210 ps
   * - Spine registers, mean and range
     - 497 ps, 460 to 529 ps
     - 312 ps, 288 to 330 ps
   * - Port registers, farthest from the mean
     - 33.5 ps
     - 23.2 ps
   * - Lane registers against the spine's mean
     - -31 to +26 ps
     - -20 to +16 ps

The lane registers' arrival is the arrival at the lane pin plus the mean
arrival behind the lane's own pin in the lane's run (``make clocks-tile``).
Flat timing of the tile with the lanes' routed netlists and parasitics
failed in the layout tool, whose ``read_spef -path`` found only the first of
the seven lane instances, so these figures rest on the lane's own run.

Scan chains
-----------

The tile has eight chains from ``scan_in[i]`` to ``scan_out[i]``, and none
mixes clocks. Chain 7 holds the hclk flops of the register block alone, so
its ports are timed on ``hclk``. The other seven are clk chains.

The RTL strings clk chain ``i`` through lane chain ``i`` of every lane in
turn. Lane chain 7 has no port pair of its own, so the RTL puts the chain 7
segment of lane ``j`` into clk chain ``j`` mod 7, right behind that lane's
own segment of the chain. After the spine's flops are stitched by location,
the layout follows each clk chain from lane pin to lane pin and runs it
through its lane segments first and then through its spine flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Clock
     - Flops
   * - 0 to 6
     - lane chain ``i`` of every lane, with the lane chain 7 segment of lane
       ``i`` behind lane ``i``'s own segment, then spine flops
     - ``clk``
     - 7,505 to 7,506
   * - 7
     - register block
     - ``hclk``
     - 663

The longest chain sets the time to load a pattern, 75.06 us at the 100 MHz
shift clock.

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
     - Outline 1.15 to 1.25 wide to 1 tall
   * - tile
     - ``ceil(LANES/2)`` lanes in the top row in R0, the rest in MX below
   * - tile
     - Bottom-row lanes under the first columns, the east slot empty with an
       odd lane count
   * - tile
     - Lane origins and sizes on the 0.576 um grid
   * - tile
     - Channels and spine more than 0 and at most 12 um
   * - tile
     - One keep-out in the north-west corner, 4 to 6% of the tile, blocked on
       M1 to M7, with no cell, pin or wire in it, above the spine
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
   * - tile
     - Every lane segment on exactly one chain, lane segments on every chain
       but one, and their counts a chain at most one apart
