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
fall to 36% to meet the target; that calls for a change in the pipeline's structure (the window and the stage
registers written in place rather than shifted), which has not been made.

An estimate from the same table, for layout L7's partial run; nothing of it has been built or run. Written in
place, with one entry of 50 bits (CoC, tag and narrow value) stored per beat in a ring of 14 entries and read
back 14 beats later, the stage fields would clock about a ninth of the bits they clock now. The stage
registers draw 2.44 mW and the trees under the stage gates 3.23 mW; those trees also clock the wide path,
whose share stays. Saving about 2 mW of the first and half of the second would bring the partial run to about
26 mW, 53% of full load. Written in place, the window's 17 entries would need a 17-way selector on each
tap's 38 bits, some 10,000 cells more; since the selection turns on every beat, those selectors switch on
every beat too and take back part of the 3.4 mW that the entries and their trees draw. That part was not
estimated, so whether both changes together reach 50% is open.
