An M3 gap of 14 nm at a lane's edge, and the rule that shows it
===============================================================

Both revisions of the tile, as built from commit ``ea5d01d``, had two M3
shapes 14 nm apart at (290.749, 172.824) um, against the kit's 18 nm, and
signed off with DRC clean. This record gives the gap, why sign-off did
not report it, the rule that now does, and the layout that routes clear of
it.

The gap
-------

Read from ``build/agg_tile/final.gds`` of that build with KLayout's
Python module:

.. list-table::
   :header-rows: 1

   * - Shape (M3)
     - From
     - Box (um)
   * - end of a tile via's M3 (VIA23), 18 nm wide
     - the tile's routing
     - 290.736, 172.831 to 290.754, 172.859
   * - M3 of a supply via array (VIA23 1 x 3, under VIA34 1 x 2)
     - lane ``g_lane[6]`` (FS), on its spine-side rail
     - 290.739, 172.783 to 290.829, 172.817

The lane's edge lies at y = 172.8 um, so the via array's M3 stands 17 nm
past it. The lane's row rail runs along that edge (x = 8.964 to 67.176 um
of the lane) with its M1, V1 and M2 9 nm past the outline, and the lane
draws ten supply via stacks on it, every 5.76 um from x = 11.9 to 63.9 um,
whose V2, M3, V3, M4, V4 and M5 stand 9 to 23 nm past the outline. The
abstract is clipped to the outline, so the tile's router did not see them.

