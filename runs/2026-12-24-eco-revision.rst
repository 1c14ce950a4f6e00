ECO revision on the final base
==============================

The ECO revision (``make eco``, first cut in
``2026-12-23-eco-first-cut.rst``) was built again on the final base tile of
``e99f897``, whose layout equals that of the release run. It moves the
result pins (``m_axis_*``) to the east third of the south edge and gives
the memory port (``m_axi_*``) 55% of the period outside the tile. The base's
RTL, netlist logic, outline, clock network and lanes stay.

Result pins
-----------

The stage finds the packer's 1,408 cells by query, around x = 386.9 um, and
places the 291 result pins 0.144 um apart on the south edge, on M5 and M7 in
turn, in their former order::

  pins: 291 result pins from x 361.744 to 403.504 um, packer's 1408 cells around x 386.9 um

Disturbed cells
---------------

The base's spine has 64,578 cells, lanes, taps and fill aside, so 2% is
1,291 of each kind. The lane master does not change: the revision places
the base's lane views and GDS, and ``make check-eco-lane`` finds its seven
lane instances equal to the base's, master and place. The lane's base
sign-off therefore serves both revisions, with 0 disturbed instances.

The stage's own count and sign-off's ``frozen`` figures, from a run of
``signoff run signoff/agg_tile_eco.toml --only
frozen,slack,electrical,sdc,constrained,clocks`` on the same build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage
     - Sign-off
     - Limit
   * - ``cells_added``
     - 2
     - 2
     - 1,291
   * - ``cells_removed``
     - 0
     - 0
     - 1,291
   * - ``cells_resized``
     - 529 (0.82%)
     - 529
     - 1,291
   * - ``cells_moved``
     - 293 (0.45%)
     - 360
     - 1,291

The stage counts a cell that was resized and then shifted in legalisation
as resized only. That would account for the 67 cells that sign-off counts
as moved beyond the stage's 293; it was not checked cell by cell.

Clock network
-------------

``make check-eco-clocks`` lists the clock cells with their masters and
places, the clock nets and the clock sinks of ``clk`` and ``hclk`` from the
base's DEF and from the revision's, and compares them::

  clock network equal to the base's: 1048 cells, 1050 nets, 11582 sinks

``make check-eco-clocks-bad`` makes the same listing from a copy of the
base's DEF with the ``hclk`` root buffer one size smaller, and fails as it
should::

  < cell clkbuf_0_hclk BUFx12_ASAP7_75t_L 112104 3510 MX
  > cell clkbuf_0_hclk BUFx8_ASAP7_75t_L 112104 3510 MX

The stage holds 11,575 registers and clock gates, as the base does.
Sign-off's ``frozen`` check keeps ``clock_tree``, ``logic`` and ``outline``
against the base's final DEF.

The same sign-off run passed the frozen check::

  PASS  frozen       3 of 3 items passed, 388 s
     clock_tree pass 0 changes
     logic pass 0 changes
     outline pass 0 changes

and its clock check gave the revision's insertion delay at the port
registers as 583.8 ps at SS (mean, ``clk``), with 12.1 ps of port skew.

Timing
------

The layout tool's timing, each mode read alone without the flow's margins,
on the extracted wires (in ps, ``flow/agg_tile_eco/timing.tcl``). The base's
rows come from the same script run on the base's database with the base's
and the revision's constraints.

.. list-table::
   :header-rows: 1

   * - Layout
     - Mode
     - Corner
     - Setup
     - Hold
     - Memory port setup
     - Memory port hold
     - Result stream setup
     - Result stream hold
   * - base, 45%
     - func
     - slow
     - 55.8
     - 37.7
     - 159.4
     - 115.0
     - 264.9
     - 148.7
   * - base, 45%
     - func
     - fast
     - 306.7
     - 14.2
     - 319.5
     - 57.5
     - 410.5
     - 79.8
   * - base, 55%
     - func
     - slow
     - 48.3
     - 37.7
     - 48.3
     - 115.0
     - 264.9
     - 148.7
   * - revision, 55%
     - func
     - slow
     - 55.8
     - 37.7
     - 77.3
     - 114.9
     - 256.3
     - 155.3
   * - revision, 55%
     - func
     - fast
     - 212.4
     - 14.2
     - 212.4
     - 57.5
     - 403.1
     - 84.8
   * - revision, 55%
     - shift
     - slow
     - 720.5
     - 37.7
     - 4,077.4
     - 114.9
     - 5,589.7
     - 155.3
   * - revision, 55%
     - shift
     - fast
     - 855.8
     - 14.2
     - 4,213.1
     - 57.5
     - 5,736.5
     - 84.8

