Tile slew and drop on the new outline
=====================================

The whole sign-off run of ``dafac44`` (``2026-12-23-make-signoff-closure``)
failed the tile on two checks. Nine pins missed the slew limit at SS, and
the drop check read the bump points of the earlier outline. The drop
script's estimate on the new points was 2.51% on VDD against the tile's
2.0%. Both causes were found on the routed tile of that commit, and both
fixes are in ``e99f897``.

Slew
----

The layout tool, on the final parasitics of the routed tile, read the same
nine pins as sign-off, and slightly worse (sign-off 0.3303 ns)::

  g_lane[2].u_lane/pair_data[53]        319.93  337.67  -17.74 (VIOLATED)
  g_lane[6].u_lane/pair_data[53]        319.93  334.00  -14.07 (VIOLATED)
  _65608_/A1                            320.00  322.31   -2.31 (VIOLATED)

Eight of them hang on one net, ``_14821_``, driven by an INVx3 at
(311, 164) with pins in lanes 2 and 6 at x = 277 um and a register at
(349, 177). Its routed wire was 205 um long, with 39.7 fF, where the pins
span 72 um by 20 um. The ninth net runs 56 um between its pins and carried
31.9 fF. Both lie in the channel between the lane rows at columns 2 and 3,
where detailed routing detoured. A larger driver does not help: with INVx13
the driver's slew fell to 62 ps and the lane pins still saw 263 ps, so the
wire sets it.

Repair at global route keeps a 25% margin, which cannot foresee such
detours. The tile's final stage now mends slew on the extracted wires of the
routed tile against 288 ps, the kit's 320 ps less 10%, and routes and
extracts again (setting ``routed_max_slew_ps``, hook ``final.tcl`` in
``tools/``). On the rebuilt tile it found 61 pins at or over 288 ps, resized
30 cells, added 34 buffers on 34 nets, and rerouted them. On the final
parasitics no pin is over 288 ps. Setup and hold read by the layout tool
went from +21.5 ps and +8.1 ps to +14.9 ps and +5.4 ps.

Drop
----

The estimate placed the worst VDD drop on the three bottom-row lanes,
17.5 mV, against 6 mV on the top row and 9 mV on VSS. Feeding from bumps at
32.4 um in place of 43.2 um only moved it to 2.34%, so the bumps were not
the cause. The current file showed 0.39 mA in short M5 pieces of every
bottom-row lane strap at y = 57.1 um, three times the top row's largest.
Every strap of those lanes lacked M5 to M6 vias from y = 57.3 to 83.9 um.

The lane's abstract splits each supply strap into pieces, so that the
analysis draws the lane's current along the strap. The views step split the
152.033 um straps into 29 equal pieces of 5.243 um, whose joints drift by
0.157 um per M6 strap of 5.4 um pitch. The grid generator puts no via where
an M6 strap crosses a joint between two pin shapes, so runs of four or five
M6 straps in each lane went without vias. On the earlier outline the lane
was 139.392 um tall, and its pieces did not drift across whole runs.

Sign-off's drop check, run alone on the layout of ``dafac44`` with the
new points (``signoff run signoff/agg_tile.toml --only ir``, 1,828 s), read
less than the estimate, and passed::

  PASS  drop/VDD  1.37 % (at most 2), 9.59 mV at load_slew18726 (310.095, 172.53)
  PASS  drop/VSS  1.2729 % (at most 2), 8.91 mV at _66836_ (310.446, 172.8)

Its worst points are spine cells in the channel between the lane rows, not
the lanes, so its reading of a lane's current does not depend on the open
crossings as the estimate's does. The crossings were open in the layout all
the same.

The joints now lie on multiples of 5.4 um from the lane's origin. Both lane
rows stand on the 5.4 um grid of the tile's M6 straps, so no strap meets a
joint. The tile's grid script counts, for every lane and net, the crossings
of M6 straps with the lane's M5 straps, and stops on one without a via. On
the layout of ``dafac44`` it reads::

  g_lane\[4\].u_lane VDD: 336 of 392 strap crossings joined
  error: 574 crossings of M6 straps and lane supply straps without a via

and on the rebuilt tile 392 of 392 for every lane and net.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dafac44``
     - ``e99f897``
   * - open strap crossings over the lanes
     - 574
     - 0
   * - drop estimate, VDD and VSS
     - 2.51%, 1.61%
     - 1.32%, 1.29%
   * - pins over 320 ps at SS, layout tool
     - 9 (worst 337.7 ps)
     - 0
   * - pins over 288 ps at SS, layout tool
     - 35
     - 0
   * - cells of the final stage, lanes and taps aside
     - 65,062
     - 64,578

The bump points in both tile configurations are now compared with those
that the drop script writes for the routed tile (``make
check-power-sources``), which fails on a configuration with one point
moved. The ECO revision's configuration still held the points of the
earlier outline, and the check failed on it before the points were copied.

Not checked here: the sign-off drop and electrical checks on the rebuilt
tile; they come from the release run (``runs/README.rst``). The layout
tool's estimate had put the earlier layout over the limit, where sign-off
passed it.
