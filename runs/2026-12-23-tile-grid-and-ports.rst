Tile grid, port margins and scan order
======================================

These runs took the routed 7-lane tile of ``2026-12-23-tile-route.rst``
(394.56 x 328.90 um, the lane of 73.728 um) through three fixes, each judged
by ``signoff run signoff/agg_tile.toml --only`` on the rebuilt layout.

Scan order
----------

The stitch puts lane chain 7 behind lane chain 6, so that port chain 7 holds
the hclk flops alone, while the RTL still fed lane chain 7 from
``scan_in[7]``. Equivalence and the RTL check failed on the first lane's
``scan_in[7]``, and 140 registers were undecided. The RTL now strings lane
chain 7 behind lane chain 6 and the stitch follows that chain. Equivalence,
the RTL check (85 of 37,664 points on random cycles) and the structure check
pass.

Drop
----

The layout tool's static analysis had read 1.5% where sign-off read 7.7%
(VDD) and 9.1% (VSS). OpenROAD's analysis on the DEF, with the kit's sheet
resistances and the same feed points, reproduced sign-off (7.70% and 9.07%)
in 6 minutes, and its current file showed the cause: inside each lane the
M5 segments next to one row (the lane's middle) carried up to 6 mA, and
nearly none elsewhere::

  M5 177.907  105.705-106.591  4.995e-03 A
  M5 177.907  100.305-105.441  6.452e-04 A
  M5 177.907   89.505- 94.641  1.468e-04 A

The analysis draws a block's current at the centre of each supply pin shape,
and the lane abstract gave each strap as one shape 139 um long. The tile's
copy of the abstract now gives each strap as pieces of 5.4 um. With the same
analysis on the rebuilt grid:

.. list-table::
   :header-rows: 1

   * - Grid
     - Pin shapes
     - VDD drop
   * - M7 0.544 um every 5.4 um, mesh every 10.8 um
     - whole straps
     - 5.78%
   * - same, M6 every 2.7 um
     - whole straps
     - 5.25%
   * - M7 0.544 um every 5.4 um, mesh every 10.8 um
     - 5.4 um pieces
     - 1.01%

The last grid was built: M7 at 0.544 um (the deck's largest M7 width is
0.64 um, which the 1.088 um straps broke) and the M8 and M9 mesh at 10.8 um.
Sign-off then read 1.16% on VDD and 1.19% on VSS, against 2%.

Port paths
----------

With the blanket ECO hold margin of 20 ps replaced by 20 ps on the ports
alone, sign-off missed setup at the slow corner::

  fail setup/func/SS: -0.023896 ns (at least 0), s_axis_tvalid to u_ingress.u_skid.main_data[79]$_DFFE_PP_/D; 211 of 25294 endpoints miss

The layout tool had read +9.3 ps on that path. Its input delay counted from
a register at 484.8 ps, sign-off's from one at 532 ps, and the data path
held ten hold buffers. The layout stages now repair port paths against 50 ps
of setup and 20 ps of hold margin of their own, which sign-off never sets,
and the ECO keeps 5 ps of hold margin elsewhere.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Cells after the ECO
   * - blanket 20 ps ECO hold margin (earlier record)
     - +73.9 ps
     - -0.35 ps at FF
     - 
   * - 20 ps port hold margin in the ECO
     - -23.9 ps
     - +11.1 ps
     - 63,612
   * - 50 ps setup and 20 ps hold port margins from placement on
     - +34.5 ps
     - +10.5 ps
     - 60,324

Unchecked
---------

DRC and LVS were not run on these layouts. The lane's outline then changed
(``2026-12-23-spill-staging.rst``), and the tile was rebuilt at 445.824 x
371.520 um. Its figures come from the whole run in
``2026-12-23-make-signoff.rst``.
