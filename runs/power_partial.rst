Partial-load power after RTL freeze
===================================

Layout L7 met every target but one: standard-cell power in the partial-load scene was 60.7% of full load
against 50% (run ``full7``, a rebuild of L7 from a clean checkout, gave the same figures as ``full5``). The unit
table of ``make check-power`` showed why. The stage registers drew 142% of their full-load power in the
partial run, because a bypassed pixel clocked its 30-bit narrow path through every stage of both passes, and the
window's entries, the trees under the stage gates, the clock root and the unit gates' trees followed the beats,
not the scene. Three attempts were allowed, each aimed at what the table showed, each measured with
``make check-power`` on a routed layout and each reviewed before its RTL was kept (rows W1 to W7 of the
Luverne-DOF design review). A fourth, after release 1.0, began by measuring each kind of pixel of the partial
scene on its own (rows W8 to W14).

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

Attempt 4, a short reciprocal for small-blur pixels
---------------------------------------------------

Measure first
~~~~~~~~~~~~~

Two diagnostic runs were added beside the fixed scenes, with the partial run's schedule: ``partial_focus``, in
which every row is of the partial scene's in-focus kind, and ``partial_near``, in which every pixel has
abs(CoC) of 12 quarter pixels or less (``tb/gen_diag.py``). ``make check-power`` measures both over the partial
run's window. On layout L8 (run ``diag8``, the power check with both runs on the routed netlist of ``full8``) an
in-focus pixel cost 29.5% of a full-load pixel and a small-blur pixel 78.2%, and the partial run, half of each,
56.2%. Every run has the same 8,192 pixels, so the columns below are also the cost of one pixel of each kind,
in mW at 1.35 Gpixel/s.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 12 16

   * - Part
     - Workload
     - Partial
     - In focus
     - Small blur
     - Small blur / workload
   * - taps
     - 11.09
     - 4.42
     - 1.87
     - 6.79
     - 61%
   * - channel and weight sums
     - 7.81
     - 2.97
     - 0.40
     - 5.33
     - 68%
   * - reciprocals
     - 2.37
     - 1.26
     - 0.01
     - 2.34
     - 99%
   * - normalization
     - 5.15
     - 2.92
     - 0.36
     - 5.11
     - 99%
   * - stage registers, rings and wide gates
     - 2.31
     - 1.82
     - 1.34
     - 2.24
     - 97%
   * - stage registers' clock trees
     - 3.13
     - 1.83
     - 0.73
     - 2.77
     - 88%
   * - window entries
     - 2.10
     - 1.50
     - 1.27
     - 1.74
     - 83%
   * - window entries' clock tree
     - 0.94
     - 0.74
     - 0.68
     - 0.80
     - 85%
   * - line-buffer reads and their tree
     - 3.60
     - 1.94
     - 0.74
     - 2.05
     - 57%
   * - taps' clock trees
     - 2.36
     - 0.77
     - 0.26
     - 1.29
     - 55%
   * - clock root and the unit gates' trees
     - 2.45
     - 2.45
     - 2.45
     - 2.45
     - 100%
   * - the rest
     - 3.26
     - 3.02
     - 2.84
     - 3.21
     - 98%
   * - all units
     - 46.58
     - 25.64
     - 12.95
     - 36.13
     - 78%

A small-blur pixel costs as much as a full-load one in the reciprocal, the normalization, the wide gates'
trees and the stage registers, 99% and 97%, since every pixel that is not bypassed passes all of them whatever
its reach. The taps and the sums fall to 61% and 68%, not to the share of taps it reaches (about 5 of 17
against 10 of 17), because every tap's compares see the window's words and the centre's CoC on every beat, and
because the vertical pass's far group is a fixed set of slots that the near taps of most rows fall into. In the
horizontal pass the far group already is the taps at distance 4 or more, which no small-blur pixel reaches, so
its sums are already 7-term sums there.

Design and estimate
~~~~~~~~~~~~~~~~~~~

