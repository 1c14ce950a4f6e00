Tile from placement to GDS
==========================

The first layout of ``agg_tile`` at seven lanes, from the refitted floorplan
through the clock tree, routing, fill, GDS and views. Five changes were
needed before the tile routed clean, each found at the global or detailed
route.

Floorplan
---------

With the lane at 73.728 x 139.392 um the floorplan stopped at once::

  error: the west strip is 21.88800000000003 um wide, less than 40.0 um

Four columns of the wider lane leave 21.9 um for the west strip at 1.2 to 1,
and a keep-out of 5% over so narrow a strip would reach down past the spine
and the clock pin. The height now grows by the south strip until the west
strip is 56 um wide, which gives 394.560 x 328.896 um (1.200 to 1) with a
36.864 um south strip and a keep-out 58 um above the spine
(``doc/floorplan.rst``).

Spine congestion
----------------

The first global route ran 18 minutes and failed::

  [WARNING GRT-1285] 8400 nets must cross the edge of the area from (78.7, 175.6) to (198.9, 188.1) um,
  but at these settings the router counts 5748 tracks across it, so the route can't finish.
  [ERROR GRT-0232] Routing congestion too high.

The global placer had packed the spine full: 8,522 cells that belong to no
column lay in it, besides the column registers, because it is the middle of
everything. Partial blockages of 30% over the spine and the channels during
global placement, and a target density of 0.40 in place of 0.60, moved that
logic into the west and south strips and the empty lane slot. A trial route
of the placement then had no overflow at 12% use.

The next route overflowed again after repair (an overflow of 9,228 in the
incremental route). Repair had inserted 16,337 buffers on nets into and over
the lanes to sharpen their edges against crosstalk (``RSZ-9972``), which no
limit of the tile asks for. The layout tool's cures of crosstalk are off for
the tile (``tools/hooks/tile_floorplan.tcl``); repair then inserted 46
buffers and the route ended without overflow.

Lane pin access
---------------

Detailed routing stopped with 8,121 markers after seven rounds, nearly all at
the lanes' pin edges::

  Violations left: 2790 Short on M3, 1998 Lef58EolKeepOut on M6, 1098 Short on M5, ...
  Short  net:_12016_ inst:g_lane\[1\].u_lane  (160.2000, 187.7530) - (160.2180, 187.8130) on M3

Every short ran from 23 nm below the lane's edge up into a pin. The lane
abstract's obstructions on M1 to M5 start at y = -0.023 um, below the lane's
outline, so the way into each of the 700 pins of a lane crossed an
obstruction. The lane's routed DEF has no metal on M3 to M5 below its edge
(only the M1 and M2 followpins reach 9 nm below it). Rows pulled 2 um back
from the pin edges made no difference (8,296 markers). The tile is now built
with a copy of the abstract whose obstructions on M3 to M5 are clipped to the
outline (``flow/agg_tile/clip_lane_obs.py``), and sign-off reads that copy.
Detailed routing then fell from 940 markers to none.

Drop
----

With the first grid (M6 0.288 um every 10.8 um, M7 0.544 um every 21.6 um,
mesh 1.6 um), bumps every 43.2 um for each net and each lane at its own
run's 57 mW, the layout tool's static analysis read 34.7 mV (VDD) and
37.7 mV (VSS), 5% of the supply, nearly all between the mesh and the lane
pins. M6 at 0.576 um every 5.4 um, M7 at 1.088 um every 10.8 um and a 2 um
mesh, with the VSS bumps counted from the north-east corner, brought it to
1.54% and 1.47%.

Scan
----

The floorplan check of the routed tile then failed four chains::

  FAIL  tile: chain 0 from scan_in[0] to None with 0 flops and 4 lane segments (2 successors after 0 flops)

The lane chains run through the top row and then back to lane 4 at the west
end of the bottom row. Placement had buffered that 300 um net with
inverters, and the script that joins the lane chains to the spine chains
followed buffers alone, so it took lane 3 for the end of chains 0 to 3 and
hung a spine chain there as well. It now follows inverters and hold buffers
too, and all eight chains pass through every lane.

Whole sign-off run
------------------

The first whole run (46 minutes at ``-j 8``) passed 19 checks, among them
placement, grid, routing (no router marker), macros, power (425.5 mW, of
which 398.8 mW in the lanes), electrical, clocks and the constraint checks.
It failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - drc, lvs
     - 2,282,519 markers; ``g_lane[4].u_lane (agg_lane) is not at its place
       in the GDS``
     - The GDS step handed the clipped lane abstract to the layout reader by
       a relative path, which it resolves from the DEF's folder. It made a
       dummy lane without a size and placed the mirrored bottom row a lane
       height too low, over the south strip. The path is now absolute.
   * - slack
     - hold -3.3 ps at the fast corner, three input paths
     - see below
   * - structure
     - 46 constant outputs, 164 unread inputs
     - All 46 outputs and 90 of the inputs are fixed or ignored by the
       interface and are now listed under ``[[allow]]``. The other 74 inputs
       are not (see Open).
   * - crossings
     - 208 crossings with no entry
     - The start and snapshot handshakes and their words are listed as
       synchronisers.
   * - equiv, rtl
     - ``g_lane[0].u_lane/scan_in[7]`` differs; 140 registers undecided
     - The scan stitch puts lane chain 7 behind lane chain 6, which rewires
       that lane input. ``[[inserted]]`` takes ports alone and refused the
       lane pin, so both stay open; the undecided registers are likely a
       consequence, since the random runs see the lane input differ.
   * - ir
     - ``['M9', 30.4, 4.0] lies on no wire of VDD``
     - The M9 straps stop 7.8 um inside the die. The feed points now stay on
       each strap's extent (1.54% and 1.47%).
   * - levels
     - the lane's own run says FAIL, and its RTL changed since
     - open, for the lane
   * - record
     - no row in ``runs/signoff.csv``
     - open, needs a run with ``--record``

