Layouts L3 to L6: deck markers in the SRAM grid and the IR feed points
======================================================================

The whole sign-off run ``full2`` on layout L2 passed every check but the deck (``signoff_first.rst``). Four
layouts followed, each judged by ``signoff run --only drc,ir,routing`` (runs ``fix3`` and ``fix5``) or by the
flow's own timing before the deck was run again.

L3: signals from M2, minimum-width pads
---------------------------------------

Signals were moved off M1, since the three V0.M1.AUX.3 markers lay where router wires on M1 met cell pins
over their V0 cuts, and the M5-to-M8 stacks over the SRAMs were given minimum-width M6 and M7 pads, since the
17 M6.W.2 markers lay on those stacks' M6 pads, as tall as the 1.6 um M8 straps. The same run also moved the IR
analysis from whole straps to the specification's feed points. Run ``fix3`` gave::

    FAIL  ir    drop/VDD: 21.749 % (at most 3), 152 mV at u_linebuf.g_slot[0].u_sram.u_macro (10.52, 110.928)
                drop/VSS: 20.019 % (at most 3), 140 mV at u_linebuf.g_slot[2].u_sram.u_macro (49.415, 110.544)
    FAIL  drc   rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                at (97.87, 113.30)

The IR configuration then fed one strap of each net at each of the 15 lattice points. The other 31 straps of
each net had no horizontal layer above them outside the SRAM band, so their current came through the M1 and M2
rails. The SoC's grid crosses every strap, so every strap is now fed where the lattice lines cross it. The V7
marker sits on an SRAM stack whose V7 column, as tall as the M8 strap, has no M7 enclosure at its end cuts.

L4: fewer cut rows instead of minimum-width pads, rejected
----------------------------------------------------------

With at most four cut rows and full pads, the flow's timing fell from +8.3 ps to -99.3 ps at the final stage
(-45.2 ps already at global route, TNS -1,634 ps), with the worst ends at the vertical pass's tap gates, fed from
the line buffer's read registers. The larger pads close M6 and M7 tracks over the SRAMs, where the read buses
run; this was not measured further, and the change was dropped.

L5: minimum-width M6 pads only
------------------------------

Run ``fix5``, with every strap fed on the lattice lines::

    PASS  ir    2 of 2 items passed (1.67% on VDD, 1.70% on VSS)
    FAIL  drc   rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 ...' at (97.87, 113.30)

The pad rule for M7 made no difference, since the V7 column's enclosure is set by the via itself.

L6: single-cut stacks
---------------------

Each crossing of an M5 and an M8 strap over the SRAMs now gets a single-cut stack with minimum-width pads, like
the core's stacks, which the deck passes everywhere. The flow's timing came to +3.9 ps setup and +10.5 ps hold,
with no router marker and 21 overfull global-route edges. The whole sign-off run ``full3`` found no deck
marker beyond a stock block's and 1.74% and 1.91% of drop (``signoff_first.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - L2
     - L3
     - L5
     - L6
   * - deck markers (sampled windows)
     - 20
     - 1
     - 1
     - 0
   * - IR drop, VDD and VSS
     - 1.50%, 1.55% (whole straps)
     - 21.7%, 20.0% (one strap a point)
     - 1.67%, 1.70%
     - 1.74%, 1.91%
   * - setup slack, flow (ps)
     - +7.2
     - +8.3
     - +8.3
     - +3.9

The deck ran on 76 of the die's 378 windows in every run; the others were not checked.