The gap lies between an edge of 18 nm (the via's line end) and one of
90 nm. The flow's deck drops every M3.S.1 marker (18 nm, both edges over
36 nm) that touches an edge under 36 nm, and every M3.S.2 marker (25 nm,
one edge over 36 nm) that touches an edge of 36 nm or more, so a gap
between a short and a long edge is reported by none of its rules. Its M1
and M2 rules are written the same way. Sign-off also runs the deck on
sampled windows of a large die (36 of the lane's 128 windows of 10 um).

The rule
--------

``rules/short_edge_space.drc`` reports every gap under 18 nm on M1, M2 and
M3 whose marker touches an edge under 36 nm: what the deck's S.1 leaves
out, at the smallest spacing of all four of the kit's, so each marker is a
violation whatever the edges' lengths. Each level's sign-off runs it as an
own deck (``[decks] own``), on the whole GDS, beside the flow's deck.

- On the earlier tile GDS (``ea5d01d``), run alone with 4 threads: one
  marker, ``M3.S.1.short`` at 290.739 to 290.765, 172.817 to 172.831 um,
  the gap above; 16 min 8 s.
- On the lane GDS: no marker, alone (2 min 50 s) and in the lane's
  sign-off (``own/short_edge_space``, 3 rules ran).
- ``make check-short-edge-rule`` writes two small layouts from
  ``tests/cases/short_edge_gap_14nm.txt`` (the two shapes above) and
  ``short_edge_gap_18nm.txt`` (the via's end moved to 18 nm), and passes
  only if the first gives one marker and the second none. With the rule's
  ``interacting`` turned into ``not_interacting`` (the deck's form) it
  failed (0 markers at 14 nm).

The layout
----------

First, the shapes past the outline were added to the lane's abstract as
obstructions. The tile's placement then changed (48,848 cells after
placement, against 49,006), and sign-off's setup check missed by 24.8 ps
on 7 endpoints of the column merge adders (``g_column[2]`` to
``g_column[3]``, ``g_column[0]`` to ``g_column[1]``), where the launching
column's clock came 112 ps after the capturing one's. That layout was set
aside.

The abstract is now clipped as before, and the views step lists the
shapes past the outline beside it (``agg_lane_outside.txt``). The tile's
detailed routing, in the routing stage, the final stage and the ECO
revision's stage, takes them as obstructions around all seven lanes and
removes them before the database is saved. Placement, the clock tree and
global routing are then the earlier build's (49,006 cells after
placement; the flow's global-route estimate -104.3 ps, as before).

The list first held only the layers from V2 up (100 shapes), on the
reasoning that the tile's row along the lane's edge shares the rail. That
holds for the three lanes of the lower row, whose edge meets a tile row at
y = 172.8 um, but not for the four of the upper row, whose edge at
y = 184.32 um lies 0.18 um above the tile's last row. In that layout the
tile's routing drew an M2 wire of 78.9 um at y = 184.284 to 184.302 um
under lane ``g_lane[2]``, 9 nm from the lane's M2 rail (184.311 to
184.329 um), and the tile's sign-off failed on it: the own rule's
``M2.S.1.short`` at (270.77, 184.31) um, one marker, where the gap ends at
the rail's 18 nm ends. The flow's deck, on 279 of the tile's 1394 windows,
reported nothing. The earlier layout had no wire there. In that layout
sign-off's setup check gave +4.2 ps and the flat timing of both levels
(``make flat-timing``) -2.4 ps, on one column merge path. The list now
holds the layout's shapes past the outline on every routing layer, M1 to
M9 and V1 to V8 (1,719 on the lane), and the tile was routed again from
its global route (commit ``c854237``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier build
     - V2 and up listed
     - All layers listed
   * - flow's setup after detailed routing, SS
     - -33.0 ps
     - -34.4 ps
     - -34.2 ps
   * - flow's setup and hold after the final stage
     - -18.2, +11.3 ps
     - -19.7, +11.3 ps
     - -19.4, +11.3 ps
   * - sign-off setup, SS (lanes as Liberty views)
     - +10.7 ps
     - +4.2 ps
     - see below
   * - flat timing of both levels, func setup at SS
     - +4.1 ps
     - -2.4 ps
     - +0.7 ps
   * - own rule's markers
     - 1 (M3)
     - 1 (M2)
     - see below

The flow's own figures read lower than sign-off's on each layout.

The router of the routing, final and ECO stages reports six spacing
findings, the first on M5, among cells, supplies at fill and blockages,
which it does not count (DRT-9916 in the logs), with either list. They
were not listed, and whether the earlier build's routing reported them
was not looked at; the lane's own routing reports none. Sign-off's DRC
judges the GDS.

No tile M3 lies within 0.12 um of (290.749, 172.824) um in the new GDS.


Sign-off of this build
----------------------

Built in the working tree at commit ``c854237``, signed off with signoff
1.6d on 15 cores, each run with ``--record``, and the project's own checks
run beside them in the order of ``make signoff`` (the steps one by one,
not that one target). The lane's final DEF equals that of the clean run of
``dac2aed`` by SHA-256 (``35c30d7255e8f334...``), and its GDS is the one
that the tile merges.

The lane, from 21:33 UTC on 2026-12-26::

    PASS  drc          4 of 4 items passed, 1067 s
            note: the deck ran on 36 of the die's 128 windows; --seed draws others
    SIGNOFF PASS agg_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=57.324 setup_slack_ns=0.32457 hold_slack_ns=0.010314

Its ``drc`` item ``own/short_edge_space`` passed ("3 rules ran"), and no
figure in ``runs/signoff.csv`` changed.

The base tile, from 23:30 to 00:37 UTC (final DEF ``f68f38a9...``)::

    PASS  slack        36 of 36 items passed, 1813 s
    PASS  drc          4 of 4 items passed, 3280 s
            note: the deck ran on 279 of the die's 1394 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS agg_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=428.59 period_ns=1.111 setup_slack_ns=0.006901 hold_slack_ns=0.010988

The own rule's report for the tile holds no marker in its three rules
(21 minutes on one thread).

The project's own checks on this build: the tile's check bench at 7 lanes
passes all five tests and its failing case fails (``results_stall``: no
result beat with TLAST); ``make check-short-edge-rule`` passes; flat
timing of both levels gives func setup +0.7 ps at SS and hold +11.3 ps at
FF, shift +684.6 ps and +11.3 ps; ``make check-targets`` passes 4 of 4
(drop of both levels 1.31%); latency 8 cycles; floorplan, power sources,
gate checks, scan shift (tile chains of 8,519 to 8,523 flops and the
``hclk`` chain of 670, no mismatch) and the four-state run pass; each
failing case fails as it should. ``make tile-checks-lanes`` fails only on
the listed 6-lane replay (3.325). The revision's clock network equals the
base's (798 cells, 800 nets, 11,642 sinks), its seven lanes are placed as
in the base,
and its three equivalence proofs end EQUIVALENT, the bad case
NOT-EQUIVALENT.

The revision's first sign-off on this build, from 00:37, failed at
``drc``: ``gds/cells``, 6,782 cells differ between the GDS and the
database (fillers not at their places). Its GDS was the one made at 21:57
for the layout with V2 and up listed: make had judged the revision's DEF
by the date it had before the revision's stage ran, and kept the GDS.
Commit ``4f1478e`` makes the revision's GDS and picture follow its
database. A comment-only commit to the flow's shared helpers
(``c9c151d``) had by then changed the content that every stage's stamp
reads, so ``make eco`` began to redo both levels from synthesis; it was
stopped after the lane's final stage, whose DEF came out equal by SHA-256
(``35c30d7255e8f334...``) and whose GDS was not rewritten, and after the
tile's placement, with the tile's and the revision's final databases,
DEFs and GDS untouched. The revision's GDS and picture were then made by
running the two rules' commands by hand on the revision's final DEF of
23:30, and the revision signed off again from 01:39.

``signoff run signoff/agg_tile.toml --only drc --seed 1`` on the base
tile of this build (seed 1 draws windows that cover the first gap's
place, as the fault report gives; that was not checked here), from 00:37
to 01:57 UTC::

    PASS  drc          4 of 4 items passed, 4759 s
            note: the deck ran on 279 of the die's 1394 windows; --seed draws others

The revision, from 01:39 to 02:43 UTC (final DEF ``9211c0f4...``)::

    PASS  frozen       3 of 3 items passed, 632 s
    PASS  slack        36 of 36 items passed, 1922 s
    PASS  drc          4 of 4 items passed, 3113 s
            note: the deck ran on 279 of the die's 1394 windows; --seed draws others
    SIGNOFF PASS agg_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... power_mw=428.6 period_ns=1.111 setup_slack_ns=0.006897 hold_slack_ns=0.010988

Its memory port outputs have +97.9 ps at SS (``m_axi_awaddr[23]``), its
goal ``cells_disturbed`` reads 291 (at most 1,295; the stage moved 291
cells and resized none), the clock tree, logic and outline are frozen (0
changes), and the own rule's report holds no marker.
