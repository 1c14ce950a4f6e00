Lane clock tree and the register files
======================================

The lane's clock tree is built for ``clk`` with BUFx12 at the root, BUFx4 to
BUFx12 in the tree, clock wires estimated on M5 and a skew limit of 20 ps.
The three clock gates get trees of their own (4 to 10 buffers each). The
seven register files have two clock pins each (``rclk``, ``wclk``) of 25 fF.
They are taken off the clock net before the tree is built and put on the
register tree after it.

First run
---------

Hung straight on the nearest register leaf net, a register file's two pins
slowed that leaf, and the bank was clocked 100 ps after its registers::

  198.5 source latency u_probe.w_insert$_SDFF_PP0_/CLK ^
 -324.1 target latency u_probe.set_bank[3].u_sram.u_macro/wclk ^
 -125.7 hold skew

Its inputs have a hold time of 50 ps at every corner, so hold repair at the
tree inserted about 2,600 buffers and stopped at its buffer limit once
(RSZ-0508).

Fix
---

Each register file gets a clock buffer of its own beside its pins. It is fed
from a net of the register tree above the nearest register leaf buffer, so
the bank is clocked with its neighbours or a little before them. Hold repair
then has less to pad on the register file inputs, and the setup slack of the
paths out of the banks (over 340 ps) pays for it.

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Hold buffers at the tree
     - Cells after the tree
     - Setup, slow
     - Hold, fast
   * - BUFx4 on the leaf buffer's input
     - 1,804
     - 26,383
     - +342.9 ps
     - +12.0 ps
   * - BUFx12 on the leaf buffer's input
     - 1,369
     - 25,960
     - +343.8 ps
     - +12.0 ps
   * - BUFx12 one level higher (kept)
     - 1,197
     - 25,760
     - +347.1 ps
     - +12.0 ps

The slacks are placement estimates with the 20 ps setup and 12 ps hold
margins of the repair, all on the final floorplan. The first run, with the
pins on the leaf net, was made on the earlier strap positions and took 2,599
hold buffers for 27,345 cells.

Tree as signed off
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - mean insertion delay, 4,818 registers
     - 190.5 ps
     - 113.8 ps
   * - port registers (672), arrival
     - 180.8 to 195.3 ps
     - 107.0 to 119.1 ps
   * - port registers, skew
     - 14.6 ps
     - 12.1 ps
   * - port registers, farthest from the mean
     - 9.7 ps
     - 6.8 ps

The port figures come from ``make clocks-lane``
(``build/agg_lane/reports/port_clocks.rpt``), which takes each register's
arrival midway between early and late as sign-off does. On the earlier layout
it gave 5.0 ps from the mean where sign-off's ``port_skew_ns`` gave 5.1 ps.
