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

Reruns with scan links and register pairs (release 1.3)
-------------------------------------------------------

Both cases were made again with the stage of release 1.3 on a copy of the layout folder of L10, whose routed
DEF is the base of the runs above, with 4 threads for each tool of the stage and 4 cores for sign-off. The
stage now joins each spare flop that it takes to a scan chain and checks the chains of its netlist, and it
writes each new register with its spare flop for the equivalence checker. The ``frame_error`` patch also
resets its new register (section Reset of the new register below). For each case::

    make eco ECO_CASE=CASE ECO_NAME=l10_CASE PNR_DIR=FOLDER THREADS=4
    make eco-equivalence ECO_CASE=CASE ECO_NAME=l10_CASE PNR_DIR=FOLDER THREADS=4
    make eco-signoff ECO_CASE=CASE ECO_NAME=l10_CASE PNR_DIR=FOLDER THREADS=4 ECO_JOBS=4

Before the runs, ``make -n eco`` with these settings listed every layout stage of the base folder. The layout
flow's routed repair stage had a make target of the same name, ``eco``, so the call also remade the base's
stages, whose stamps hold the threads and the folder. That target is gone (``make final`` and
``make redo-eco`` build the stage), and ``make -n`` then listed no layout stage. The results are in
``build/eco/l10_CASE`` and ``build/signoff/eco_l10_CASE``, and the folders of runs ``eco1`` and ``eco2`` stay
as they were. The runs are ``eco3`` (``sof_rowerr``) and ``eco4`` (``frame_error``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``sof_rowerr``, eco3
     - ``frame_error``, eco2 (1.2)
     - ``frame_error``, eco4
   * - spares used
     - the same 9 as eco1
     - 5 and 2 for hold
     - 8: ``NOR2``, ``AOI21`` and both ``INV`` of group 14 and its flop, ``AOI21`` of group 33, ``AOI21`` and
       ``NOR2`` of group 34; the clock gate and high tie of group 14
   * - the new register's clock
     - none
     - below ``u_linebuf.u_gate1``, net ``clknet_leaf_2__011759_``
     - through ``spare_g14_clock_gate`` from the ungated leaf ``clknet_leaf_38_core_clk``
   * - scan link
     - none
     - none
     - chain 9, from ``u_linebuf.tap_off[6]$_DFF_P_`` to ``u_linebuf.distance2[27]$_DFF_P_``, no detour;
       ``SE`` on ``net506`` of the shift enable tree
   * - chain 9: flops, inversions, output inverted
     - 665, 667, yes
     - 665, 667, yes
     - 666, 668, no
   * - scan shift simulation of the ECO netlist
     - 16 chains returned their patterns
     - not run
     - 16 chains returned their patterns, 1348 cycles, 10,930 bits
   * - pins moved, nets routed again
     - 27, 22
     - 21, 15
     - 31, 22
   * - hold at FF by the flow's extraction: the new register's input, the spare's ``SI``, the next flop's
       ``SI``
     - n/a
     - +29.0 ps with 2 hold buffers, no link
     - +8.1 ps, +10.7 ps, +44.0 ps (+42.5 before), no hold buffer
   * - sign-off hold, worst of each mode (func and shift alike)
     - +13.3 ps at FF, as the base
     - +13.3 ps at FF
     - +8.0 ps at FF, ``u_linebuf.eol0`` to the spare's ``D``; +19.6 ps at TT, the new link into the spare's
       ``SI``
   * - sign-off setup, func at SS
     - +11.0 ps
     - +11.0 ps
     - +11.0 ps
   * - frozen: cells added, removed, moved; items unchanged
     - 0, 0, 0; 9 of 9
     - 0, 0, 0; 9 of 9
     - 1, 0, 0; 9 of 9 (see below)
   * - ``make eco-equivalence``
     - EQUIVALENT (exit 0), 21 s
     - INCONCLUSIVE (exit 2)
     - EQUIVALENT (exit 0), 25 s
   * - sign-off run
     - SIGNOFF PARTIAL, 22 passed
     - SIGNOFF PARTIAL, 22 passed
     - SIGNOFF PARTIAL, 22 passed
   * - ``expected.txt``
     - 9 figures as expected
     - 9 figures as expected
     - 8 of 9 as the file stood (``cells_added`` 1, not 0); 9 of 9 after the change below
   * - ``make eco`` from the base, synthesis and scan check included
     - 59 s
     - 66 s
     - 56 s
   * - ``make eco-signoff`` on 4 cores, beside other runs on the machine
     - 21 minutes
     - 7 minutes
     - 25 minutes

The rerun of ``sof_rowerr`` wrote the same DEF and netlist as ``eco1``, byte for byte, although the router
ran on 4 threads where ``eco1`` ran on 8. Its patch takes no flop, so its chains are those of the base, which
its scan check confirmed.

Scan link
~~~~~~~~~

``spare_g14_flop`` lies inside the box spanned by the two flops of a link of chain 9, so cutting that link
adds no length by Manhattan distance. The chain grew from 665 to 666 flops and from 667 to 668 inversions (two
inverters of the link repeaters among them), so ``scan_out[9]`` now returns its input uninverted. The other 15
chains are those of the base. The scan check read the chains of the ECO netlist and of the base, and
``scripts/eco_patch.py scan`` found the spare between the two flops of its link::

    spare_g14_flop (u_linebuf.frame_rowerr) is flop 126 of chain 9, between u_linebuf.tap_off[6]$_DFF_P_ and
    u_linebuf.distance2[27]$_DFF_P_
    scan-shift: PASS 16 chains shifted 1348 cycles, 10930 bits compared, 0 chains wrong

No hold buffer was needed: the flow read +10.7 ps at the spare's ``SI`` and +44.0 ps at the next flop's
``SI``, both over the stage's 5 ps margin. Sign-off's slack check timed the shift mode at SS, TT and FF with
the link in place, and its worst hold path at TT is the new link into the spare's ``SI`` (+19.6 ps).

The scan check was seen to fail on bad inputs. ``make eco-scan-faults`` on ``frame_error`` opened the spare's
``SI`` and, in a second copy, tied its ``SE`` low again::

    scan-shift: FAIL chain 9 is open after 541 flops from its output
    scan-shift: FAIL 1 chains did not return their pattern; 16 chains shifted 1348 cycles, 10930 bits
    compared, 1 chains wrong

Run on the base netlist with the spare named as taken, the check failed with "taken spare flop spare_g14_flop
is on no chain", and on the ECO netlist without it with "spare flop spare_g14_flop lies on a chain".

Equivalence of the new register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence checker pairs the registers of the netlist with those of the RTL by the record that synthesis
writes of each register and its cell. The ECO's synthesis names ``u_linebuf.frame_rowerr$_DFF_P_`` there, but
in the ECO netlist the register is the cell ``spare_g14_flop``, so the checker found no partner, could not
decide the point that rests on it and found no relation between the registers. The spare cannot be renamed:
sign-off's frozen placement compares the cells of the start and the end by name, so a renamed spare is one
cell removed and one added. The stage now writes each new register with its spare flop (``patch/pairs.txt``),
and ``make eco-equivalence`` gives the checker a copy of the record in which the register's cell is the spare.
The miss of release 1.2 came from the pairing alone. On the netlist of ``eco2``, unchanged, the checker ended
INCONCLUSIVE after 663 s with the record as synthesis wrote it and EQUIVALENT after 19 s with the pairing, in
the same job on 4 threads. Both reruns ended EQUIVALENT.

Reset of the new register
~~~~~~~~~~~~~~~~~~~~~~~~~

The Luverne-DOF specification, sections Pipeline and Scan and reset, gives valid bits, counters and state a
synchronous reset from the reset tree, and leaves only the datapath registers without one, since valid bits
mask them. ``frame_rowerr`` is no datapath register: it carries the row errors of a frame from row to row,
and no valid bit masks it. The patch of release 1.2 gave it no reset, which breaks that rule, and its clear at
frame start sat under the gate of the line buffer's first stage, whose enable (``advance`` and a beat) is low
in reset, so even a reset term there could not act. The patch now moves the register beside that stage's valid
bit, in the ungated block whose reset clears it, and loads it on ``advance`` with a beat, as before. Synthesis
made it a register with a synchronous reset and an enable (``u_linebuf.frame_rowerr$_SDFFE_PP0P_``). The spare
flop ``SDFHx1`` has no reset pin, so the reset and the enable are logic on spare gates in front of its ``D``:
the patch grew from 4 to 7 gates, over groups 14, 33 and 34. An ungated register is clocked through its
group's own gate, whose enable goes to the group's high tie, a path of the stage that no rehearsal had taken
before. The project's four-state reset simulation passed on the RTL of either patch (no control output
unknown after reset), so the missing reset showed at no output there, and the rule alone decided the change.