From that table, three directions were judged before the RTL:

* A reciprocal read from a table for a pixel with no weight at distance 4 or more. Its ``Wsum / 4`` lies in 64
  to 448, so the table has 385 entries of 16 bits, and the divider's seven stages before the reciprocal
  register need not be clocked. In the reference model 52.5% of the partial run's pixels qualify (all that are
  not bypassed), 97.5% of ``partial_near``'s and 10.2% of the workload's. The reciprocals' 1.26 mW in the
  partial run would fall to about 0.2 mW for the table and the ring field, and about a fifth of the wide
  gates' trees, 0.2 mW, would stop, so about 1.2 mW in the partial run and 0.3 mW at full load: an estimated
  54%. A rule on the weight sum alone (``Wsum`` of 1,792 or less) would take 73.2% of the workload's pixels too
  and lower both loads by about the same amount, so it was not chosen for this target.
* A short normalization and 7-term sums beside the full ones were not built. The reciprocal of a short pixel
  still has 16 bits, so its product has the same eight digits, and a smaller sum only clears top bits that do
  not toggle. The horizontal sums are already 7-term for these pixels, and putting the vertical taps in
  distance order needs a 17-way rotation of 38-bit words, about the size of the tap logic itself.
* The taps' occlusion subtractors isolated while a tap is off or has no coverage: the centre's CoC reaches
  all of them on every beat. Estimated at 0.3 to 0.5 mW in the horizontal taps at both loads.

The specification change was reviewed before the RTL (rows W8 to W14 of the Luverne-DOF design review). The
two serious rows are timing paths in series within a stage, which the layout met (W8 and W9).

Result of attempt 4
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 12 10 12

   * - Run
     - Layout
     - Workload (mW)
     - Partial (mW)
     - Ratio
     - Setup (ps)
   * - ``diag8``
     - L8, before
     - 47.88
     - 26.90
     - 56.2%
     - +11.9
   * - ``pa4``
     - first layout of the change, with L8's flow
     - 46.89
     - 25.35
     - 54.1%
     - -41.5 in the flow
   * - ``full10``
     - L9: the same RTL, with the ECO stage's two additions below
     - 46.85
     - 25.31
     - 54.0%
     - +8.0

