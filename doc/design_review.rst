Luverne-DOF design review
=========================

The architecture was reviewed against the requirements before design work, by working concrete cases through it
and recomputing its budgets. Each fault below was shown with a failing case, and the architecture or the layout
flow carries its fix. Rows R1 to R11 come from the review of the plan, and rows C1 to C5 from the review of the
changes that followed. Their failing cases were worked at TAPS 15, the value planned then. Rows P1 to P4 come
from the first layouts at TAPS 17 and their sign-off runs. Rows W1 to W5 come from the review of the pass rings,
rows W6 and W7 from the review of the window's older entries and rows W8 to W14 from the review of the short
reciprocal and the isolated occlusion subtractor, three changes made after RTL freeze for the partial-load
power target, each reviewed from the requirements and the changed specification before its RTL was kept. A serious fault gives wrong pixels, wrong timing at
the ports or a missed target. A minor one gives an unknown value, a misleading figure or a weak rule without
harm to the pixels.

Bench runs are named by their test (workload, idle, partial, stalls, gaps, config, errors, reset, edges,
sharp, gating, and the power check's partial_focus and partial_near). Other checks are named by what they measure.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With W = 256 and 70 idle cycles after each row, the window moved only when a beat entered. Columns 249
       to 255 left 7T + 99 cycles after their input, beyond the latency limit, and after a drain the frame's
       last 7 pixels and its ``tlast`` waited for the next frame.
     - serious
     - After a row's last beat the window makes flush shifts in idle cycles, up to RADIUS, and each result
       carries its column.
     - gaps, which asserts one latency for all pixels, and idle, which checks that the last beat leaves before
       the idle time
   * - R2
     - Frame F at ramp 0 was followed by frame F+1 at ramp 15. The single active set was copied at the start
       of frame while the vertical pass still worked on F's last row, so 12 to 16 of its pixels used ramp 15.
     - serious
     - Each section keeps a copy of the settings, loaded when the start-of-frame beat reaches it.
     - config, with back-to-back frames of different ramp, radius, gain and W
   * - R3
     - The SRAM address register was enabled by ``advance``, so a one-cycle stall re-read the next column and
       column 40 of all fourteen stored rows became column 41.
     - serious
     - During a stall the macros get the address whose data are on ``rd_out``.
     - stalls, including ``tready`` toggling each cycle, on the RTL and both netlists
   * - R4
     - A pass's unit gate, closed while the pass was empty, was still closed on the edge that had to capture
       the first pixel after 40 idle cycles in mid-row.
     - serious
     - The unit gate is enabled by the pass's input valid or any valid inside the pass.
     - gaps, with mid-row idle times longer than the pipeline, on the RTL and both netlists
   * - R5
     - Weights, weight sum and normalization took seven of the eight planned stages of a pass, which left one
       stage for a reciprocal that needs 3.6 to 4.5 ns at SS.
     - serious
     - The reciprocal has its own pipeline of eight stages, and the latency grows to 45 cycles at TAPS 17.
     - placed timing at SS, and the latency figure of the workload run
   * - R6
     - At partial load the window, the read registers and the reciprocal and normalization pipelines still
       clocked on every beat. About 88% of the flops stayed clocked, and the ratio came to 0.6 to 0.8.
     - serious
     - A gate for the far taps, an exact bypass for centre-only pixels, and reach tags that skip slot reads
       which cannot contribute.
     - the power ratios on the routed netlist
   * - R7
     - A drain-row centre with all taps masked had a weight sum of 0. A masked centre in row -1 had 192, whose
       reciprocal of 87,381 does not fit 16 bits.
     - minor
     - The centre weight is always 256, also for a fill or drain beat.
     - edges, with frames shorter than RADIUS rows and W = 1, and an assertion that no result is unknown
   * - R8
     - Output registers without reset left ``m_axis_tlast`` and ``m_axis_tuser`` unknown for 7W + 29 cycles
       after reset.
     - minor
     - The output slice's control registers are reset.
     - the four-state reset simulation
   * - R9
     - The platform's model of ``fakeram_256x64`` ORs the written word into the old one, so row 15 was ORed
       onto row 0 and output rows from row 9 on were wrong in simulation.
     - minor
     - The project's own model with plain writes, used by all simulations including sign-off's.
     - every bench run with frames of more than TAPS rows, the workload among them
   * - R10
     - The SRAM's Liberty gives about 3.6 mW at any load, above the 1.5 mW given for analysis, and a
       macro power setting would be added on top of it.
     - minor
     - No extra macro power is set. The drop is analysed at the Liberty figure, and the grid is sized for about
       3.8 mW a macro.
     - the sign-off ir check
   * - R11
     - The datapath comes to about 45,000 cells with full-adder cells and about 73,000 with XOR and majority
       gates, so TAPS could follow a mapping option.
     - minor
     - Cells are counted with the synthesis settings of the sign-off flow, recorded, and TAPS is set from that
       count.
     - the run record First synthesis, which set TAPS to 17
   * - C1
     - A row ended, the next row's first beat came two cycles later, and a gap followed inside that row. The
       planned flush shifted again in the gap and put an empty entry among the new row's pixels, so their taps
       had wrong distances.
     - serious
     - The remaining flush shifts are cancelled when the next row's first beat enters, and the window then
       shifts only with beats until that row ends.
     - gaps
   * - C2
     - In a frame with a row every 326 cycles and W = 256, the drain rows followed the end of frame back to
       back, so the last RADIUS rows left earlier than the fixed latency. A late end of frame made them late.
     - serious
     - The decoder measures the row period and starts the drain rows at that period, the first one at the
       earliest in the cycle that decodes the end of frame.
     - gaps, which checks the latency of each pixel against its own input, drained rows included, at a
       constant row period
   * - C3
     - Sharp rows followed strongly blurred ones. A skipped slot's read register and the gated far group's
       partial sums still held the blurred rows' data, which reached the sums of sharp pixels.
     - serious
     - Each gated slot read and the gated far group carry a skip bit that forces their weights and partial sums
       to zero.
     - sharp
   * - C4
     - Two stripes sent back to back in one frame. The vertical pass blended the last rows of one stripe into
       the first rows of the next, which show another part of the image.
     - serious
     - Each stripe is sent as its own frame, with a start of frame and an end of frame, and W includes the
       overlap columns, which the compositor discards.
     - config, which checks back-to-back frames pixel by pixel, and edges
   * - C5
     - Fill beats with disparity 0 got a CoC from ``(0 - focus) * gain``, large for a high focus, so their
       black pixels reached real neighbours in the row and, through the line buffer, in the rows around it.
     - serious
     - The CoC unit gives fill and drain beats RGB 0 and CoC 0. A CoC of 0 has no coverage at any distance of
       one or more, so these beats weigh only as a centre in both passes, and no mask is stored.
     - errors, with short rows
   * - P1
     - In layout L1 the routed netlist differed from the RTL in four registers, and every bench run failed on it
       at gate level. When a chain end took over its scan output, the stitch rewired the input of the first
       buffer behind the port whose driver was a scan flop. After placement repair such a buffer also drove
       functional loads, and they moved onto the chain end.
     - serious
     - A chain end walks back only through buffers that serve the port alone, and rewires the first net that is
       free or also feeds other logic, at the sink side, so no functional load moves.
     - the proof of the routed netlist against the RTL in CI (``make equivalence-final``), and sign-off's rtl,
       equiv and gatesim checks
   * - P2
     - The deck flagged layout L2 in the whole sign-off run ``full2``. The M6 pads in the via stacks of the
       SRAM grid were as tall as the M8 strap and broke M6.W.2, and router wires on M1 widened the cells' M1
       pins over their V0 cuts and broke V0.M1.AUX.3.
     - serious
     - The stacks from M5 to M8 over the SRAMs take one cut with pads of minimum width, like the core's, which
       also cures the missing M7 enclosure of V7 (V7.M7.EN.1) that minimum-width pads over a full V7 column
       showed in layout L3, and signals route from M2, so M1 stays inside the cells.
     - the sign-off drc check
   * - P3
     - In the whole sign-off run ``full3`` on layout L6, nine port registers of the input slice, behind its
       clock gate, arrived 37.5 ps after the mean clock arrival, against the 37.0 ps that the port budgets
       allow. The tree builder balances gated branches coarsely, and the tree of the next layout left the
       output slice's registers up to 48 ps late.
     - serious
     - After the scan reorder, the clock gate or leaf buffer above each port register more than 12 ps late
       moves to an earlier net of its clock domain, up the tree or beside an ancestor, while that lessens the
       port registers' largest excess, or keeps it and lessens their sum (up the tree alone before layout L13).
     - the sign-off clocks check (run ``full5`` on layout L7: 14.2 ps) and ``make check-clock``
   * - P4
     - In run ``full3`` two scan-enable pins had a slew of 327 and 322 ps, against Liberty's 320 ps. The
       functional constraints hold ``scan_en`` at 0, the flow's timer gave the constant net no slew, and so
       its repairs never saw the weak scan-enable tree.
     - serious
     - Each repair in the flow lifts the case analysis on ``scan_en`` while it runs.
     - the sign-off electrical check (run ``full5``: worst SE pin 263 ps)
   * - W1
     - The ring positions lie under the pass's unit gate, which the plan opened only for valid pixels. A reset
       with the pass empty would leave positions from power-up or from scan shift that are not one-hot, and a
       two-hot position gave pixel 1 the CoC and tag of pixel 7 in a cycle model.
     - serious
     - The plan states that the unit gate is open in reset and that the positions are control registers reset
       to entry 0.
     - the four-state reset simulation (``make check-reset-x``), the gating and reset runs
   * - W2
     - Item 3 of Clock gating and power said the normalization stays gated for a bypassed pixel, which would
       gate the round-and-select register too. A bypassed pixel right behind a full-path one then left with the
       other pixel's RGB.
     - serious
     - The round-and-select register loads for every valid pixel, and only the operand and product registers
       and the sum ring are gated for a bypassed pixel.
     - the gating run, which alternates bypassed and full-path pixels in both passes under stalls
   * - W3
     - The sum ring had 8 entries, one more than its write at stage 5 and read at stage 12 need, when a pixel
       may take the entry that is read on the same edge.
     - minor
     - 7 entries.
     - the gating run and every other bench run
   * - W4
     - The plan's sentence that each pixel writes two entries and clocks no other register of stages 4 to 13
       held for neither kind of pixel.
     - minor
     - A table gives the registers that a bypassed and a full-path pixel load.
     - the power note's unit table
   * - W5
     - The pass's CoC and tag left through a 12-way select of the field ring, with no register. The review
       estimated the budget at the line buffer's first registers as sufficient but could not settle it. The
       layout of the window change missed setup by 35.1 ps on that path (run ``pa2``).
     - serious
     - The field ring is read entering stage 14 into registers, and has 11 entries.
     - the sign-off slack check
   * - W6
     - The window paragraph did not say which CoC decides whether an older entry takes a word. Read literally,
       an entry compared the stale CoC left in the entry before it, so after a pixel of CoC 32 and ramp 0 a
       CoC-0 pixel copied the stale word two entries on and gave a centre three columns later a weight sum of
       768 for 512.
     - serious
     - The plan states the rule: an older entry takes the word only if the entry before it holds a live word
       (for the first older entry, the centre holds a beat) whose CoC reaches the new distance.
     - the gating run
   * - W7
     - After power-up in a four-state simulation the centre's CoC is unknown until the first pixel arrives,
       and the take decision of the first older entry, a clock-gate enable, was unknown for nine shifts.
     - minor
     - The first older entry's decision includes the centre's valid bit, and the live bits are reset, with
       their gate open in reset.
     - the four-state reset simulation (``make check-reset-x``)
   * - W8
     - The table is read in stage 11 from the sum ring, behind the ring's read select, whose enable is itself a
       read of the field ring, and before the reciprocal register's source select. A model of that path alone,
       without wires, missed the stage by 119 ps.
     - serious
     - None in the plan. The select of the ``Wsum / 4`` field follows the ring position and the short bit
       only, and the layout met the path: every path into the reciprocal register had at least 29.5 ps in the
       first layout of the change, the worst of them from the divider's last stage.
     - the sign-off slack check
   * - W9
     - The subtractor's operands now wait for the tap's coverage decision and an AND, so coverage and the
       subtraction are in series within stage 1. A model of one vertical tap without wires missed by 68 ps.
     - serious
     - None in the plan. The layout met both passes' paths into the occlusion distance register, the
       horizontal ones from the window's entries with 4.9 ps, the least slack of the change.
     - the sign-off slack check
   * - W10
     - An older entry whose live bit is clear keeps a stale word whose CoC may still cover at its distance, so
       isolation on coverage alone would leave its subtractor toggling with every new centre.
     - minor
     - The subtractor's operands are gated by the tap's coverage after the switch-off, which includes the live
       bit, and the plan says so.
     - the power check's unit table (taps of the horizontal pass)
   * - W11
     - The ``Wsum / 4`` field, read under the sum ring's select, would feed the table on every full-path pixel
       with an older pixel's value, or an unknown one after reset.
     - minor
     - The field has a read select of its own, open only for a short pixel.
     - the four-state reset simulation and the power check's unit table
   * - W12
     - Two sentences defined a short pixel by the far group or left out the bypass. In the vertical pass at
       ``wslot`` 16, CoC 32 in slots 0 to 4 and CoC 0 in slots 9 to 16 skip the far group while ``Wsum / 4``
       reaches 576, outside the table.
     - minor
     - One rule for both passes, not bypassed and no weight at distance 4 or more, from registered
       distances; the far group decides nothing.
     - the bound checker's assertion that a short pixel's ``Wsum / 4`` is at most 448, in every bench run
   * - W13
     - A decision from weights that a switched-off or skipped tap still holds would give an unknown short bit
       after reset in four-state simulation.
     - minor
     - The decision uses each tap's weight after the switch-off and the reach tags, which stage 1 loads on
       every beat.
     - the four-state reset simulation (``make check-reset-x``)
   * - W14
     - At TAPS 7 every pixel that is not bypassed is short, so the divider is never clocked.
     - minor
     - None. The block is built at TAPS 17, and the plan states the case.
     - not covered: no run builds TAPS 7
