Layout L12: the input slice's ready register on the early reset branch
======================================================================

Cause and fix
-------------

``s_axis_tready`` is the input slice's ready register, and it was cleared by the slice's reset leaf
(``rst_n[0]``, the third stage of ``dof_reset``), which is first low on edge ``n + 3``. The port was therefore
still high at that edge, a beat offered there transferred, and the same edge cleared the slice's valid bits,
so the beat was lost although no edge that resets the slice may take one (the Luverne-DOF interface, section
Reset). The register now also clears while the branch above leaf 0 is low (``early_rst_n``, low from edge
``n + 2``), so the port is low at edge ``n + 3`` and at every edge that resets the control logic. The release
is unchanged, with the first transfer on edge ``m + 4``, since the leaf still holds the register low up to
edge ``m + 2``.

The bound checker now asserts that ``s_tready`` is low on every edge that resets the input slice
(``input_ready_in_reset``). On the RTL before the fix, ``make check-bound-run BOUND_RUN=+test=reset``
printed::

    bound-checks: +test=reset: fails at input_ready_in_reset
    bound-checks: FAIL 0 of 1 runs pass with tb/luverne_dof_checks.sv bound; +test=reset: ERROR:
    tb/luverne_dof_checks.sv:107: s_tready high on an edge that resets the input slice

and on the fixed RTL ``bound-checks: PASS 1 of 1 runs``. The bench's outputs do not change, since its source
offers no beat while the reset enters.

The checker after scan shift
----------------------------

A scan shift opens every clock gate, so every gated register loads while ``scan_en`` is high, and the
checker's copies of the tap weights, the pass rings' offsets and counts, the window's entries and the line
buffer's stage and slot registers went stale and fired in function after shift, capture and reset. The new
diagnostic bench ``tests/scan_reset`` (``make check-bound-scan``) runs nine cases of a frame, a shift of 1 to
3,000 cycles, quiet or with random stream ports, one capture edge and a reset of one edge, then frames whose
output it compares with the reference model. Before the checker's mend it failed with ``pass_ring_positions``
during the shift, and in function after the resets with::

    ERROR: tb/luverne_dof_checks.sv:462: weight gate 0 for weight 0, register holding 256
           Scope: scan_reset_tb.dut.u_vertical.g_tap[16].u_tap.u_checks.tap_weight_gate
    ERROR: tb/luverne_dof_checks.sv:604: field ring gates 00000000001 at position 2
           Scope: scan_reset_tb.dut.u_horizontal.u_checks.pass_field_write

The copies are now unknown from a shift to the next reset and relearned after it. The run then passed::

    bound-scan: PASS 9 shifts of 9484 cycles in all, each followed by one capture edge and a reset of one
    edge; 4271 output beats in 7 frames and 10 segments (7 whole) compared with the model

``make check-bound`` passed all 14 bench runs with the mended checker, and the seven ``fault-bound-*`` cases
and the six faults of the sign-off configuration still failed at the same assertions as before. Only the nine
fixed cases of the generator were run.

The layout
----------

The fix adds a gate in front of one register, so synthesis and the whole layout flow ran again from the
changed RTL, with the settings and scripts of L11, 8 threads and no other change. ``make signoff`` builds the
layout from the checkout's RTL, so a new run, not a metal-only ECO on L11, gives the layout that the
repository rebuilds. The run took 3 minutes 11 s from synthesis to the final stage. Run ``l12t``
(``signoff run --only slack,electrical,clocks,corners,parasitics,routing``) and the whole sign-off run
``full19`` (``--record``) gave the same setup, hold and port skew.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - L11 (``full16``, ``l11t``)
     - L12 (``full19``, ``l12t``)
   * - cells after synthesis
     - 64,680
     - 64,533
   * - cells placed (sign-off)
     - 74,551
     - 73,304
   * - standard-cell area (flow)
     - 23,348 um2
     - 23,249 um2
   * - spare groups and cells; farthest control register from a spare
     - 37, 481; 23.9 um
     - 40, 520; 24.5 um
   * - flow's own setup at SS and hold at FF, final stage
     - -0.6 ps, +11.1 ps
     - +5.0 ps, +13.9 ps
   * - sign-off setup at SS and hold, func
     - +1.8 ps, +10.5 ps
     - +7.2 ps, +13.0 ps
   * - sign-off worst setup path
     - ``m_axis_tready`` to ``u_output_slice.m_axis_tuser[0]``
     - ``s_axis_tdata[37]`` to ``u_input_slice.main_beat[37]``
   * - port skew at SS (sign-off); ``make check-clock``
     - 31.8 ps; 30.8 ps
     - 25.1 ps; 25.0 ps
   * - clock tree: buffers, latency at the registers (tree stage)
     - 1,325; 416.6 to 443.2 ps
     - 1,416; 450.6 to 474.6 ps
   * - tree above the clock gates: buffers, of them driving a single buffer
     - 64, 11
     - 114, 30
   * - clock root power at every load
     - 1.02 mW
     - 1.18 mW
   * - idle power ratio
     - 3.1% (1.44 of 46.8 mW)
     - 3.4% (1.58 of 47.0 mW)
   * - partial-load power ratio
     - 54.1% (25.32 of 46.83 mW)
     - 54.5% (25.58 of 46.97 mW)
   * - static IR drop, VDD and VSS
     - 1.74%, 1.91%
     - 1.73%, 1.91%
   * - worst slew at SS
     - 297 ps
     - 278 ps
   * - flops behind clock gates; SLVT cells
     - 98.5%; 7.6%
     - 98.5%; 6.4%

Timing improved and the flow's own setup figure is positive again, so the layout gate passes it without a
pending row. The power got worse. On L12's placement the clock tree builder drew 114 buffers above the clock
gates, 30 of which drive a single buffer, against 64 and 11 in L11, and a tree whose latency at the registers
is 34 ps longer. That part of the tree runs at every load and costs 0.16 mW more, which accounts for 0.15 of
the 0.4 points by which the partial-load ratio rose (first given here as 0.3; the run record Layout L13 shows
the sum and where the rest went). This is the same kind of tree as in layout L10 (run record Layout L11): the
builder's clustering and balancing follow the placement, and the placement of L12 differs from L11's in every
cell once the netlist changed. Layout L13 mends the cause (``layout_tree_balance.rst``).

What was not checked
--------------------

* The deck checks 76 of the die's 378 windows in a run. The draws on L12 are listed in the run record of the
  deck, section Layout L12.
* The bench was not run on the routed netlist beyond sign-off's gate-level check.
