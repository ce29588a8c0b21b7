Sign-off run full2 on layout L2
===============================

The first whole sign-off run on a routed layout whose netlist is equal to the RTL. It ran every check of
``signoff/luverne_dof.toml`` in both modes (``func`` at 740.7 ps, ``shift`` at 10 ns) at SS and FF with
extracted parasitics, from ``build/signoff/full2``, in 22 minutes on 8 cores.

Result
------

::

    FAIL  drc          3 of 5 items passed
          fail rule/M6.W.2: 17 of 'Max. vertical width of M6 : 640nm' at (128.99, 71.96) ... stock blocks have none
          fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...' at (195.31, 101.92) ...
    ERROR record       runs/signoff.csv has no row for luverne_dof: run once with --record, and commit it
    figures: setup_slack_ns=0.0123 hold_slack_ns=0.011686 power_mw=104.27 die_area_um2=35293
             cell_area_um2=10653 wire_length_um=4.2686e+05 synth_cells=61682
    SIGNOFF FAIL luverne_dof (not signed off): 27 passed; failed: drc, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. Antenna (ASAP7 has no antenna rules), frozen, rebuilt, levels and faults had
nothing to judge.

Notes that limit what the run shows
-----------------------------------

- Paths that touch the SRAMs, and the SRAM power, rest on its typical-only view and are estimates.
- The deck ran on 76 of the die's 378 windows of 10 um; the rest were not checked in this run.
- The IR analysis fed each net over its whole M9 straps (1.50% on VDD, 1.55% on VSS), which hides the drop in
  the mesh; the specification's feed points were added to the configuration afterwards.
- rtl: 12 of 32,550 compare points, in the CoC unit's multiplier, rest on 20,000 random cycles, not on a proof.
- mutants: three survivors, in the decoder's shadow reset, one partial-product bit of the vertical pass's red
  normalization, and the window's ramp gate enable; the bench has since gained tests for them.

Diagnosis and fix
-----------------

The M6.W.2 markers lie over the SRAMs, on the M6 pads of the grid's M5-to-M8 via stacks, which pdngen made as
tall as the 1.6 um M8 straps, against a limit of 640 nm across the layer's direction. The stacks now take
minimum-width pads on M6 and M7. The V0.M1.AUX.3 markers lie on two OR2x2 cells and one MAJx2, where the
router's M1 wires met the cells' M1 pins over their V0 cuts; signals now route from M2. The record error needs
one run with ``--record``, whose file is committed.

Sign-off run full3 on layout L6
-------------------------------

After the grid and layer changes of layouts L3 to L6 (``layout_drc.rst``), the whole run was repeated with
``--record``, which wrote ``runs/signoff.csv``::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 2 pins over; worst u_linebuf.rgb1[9]$_DFF_P_/SE 0.3273 ns (at most 0.32),
               u_linebuf.rgb1[8]$_DFF_P_/SE 0.3216 ns (at most 0.32)
          fail slew/shift/SS: the same two pins
    FAIL  clocks       9 of 10 items passed
          fail port_skew/func/SS/core_clk: 0.037532 ns (at most 0.037035),
               u_input_slice.main_beat[32]$_DFF_P_/CLK at 0.4228, mean 0.3853; 9 of 155 port registers over
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed (1.74% on VDD, 1.91% on VSS at the lattice lines)
    figures: setup_slack_ns=0.010584 hold_slack_ns=0.010146 power_mw=104.27 cell_area_um2=10681
    SIGNOFF FAIL luverne_dof (not signed off): 26 passed; failed: clocks, electrical

The deck now passes on the sampled windows, and the IR drop at the specification's feed points is within its
limit. The two new misses are small and stand in ``signoff/pending``. The slew lies on two leaves of the
scan-enable tree; the flow's repair did not see it, because scan_en is held by case analysis, which the repair
skips unless told to take such ports, and because the global-route estimate reads these pins under the 5%
margin that the route stage now keeps. The port skew lies on the input slice's main beat registers, which sit
behind their clock gate and arrive 37.5 ps after the mean arrival of all flops. Neither was fixed in this
session. The mutant check left two survivors, which no output can show: the shadow ramp's reset matters only
with a nonzero gain, and a configuration packet always writes gain and ramp together while the reset gain of 0
makes every CoC 0; the window ramp gate's reset term changes the window's ramp copy only while the centre is a
drain beat, whose CoC is 0 and whose neighbours carry no weight.
