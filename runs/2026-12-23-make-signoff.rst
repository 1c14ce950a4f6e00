Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RUN_FLAGS=--record`` ran
twice, each time in a clean clone. The first run, on commit ``de1db22``,
built the frozen RTL (``f5cfaf8``) and the present layouts to GDS and views
and ran both levels' sign-off. The second, on commit ``cd07045``, adds the
bench changes for the surviving mutants and the fixes to two of the
project's own checks, and is the run that the README quotes. Both rebuilt
the lane and the tile to the same DEF, byte for byte (31,514 and 66,307
cells), and wrote the same figures to ``runs/signoff.csv``.

Lane
----

SIGNOFF OPEN in both runs: 27 checks pass, and only the goals stay open::

  OPEN  goals        2 of 4 items passed, 0 s
  SIGNOFF OPEN agg_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold
     - +295.0 ps, +10.9 ps
   * - drop
     - 0.28%
   * - power
     - 56.8 mW
   * - synthesized cells
     - 26,371
   * - coverage, lines and branches
     - 99.7%, 98.9%
   * - mutants, all and control
     - 26 of 30, 16 of 20
   * - spill rate (``spill1``), sustained in turn, sustained at random
     - 2.904, 4.000, 3.997
   * - replay rate
     - 3.319

Tile
----

SIGNOFF OPEN in the second run: 27 checks pass, the goals stay open on the
two rates and levels on the lane's OPEN verdict::

  PASS  mutants      2 of 2 items passed, 575 s
  PASS  drc          3 of 3 items passed, 1948 s
  PASS  slack        36 of 36 items passed, 2400 s
  PASS  ir           2 of 2 items passed, 5580 s
  PASS  routing      6 of 6 items passed, 6222 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        3 of 5 items passed, 0 s
  SIGNOFF OPEN agg_tile (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup (func, SS), hold (FF)
     - +41.6 ps, +10.9 ps
   * - drop, VDD and VSS
     - 1.02%, 1.02%
   * - power
     - 425.7 mW
   * - coverage, lines and branches
     - 99.8%, 99.5%
   * - mutants, all and control
     - 30 of 30, 20 of 20

The first run's tile verdict was SIGNOFF FAIL on the pending list alone:
DRC found no marker and record wrote the tile's figures, but both failed
because the list still named their old items (two DRC rules and the record
row). Those rows were removed, and a tile-only run on the same build at
commit ``1dc4bec`` gave SIGNOFF OPEN with 27 checks passing.

Own checks
----------

The project's own checks ran at the end of the second run and all passed.
A first pass on the first run's build had found two faults in the checks
themselves, both fixed in commit ``1dc4bec``: ``make scan-shift`` could not
read the tile's stitch log, which since the scan change reports lane chain 6
through 14 lane segments with lane chain 7 behind it, and ``make
check-targets`` found no port clock reports, which nothing in ``make
signoff`` built before it. Each failing case fails as intended.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - no negative slack; setup +34.9 ps (func, SS), hold +11.0 ps (func, FF)
   * - ``check-targets``
     - 4 pass: utilisation 52.9%, SLVT 0.3% (lane) and 2.8% (tile), drop
       0.28% + 1.02%; 251,905 placed cells against about 208,000 (reported)
   * - ``check-targets-bad``
     - fails as intended with the lane's drop set to 3.5% (4.52% in all)
   * - ``check-latency``
     - worst 8 cycles over 45 pairs, limit 9
   * - ``check-latency-bad``
     - fails as intended at a limit of 7 cycles
   * - ``check-floorplan``, ``-bad``
     - passes; a mirrored top-row lane fails as intended
   * - ``scan-shift``
     - lane: 8 chains of 739 to 744 flops; tile: 8 chains, 663 to 11,939
       flops; no mismatch
   * - ``scan-shift-bad``
     - a cut lane chain fails (140 mismatches on chain 6)
   * - ``four-state``
     - no control output unknown after reset; the seeded fault
       (``xprop_skid_valid_reset``) is detected

Flat timing, with each lane's netlist and parasitics linked under its
instance::

        mode     corner   setup WS  setup TNS    hold WS   hold TNS  setup out   hold out   setup in    hold in
        func       slow       34.9        0.0       30.6        0.0      185.9       61.2      293.9      125.7
        func       fast      255.8        0.0       11.0        0.0      583.1       32.1      627.3       60.3
       shift       slow      765.8        0.0       30.6        0.0     9344.0       99.5     9182.9      125.7
       shift       fast      877.1        0.0       11.0        0.0     9624.9       49.7     9524.5       60.3

Clock arrivals at the port registers and between levels (``make
clocks-lane clocks-tile``): skew at the lane's 672 port registers is 24.5 ps
(SS) and 9.5 ps (FF), at the tile's 631 it is 51.9 ps and 31.3 ps. The lanes'
registers are clocked between 32.5 ps before and 10.2 ps after the spine's
mean of 577.3 ps at SS.

The tile's scan chain 6 holds 11,939 flops, since it carries lane chains 6
and 7 of every lane, so shift time is set by it rather than by the 6,767 of
the others.
