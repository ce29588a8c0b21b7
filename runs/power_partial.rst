Partial-load power after RTL freeze
===================================

Layout L7 met every target but one: standard-cell power in the partial-load scene was 60.7% of full load
against 50% (run ``full7``, a rebuild of L7 from a clean checkout, gave the same figures as ``full5``). The unit
table of ``make check-power`` showed why. The stage registers drew 142% of their full-load power in the
partial run, because a bypassed pixel clocked its 30-bit narrow path through every stage of both passes, and the
window's entries, the trees under the stage gates, the clock root and the unit gates' trees followed the beats,
not the scene. Three attempts were allowed, each aimed at what the table showed, each measured with
``make check-power`` on a routed layout and each reviewed before its RTL was kept (rows W1 to W7 of the
Luverne-DOF design review).

Runs ``pa1b`` and ``pa1c`` are commits ``c68b77e`` and ``c7150a9``. Every layout below was built from synthesis
to the final stage with the same flow and settings as L7, and each figure is the power check's on its routed
netlist and SPEF, at TT. Between two builds of the same idea the figures moved by up to 0.5 mW with the
placement.

Attempt 1, rings for the fields that travel with a pixel
--------------------------------------------------------

The bypass bit, centre CoC, tag and bypass RGB are written once into a field ring at stage 3, and the channel
sums into a sum ring at stage 5, instead of shifting through stages 4 to 13 (the Luverne-DOF specification,
section Rings). Each ring's position is one-hot and rotates on every edge with ``advance``.

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 12 10 12

   * - Run
     - Change
     - Workload (mW)
     - Partial (mW)
     - Ratio
     - Setup (ps)
   * - ``full7``
     - layout L7, before
     - 49.24
     - 29.87
     - 60.7%
     - +4.3
   * - ``pa1``
     - field ring of 12 entries read by a select at the pass output, sum ring of 8
     - 46.93
     - 27.51
     - 58.6%
     - -15.6
   * - ``pa1b``
     - sum ring of 7, read selects closed while their register does not load
     - 46.74
     - 27.34
     - 58.5%
     - +1.3
   * - ``pa1c``
     - CoC and tag registered at stage 14 again, field ring of 11
     - 46.36
     - 26.86
     - 57.9%
     - +12.4

The setup miss of ``pa1`` lay on the line buffer's write data to an SRAM, a path the change did not touch, and
went with the next placement. The rings took 2.1 mW off the stage registers and their trees and 2.7 mW off the
reciprocals at full load, and 1.5 and 1.4 mW at partial load, but the ring selects and the one-hot positions
added 0.6 mW to the normalization at full load and 0.4 mW at partial load, and the unit gates' trees, which now
also clock the ring entries' gates, rose by 0.2 mW at both loads. Since the fields travel with every pixel,
in focus or not, the rings lower both loads by about the same amount, and the ratio falls by under three
points.

Attempt 2, the window's older entries take a word only while it can weigh
-------------------------------------------------------------------------

An older entry of the horizontal window copies a pixel's RGB and CoC only while the pixel can still have weight
at that distance by the reach rule, and a live bit switches the tap off otherwise (the Luverne-DOF
specification, section Window). In-focus pixels stop at the centre, and the small-blur pixels of the partial
scene go at most three entries past it, while at full load about half the older entries still take each word.

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 12 10 12

   * - Run
     - Change
     - Workload (mW)
     - Partial (mW)
     - Ratio
     - Setup (ps)
   * - ``pa2``
     - on ``pa1b``
     - 45.93
     - 25.60
     - 55.7%
     - -35.1
   * - ``pa2b``
     - on ``pa1c``
     - 46.11
     - 25.86
     - 56.1%
     - +11.5

In ``pa2`` the horizontal pass's 12-way field select in front of the line buffer's first registers missed
setup by 35.1 ps (row W5 of the design review), which ``pa1c`` then removed. The window's entries and their
tree fell from 3.37 to 2.34 mW in the partial run and from 3.55 to 3.14 mW at full load, and the horizontal
taps, which no longer see stale words change, by a further 0.2 mW in the partial run.

Attempt 3, clock-tree cells
---------------------------

The clock-tree buffers drew 10.5 mW at full load and 7.4 mW, 70%, in the partial run of ``pa1b``, and about
5.1 mW of that lay in trees whose gates open on every beat: the root, the unit gates, the window's entries,
the stage gates and the control registers. Every flop sat 9 to 10 cells from the port, each gated net started
with a BUFx16f, and the leaf buffers drove a median of 6 to 12 flops. Short runs of the tree builder alone on
the placement of ``pa1b``, with power estimated from each gate's measured enable rate, found that a larger
slew limit, larger sink clusters, a looser skew bound and other root cells neither shortened the tree nor
saved power, and that BUFx12 in place of BUFx12f and BUFx16f, with half the input capacitance for the same
drive, saved about 1.2 mW at full load. Both variants below were built from the RTL of ``pa1b``.

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 12 10 12

   * - Run
     - Change
     - Workload (mW)
     - Partial (mW)
     - Ratio
     - Port skew (ps)
   * - ``pa1b``
     - before
     - 46.74
     - 27.34
     - 58.5%
     - 13.2
   * - ``pa3``
     - BUFx12 for every tree buffer and every root
     - 45.93
     - 26.59
     - 57.9%
     - 41.3, over 37.0
   * - ``pa3b``
     - as ``pa3``, and each branch that the SRAM clock buffers hang on sized up until its other loads arrive
       no later than before
     - 45.35
     - 26.43
     - 58.3%
     - 16.7

