Metal-only ECO rehearsals on layout L10
=======================================

Two changes kept under ``eco/`` were made on the released layout L10 with ``make eco`` and judged with
``make eco-signoff`` (sign-off's ECO configuration, ``signoff/luverne_dof_eco.toml``), each from the base built
by ``make final`` with 8 threads. Both changes show at the outputs, so the bench, whose expectations are those
of the released function, and the checks that run it (coverage, mutants, gate-level simulation, power and IR
drop) stay out of the runs, which therefore end in SIGNOFF PARTIAL. Every check that ran passed. Neither change
is in the released RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``sof_rowerr``
     - ``frame_error``
   * - change
     - the row error of ``m_axis_tuser[1]`` is masked on the first beat of a frame
     - a new line-buffer register holds any row error of the frame so far, and the row error of each last beat
       of a row reports it
   * - changed compare points
     - 1 (``u_output_slice.m_axis_tuser[1]``)
     - 2 (``u_linebuf.frame_rowerr``, new, and ``u_linebuf.rowerr1``)
   * - gates of the new netlist in the patch
     - 3, and 1 inversion, on 9 base nets
     - 2, on 4 base nets and the new register
   * - spares used
     - 9: ``NOR2`` and ``INV`` of group 22, ``NOR2`` of group 29, ``AOI21``, ``OAI21``, ``NAND2``,
       ``NOR2`` and both ``INV`` of group 30
     - 5 and 2 for hold: ``AOI21``, ``OAI21``, ``NOR2``, ``INV``, the flop and the ``BUF`` of group 14, the
       ``BUF`` of group 34
   * - the new register's clock
     - none
     - the spare flop joins ``clknet_leaf_2__011759_``, below the gate of the line buffer's first stage
       (``u_linebuf.u_gate1``) that clocks the register in the RTL
   * - pins moved, nets routed again
     - 27, 22
     - 21, 15
   * - router's markers after the edit
     - 0
     - 0
   * - slack at the moved register input, setup at SS (flow's extraction)
     - +46.4 ps before, +27.1 ps after
     - ``rowerr1``: +260.0 ps before, +213.6 ps after
   * - hold at FF there
     - +40.6 ps before, +33.3 ps after
     - ``rowerr1``: +39.3 ps before, +18.7 ps after; the new register's input +29.0 ps after the hold buffers
       (-7.7 ps without them)
   * - sign-off setup and hold, both modes, all corners
     - +11.0 ps and +13.3 ps (func), as the base
     - +11.0 ps and +13.3 ps (func), as the base
   * - frozen: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - frozen: nets rerouted
     - 22
     - 15
   * - frozen items: base layers, placement, pins, pin order, outline, M8, M9, V7, V8
     - 9 of 9 unchanged
     - 9 of 9 unchanged
   * - equivalence to the ECO's synthesis (sign-off equiv)
     - 10,637 of 10,637 next states
     - 10,638 of 10,638 next states
   * - equivalence to the changed RTL (sign-off rtl)
     - 10,627 proved, 10 on 64 random runs with no difference
     - 10,628 proved, 10 on 64 random runs with no difference
   * - ``make eco-equivalence``
     - EQUIVALENT
     - INCONCLUSIVE (exit 2), a miss, see below
   * - DRC, the deck
     - pass in 6 draws, which reached 10 of the 10 windows that the rerouted wires cross
     - pass in 9 draws, which reached 17 of 20
   * - LVS
     - pass
     - pass
   * - ``make eco`` from the base, synthesis included; ``make eco-signoff``
     - 126 s; 7 minutes
     - 66 s; 7 minutes

The runs are ``eco1`` (``sof_rowerr``) and ``eco2`` (``frame_error``) in the run table. Each case's
``expected.txt`` was met: ``make eco-signoff`` ended with "9 figures as expected" for both.

How the stage found and placed the change
-----------------------------------------

For ``sof_rowerr`` synthesis rebuilt the whole input cone of ``m_axis_tuser[1]``: the new netlist's gates
between the register and the nets that the base already carries hold the mux and the mask together, so the
patch is that cone, 9 spare cells, not the one AND gate of the RTL change. Its late input comes from
``m_axis_tready``, whose path left 46.4 ps. On an earlier build of the base, a first mapping without timing
put two spare gates behind it and missed setup by 14.5 ps at SS in the flow. The patch's constraints from
``flow/eco_timing.tcl`` put the late input on the last gate, and the path met setup with 27.1 ps.

For ``frame_error`` the new register is clocked below an existing gate, so its spare flop joins the nearest
net below that gate in the base and its own group's gate stays tied. The first routing of the edit left the
new register's input 7.7 ps short of hold at FF, on a short path from a register of the line buffer. The stage
took two spare buffers, one from the same group and one from group 34 about 20 um away, whose wire gives most
of the delay, and routed the edit again from the base: +29.0 ps.

Misses and what was not checked
-------------------------------

* ``make eco-equivalence`` on ``frame_error`` ended INCONCLUSIVE (exit 2): the checker found no partner for
  the RTL's new register, which has no reset, among the netlist's registers (the spare flop keeps its name
  ``spare_g14_flop``), and left one compare point undecided. Sign-off's equiv and rtl checks paired it and
  proved every next state. The miss stands: the change was not altered to give the checker a reset.
* The patch is found by matching simulated values, which is a search. Only the equivalence checks prove it.
* Where several base nets carry a patch input's value (a net and its buffered copies), the patch takes the
  first by name, not the nearest to its spares, which can lengthen a wire.
* The stage repairs hold once, by spare buffers, and does not repair setup: a miss after the edit is reported
  and left to the engineer. Successive ECOs on one base, which would need the spares that an earlier one took,
  were not tried.
* The deck's draws reached all 10 windows of ``sof_rowerr`` but 17 of the 20 of ``frame_error``: c16r11,
  c18r07 and c18r10 were drawn by none (section DRC below).
* A spare flop that an ECO takes is on no scan chain. Neither change was tested in shift mode beyond
  sign-off's timing of the shift constraints.
* The bench was not run on the changed function; the changes were checked against their RTL only.

DRC
---

The deck draws 76 of the die's 378 windows in a run. ``scripts/eco_patch.py windows`` listed the windows that
the rerouted wires of each ECO cross, 10 for ``sof_rowerr`` and 20 for ``frame_error``, whose hold buffer of
group 34 lies about 20 um from the rest. The draw of each sign-off run reached 4 and 2 of them. Further draws of
the ECO configuration (``--only drc --seed N``, each with its own ``--out``) were screened by
``scripts/drc_screen.py``, which stops a draw once its windows are cut unless it holds a window not yet reached.
For ``sof_rowerr`` seeds 2 to 16 were started and 5 ran to the end. For ``frame_error`` seeds 2 to 40 were
started, 8 ran to the end, and the screening was stopped with 3 windows still unreached, for lack of time. Every
draw passed with no judged marker. The union, by ``scripts/drc_windows.py --earlier-unreached`` on each
case's window list::

    sof_rowerr:  eco_sof_rowerr 4 new, seeds 2, 3, 4, 6, 16 add 1, 1, 1, 2, 1: 10 of 10 windows
    frame_error: eco_frame_error 2 new, seeds 2, 3, 5, 7, 8, 15, 22, 28 add 6, 1, 2, 1, 2, 1, 1, 1:
                 17 of 20 windows; never reached c16r11 c18r07 c18r10

The router's own check found no violation after either edit.

