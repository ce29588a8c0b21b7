Luverne-DOF power note
======================

Power is measured at TT on the routed netlist of layout L7 with its extracted parasitics, from the activity of
three testbench runs, by ``make check-power``. Standard-cell power is the total less the SRAMs. The SRAM power
rests on the SRAM's typical Liberty view, which charges 1.345 pJ on every clock edge whatever its enables do,
and is an estimate.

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
     - 20.13
     - 16.71
     - 12.41
     - 49.24
     - 63.93
     - 113.17
   * - idle
     - 958 to 15757
     - 0.24
     - 0.07
     - 1.36
     - 1.67
     - 63.93
     - 65.60
   * - partial
     - 1565 to 6077
     - 12.43
     - 8.55
     - 8.90
     - 29.87
     - 63.93
     - 93.80

The workload run is the full load: every pixel out of focus with CoC spread over the whole range, random RGB,
rows back to back and the sink always ready. The idle window is 20,000 cycles with ``s_axis_tvalid`` low after
a drained frame. The partial-load scene has a band of in-focus pixels over half of each row and the rest at
abs(CoC) of 12 quarter pixels or less. The windows are those the bench prints, while input and output both
stream.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ratio
     - Standard cells
     - Limit
     - With SRAM power
   * - idle to full load
     - 3.4%
     - 15%
     - 58.0%
   * - partial load to full load
     - 60.7%
     - 50%
     - 82.9%
   * - full load
     - 100% (49.2 mW)
     - n/a
     - 100% (113.2 mW)

The idle ratio is met. The partial-load ratio is not and stands in the pending list.

Where the partial load goes
---------------------------

``make check-power`` also writes ``build/checks/power_units.txt``, the standard-cell power of each unit from
the analysis's per-instance reports: registers and clock gates by their names, clock-tree buffers under the
gate above them, and the other cells, which synthesis left without a unit in their names, under the first
register they feed. Grouped from that table for layout L7:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Workload (mW)
     - Partial (mW)
     - Partial share
   * - taps of both passes
     - 9.59
     - 3.85
     - 40%
   * - clock trees under the tap gates
     - 2.26
     - 0.75
     - 33%
   * - channel sums (carry-save trees)
     - 7.39
     - 2.75
     - 37%
   * - reciprocal pipelines
     - 4.94
     - 2.62
     - 53%
   * - normalization
     - 4.59
     - 2.56
     - 56%
   * - stage registers (tags, CoC, carried sums, narrow bypass)
     - 1.71
     - 2.44
     - 142%
   * - clock trees under the stage gates
     - 4.35
     - 3.23
     - 74%
   * - window entries and their clock trees
     - 3.61
     - 3.43
     - 95%
   * - line-buffer read registers and their clock trees
     - 3.31
     - 1.75
     - 53%
   * - clock root and the unit gates' trees
     - 2.13
     - 2.13
     - 100%
   * - the rest (slices, decoder, CoC unit, weight sums, line-buffer control)
     - 3.22
     - 2.29
     - 71%

The four data-dependent gates of the plan work where they apply: the taps, their clock trees and the channel
sums keep 33% to 40% of their full-load power. The rest of the pipeline does not follow the scene. The
window's 17 entries shift on every beat, the stage registers and their clock trees open for every beat that
flows, in focus or not, and a pixel that takes the centre-only bypass clocks the narrow 30-bit path through
every stage of both passes, so the stage registers draw more in the partial run than at full load. Half of the
scene's pixels need the whole reciprocal and normalization pipeline, which therefore keeps just over half of
its power. The stage registers, the stage clock trees, the window and the clock root draw 11.2 mW of the
partial run. With them as they are, the other parts, now at 50% of their 37.4 mW at full load, would have to
fall to 36% to meet the target; that calls for a change in the pipeline's structure, which has not been
made (see the bound below).

A bound from the same table, for layout L7 (run ``full6``'s ``make check-power``); it is arithmetic on the
measured figures, and no change was built or run for it. Of the 48.2 mW that the table assigns to units at
full load (28.8 mW in the partial run), the units that draw at least 70% of their full-load
power in the partial run (the window, the stage registers and the trees under the stage gates, the clock root
and the unit gates' trees, the line buffer's control, the CoC unit and the slices) draw 15.0 mW at full load
and 14.2 mW in the partial run: they follow the beats, not the scene. The other units draw 33.2 mW at full
load and 14.7 mW, 44%, in the partial run. A change that lowers the first group lowers the full load by about
as much, so the ratio falls slowly: with the second group as it is, the ratio reaches 50% only once the first
group is down to about 3.9 mW at both loads, a quarter of what it draws now. Writing the stage fields in a
ring rather than shifting them, estimated at 3.5 mW off the partial run and 2.3 mW off the full load, and
shifting the window by two entries every other beat, estimated at 1.4 and 1.5 mW, would together leave the
ratio near 54%. The target therefore needs the scene-dependent units
to draw a smaller share as well, for instance a short pipeline for the pixels of small blur beside the full
one, and not only gates on the present structure.
