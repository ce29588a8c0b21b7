Layout L1: routed netlist not equal to the RTL
==============================================

The first complete layout at TAPS 17 (run L1) met timing in the flow and routed with no DRC marker, but the
routed netlist failed equivalence with the RTL, and sign-off's gate-level simulation failed every bench run on
it while the synthesized netlist passed.

What was seen
-------------

The equivalence job on ``build/pnr/final/luverne_dof.v`` ended with::

    Found difference for PO: m_axis_tdata[35] (index 0)
    diagnosis: suspect: rebuffer3988 (BUFx2_ASAP7_75t_SL) net net3988
    Verdict: NOT-EQUIVALENT (exit 1)

The whole sign-off run ``build/signoff/full1`` named the registers::

    FAIL  rtl    4 of 10410 registers' next states differ from the RTL: u_input_slice.main_beat[17],
                 u_output_slice.head_coc[5], u_output_slice.spare_coc[5],
                 u_vertical.g_step[13].g_split.g_follow.narrow[4]
    FAIL  gatesim  11 of 22 items passed (every run fails on the final netlist)

Diagnosis
---------

Netlists were written from the database after each step of the clock-tree stage and each was proved against
the RTL. The placed netlist and the netlist after the SRAM clock branches were equal; the netlist after the scan
chains were reordered by clock leaf was not. When a chain end took over its scan output, the stitch walked back
from the port through buffers and rewired the input of the first buffer whose driver was a scan flop. After
placement repair, such a buffer could drive functional loads besides the port buffer, and those loads were moved
onto the new chain end's output. Four registers read a wrong value in functional mode.

Fix
---

The chain end now walks back only through buffers whose output serves the port alone, and rewires the first net
that is free (a tie or an earlier chain end) or that also feeds other logic, at the sink side, so no functional
load moves (``flow/scan.tcl``). The fix is a layout-script change; the RTL and the constraints did not change.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - L1
     - L2
   * - routed netlist equal to the RTL
     - no (4 registers)
     - yes
   * - gate-level bench on the final netlist
     - fails
     - passes (sign-off run ``full2``)
   * - setup slack at SS in the flow (ps)
     - +6.5
     - +7.2
   * - hold slack at FF in the flow (ps)
     - +5.4
     - +12.3
   * - router DRC markers
     - 0
     - 0

CI now proves the routed netlist against the RTL on every landing (``make equivalence-final``), so a layout
step that changes function fails there.