Sign-off's frozen check of ``eco4`` counted one cell added, where ``expected.txt`` asked for none, while its
placement and base-layer items found no change, and the cells of its own start and final exports are the same
by name and master. The run's other figures were as expected. A control run, ``eco5``, made the patch of
release 1.2 with the new stage, from a case folder outside the repository that holds the ``rtl.patch`` and
``expected.txt`` of release 1.2, at 2 threads and 2 cores (``build/eco/l10_frame_error_12``). It took the same
scan link, and the same hold buffers as ``eco2``, and its sign-off counted no cell added, with 9 figures as
expected. The scan link therefore changes no figure. What ``eco4`` adds over ``eco5`` is the register's clock
through its group's gate, which joins the clock tree, and the group's high tie, which now drives a net. The
case's ``expected.txt`` now asks for one cell added, with that reason, and the comparison step of
``make eco-signoff``, run again by hand on the report of ``eco4``, found 9 figures as expected.

Misses and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The rerouted wires were not screened with further draws of the deck. ``scripts/eco_patch.py windows`` lists
  10 windows for ``sof_rowerr``, the same as ``eco1``, and 23 for ``frame_error``: c13r09 to c13r11, c14r09 to
  c14r12, c15r05 to c15r12, c16r11, c17r10, c17r11, c18r07 to c18r10 and c19r07. Each sign-off run's own
  draw of 76 windows passed.
