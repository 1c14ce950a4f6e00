ECO revision: equivalence with the RTL in three steps
=====================================================

The revision's own equivalence check (``make eq-eco``) gave no answer in
three attempts, as told in "ECO revision on the final base", section
Equivalence. It now proves the revision's routed netlist equal to the RTL
in three steps, and fails on a netlist with one register's data pin tied
high.

Cause
-----

Two settings of the job kept the equivalence tool from an answer.

- The reference holds an x wherever the RTL reads past the end of an
  array: the FIFO memories of 3, 7 and 11 entries, and the region table and
  ``final_next`` of the read scheduler. The reference's findings name these
  x values. The job asked the netlist to agree with every value of such an
  x, while synthesis had chosen one. The first points that differ are the
  write address queue's ``head_data`` registers.
- With two clocks, the tool stops at its guard against pulses on clocks
  and resets, because a synchronizer's first stage
  (``u_control.u_config_sync.stage1[0]``) has no partner of its own in the
  reference.

The reference's registers without a partner (``_4259_[15]``, ``_4407_[0]``
and 318 more) are no problem of names. The tool names a reference register
by its cell and bit, so ``_4259_[15]`` is ``u_hash.base_term[15]``. They are
320 of the 323 bits that synthesis removed because nothing reads them (97
and 97 bits of the read skid buffer, 32 and 32 of the ingress skid buffer,
60 ``bus_control`` bits and 3 ``lane_valid`` bits of columns 1 to 3,
``u_hash.base_term[15]`` and ``u_write.response_id``). The synthesis stages
list them, and the tool accepts them once the two settings above are made.

Check
-----

Each step is a complete proof with ``scan_en`` and ``test_mode`` held at 0
and the lanes compared at their pins. The scan outputs are taken off both
sides of every step. The synthesized netlist's copy turns them into wires,
and the routed netlists are written without them. The times are those of
one run of ``make eq-eco eq-eco-bad`` from an empty ``eq`` folder, 35 s in
all.

.. list-table::
   :header-rows: 1

   * - Step
     - Golden
     - Candidate
     - Registers
     - Verdict
     - Wall time
   * - 1
     - RTL (reference of synthesis)
     - base's synthesized netlist
     - free, guided by the synthesis stages, both resets held 16 cycles
     - equivalent
     - 18 s
   * - 2
     - base's synthesized netlist
     - base's routed netlist
     - paired one to one by name
     - equivalent
     - 7 s
   * - 3
     - base's routed netlist
     - revision's routed netlist
     - paired one to one by name
     - equivalent
     - 3 s

Step 1 lets an x of the RTL take any value, checks clock crossings only as
far as its search reaches, and leaves out the guard against pulses on
clocks and resets. The tool accepts an x of any value only with free
registers, so this step cannot pair registers one to one. Step 2 leaves
the guard out too, because the stitched scan chain gives each
synchronizer's stage a reader (the next scan input) that the synthesized
netlist lacks. Step 3 keeps the guard.

``make eq-eco-bad`` ties the data pin of
``g_column[3].u_column.sum_even[10]`` high in a copy of the revision's
routed netlist and runs step 3 on it. The register is named in the case,
so the case holds on every rebuild of the layout. The step fails as not
equivalent in 3 s. A first form of the case inverted the XOR before that
pin, named by its generated instance name (``_65200_``), which a rebuild
renames. It also failed as not equivalent in 3 s, and the tool named the
inverted gate as a change that mends every difference.

Other runs
----------

These ran by hand on the same netlists, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
   * - step 1 as the old job (every value of an x, no crossing settings)
     - no answer after 1,376 s, no relation between the registers found
   * - step 1 with the crossing settings but every value of an x
     - no answer within 180 s
   * - step 1 on the synthesized netlist with the same XOR inverted
     - not equivalent in 169 s (first at ``m_axis_tdata[10]``)
   * - the old single job, the revision's routed netlist against the RTL,
       with both settings
     - equivalent in 15 s

The chain and the single job both prove the revision. The chain was kept
because steps 2 and 3 pair every register by name, and a fault in the
layout is then named at its gate within seconds.

Not run
-------

The check ran on copies of the release 1.0 build results, with the layout
stages kept out of make (``-o`` on the base's ``1_synth.v`` and
``6_final.odb`` and on the revision's ``6_final.odb``). It has not yet run
inside a whole ``make signoff``. The times were taken on a machine shared
with other jobs.
