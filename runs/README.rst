Runs
====

Each run that fixes a size or a choice of the implementation has a record in
this folder, named by date and subject. The table gives the figures that later
steps depend on.

.. list-table::
   :header-rows: 1

   * - Date
     - Record
     - Design
     - Cells
     - Area (um2)
     - Result
   * - 2026-12-23
     - ``2026-12-23-lane-trial-synthesis.rst``
     - ``agg_lane``, trial synthesis
     - 21,700 (4,818 registers)
     - 3,012.1 cells, 1,966.3 macros
     - outline 67.392 x 139.392 um
   * - 2026-12-23
     - ``2026-12-23-lane-trial-synthesis.rst``
     - ``agg_lane``, placed
     - 24,369 (no taps)
     - 5,651 with macros and taps
     - setup slack +366.9 ps at the slow corner, ideal clocks
   * - 2026-12-23
     - ``2026-12-23-lane-trial-synthesis.rst``
     - ``agg_tile``, lanes as black boxes
     - 36,653 at 7 lanes (36,826 at 8)
     - 
     - 7 lanes, about 217,000 cells as placed

Layout runs
-----------

Slacks are sign-off's, worst over modes and corners. DRC counts the markers
that sign-off judges.

.. list-table::
   :header-rows: 1

   * - Date
     - Record
     - Design
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - 2026-12-23
     - ``2026-12-23-lane-signoff.rst``
     - ``agg_lane``
     - GDS, views, sign-off
     - +354.2 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 10,277 die, 3,812 cells, 1,966 macros
   * - 2026-12-23
     - ``2026-12-23-tile-route.rst``
     - ``agg_tile``, spine packed by the placer
     - global route, stopped
     - 
     - 
     - 
     - GRT-0232, 8,400 nets across one spine segment for 5,748 tracks
     - 
     - 129,769 die
   * - 2026-12-23
     - ``2026-12-23-tile-route.rst``
     - ``agg_tile``, seven lanes
     - GDS, views, sign-off
     - +73.9 ps
     - 0
     - -3.3 ps
     - 0
     - 2,282,519 (bottom-row lanes misplaced in the GDS)
     - 129,769 die, 8,730 cells, 71,940 lanes
   * - 2026-12-23
     - ``2026-12-23-tile-route.rst``
     - ``agg_tile``, ECO hold margin 20 ps
     - GDS, views, sign-off of the failed groups
     - +73.7 ps
     - 0
     - -0.35 ps
     - 0
     - see the record
     - 129,769 die, about 9,700 cells, 71,940 lanes
   * - 2026-12-23
     - ``2026-12-23-make-signoff.rst``
     - ``agg_lane``, frozen RTL, clean checkout
     - GDS, views, sign-off
     - +295.0 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 11,642 die, 4,633 cells
   * - 2026-12-23
     - ``2026-12-23-make-signoff.rst``
     - ``agg_tile``, frozen RTL, clean checkout
     - GDS, views, sign-off, own checks
     - +41.6 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 165,633 die, 9,311 cells
   * - 2026-12-23
     - ``2026-12-23-tile-outline.rst``
     - ``agg_tile``, lane of 76.608 x 152.064 um
     - global route, detailed route
     - +13.8 ps after global route (layout tool)
     - 0
     - +12.0 ps
     - 0
     - 0 (router)
     - 137,106 die
   * - 2026-12-23
     - ``2026-12-23-replay-holding-stage.rst``
     - ``agg_tile``, four held replay beats a lane
     - global route, stopped
     - -183.2 ps (layout tool)
     - -358 ns
     - +10.2 ps
     - 0, 7% of the die over what detailed routing can fill
     - 
     - 137,106 die, 11,992 spine cells at placement
   * - 2026-12-23
     - ``2026-12-23-make-signoff-closure.rst``
     - ``agg_lane``, new outline, clean checkout
     - GDS, views, sign-off
     - +318.4 ps
     - 0
     - +10.6 ps
     - 0
     - 0
     - 11,649 die, 4,632 cells
   * - 2026-12-23
     - ``2026-12-23-make-signoff-closure.rst``
     - ``agg_tile``, new outline, clean checkout
     - GDS, views, sign-off (FAIL on slew and an unread drop check)
     - +41.0 ps
     - 0
     - +11.2 ps
     - 0
     - 0
     - 137,106 die
   * - 2026-12-24
     - ``2026-12-24-tile-slew-and-drop.rst``
     - ``agg_tile``, lane joints on the M6 pitch, slew mended on routed wires
     - GDS, drop estimate, slew on the final parasitics
     - +14.9 ps (layout tool)
     - 0
     - +5.4 ps (layout tool)
     - 0
     - 0 (router)
     - 137,106 die
   * - 2026-12-24
     - ``2026-12-24-release-run.rst``
     - ``agg_lane``, release run, clean checkout
     - GDS, views, sign-off (PASS)
     - +318.4 ps
     - 0
     - +10.6 ps
     - 0
     - 0
     - 11,649 die, 4,632 cells
   * - 2026-12-24
     - ``2026-12-24-release-run.rst``
     - ``agg_tile``, release run, clean checkout
     - GDS, views, sign-off (OPEN on the replay goal), own checks
     - +24.4 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - 137,106 die, 9,148 cells
   * - 2026-12-24
     - ``2026-12-24-eco-revision.rst``
     - ``agg_tile`` ECO revision on the final base
     - GDS, views, sign-off of frozen, slack, electrical, constraint, clock and equivalence checks
     - +20.5 ps
     - 0
     - +4.3 ps
     - 0
     - 
     - 137,106 die
   * - 2026-12-24
     - ``2026-12-24-eco-signoff-rerun.rst``
     - ``agg_tile`` ECO revision, whole sign-off with the fixed configuration
     - sign-off (OPEN on the base's replay goal)
     - +20.5 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - 137,106 die
   * - 2026-12-24
     - ``2026-12-24-release-1.0-run.rst``
     - ``agg_lane``, release 1.0 run of ``e697e67``, clean checkout
     - GDS, views, sign-off (PASS)
     - +318.4 ps
     - 0
     - +10.6 ps
     - 0
     - 0
     - 11,649 die, 4,632 cells
   * - 2026-12-24
     - ``2026-12-24-release-1.0-run.rst``
     - ``agg_tile``, release 1.0 run of ``e697e67``, clean checkout
     - GDS, views, sign-off (OPEN on the replay goal), own checks (all pass)
     - +24.4 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - 137,106 die, 9,148 cells
   * - 2026-12-24
     - ``2026-12-24-release-1.0-run.rst``
     - ``agg_tile`` ECO revision, release 1.0 run of ``e697e67``, clean checkout
     - GDS, views, sign-off (OPEN on the base's replay goal), own checks (``eq-eco`` without answer)
     - +20.5 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - 137,106 die
   * - 2026-12-25
     - ``2026-12-25-replay-rate.rst``
     - ``agg_tile``, holding stage of 2 beats a lane beside the lanes, best of seven builds
     - global route, stopped
     - -25.0 ps after the clock tree
     - 
     - 
     - 11 edges after repair (GRT-0232)
     - 
     - 137,106 die
   * - 2026-12-25
     - ``2026-12-25-replay-rate.rst``
     - ``agg_tile``, 32-entry lane queue, write-queue region
     - global route, stopped
     - -71.0 ps
     - -5,287 ps
     - +12.0 ps
     - 0
     - 
     - 137,106 die
   * - 2026-12-25
     - ``2026-12-25-replay-rate.rst``
     - ``agg_tile``, 32-entry lane queue, release 1.0 floorplan
     - detailed route, stopped
     - +9.1 ps at global route
     - 0
     - +12.0 ps
     - 0
     - 2,595
     - 137,106 die
   * - 2026-12-25
     - ``2026-12-25-replay-rate.rst``
     - ``agg_tile``, 32-entry lane queue, channel beside the empty slot capped
     - GDS, views, sign-off (FAIL on ``levels`` and a stale pending row), own checks
     - +44.9 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 137,106 die, 8,780 cells
   * - 2026-12-25
     - ``2026-12-25-replay-rate.rst``
     - ``agg_tile`` ECO revision on that base
     - GDS, views, own checks (sign-off not run)
     - -51.7 ps in the stage's timing, with its 50 ps port margin
     - -39,284 ps
     - +8.4 ps
     - 0
     - 0
     - 137,106 die
   * - 2026-12-25
     - ``2026-12-25-read-credits.rst``
     - ``agg_lane``, 48-entry queue as one array
     - GDS and views (flow's figures)
     - +327.5 ps
     - 0
     - +11.3 ps
     - 0
     - 0
     - 11,649 die, 64% utilised
   * - 2026-12-25
     - ``2026-12-25-read-credits.rst``
     - ``agg_lane``, 48-entry queue in four banks
     - GDS, views, sign-off PASS
     - +324.6 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 11,649 die, 4,781 cells
   * - 2026-12-25
     - ``2026-12-25-read-credits.rst``
     - ``agg_tile``, memory port laid out at 45%
     - GDS; sign-off stopped after slack passed (36 of 36); the revision's stage at -84.5 ps
     - +6.1 ps in the flow
     - 0
     - +11.4 ps in the flow
     - 0
     - 0
     - 137,106 die
   * - 2026-12-25
     - ``2026-12-25-read-credits.rst``
     - ``agg_tile``, memory port laid out at 55%
     - GDS; sign-off FAIL on crossings (a scan chain ended on a synchronizer), stopped; the revision's stage at +3.7 ps with its margin
     - +1.4 ps in the flow, with the layout margins
     - 0
     - +10.6 ps in the flow
     - 0
     - 0
     - 137,106 die
   * - 2026-12-25
     - ``2026-12-25-read-credits.rst``
     - ``agg_tile``, scan chain end mended
     - GDS; sign-off stopped (crossings passed) for the crossbar's four-state mend
     - -10.2 ps in the flow on ``m_axi_*``, with the layout margins
     - 
     - +0.9 ps in the flow
     - 0
     - 0
     - 137,106 die
   * - 2026-12-25
     - ``2026-12-25-read-credits.rst``
     - ``agg_tile``, crossbar's four-state mend
     - GDS, views, sign-off (FAIL on ``levels`` alone: the lane's report judged an equal layout of an earlier build), own checks
     - +10.7 ps
     - 0
     - +11.0 ps
     - 0
     - 0
     - 137,106 die, 9,211 cells
   * - 2026-12-25
     - ``2026-12-25-read-credits.rst``
     - ``agg_tile`` ECO revision on that base
     - GDS, views, own checks; sign-off not finished in the session
     - +4.0 ps in the stage's report (memory port +33.1 ps at 55%)
     - 
     - +11.3 ps in the stage's report
     - 0
     - 0
     - 137,106 die
   * - 2026-12-26
     - ``2026-12-26-signoff-one-build.rst``
     - ``agg_lane``, the same layout built again
     - GDS, views, sign-off PASS
     - +324.6 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 11,649 die, 4,781 cells
   * - 2026-12-26
     - ``2026-12-26-signoff-one-build.rst``
     - ``agg_tile``, the same layout built again, with that lane
     - GDS, views, sign-off PASS (29 checks), own checks
     - +10.7 ps
     - 0
     - +11.0 ps
     - 0
     - 0
     - 137,106 die, 9,211 cells
   * - 2026-12-26
     - ``2026-12-26-signoff-one-build.rst``
     - ``agg_tile`` ECO revision on that base
     - GDS, views, own checks, sign-off PASS (30 checks)
     - +10.7 ps (memory port outputs +99.5 ps at 55%)
     - 0
     - +11.0 ps
     - 0
     - 0
     - 137,106 die
   * - 2026-12-26
     - ``2026-12-26-clean-checkout-signoff.rst``
     - ``agg_lane`` from a clean checkout, final DEF equal to the last
     - GDS, views, sign-off PASS (27 checks, ``lock`` not applicable)
     - +324.6 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 11,649 die, 4,781 cells
   * - 2026-12-26
     - ``2026-12-26-clean-checkout-signoff.rst``
     - ``agg_tile`` from a clean checkout, final DEF equal to the last
     - GDS, views, sign-off PASS (28 checks, ``lock`` not applicable), own checks
     - +10.7 ps
     - 0
     - +11.0 ps
     - 0
     - 0
     - 137,106 die, 9,211 cells
   * - 2026-12-26
     - ``2026-12-26-clean-checkout-signoff.rst``
     - ``agg_tile`` ECO revision from a clean checkout, final DEF equal to the last
     - GDS, views, own checks, sign-off PASS (29 checks, ``lock`` not applicable)
     - +10.7 ps (memory port outputs +99.5 ps at 55%)
     - 0
     - +11.0 ps
     - 0
     - 0
     - 137,106 die
   * - 2026-12-26
     - ``2026-12-26-short-edge-gap.rst``
     - ``agg_tile``, V2 and up of the lane's shapes past its outline as routing obstructions
     - GDS, sign-off stopped at DRC (the own rule's ``M2.S.1.short``, 1 marker), flat timing
     - +4.2 ps (flat -2.4 ps)
     - 0
     - +11.0 ps
     - 0
     - 1
     - 137,106 die
   * - 2026-12-26
     - ``2026-12-26-short-edge-gap.rst``
     - ``agg_lane``, final DEF equal to the last
     - sign-off PASS (28 checks)
     - +324.6 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 11,649 die, 4,781 cells
   * - 2026-12-27
     - ``2026-12-26-short-edge-gap.rst``
     - ``agg_tile``, every routing layer of the lane's shapes past its outline as routing obstructions
     - GDS, views, sign-off PASS (29 checks), own checks
     - +6.9 ps (flat +0.7 ps)
     - 0
     - +11.0 ps
     - 0
     - 0
     - 137,106 die, 9,211 cells
   * - 2026-12-27
     - ``2026-12-26-short-edge-gap.rst``
     - ``agg_tile`` ECO revision on that base
     - GDS, views, own checks, sign-off PASS (30 checks)
     - +6.9 ps (memory port outputs +97.9 ps at 55%)
     - 0
     - +11.0 ps
     - 0
     - 0
     - 137,106 die
