Luverne-DOF power note
======================

Power is measured at TT on the routed netlist of layout L6 with its extracted parasitics, from the activity of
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
     - 20.99
     - 16.54
     - 12.49
     - 50.02
     - 63.93
     - 113.95
   * - idle
     - 958 to 15757
     - 0.25
     - 0.16
     - 1.35
     - 1.76
     - 63.93
     - 65.69
   * - partial
     - 1565 to 6077
     - 12.78
     - 8.40
     - 9.04
     - 30.23
     - 63.93
     - 94.16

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
     - 3.5%
     - 15%
     - 57.6%
   * - partial load to full load
     - 60.4%
     - 50%
     - 82.6%
   * - full load
     - 100% (50.0 mW)
     - n/a
     - 100% (114.0 mW)

The idle ratio is met. The partial-load ratio is not and stands in the pending list. In that run the clock
tree still draws 9.0 of its 12.5 mW, because the stage gates open for every beat that flows, in focus or not.
The window's 17 entries shift on every beat, and a pixel that takes the centre-only bypass still clocks the
narrow 30-bit path through the reciprocal and normalization stages of both passes. Half of the scene's pixels
need the full pipeline. The four data-dependent gates of the plan (zero-weight operands, the far-tap group, the centre-only bypass and
the line-buffer reach tags) are built and working. A breakdown of the flops on layout L2 put the taps, the
trees and the reciprocals at between 29% and 56% of their full-load power in the partial run, which is not
enough on its own.
