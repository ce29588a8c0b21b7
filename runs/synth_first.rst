First synthesis
===============

The first synthesis of the whole block counted its cells with the settings of the sign-off flow, so that TAPS
could be set by the size rule of the Luverne-DOF specification (section Size and outline). It ran with
``make synth`` at TAPS 15, and at TAPS 13 and 17 with the same settings for the decision. The slack figures are
the synthesis estimate of the layout, with one clock arrival at all registers, a modelled tree behind each clock
gate, and buffer trees counted as built. No placement was run.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Value
   * - libraries
     - SS NLDM Liberty (0.63 V, 100 C) of the LVT, RVT and SLVT cells, the SRAM's typical view last
   * - wires
     - technology and cell LEF, layer resistance and capacitance of the platform
   * - constraints
     - functional mode: 740.7 ps, uncertainty 22 ps, derates 5% (SRAM 10%), the specification's port budgets
   * - mapping
     - timing-driven at the given clock, medium effort, the clock given a network latency so that port budgets
       count from the registers' edge
   * - registers
     - policy ``keep``, constant and equal registers kept, stored values of the same polarity
   * - flip-flops
     - ``DFFHQNx1_ASAP7_75t_R`` alone, the twin of the scan flop ``SDFHx1_ASAP7_75t_R``
   * - clock gates
     - every instantiated ``ICGx1_ASAP7_75t_R`` kept, none inferred
   * - barred cells
     - fractional drives (``*xp*``, ``*x1p*``), ``FAx1``, scan flops, other flip-flops, latches, clock gates
       as logic
   * - threads
     - 8

Results
-------

Cell area leaves out the macros, whose Liberty area is 687.97 um² each. The SLVT share counts all cells,
macros included.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - TAPS
     - cells
     - macros
     - flip-flops
     - clock gates
     - SLVT
     - cell area (um²)
     - slack (ps)
   * - 13
     - 53,118
     - 13
     - 8,487
     - 216
     - 8.2%
     - 7,581
     - +14.4
   * - 15
     - 58,645
     - 15
     - 9,203
     - 234
     - 8.5%
     - 8,358
     - +10.6
   * - 17
     - 64,689
     - 17
     - 10,002
     - 252
     - 8.2%
     - 9,245
     - +14.1

The netlist at TAPS 15 was proved equal to the RTL (``make equivalence``, mode replace, ``scan_en`` held at 0),
and the functional and shift constraints passed the early sign-off run on it (lock, sdc, constrained and
exceptions, in both modes at three corners).

Worst paths
-----------

At TAPS 15 the four latest register paths by the estimate lie in the two passes:

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - From
     - To
     - Slack (ps)
   * - ``u_horizontal.u_reciprocal.g_stage[4].g_carry_on.divisor_held[2]``
     - ``u_horizontal.u_reciprocal.g_stage[5].g_carry_on.remainder[3]``
     - +10.6
   * - ``u_vertical.u_reciprocal.g_stage[2].g_carry_on.divisor_held[2]``
     - ``u_vertical.u_reciprocal.g_stage[3].g_carry_on.remainder[1]``
     - +12.3
   * - ``u_vertical.u_reciprocal.g_stage[5].g_carry_on.remainder[0]``
     - ``u_vertical.u_reciprocal.g_stage[6].g_carry_on.remainder[2]``
     - +14.7
   * - ``u_horizontal.g_tap[10].u_tap.occlusion_out[0]``
     - ``u_horizontal.g_channel[0].u_sum.g_tree_a.u_tree.result[10]``
     - +16.6

Each reciprocal stage holds two restoring division steps, about 570 ps of logic after the flop. The channel
sum path starts at a tap's occlusion register, whose inverted copy drives 16 pins, and runs through the
carry-save tree to its register. The latest port path runs from ``m_axis_tready`` to the enable of the output
slice's clock gate, with 67.8 ps to spare, and ``s_axis_tready`` has 186 ps. At TAPS 17 the latest path runs
from a tap's ramp copy to the enable of ``u_horizontal.g_step[2].g_split.u_narrow_gate`` (+14.1 ps).

Timing without buffers (``luverne_dof.timing.rpt``) shows a path that the estimate does not: the stall select
from the output slice through the address multiplexer to the address pins of all 15 SRAMs, -140.5 ps with 80 fF
on one AO32x1. It is left for layout to buffer, but it crosses the whole macro band after the multiplexer, and
the SRAM wants 50 ps of setup.

Two settings were decided on the way:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Before
     - After
   * - port budgets against the estimate's clock tree, TAPS 15
     - -29.0 ps at ``s_axis_tready``
     - +185.9 ps there, +10.6 ps in all
   * - a pass synthesized alone, ``FAx1`` allowed or barred (earlier RTL of the pass)
     - 21,972 cells, -45 ps
     - 27,413 cells, +2 ps

Without a latency on the clock, the estimate took the port budgets from the clock's source and charged the
whole tree to the outputs, so ``s_axis_tready`` and ``m_axis_tdata`` came out late. The budgets count from the
mean arrival at the registers, so synthesis now gives the clock a network latency, under which the estimate
times ports from the registers' edge and still models the tree behind each clock gate. ``FAx1`` is barred
because its carry chains made the partial trees miss the clock. Medium effort was kept, since high effort gave
only 1.6% fewer cells, with a slack of +0.2 ps, on an earlier RTL.

TAPS decision
-------------

The count grows by about 2,900 cells for each tap. TAPS 17 gives 64,689 cells, 12,311 short of 77,000,
against 18,355 at TAPS 15, so the rule sets TAPS to 17 and the macro count to 17. The count is still 16% short
of the plan, so the planned size is corrected in the specification. Buffers for fan-out, the clock tree and hold
are left to layout and are not in these counts.

Not checked
-----------

The slacks are estimates without placement, and the SRAM's view is typical only, so every figure on the SRAM
paths is an estimate. Timing in the shift mode, hold and the electrical limits were not judged at synthesis, and
no layout was run at TAPS 17.