Hold at sign-off
----------------

The first whole sign-off run of the routed tile failed hold at the fast
corner in both modes::

  fail hold/func/FF: -0.003343 ns (at least 0), s_axis_tkeep[19] to u_ingress.u_skid.skid_data[275]$_DFFE_PP_/D;
  3 of 25090 endpoints miss, by 0.007488 ns in all

The flow had read these input paths above its ECO hold margin of 8 ps, so
sign-off reads port hold paths at least 11 ps worse than the flow. The ECO
stage now repairs hold to 20 ps. On the routed tile that found 6,579
endpoints under the margin and inserted 12,527 hold buffers (58,059 cells
before the ECO, 70,586 after), and 25,221 nets were routed again without a
marker. It did not close the miss: the next sign-off run still found one
input path short by 0.35 ps::

  fail hold/func/FF: -0.000351 ns (at least 0), s_axis_tdata[29] to u_ingress.u_skid.skid_data[29]$_DFFE_PP_/D

Sign-off references the input delay to the clock pin of a register at the
mean arrival (``g_column[1].u_column.spill_data[30]``, 306 ps at the fast
corner), and the ingress registers of the west strip hang later in column
0's tree. The flow's own timing of the same path stays above its margin, so
a margin alone does not reach it. A hold margin for port paths alone, or the
ingress registers moved earlier in the tree, is left to do; the blanket
margin costs 12,527 buffers and should be taken back with it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Hold WNS
     - Overflow
     - Router markers
   * - full-density spine
     - global route, stopped
     - 
     - 
     - GRT-0232, 484,066 overflowed edges
     - 
   * - partial blockages
     - global route, stopped after repair
     - 
     - 
     - 9,228 in the incremental route
     - 
   * - crosstalk cures off
     - detailed route, stopped
     - +53.7 ps
     - +1.7 ps
     - 0
     - 8,121
   * - rows 2 um from the pin edges
     - detailed route, stopped
     - 
     - 
     - 0
     - 8,296
   * - lane obstructions clipped
     - final, GDS, views
     - +35.1 ps
     - +9.3 ps
     - 0
     - 0
   * - lane chains followed through inverters
     - final, GDS, views
     - +71.2 ps
     - +11.4 ps
     - 0
     - 0
   * - ECO hold margin 20 ps
     - final, GDS, views
     - +71.2 ps
     - +20.2 ps
     - 0
     - 0

Slacks are the layout tool's worst over both corners, on extracted wires,
after the ECO stage's last repair. Sign-off's timing groups on the layout
before the scan fix passed with +13.9 ps of setup and +8.7 ps of hold slack.

Second sign-off run
-------------------

The failed groups were run again on the layout with the 20 ps ECO margin
(``--only``). Crossings, clocks and, on a GDS that merges the lane's present
GDS, lvs passed. The first lvs of this run had merged an older lane GDS
than the lane abstract and saw 1,362 opens and 25 shorts at lane pins; the
GDS step now waits for the lane's GDS. drc found two rules in the sampled
windows::

  fail rule/M3.S.6: 62 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (286.66, 176.22) ...
  fail rule/M7.W.2: 73 of 'Max. horizontal width of M7 : 640nm' at (296.40, 164.40) ...

ir failed far above the flow's estimate::

  fail drop/VDD: 7.678 % (at most 2), 53.7 mV at g_lane[5].u_lane (180.816, 106.591)
  fail drop/VSS: 9.0666 % (at most 2), 63.5 mV at g_lane[2].u_lane (264.144, 257.447)

The flow's analysis takes the platform's resistance per length, sign-off
the kit's sheet resistances (0.4 ohm a square on M9), and the two differ by
about five times on this grid. The grid above the lanes has to be sized
again against sign-off's figures.

The M7 straps of 1.088 um, widened for the drop, are over the deck's
largest M7 width. Straps of 0.544 um every 5.4 um carry the same copper and
are the fix, still to be built and analysed for drop. The M3 markers lie
36 nm inside the bottom-row lanes' pin edge, on the GDS with the older lane
in it.

Open
----

Seventy-four unread inputs have no reason in the interface, and are left to
the spine's owner rather than listed: ``ahb_hwdata[31:28]``,
``m_axi_bid[7]``, ``m_axi_rid[3:0]`` and ``m_axi_rid[7]``, and bits 55:40 of
every spill record read back (``m_axi_rdata[64*i+55 : 64*i+40]``), which
are the upper 16 bits of the group code.

Unchecked
---------

Flat timing of the tile with the lanes' routed netlists failed in the layout
tool: ``read_spef -path`` found only the first lane instance. The balance of
lane and spine registers rests on the lane's own measured latency instead.
