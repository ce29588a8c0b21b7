Layout L7: port skew and the scan-enable slew
=============================================

The whole sign-off run ``full3`` on layout L6 failed two checks by small margins::

    FAIL  clocks      port_skew/func/SS/core_clk: 0.037532 ns (at most 0.037035),
                      u_input_slice.main_beat[32]$_DFF_P_/CLK at 0.4228, mean 0.3853; 9 of 155 port registers over
    FAIL  electrical  slew/func/SS: 2 pins over; worst u_linebuf.rgb1[9]$_DFF_P_/SE 0.3273 ns (at most 0.32),
                      u_linebuf.rgb1[8]$_DFF_P_/SE 0.3216 ns (at most 0.32)

The shift mode failed the same two slews.

Scan-enable slew
----------------

Both pins hang on one buffer of the scan-enable tree, a ``BUFx3`` with 22 loads spread over about 70 um and
50 to 56 fF. Read in the flow's timer with sign-off's own SS parasitics, the pin showed 112 ps, and the
buffer's output 0 ps: the functional constraints hold ``scan_en`` at 0 by case analysis, and the timer gives a
constant net no slew, so the placement, route and ECO repairs saw none on this tree. With the case analysis
lifted, the same timer and parasitics read 327.6 ps at the pin, where sign-off read 327.3 ps.

Each repair in the flow now lifts the case analysis on ``scan_en`` while it runs and sets it again after. The
ECO repair then also times the scan-enable paths at the functional clock, which they meet with room.

Port skew
---------

The nine late registers were the input slice's main beat, behind its clock gate. The scan-enable change
altered the placement repair, and the next tree came out with a latency of 434 to 460 ps against 382 to 407 ps
(the tree builder's own figures), deeper at the south-east corner, where the output slice sits ten levels below
the root. In that layout the output slice's head registers, behind their gate, came 48 ps after the mean, the
ungated ``m_axis`` control registers 46 to 47 ps, and ``spare_coc[0]``, the last register of a scan chain after
the reorder and so a port register only from then on, 46 ps.

The clock-tree stage now takes the port registers after the scan reorder, as sign-off does: the registers
reached from an input other than the clock or reaching an output, 155 in all, the count that sign-off
reports. Each
one more than a target after the mean arrival of all registers has the clock gate above it, or else the leaf
buffer that drives it, moved up the tree a level at a time. A step stays when it lessens the largest excess of
any port register over the target, or keeps it and lessens their sum; a move judged by its own group alone
was tried first and made the neighbours on the same net later. Every step is printed in the stage log.

.. list-table::
   :header-rows: 1

   * - Target at the tree (ps)
     - Port registers at the tree's estimate (ps)
     - Latest port register on the extracted layout, SS (ps)
   * - 25
     - -9 to +25
     - +34.3 (``spare_valid``, +21 at the tree)
   * - 18
     - -11 to +23
     - +36.9 (``spare_valid``)
   * - 12 (kept)
     - -22 to +23
     - +14.2 (``shadow_last_col[1]``)

``spare_valid`` hangs on a leaf with a long wire, which gained 13 to 16 ps between the tree's estimate and the
extracted layout, so the target keeps that much in hand below sign-off's 37.0 ps. The flow's timing at the
final stage came to +4.3 ps of setup at SS and +12.8 ps of hold at FF, with 21 overfull global-route edges,
no router marker after detailed routing and 22,671 um2 of cells at 66% of the core.

Sign-off
--------

Run ``full4`` on layout L7 passed every check except three rows of ``signoff/pending`` under which nothing
failed any more; they were removed. Its figures::

    PASS  clocks      port_skew/func/SS/core_clk: 0.014238 ns (at most 0.037035),
                      u_decode.shadow_last_col[1]$_SDFF_PP1_/CLK at 0.4412, mean 0.427; 0 of 155 port registers over
    PASS  electrical  slew/func/SS: 0 pins over; worst u_vertical.g_tap[11].u_tap.rgb_held[4]$_DFF_P_/SE 0.2627 ns
    PASS  slack       setup/func/SS 0.007601 ns; hold/func/FF 0.012684 ns
    PASS  ir          drop/VDD 1.7394 %, drop/VSS 1.914 % (at most 3)

The project's clock report (``make check-clock``) read the farthest port register 14.2 ps from the mean.

Run ``full5``, the whole sign-off of L7 with the pending list as committed and ``--record``, gave the same
figures (written to ``runs/signoff.csv``) and ended::

    SIGNOFF PASS luverne_dof: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The deck ran on 76 of the die's 378 windows. A second draw, ``signoff run --only drc --seed 2``, passed on
another 76 windows.

Run ``full6`` is ``make signoff`` from a clean checkout on a newly installed machine, with an empty build
folder. The flow rebuilt the same layout: the final DEF and the sign-off figures equal those of ``full5``
(setup +7.6 ps, hold +12.7 ps, port skew 14.2 ps, IR drop 1.74% and 1.91%, 103.6 mW). It ended::

    SIGNOFF PASS luverne_dof: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check, not applicable in ``full5`` which wrote the record, now passes against ``runs/signoff.csv``.
The project's own checks after it gave the same results as on L7 before (the power ratios fail as listed in
``signoff/pending``). Three more draws of the deck on the same GDS, ``--only drc`` with seeds 3, 4 and 5, each
passed on 76 windows, with 35,505, 35,970 and 35,208 markers in the rules that stock blocks break too, which
the deck does not judge. Each draw picks its windows at random, so draws may overlap: five draws of 76 do not
cover the die's 378 windows, and how many windows they cover together was not counted.
