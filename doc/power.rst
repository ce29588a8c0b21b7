Luverne-DOF power note
======================

Power is measured at TT on the routed netlist of layout L8 with its extracted parasitics, from the activity of
three testbench runs, by ``make check-power`` (run ``full8``). Standard-cell power is the total less the SRAMs.
The SRAM power rests on the SRAM's typical Liberty view, which charges 1.345 pJ on every clock edge whatever its
enables do, and is an estimate.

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
     - 18.24
     - 18.72
     - 10.93
     - 47.88
     - 63.93
     - 111.81
   * - idle
     - 958 to 15757
     - 0.24
     - 0.12
     - 1.20
     - 1.56
     - 63.93
     - 65.49
   * - partial
     - 1565 to 6077
     - 9.89
     - 9.70
     - 7.31
     - 26.90
     - 63.93
     - 90.83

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
     - 3.3%
     - 15%
     - 58.6%
   * - partial load to full load
     - 56.2%
     - 50%
     - 81.2%
   * - full load
     - 100% (47.9 mW)
     - n/a
     - 100% (111.8 mW)

The idle ratio is met. The partial-load ratio is not and stands in the pending list. Layout L7, before the
pass rings and the window's reach gating, gave 60.7% (49.2 and 29.9 mW, run ``full7``).

Where the partial load goes
---------------------------

``make check-power`` also writes ``build/checks/power_units.txt``, the standard-cell power of each unit from
the analysis's per-instance reports: registers and clock gates by their names, clock-tree buffers under the
gate above them, and the other cells, which synthesis left without a unit in their names, under the first
register they feed. Grouped from that table for layouts L7 (run ``full7``) and L8 (run ``full8``), in mW:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Part
     - L7 workload
     - L7 partial
     - L8 workload
     - L8 partial
   * - taps of both passes
     - 9.59
     - 3.85
     - 11.09
     - 4.42
   * - channel and weight sums
     - 8.02
     - 3.03
     - 7.82
     - 2.97
   * - reciprocal pipelines
     - 4.94
     - 2.62
     - 2.37
     - 1.26
   * - normalization
     - 4.59
     - 2.56
     - 5.15
     - 2.92
   * - stage registers, rings and wide gates
     - 1.83
     - 2.55
     - 2.29
     - 1.81
   * - their clock trees
     - 4.35
     - 3.23
     - 2.71
     - 1.78
   * - window entries
     - 2.51
     - 2.32
     - 2.20
     - 1.58
   * - their clock tree
     - 1.19
     - 1.19
     - 0.98
     - 0.78
   * - line-buffer reads and their tree
     - 3.31
     - 1.75
     - 3.60
     - 1.94
   * - trees under the tap gates
     - 2.26
     - 0.75
     - 2.36
     - 0.77
   * - clock root and the unit gates' trees
     - 2.14
     - 2.14
     - 2.46
     - 2.46
   * - the rest (slices, decoder, CoC unit, line-buffer control and their trees)
     - 3.44
     - 2.84
     - 3.54
     - 2.95
   * - all units
     - 48.19
     - 28.84
     - 46.58
     - 25.64

In L7 a pixel that took the centre-only bypass clocked a 30-bit narrow path through every stage of both
passes, so the stage registers drew more in the partial run than at full load, and the window's 17 entries
copied every word on every beat. In L8 the fields that travel with a pixel sit in two rings per pass, written
once and read where they are needed, and an older window entry copies a word only while the pixel can still
weigh there. The stage registers and their trees fell from 5.8 to 3.6 mW in the partial run, the reciprocals
halved at both loads, and the window and its tree fell from 3.5 to 2.4 mW in the partial run. The rings' read
selects cost the normalization 0.4 to 0.6 mW, and the layout's timing repair of the window-to-tap paths
added 1.5 mW to the taps at full load and 0.6 mW in the partial run.

The parts that follow the beats and not the scene, the clock root, the unit gates' trees, the rings, the
window's centre half, the line buffer's control, the slices, the decoder and the CoC unit, still draw about as
much at both loads, and half of the partial scene's pixels need the whole pass, so the parts that follow the
scene stay at 33% to 57% of their full-load power. With those two groups as they are, the ratio can reach 50%
only if the first falls to a quarter of its present power, which takes a change of the pipeline's structure
beyond the three attempts recorded in ``runs/power_partial.rst``, such as a short path for pixels of small blur
beside the full one.