The first layout missed setup by 41.5 ps in the flow on the line buffer's paths to the SRAMs' write pins and
to its row-read registers. Up to ten hold buffers sat on each, from the routed repair's hold padding, while the
SRAM pins had 145 ps of hold slack; they shared a trunk with the L1 register, whose hold they served. The
ECO stage now charges each removed buffer's delay to every hold endpoint behind it, so that a chain loses as
many buffers as its hold slack allows, and looks again after the routed repair, followed by a setup-only
repair (flow: -42.1 ps before the stage, +2.0 ps after, hold +11.1 ps at FF). The sign-off clock check then
found the output slice's spare valid register 52.7 ps after the mean clock arrival, over the 37.0 ps limit:
alone on a leaf buffer, it lay 23 ps later after routing than the tree's estimate. Allowing the tree stage to
move a register that holds no port's largest excess did not help, since by the estimate the step made it later.
The ECO stage now moves a port register beyond 30 ps to the clock net of the nearest ungated port register
within 30 ps (the input slice's valid register, from +48.8 ps), and sign-off measured 32.2 ps.

The table took the reciprocals from 1.26 to 0.81 mW in the partial run and from 2.34 to 1.05 mW in
``partial_near``, the subtractor isolation took the horizontal taps' logic down at both loads, and the wide
gates' trees of the divider stages fell with the reciprocals. The full load fell by 1.0 mW and the partial run
by 1.6 mW, so the ratio went from 56.2% to 54.0%, near the estimate. The table and its select cost 0.2 mW more
at full load than the divider stages they spare there.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Part
     - L8 workload
     - L8 partial
     - L8 small blur
     - L9 workload
     - L9 partial
     - L9 small blur
   * - taps
     - 11.09
     - 4.42
     - 6.79
     - 10.25
     - 3.72
     - 5.87
   * - channel and weight sums
     - 7.81
     - 2.97
     - 5.33
     - 7.90
     - 2.98
     - 5.40
   * - reciprocals
     - 2.37
     - 1.26
     - 2.34
     - 2.59
     - 0.81
     - 1.05
   * - normalization
     - 5.15
     - 2.92
     - 5.11
     - 5.25
     - 2.97
     - 5.20
   * - stage registers, rings and wide gates
     - 2.31
     - 1.82
     - 2.24
     - 2.52
     - 1.93
     - 2.44
   * - stage registers' clock trees
     - 3.13
     - 1.83
     - 2.77
     - 3.03
     - 1.60
     - 2.36
   * - window entries
     - 2.10
     - 1.50
     - 1.74
     - 2.02
     - 1.44
     - 1.66
   * - window entries' clock tree
     - 0.94
     - 0.74
     - 0.80
     - 0.85
     - 0.63
     - 0.69
   * - line-buffer reads and their tree
     - 3.60
     - 1.94
     - 2.05
     - 3.34
     - 1.80
     - 1.91
   * - taps' clock trees
     - 2.36
     - 0.77
     - 1.29
     - 2.03
     - 0.65
     - 1.08
   * - clock root and the unit gates' trees
     - 2.45
     - 2.45
     - 2.45
     - 2.11
     - 2.11
     - 2.11
   * - the rest
     - 3.26
     - 3.02
     - 3.21
     - 3.32
     - 3.06
     - 3.26
   * - all units
     - 46.58
     - 25.64
     - 36.13
     - 45.20
     - 23.71
     - 33.04

From run ``full10`` (``signoff run --record``) and the power check after it::

    PASS  slack        36 of 36 items passed, 772 s
    PASS  ir           2 of 2 items passed, 1896 s
    PASS  mutants      2 of 2 items passed, 1934 s
    PASS  clocks       10 of 10 items passed, 1984 s
    SIGNOFF PASS luverne_dof: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    port_skew/func/SS/core_clk: 0.032164 ns (at most 0.037035), u_input_slice.skid_beat[18]$_DFF_P_/CLK
    partial / workload           54.0%     50%      80.6%

Layout L9 signs off (run ``full10``), and it improves on L8, but 50% is missed. A small-blur pixel still
costs 74% of a full-load pixel: the normalization (5.2 mW at both ``partial_near`` and the workload) and the
channel sums, stage registers and their trees pass every pixel that is not bypassed at the same cost whatever
its reach, and an in-focus pixel costs 29% through the parts that follow the beats (12.0 mW in
``partial_focus``: clock root and unit gates' trees, window entries, stage and ring registers, line-buffer
control, slices, decoder and CoC unit). Reaching 50% would take about 1.9 mW more off the partial run at an
unchanged full load, which neither kind of pixel leaves in any one part.

Result
------

Layout L9 carries attempts 1, 2 and 4 and is the best signed-off layout, at 54.0% (run ``full10``). Layout L8
carries attempts 1 and 2 (``pa2b``'s RTL with the window review's fixes, rows W6 and W7) and the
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

After attempt 4 the sign-off mutant check (run ``full10``) caught 27 of 30 and 17 of 20 in control logic, with
six survivors: the five above and the horizontal pass's short bit stuck at 0, which sends every short pixel to
the divider with the same result. A checker bound into the design's units (``tb/luverne_dof_checks.sv``) holds
every clock gate's enable to the beats for which the specification opens it and each reset value to the
specification's, in all twelve bench runs and both diagnostic runs (``make check-bound``). Planted one at a time
in a copy of the RTL, each of the six changes makes that check fail (``make check-faults``, cases
``fault-bound-*``). Sign-off's design check counts a bind into the design as the bench reaching inside it, and
its mutant runs use a flattened netlist in which no bound checker sits, so the checker runs as the project's
own check and the six stay survivors of the sign-off check, within its bars.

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