In ``pa3`` the SRAM buffers' wires slowed the branches they hang on, and a port register of the decoder arrived
41.3 ps after the mean. The repairs also upsized 826 flops, which is why that ratio looks better. ``pa3b``
passed the flow's gates and sign-off's clocks and slack checks (setup +2.9 ps, hold +13.3 ps); the other
checks were not run on it. It took 1.0 mW of clock-tree power off the full load and 0.7 mW off the partial run,
but it moved the ratio by 0.2 points, lengthened the clock insertion by about 41 ps at SS and widened the SRAM
clock lead to 90 to 150 ps. It was not kept. Its flow change is ``runs/pa3b_clock_tree.patch``, which
``git apply`` puts onto commit ``c68b77e``, the RTL of ``pa1b``.

Result
------

Layout L8 carries attempts 1 and 2 (``pa2b``'s RTL with the window review's fixes, rows W6 and W7) and the
routed ECO that takes out hold buffers left on setup misses. Its first build missed setup by 22.0 ps on
window-to-tap paths: the window entries' clock came 124 ps after the taps', and three hold buffers from the
repairs before routing added 100 ps at SS to a path whose hold slack at FF was 88 ps. The ECO stage took out
97 such buffers and closed it (+0.2 ps in the flow's report). Sign-off run ``full8`` on L8 is recorded in
``runs/README.rst``. None of the three attempts reached 50%: the parts that follow the beats, the clock root,
the unit gates' trees, the rings, the line buffer's control, the slices, the decoder and the CoC unit, draw
about as much at both loads, and half of the partial scene's pixels need the whole pass.

Mutants
-------

The mutant check of the gated window (``make bench-signoff``) passed with five survivors. Two are the
decoder's shadow-ramp reset and the window ramp gate's reset term (``signoff_first.rst``). Three are new, and
each changes only which registers are clocked, never an output: the vertical pass's valid bit of stage 7 stuck
at 1 in its stage load (a bubble then opens the wide gate of stage 8), the bypass term of the sum ring's write
gate stuck at 1 (a bypassed pixel then writes an entry that is never read), and the vertical pass's bypass bit
stuck at 0 (every pixel then takes the full path, which gives the same result by the identity under
Arithmetic). The bench compares outputs only, so no bench run can show them; a power run would.

Unit table before and after
---------------------------

Standard-cell power by part in mW, workload and partial, from ``build/checks/power_units.txt`` of each run.
Registers and the cells that feed them are listed apart from the clock tree under their gates.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Part
     - ``full7`` W
     - ``full7`` P
     - ``pa1c`` W
     - ``pa1c`` P
     - ``pa2b`` W
     - ``pa2b`` P
   * - taps
     - 9.59
     - 3.85
     - 9.89
     - 3.86
     - 9.91
     - 3.70
   * - channel and weight sums
     - 8.02
     - 3.03
     - 7.89
     - 2.99
     - 7.88
     - 2.97
   * - reciprocals
     - 4.94
     - 2.62
     - 2.27
     - 1.21
     - 2.26
     - 1.20
   * - normalization
     - 4.59
     - 2.56
     - 5.20
     - 2.95
     - 5.16
     - 2.92
   * - stage registers, rings and wide gates
     - 1.83
     - 2.55
     - 2.31
     - 1.82
     - 2.29
     - 1.82
   * - their clock trees
     - 4.35
     - 3.23
     - 2.66
     - 1.73
     - 2.71
     - 1.77
   * - window entries
     - 2.51
     - 2.32
     - 2.43
     - 2.25
     - 2.18
     - 1.58
   * - their clock tree
     - 1.19
     - 1.19
     - 1.12
     - 1.12
     - 0.96
     - 0.76
   * - line-buffer reads and their tree
     - 3.31
     - 1.75
     - 3.33
     - 1.81
     - 3.42
     - 1.83
   * - taps' clock trees
     - 2.26
     - 0.75
     - 2.28
     - 0.76
     - 2.05
     - 0.66
   * - clock root and the unit gates' trees
     - 2.13
     - 2.13
     - 2.35
     - 2.35
     - 2.55
     - 2.55
   * - the rest (slices, decoder, CoC unit, line-buffer control, sums' trees)
     - 3.46
     - 2.85
     - 3.54
     - 2.95
     - 3.59
     - 2.99
   * - all units
     - 48.19
     - 28.84
     - 45.25
     - 25.79
     - 44.96
     - 24.75
