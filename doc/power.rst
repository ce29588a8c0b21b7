Luverne-DOF power note
======================

Power is measured at TT on the routed netlist of layout L13 with its extracted parasitics, from the activity
of three testbench runs and two diagnostic runs, by ``make check-power`` after run ``l13t``. Standard-cell
power is the total less the SRAMs. The spare cells of L13 draw 0.000 mW in every run. The SRAM power rests on
the SRAM's typical Liberty view, which charges 1.345 pJ on every clock edge whatever its enables do, and is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 18 11 13 10 10 10 12

   * - Run
     - Window (ns)
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Cells (mW)
     - SRAM (mW)
     - Total (mW)
   * - workload
     - 1565 to 6077
     - 17.58
     - 18.78
     - 9.21
     - 45.57
     - 63.93
     - 109.50
   * - idle
     - 958 to 15757
     - 0.24
     - 0.08
     - 1.13
     - 1.45
     - 63.93
     - 65.38
   * - partial
     - 1565 to 6077
     - 9.15
     - 9.32
     - 6.09
     - 24.55
     - 63.93
     - 88.48
   * - partial_focus
     - 1565 to 6077
     - 4.67
     - 3.57
     - 4.57
     - 12.80
     - 63.93
     - 76.73
   * - partial_near
     - 1565 to 6077
     - 12.64
     - 13.75
     - 7.27
     - 33.65
     - 63.93
     - 97.59

The workload run is the full load: every pixel out of focus with CoC spread over the whole range, random RGB,
rows back to back and the sink always ready. The idle window is 20,000 cycles with ``s_axis_tvalid`` low after
a drained frame. The partial-load scene has a band of in-focus pixels over half of each row and the rest at
abs(CoC) of 12 quarter pixels or less. The windows are those the bench prints, while input and output both
stream. The diagnostic runs ``partial_focus`` and ``partial_near`` hold only the partial scene's in-focus kind
of row and only its small-blur kind, with the partial run's schedule, and are measured over its window.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ratio
     - Standard cells
     - Limit
     - With SRAM power
   * - idle to full load
     - 3.2%
     - 15%
     - 59.7%
   * - partial load to full load
     - 53.9%
     - 50%
     - 80.8%
   * - in-focus rows to full load
     - 28.1%
     - n/a
     - 70.1%
   * - small-blur rows to full load
     - 73.9%
     - n/a
     - 89.1%
   * - full load
     - 100% (45.6 mW)
     - n/a
     - 100% (109.5 mW)

The idle ratio is met. The partial-load ratio is not and stands in the pending list. The clock tree of L13 is
balanced only as far as the data paths need, which spares the chains of buffers that a tighter balance put
above and behind the clock gates: the tree above the gates draws 1.07 mW at every load, and the trees behind
the gates that stay open through the partial run 1.80 mW (run record Layout L13). Layout L12, built with a
skew limit that made the tree builder balance as tightly as it could, gave 54.5% (47.0 and 25.6 mW, run
``l12t``), layout L11 54.1% (46.8 and 25.3 mW, run ``l11t``), and layout L9, before the spare cells, 54.0%
(46.8 and 25.3 mW, run ``full10``). Layout L7, before the pass rings and the window's reach gating, gave 60.7%
(49.2 and 29.9 mW, run ``full7``), and layout L8, before the short reciprocal, 56.2% (47.9 and 26.9 mW, run
``full8``).

Where the partial load goes
---------------------------

``make check-power`` also writes ``build/checks/power_units.txt``, the standard-cell power of each unit from
the analysis's per-instance reports: registers and clock gates by their names, clock-tree buffers under the
gate above them, and the other cells, which synthesis left without a unit in their names, under the first
register they feed. Grouped from that table for layout L9 (run ``full10``), in mW. Every run has the same
8,192 pixels in its window, so each column is also what a pixel of that kind costs against a full-load pixel.

.. list-table::
   :header-rows: 1
   :widths: 32 11 11 11 11 12 12

   * - Part
     - Workload
     - Partial
     - In focus
     - Small blur
     - In focus / workload
     - Small blur / workload
   * - taps
     - 10.25
     - 3.72
     - 1.41
     - 5.87
     - 14%
     - 57%
   * - channel and weight sums
     - 7.90
     - 2.98
     - 0.36
     - 5.40
     - 5%
     - 68%
   * - reciprocals
     - 2.59
     - 0.81
     - 0.05
     - 1.05
     - 2%
     - 41%
   * - normalization
     - 5.25
     - 2.97
     - 0.36
     - 5.20
     - 7%
     - 99%
   * - stage registers, rings and wide gates
     - 2.52
     - 1.93
     - 1.37
     - 2.44
     - 54%
     - 97%
   * - stage registers' clock trees
     - 3.03
     - 1.60
     - 0.71
     - 2.36
     - 23%
     - 78%
   * - window entries
     - 2.02
     - 1.44
     - 1.23
     - 1.66
     - 61%
     - 82%
   * - window entries' clock tree
     - 0.85
     - 0.63
     - 0.57
     - 0.69
     - 67%
     - 81%
   * - line-buffer reads and their tree
     - 3.34
     - 1.80
     - 0.72
     - 1.91
     - 22%
     - 57%
   * - taps' clock trees
     - 2.03
     - 0.65
     - 0.22
     - 1.08
     - 11%
     - 53%
   * - clock root and the unit gates' trees
     - 2.11
     - 2.11
     - 2.11
     - 2.11
     - 100%
     - 100%
   * - the rest
     - 3.32
     - 3.06
     - 2.88
     - 3.26
     - 87%
     - 98%
   * - all units
     - 45.20
     - 23.71
     - 11.98
     - 33.04
     - 27%
     - 73%

An in-focus pixel takes the centre-only bypass and costs 29% of a full-load pixel, nearly all of it in the
parts that follow the beats: the clock root and the unit gates' trees, the window's newer entries, which shift
every word to the centre, the stage and ring registers, the line buffer's control, the slices, the decoder and
the CoC unit. A small-blur pixel reaches at most three taps each side and costs 74%. It reads its reciprocal
from the table (the Luverne-DOF specification, section Passes), but the normalization, the stage registers and
their trees cost it as much as a full-load pixel, and the taps and sums about 60% and 70%, since every tap's
compares follow the window and the vertical pass's near taps fall into both of its trees. The partial run is
about half of each. The short reciprocal and the isolated occlusion subtractor took the ratio from 56.2% (L8)
to 54.0%, and the steps before them, the pass rings and the window's reach gating, from 60.7% (L7). Each step
and its unit table is recorded in ``runs/power_partial.rst``. Meeting 50% would take about 1.9 mW more off the
partial run at an unchanged full load, which needs a cheaper normalization for small weight sums or a window
whose newer entries do not shift every word, changes of the pipeline's structure that were not made.