With the flow's port margins (50 ps of setup, 20 ps of hold, which cover
the layout tool's choice of reference register against sign-off's), the
stage read -72.7 ps on the memory port after the pins moved, -36.7 ps after
two rounds of repair, and kept 5.4 ps of hold at the fast corner. The
repair stopped short of its own margin, not of the budget.

Sign-off's slack check on the same build passed in every mode and corner
(worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +20.5
     - +17.7
   * - func
     - TT
     - +124.7
     - +8.4
   * - func
     - FF
     - +177.9
     - +4.3
   * - shift
     - SS
     - +720.9
     - +17.7
   * - shift
     - TT
     - +807.5
     - +8.4
   * - shift
     - FF
     - +857.6
     - +4.3

The worst setup path runs from ``m_axi_wready`` to the write-data queue::

  setup/func/SS pass 0.020472 ns (at least 0), m_axi_wready to u_write.u_w_queue.head_data[82]$_DFFE_PP_/D
  output_setup/func/SS pass 0.078001 ns (at least 0), u_read.u_ar_queue.head_data[8]$_DFFE_PP_/QN to m_axi_araddr[8]
  hold/func/FF pass 0.004286 ns (at least 0), g_column[1].u_column.top_odd[23]$_DFF_P_/QN to g_column[0].u_column.sum_odd[25]$_DFF_P_/SI

Sign-off reads the memory port's input paths 57 ps lower than the layout
tool (+20.5 against +77.3 ps), which is the gap that the flow's 50 ps port
margin stands for. The stage ended 36.7 ps short of that margin, so the
revision keeps 20.5 ps where the base's margin was meant to keep 50. The
electrical check passed (worst slew 0.2896 ns at SS against 0.32 ns), as
did the constraint checks.

Memory port budget
------------------

The revision's configuration gives ``m_axi_*`` 55% in an entry of its
own, and includes the locked limits, which give it 45%. The command binds
the first entry that matches, and included entries come first. To see
which one it applied, a copy of the configuration with the revision's entry
at 60%, above the constraints' 55%, was run on the same build (``--only
sdc``). It passed::

  PASS  sdc          21 of 21 items passed, 4156 s

so the revision's entry does not bind, and the command's audit of the
constraints holds the memory port to the included 45%. Its timing uses the
constraints' delays all the same; the func mode's audit at SS reads::

  sdc	set_input_delay	611.049988	-clock	clocks:clk	-max	-add_delay	-reference_pin	pins:g_column[0].u_column.sum_odd[18]$_DFF_P_/CLK	ports:m_axi_arready

The 55% budget is therefore timed, but not audited, by the command. The
item is listed as a fault of the command (``eco_memory_port_budget`` in
``signoff/pending``), and the revision's own timing report of the memory
port at 55% stands in (``make eco``, ``reports/timing_func.rpt``: setup
+77.3 ps, hold +114.9 ps at the slow corner, +212.4 ps and +57.5 ps at the
fast one).

Equivalence
-----------

Sign-off's equivalence checks on the revision's routed netlist (``--only
equiv,rtl``) passed. The routed netlist equals the synthesized netlist in
every register, clock, reset, macro input and output (a full proof), and
the synthesized netlist equals the RTL in 699 of 699 outputs and 11,493
of 11,575 registers' next states, with 82 of 37,664 compare points resting
on 64 random runs of 20,000 cycles, as in the base. Both compare with
``scan_en`` and ``test_mode`` at 0.

The project's own check with the equivalence tool (``make eq-eco``) gave no
answer, in three attempts:

1. The tool refused the job, since the lane's view lay on a relative path
   outside its folder.
2. With the lanes as boxes, both clocks, both resets held for 16 cycles
   and free registers, its search used its 1,800 s: "no relation between
   the registers was found". Of the points that differ, the first are the
   lanes' box inputs (``g_lane[0].u_lane.ctl_drain`` and 10,191 more), and
   320 registers of the reference have no partner.
3. With registers paired one to one, complements allowed, 14,448 registers
   had no partner.

The check stays in ``make signoff`` in the second form and is listed open
(``eq_eco`` in ``signoff/pending``).