* The new register's input holds +8.0 ps at FF in sign-off, the block's worst hold after the edit, where the
  base has +13.3 ps. It lies over the stage's margin of 5 ps, so no buffer went in. The clock arrives later
  through the group's gate, which costs that margin.
* The bench was not run on the changed function, and the reset of ``frame_rowerr`` was checked only by the
  equivalence checks against the patched RTL.
* The stage takes only links from one chain flop's ``QN`` straight to the next one's ``SI``, each at most
  once. A link through a repeater, the ends of a chain and two spare flops in one link were not tried, and
  no link missed hold, so the stage's hold buffers on a scan link were never placed.
* Which of the two, the group's gate or its high tie, the frozen check counts as the added cell was not
  found out.
* Both reruns were made on L10. The base layout of the next release was not used.

Layout L11 (release 1.3)
------------------------

Both cases were made again from layout L11, the base of release 1.3, in ``build/pnr`` with the make targets
of the README, 8 threads for the tools of the stage and 3 cores for sign-off, beside other runs. The runs are
``eco6`` (``sof_rowerr``) and ``eco7`` (``frame_error``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sof_rowerr``, eco6
     - ``frame_error``, eco7
   * - spares used
     - 7 gates and 1 buffer for hold
     - 7 gates, the flop of group 14 and 3 buffers for hold
   * - scan link
     - none
     - chain 9, ``spare_g14_flop`` between ``u_linebuf.tap_off[6]$_DFF_P_`` and
       ``u_linebuf.tap_off[0]$_DFF_P_``: 666 flops, output no longer inverted; 16 chains returned their
       patterns in simulation
   * - pins moved, nets routed again
     - 25, 21
     - 37, 26
   * - ``make eco-equivalence``
     - EQUIVALENT (exit 0), 19 s
     - EQUIVALENT (exit 0), 22 s
   * - sign-off setup, func at SS
     - **-3.8 ps**, ``m_axis_tready`` to ``u_output_slice.m_axis_tuser[0]$_SDFFE_PP0P_``
     - +1.8 ps, as the base
   * - sign-off hold, worst
     - +10.5 ps at FF, as the base
     - +10.5 ps at FF, as the base
   * - frozen: cells added, removed, moved; items unchanged
     - 0, 0, 0; 9 of 9
     - 1, 0, 0; 9 of 9
   * - sign-off run
     - **SIGNOFF FAIL**, 21 passed, slack failed
     - SIGNOFF PARTIAL, 22 passed
   * - ``expected.txt``
     - **7 of 9**: ``checks_failed`` 1 and verdict FAIL
     - 9 of 9
   * - ``make eco``, ``make eco-signoff``
     - 89 s, 34 minutes
     - 90 s, 35 minutes

``sof_rowerr`` misses setup on L11. Its patch takes one input from ``_052715_``, the output of the OR gate
``_106459_``, which lies on the base's worst path at SS, from ``m_axis_tready`` through three hold buffers to
``m_axis_tuser[0]``, with +1.8 ps of slack. The spare ``OAI21`` that it drives lies 3.6 um away, but its pin
and wire raise that net from 1.09 to 2.48 fF, which costs the OR gate 4.1 ps and the next gate 1.5 ps, and the
path ends 3.8 ps late. On L10, whose same path had +11.0 ps, the case passed. No other base net carries that
value, and the stage repairs no setup, so the miss stands in the record as it is. The case passed every other
check, and its make target stopped with the failed run before the comparison step, which was then run by hand
with the output above.

Deck over the rerouted wires of eco6 and eco7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_patch.py windows`` listed the windows that the rerouted wires cross on L11: 8 for
``sof_rowerr`` (c23r01, c24r01, c25r00 to c25r03, c26r02, c26r03) and 22 for ``frame_error`` (c13r09 to
c13r11, c14r08 to c14r13, c15r05 to c15r13, c16r07, c17r07, c18r07 and c19r07). The windows of L10's rerun
that no draw reached, c16r11, c18r07 and c18r10, are thus not crossed on L11 but for c18r07.

A seed draws the same windows on an ECO's layout as on its base, whose cells are the same: the draw of each
ECO sign-off run and of each seed below, cut by ``scripts/drc_windows.py --cut 76 --list``, equals the draw of
the base with that seed. The seeds were therefore chosen from the windows that the screened seeds of run
``drc11`` cut on L11 (``runs/layout_drc.rst``, section Layout L11), so that each covers windows still wanted,
and each ran as a whole draw of the ECO configuration::

    signoff run signoff/luverne_dof_eco.toml -D case=CASE --only drc --seed N -j 3 \
        --out build/signoff/eco_CASE_l11_drc_seedN

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Case
     - Draw
     - Wanted windows that it holds
     - Deck result
   * - ``sof_rowerr``
     - eco6's own
     - c25r01, c25r03, c26r02, c26r03
     - PASS, 36,145 stock markers
   * -
     - seed 4
     - c23r01, c25r00, c25r02
     - PASS
   * -
     - seed 6
     - c24r01, c25r02, c25r03
     - PASS
   * - ``frame_error``
     - eco7's own
     - c13r09, c14r08, c14r10, c14r13, c19r07
     - PASS, 36,157 stock markers
   * -
     - seed 2
     - c13r10, c13r11, c14r12, c15r06, c15r07, c15r11, c15r13, c19r07
     - PASS
   * -
     - seed 229
     - c13r11, c14r09, c14r11, c14r13, c15r09 to c15r12
     - PASS
   * -
     - seed 218
     - c13r11, c14r09, c14r10, c15r05, c15r10, c18r07, c19r07
     - PASS
   * -
     - seed 5
     - c13r09, c13r11, c14r09, c14r12, c15r06, c15r08, c15r10, c15r11, c19r07
     - PASS
   * -
     - seed 17
     - c17r07
     - PASS
   * -
     - seed 307
     - c16r07
     - PASS

The draws reached all 8 windows of ``sof_rowerr`` and all 22 of the 22 of ``frame_error``, and every draw
passed with no judged marker.

Layout L12
----------

Both cases were made again from layout L12 in ``build/pnr`` with the make targets of the README and 8 threads,
beside other runs. The runs are ``eco8`` (``sof_rowerr``) and ``eco9`` (``frame_error``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sof_rowerr``, eco8
     - ``frame_error``, eco9
   * - spares used
     - 9 gates of groups 22, 23 and 31
     - 5 gates of groups 14, 37 and 38, the flop of group 37 and 1 buffer for hold
   * - scan link
     - none
     - chain 9, ``spare_g37_flop`` between ``u_linebuf.g_table[10].reach[2]$_DFF_P_`` and
       ``u_linebuf.g_table[10].reach[3]$_DFF_P_`` (0.54 um of detour): 666 flops, output no longer inverted;
       16 chains returned their patterns in simulation
   * - pins moved, nets routed again
     - 27, 23
     - 29, 21
   * - ``make eco-equivalence``
     - EQUIVALENT (exit 0)
     - EQUIVALENT (exit 0), 33 s
   * - sign-off setup, func at SS
     - +6.0 ps, ``s_axis_tdata[37]`` to ``u_input_slice.main_beat[37]``
     - +7.2 ps, as the base
   * - sign-off hold, worst
     - +13.0 ps at FF, as the base
     - +13.0 ps at FF, as the base
   * - frozen: cells added, removed, moved; items unchanged
     - 0, 0, 0; 9 of 9
     - 1, 0, 0; 9 of 9
   * - sign-off run
     - SIGNOFF PARTIAL, 22 passed
     - SIGNOFF PARTIAL, 22 passed
   * - ``expected.txt``
     - 9 of 9
     - 9 of 9
   * - ``make eco``, ``make eco-signoff``
     - 134 s, 14.5 minutes
     - 246 s, 14.5 minutes

``sof_rowerr`` passes on L12, where it missed setup by 3.8 ps on L11. Its worst path after the edit is the
base's worst path, 1.2 ps worse than in the base; the paths through its patch were not looked at further.
``scripts/eco_patch.py windows`` lists 18 windows that the rerouted wires of ``sof_rowerr`` cross (c23r00,
c24r00, c24r03 to c24r08, c25r00 to c25r07, c26r02, c26r04) and 12 for ``frame_error`` (c13r10, c14r10 to
c14r13, c15r11 to c15r13, c16r11 to c19r11). The deck's own draw of each sign-off run reached 7 and 3 of them,
each passing. No further draws were made over the rerouted wires of L12's rehearsals, so 11 and 9 of those
windows were not checked.

Layout L13
----------

Both cases were made again from layout L13 in ``build/pnr`` with the make targets of the README and 8 threads,
beside other runs. The runs are ``eco10`` (``sof_rowerr``) and ``eco11`` (``frame_error``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sof_rowerr``, eco10
     - ``frame_error``, eco11
   * - spares used
     - 7 gates of groups 22, 31, 35 and 36
     - 5 gates of groups 14, 37 and 38 and the flop of group 37
   * - scan link
     - none
     - chain 9, ``spare_g37_flop`` between ``u_linebuf.g_table[10].reach[2]$_DFF_P_`` and
       ``u_linebuf.g_table[10].reach[3]$_DFF_P_`` (0.54 um of detour); 16 chains returned their patterns in
       simulation
   * - pins moved, nets routed again
     - 23, 21
     - 27, 20
   * - ``make eco-equivalence``
     - EQUIVALENT (exit 0), 36 s
     - EQUIVALENT (exit 0), 37 s
   * - sign-off setup, func at SS
     - **-11.2 ps**, ``m_axis_tready`` to ``u_output_slice.m_axis_tuser[1]``
     - +15.9 ps, as the base
   * - sign-off hold, worst
     - +12.6 ps at FF, as the base
     - +11.8 ps at FF
   * - frozen: cells added, removed, moved; items unchanged
     - 0, 0, 0; 9 of 9
     - 1, 0, 0; 9 of 9
   * - sign-off run
     - **SIGNOFF FAIL**, 21 passed, slack failed
     - SIGNOFF PARTIAL, 22 passed
   * - ``expected.txt``
     - **7 of 9**: ``checks_failed`` 1 and verdict FAIL
     - 9 of 9
   * - ``make eco``, ``make eco-signoff``
     - 156 s, 17 minutes
     - 145 s, 19.5 minutes

``sof_rowerr`` misses setup on L13 as it did on L11. Its patch puts three spare gates (``spare_g35_nor2_0``,
``spare_g22_aoi21_0``, ``spare_g31_oai21_0``) on the path from ``m_axis_tready`` to
``u_output_slice.m_axis_tuser[1]``, whose input budget counts from the mean arrival of the registers, and the
clock of that register arrives 11.0 ps before the mean (``make check-clock`` after ``full21``), so its capture
edge is early. The tree stage moves only late port registers, and the ECO stage repairs no setup, so the miss
stands in the record. Its make target stopped with the failed run before the comparison step, which was then
run by hand with the output above. Every other check passed, DRC and LVS among them.

``scripts/eco_patch.py windows`` lists 26 windows that the rerouted wires of ``sof_rowerr`` cross (c18r00 to
c22r00, c23r00, c23r01, c24r00 to c24r08, c25r00 to c25r08, c26r02) and 12 for ``frame_error`` (c13r11,
c14r10 to c14r13, c15r11 to c15r13, c16r11 to c19r11). The deck's own draw of each sign-off run reached 10 and
3 of them, each passing; no further draws were made over them, so 16 and 9 of those windows were not checked.
