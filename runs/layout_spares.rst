Spare cells in layout L10
=========================

Layout L10 is layout L9 with the 37 spare groups of the Luverne-DOF integration notes, section Spare cells,
built from the same synthesized netlist by the same flow. Sign-off run ``full13`` (``make signoff``) ended in
SIGNOFF PASS with 29 checks. The project's own checks passed but the partial-load power ratio, as on L9.

Placement of the groups
-----------------------

The first builds placed the groups beside the input and output slices in the lowest rows, among the port
registers. After the clock tree the flow's estimate put the port registers 32 ps early to 59 ps late of the
mean clock arrival, against 23 ps early to 29 ps late for the same flow with no spares. The tree stage moves
late registers up the tree, and the levels near the root lie too far apart for the output slice's head gate,
which stayed late or came out early. A variant of the stage that also moved late gates across to other
branches of the ungated tree met setup at sign-off but left the head gate's registers 52.8 ps early (limit
37.0 ps), and with delay buffers in front of the moved gates it cost 46 ps of setup at the SRAMs by the flow's
estimate, so both were dropped. Keeping the groups beside the slices 10 um from the south edge gave 16 ps
early to 15 ps late by the estimate and 15.3 ps of port skew at sign-off, with the tree stage of L9 unchanged.
The tree is also kept away from the spares: their flop and clock gate have their clock tied low, so that 37
sinks that may never be used are not balanced and draw no clock power.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - L9 (``full12``)
     - L10 (``full13``)
     - Source
   * - cells placed, taps and fill aside
     - 74,639
     - 72,904
     - sign-off, placement
   * - spare cells
     - 0
     - 481 in 37 groups
     - ``make check-floorplan``
   * - cell area
     - 23,330 um²
     - 23,199 um²
     - the flow's final report
   * - rows filled by the placed cells
     - 66.0%
     - 66.2%
     - ``scripts/check_floorplan.py`` on the placed DEF
   * - global route at placement, tightest area
     - 119%, 47 tracks over 115%
     - 111%, 23 tracks over 115%
     - the placement stage's routability check
   * - global route, edges over capacity after repair
     - 1, by 1 track
     - 7, by 7 tracks, all with free tracks
     - the routing stage's log
   * - setup at SS, func
     - +8.0 ps
     - +11.0 ps
     - sign-off
   * - hold at FF, func
     - +10.4 ps
     - +13.3 ps
     - sign-off
   * - port skew at SS
     - 32.2 ps
     - 15.3 ps
     - sign-off
   * - static IR drop, VDD and VSS
     - 1.74%, 1.91%
     - 1.82%, 1.92%
     - sign-off
   * - idle power ratio
     - 3.1% (1.44 of 46.8 mW)
     - 3.7% (1.72 of 46.1 mW)
     - ``make check-power``
   * - partial-load power ratio
     - 54.0% (25.3 of 46.8 mW)
     - 54.2% (25.0 of 46.1 mW)
     - ``make check-power``
   * - flops behind a clock gate
     - 98.9% (10,518 of 10,637)
     - 98.5% (10,518 of 10,674)
     - ``make check-gated-flops``
   * - SLVT cells
     - 7.4%
     - 6.1%
     - ``make check-slvt-cells``

The L9 power figures are those of ``make check-power`` run again on the L9 database in this session, which
gave the figures of run ``full10`` again. The gated-flop count of L10 holds the 37 spare flops as ungated
(their clock comes from a tie cell). Every target that L9 meets, L10 meets, but the deck ran on L10 only in
the 76 windows that run ``full13`` drew, where L9 has the union of all 378 (``layout_drc.rst``).

The partial-load ratio is 0.2 points worse. The spare cells themselves draw 0.000 mW in every run (the unit
``spare cells`` of ``build/checks/power_units.txt``). The difference lies in the clock tree above the clock
gates, which the tree builder drew anew on the placement that the spares disturbed: it holds 91 buffers in L10
(68 of them ``BUFx12f``) against 64 in L9 (22 ``BUFx12f``), and its power rose from 1.02 to 1.33 mW at every
load. With fewer hold buffers the full-load power fell by 0.7 mW, mostly in combinational cells, and the
partial-load power by 0.3 mW, so the ratio rose. No run tried to win the 0.31 mW back, and the figure stands
in ``signoff/pending`` as 54.2%.
