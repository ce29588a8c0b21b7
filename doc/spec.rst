Luverne-DOF specification
=========================

Design
------

Luverne-DOF is the depth-of-field gather blur of the cinematic-video path. It receives one pixel per cycle,
10-bit R, G and B with a 10-bit disparity, computes a signed circle of confusion (CoC) for every pixel, and
blurs each pixel with those neighbours whose own blur disc reaches it. The blur is separable. A horizontal
pass of TAPS taps works on each row in a window of flops, a line buffer of TAPS SRAMs keeps the horizontal
results of the last TAPS rows, and a vertical pass of the same form works on the columns. Every output pixel
leaves a fixed number of cycles after the input pixel RADIUS rows below it, at one pixel per cycle. The block
is ``luverne_dof``, with one clock, ``core_clk``, at 1.35 GHz, and it is hardened flat in ASAP7. TAPS is 17 and
may be set to any odd value from 7 to 17, with RADIUS = (TAPS - 1) / 2, so RADIUS is 8. TAPS was set by the
size rule under Size and outline. Figures in this document are for TAPS = 17 unless they say otherwise.

This specification is the reference for the model, the RTL, the testbench and the layout. The ports, the
stream formats, the configuration fields and the outcome of conflicts at the ports are given in the
Luverne-DOF interface.

Data flow
---------

The sections below follow the pixel from the input port to the output port.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Section
     - Module
     - Function
   * - input slice
     - ``dof_input_slice``
     - Registers the input stream. It has two entries, so ``s_axis_tready`` comes from a register.
   * - decoder
     - ``dof_decode``
     - Reads packets, keeps the configuration, opens and closes frames, completes short rows, drops extra
       beats, measures the row period and generates the drain rows.
   * - CoC unit
     - ``dof_coc``
     - Computes the CoC of each beat in two stages.
   * - window
     - ``dof_hwindow``
     - Holds TAPS entries of the current row, flushes a row's last pixels, and gives each tap's
       ``tap_off`` and the centre's tag.
   * - horizontal pass
     - ``dof_pass``
     - Weights, sums, reciprocal and normalization over TAPS taps of one row.
   * - line buffer
     - ``dof_linebuf``, ``dof_sram``
     - Stores the horizontal results of TAPS rows in TAPS ``fakeram_256x64`` macros and assembles the
       vertical taps.
   * - vertical pass
     - ``dof_pass``
     - The same pass over TAPS rows of one column.
   * - output slice
     - ``dof_output_slice``
     - Two entries that drive the output stream and give ``advance``.

``dof_reset`` distributes the reset and ``dof_clock_gate`` wraps the clock-gate cell.

Decoder and CoC unit
~~~~~~~~~~~~~~~~~~~~

The decoder emits at most one internal beat per advancing cycle. The beat carries ``valid``, ``sof`` (the
frame's first beat), ``eol`` (the row's last beat, the W-th), ``mask`` (a fill or drain beat), ``rowerr`` (on
the ``eol`` beat of a repaired row), ``col[7:0]``, ``rgb[29:0]`` as {B, G, R} and ``disp[9:0]``. The CoC unit
adds ``coc[7:0]``, a signed value, and drops ``disp``. A masked beat leaves the CoC unit with RGB 0 and CoC 0,
whatever its disparity, and the mask goes no further. Such a beat has no weight at any tap other than the
centre (see Arithmetic), so neither the window nor the line buffer carries a mask.

Window
~~~~~~

The window holds TAPS entries. Entry 0 is the newest and entry RADIUS is the centre. The window shifts when a
beat enters, real, fill or drain, and when a flush shift is due. After the last beat of a row, a flush shift
is made in each advancing cycle in which no beat enters, up to RADIUS of them, so that the row's last pixels
reach the centre without waiting for the next row. A flush shift puts an empty entry at entry 0. The
remaining flush shifts are cancelled as soon as the first beat of the next row enters, and from then on the
window shifts only with beats until that row ends. The tail of the earlier row is then pushed to the centre
by the new row's beats, which are switched off for it because a row end lies between them.

After each shift the horizontal pass evaluates the centre in the next cycle, provided the centre entry holds a
beat, real, fill or drain. Tap ``i`` is switched off (``tap_off``) when its entry is empty (a flush bubble),
or when a row end lies between it and the centre. For a newer entry (``i`` < RADIUS) that is an ``eol`` among
entries ``i + 1`` to RADIUS. For an older entry (``i`` > RADIUS) it is an ``eol`` among entries RADIUS + 1 to
``i``. The distance of tap ``i`` is always ``abs(i - RADIUS)``, from 0 to 8. The centre's tag {``sof``,
``eol``, ``rowerr``, ``col``} travels with the pixel through the pass.

An older entry (``i`` > RADIUS) takes a pixel's RGB and CoC only while the pixel can still have weight there.
By the reach rule under Arithmetic, a pixel has weight at distance ``k`` only if ``abs(c) >= 4k - 3``, and the
distance grows by one with each shift past the centre. On a shift, entry RADIUS + 1 takes the centre's word if
the centre holds a beat and its CoC reaches distance 1, and each older entry ``i`` takes the word of entry
``i - 1`` if that entry's live bit is set and its CoC reaches distance ``i - RADIUS``. Each older entry's live
bit is loaded on every shift with whether it took the word, and tap ``i`` is also switched off when its live bit
is clear, so a word left from an earlier pixel is never read. The live bits, reset to 0, and the older entries'
row ends move on every shift under one gate, so the tap masks stay exact. The word of an in-focus pixel (CoC 0)
is not copied past the centre, and that of a pixel with ``abs(c) <= 12`` goes at most three entries further.

Passes
~~~~~~

Both passes are instances of ``dof_pass``, generic in TAPS, with a fixed latency of PASS_LATENCY = 14 cycles
of ``advance``. A pass samples its taps on the edge where ``advance`` and its input valid are both high and
needs them no longer. The weights take stages 1 and 2. The products and the weights are summed in one
carry-save tree per channel over stages 3 and 4, with a single carry-propagate adder at its end. The
reciprocal has its own pipeline of eight stages (5 to 12) from the weight-sum register, because an exact
16-bit reciprocal needs about 3.6 to 4.5 ns of logic at SS. Each of its stages makes two restoring steps and
gives two quotient bits, while the channel sums wait in the sum ring (see Rings). The normalization
registers its operands beside the last reciprocal stage and takes stages 13 (the carry-save product) and 14
(round and select).

Coverage is always a multiple of 4, so the pass holds weights divided by 4, ``(coverage / 4) * occlusion``.
Coverage is folded into the operand, RGB x coverage / 4, and each tap's weight registers hold the occlusion,
one copy for each colour channel, because each copy feeds one channel's multipliers. ``Wsum / 4`` and
``S_ch / 4`` are formed from them. The reciprocal ``floor((2^22 - 1) / (Wsum / 4))`` equals ``r``, and
``(S_ch / 4 * r + 2^21) >> 22`` equals the result, so the scaling is exact.

A pixel that is not bypassed and whose taps at distance 4 or more all have weight 0 takes the short
reciprocal. Its weight sum comes from at most seven taps, so ``Wsum / 4`` lies between 64 and 448, and the
reciprocal is read from a table of ``floor((2^22 - 1) / d)`` for ``d`` from 64 to 448 instead of being divided
out. The choice is made in stage 2 from each tap's weight, zero for a tap that is switched off or skipped, and
from its distance, which stage 1 registers beside the weight, and a pixel with any weight at distance 4 or
more takes the divider, whatever its sum. The
short pixel's ``Wsum / 4`` is written into the sum ring with its channel sums, and the table is read from the
ring entering stage 12, where the reciprocal register takes the table's digits for a short pixel and the last
divider stage's for any other. The seven divider stages before it stay gated for a short pixel, so every pixel
keeps the latency of PASS_LATENCY. The rule is the same in both passes. In the horizontal pass the far group
is exactly the taps at distance 4 or more, but in the vertical pass it is a fixed set of slots, whose
distances change from row to row, so the far group's skip bit does not decide it. At TAPS 7 no tap lies at
distance 4, every pixel that is not bypassed is short, and the divider's stages are never clocked. The table
holds the same values as the divider, so the results do not depend on the path.

The horizontal pass takes its taps from the window. The vertical pass takes them from the line buffer, one
tap for each slot. The taps of the far group (``GROUP_B``) have a separate partial tree, described under Clock
gating and power. In the horizontal pass the far group is the taps at distance 4 and beyond. In the vertical
pass it is the fixed set of slots RADIUS + 1 to TAPS - 1, whose distances change from row to row.

Rings
~~~~~

The fields that only travel with a pixel through a pass are written once into a ring of entries and read where
they are needed, so that no register of stages 4 to 13 carries them. Each pass has two rings. Their positions
are one-hot control registers, reset to entry 0, and they rotate by one place on every edge with ``advance``
while the pass's unit gate is open, with or without a pixel. They stand still only while the pass is empty,
when no entry is in use. The entry of the pixel in stage ``n`` therefore always lies a fixed number of places
behind the newest. The pass's unit gate is open in reset, so the positions are reset even when the pass is
empty. A pixel owns its entry until it leaves the ring. The entries have no reset, since the valid bits say
which of them hold a pixel.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 14 30

   * - Ring
     - Entries
     - Content
     - Written
     - Read
   * - field ring
     - 11
     - bypass bit, short bit, centre CoC, tag, and the centre RGB of a bypassed pixel
     - entering stage 3
     - bypass bits at stages 3 to 12 and short bits at stages 4 to 10 for the wide gates and the sum ring's
       gate, the short bit at stage 11 for the reciprocal's source, the bypass bit at stage 13 for the result select, and the
       centre RGB, CoC and tag entering stage 14
   * - sum ring
     - 7
     - the three channel sums, and ``Wsum / 4`` of a short pixel
     - entering stage 5
     - entering stage 12, by the normalization's operand registers and the reciprocal table

The ``Wsum / 4`` field has a read select of its own, open only for a short pixel, so the table's input
holds still while other pixels pass. An entry is written on the edge at which its pixel enters the stage and read on the edge at which it leaves the
last stage that needs it, and a new pixel may take an entry on the edge at which the old one is read. The field
ring is written entering stage 3 and read entering stage 14, 11 edges, and the sum ring is written entering
stage 5 and read entering stage 12, 7 edges. The centre RGB is written only for a
bypassed pixel, the channel sums only for one that is not and ``Wsum / 4`` only for a short pixel, each under
its own gate. The CoC and tag are read
into registers of stage 14, so the pass's outputs leave from registers as before. A read
select is closed while the register that it feeds does not load, so its output holds still through a run of
pixels that do not use it.

Per pixel, the rings leave these registers in stages 3 to 14.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pixel
     - Registers loaded
   * - bypassed
     - one field ring entry with its centre RGB, the far group's skip bit, the round-and-select register and
       the CoC and tag registers of stage 14
   * - short
     - one field ring entry, one sum ring entry with ``Wsum / 4``, the skip bit, the weight and channel sums,
       the reciprocal register of stage 12, the normalization's operand and product registers, the
       round-and-select register and the CoC and tag registers of stage 14
   * - other
     - one field ring entry, one sum ring entry, the skip bit, the weight and channel sums, the eight
       reciprocal stages, the normalization's operand and product registers, the round-and-select register
       and the CoC and tag registers of stage 14

The valid bits and the ring positions load on every edge with ``advance``.

Output slice
~~~~~~~~~~~~

The output slice holds two beats, the head, which drives the output stream, and a spare. ``advance`` is the
inverse of the spare's valid register. A beat that arrives while the head waits for the sink goes to the
spare, and ``advance`` falls in the next cycle, so the spare holds the one beat in flight and no beat is lost.
With ``m_axis_tready`` held high the spare stays empty and the block runs at full rate.

Arithmetic
----------

The reference model defines every bit with the forms below, and the RTL and the testbench match it exactly.
``d`` is the pixel's disparity, ``c_t`` is the CoC of a tap, ``c_c`` is the CoC of the centre, ``k`` is the
tap's distance and ``v`` is one colour channel of a tap.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Definition
   * - active radius
     - ``R`` is the frame's maximum-radius field. A field of 0 reads as 1, and a field above RADIUS reads as
       RADIUS.
   * - product
     - ``p = (d - focus) * gain``, signed, 19 bits.
   * - CoC
     - ``c = sat((p + 32) >>> 6, -4R, 4R)``, an arithmetic shift, which equals
       ``sat(floor((d - focus) * gain / 64 + 1/2), -4R, 4R)``. It is in quarter pixels, within ±32 at
       RADIUS 8, and stored as 8-bit two's complement.
   * - coverage
     - ``16`` for ``k = 0``, otherwise ``clamp(16 + 4 * (abs(c_t) - 4k), 0, 16)``.
   * - occlusion
     - ``16`` for ``c_t >= c_c``, otherwise ``clamp(16 - (((c_c - c_t) * ramp) >> 2), 0, 16)``.
   * - weight
     - ``w = coverage * occlusion``, from 0 to 256.
   * - sums
     - ``S_ch = sum(w * v_ch)`` for each channel and ``Wsum = sum(w)``, both exact.
   * - reciprocal
     - ``r = floor((2^24 - 1) / Wsum)``, 16 bits.
   * - result
     - ``min(1023, (S_ch * r + 2^23) >> 24)``.

The centre tap always has weight 256, also for a fill or drain beat. A tap other than the centre has weight 0
when it is empty (a flush bubble), in another row (horizontal pass), or in a slot that holds no row of the
current frame or is skipped (vertical pass). Fill and drain beats need no rule of their own. They carry RGB 0
and CoC 0, and a CoC of 0 has coverage 0 at every distance of one or more, so they never weigh as taps other
than the centre, in either pass. Therefore ``256 <= Wsum <= 256 * TAPS``.

In the horizontal pass, the taps of the pixel at column ``x`` are the pixels at columns ``x + j`` of the same
row, for ``j`` from -RADIUS to RADIUS, at distance ``abs(j)``. In the vertical pass, the taps of row ``r`` are
the horizontal results at the same column in rows ``r + j`` of the same frame, at distance ``abs(j)``. Each
vertical tap uses that row's stored RGB and CoC, with the centre row's CoC as ``c_c``. Both passes use the
frame's ramp. The output pixel is the vertical result with the centre's CoC.

These definitions give the following properties, which the implementation relies on.

* A weight needs 9 bits, ``Wsum`` at most 13 bits (4,352), and a channel sum 23 bits. The product
  ``S_ch * r`` stays below 1023 x 2^24, within 34 bits.
* Because ``Wsum >= 256``, ``r`` fits in 16 bits. The error of ``r`` is under 0.3 LSB at full scale.
* A flat region passes through exactly, whatever the weights. A pixel with only the centre weight keeps its
  value, since ``(256 * 65535 * v + 2^23) >> 24 = v`` for all ``v`` up to 1023.
* A tap at distance ``k > 0`` can have nonzero coverage only if ``abs(c_t) >= 4k - 3``. This reach rule decides
  which line-buffer slots are read, and it means that a horizontal tap at distance 4 or more needs
  ``abs(c_t) >= 13``. At the largest distance, 8, it needs ``abs(c_t) >= 29``, which the CoC range of ±32
  allows.
* The clamp ``min(1023, ...)`` of the result never acts, because ``S_ch <= 1023 * Wsum`` and
  ``Wsum * r < 2^24``. The RTL leaves it out.
* With the reset configuration (gain 0) all CoCs are 0, only the centre has weight, and the image passes
  through unchanged.

Packets and frames
------------------

The input stream carries packets, each ending with a beat that has ``tlast``. A packet is a pixel row, a
configuration beat, an end of frame, or a reserved packet that is dropped. A frame opens with a pixel row
whose first beat has the start-of-frame bit, and each row of a frame is exactly W beats. The spine sends each
stripe as its own frame, with a start of frame on its first row and an end-of-frame packet after its last row.
W includes the overlap columns on both sides of the stripe, which the compositor discards. The output frame
has exactly as many rows and beats as the input frame.

A row that ends early is completed by the decoder with fill beats, and a row with extra beats loses them up to
its ``tlast``. Both are flagged on the output row's last beat. At the end of a frame the decoder generates
RADIUS drain rows of masked beats, at the frame's measured row period, so that the last RADIUS rows leave with
the same latency as the others. Fill and drain beats carry RGB 0 and CoC 0, so they have no weight wherever
they are taps other than the centre.

A configuration packet is written at once to the decoder's shadow set, which is copied to the decoder's active
set when a start-of-frame row is taken. Each section that reads a setting keeps a copy of it. The sections
are the decoder (W, and the copy that the others load from), the CoC unit (radius and ramp), the horizontal
pass (ramp), and the line buffer with the vertical pass (ramp). Each section loads its copy from the section
before it, on the same clock edge at which the start-of-frame beat enters the register where that section
first uses the setting. The CoC unit keeps no copy of focus and gain: its subtractor and multiplier sit at its
input and read them from the decoder's active set, which is loaded on the edge at which the start-of-frame
beat enters the decoder's output register, so every beat of the frame before has already passed that input.
A new configuration therefore never reaches a pixel of the frame before it, drain rows included.

The bit fields, the reset values, the drain schedule and the outcome of each unusual sequence are given in the
Luverne-DOF interface.

Pipeline
--------

One registered signal, ``advance``, computed from the output slice's occupancy, enables all stage registers,
the window shift and the decoder. When ``advance`` is low, all stages hold. Backpressure at the output lowers
``advance`` in the cycle after a second beat reaches the output slice while its head waits (section Output
slice). Stage registers load on ``advance & valid_in``, and valid bits load on ``advance``. Datapath registers
have no reset. Valid bits, counters, state and the output slice's control
registers have a synchronous reset from the reset tree.

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Section
     - Module
     - Cycles
   * - input slice
     - ``dof_input_slice``
     - 1
   * - packet decode
     - ``dof_decode``
     - 1
   * - CoC (subtract and multiply, then round and saturate)
     - ``dof_coc``
     - 2
   * - horizontal window, entries 0 to RADIUS
     - ``dof_hwindow``
     - RADIUS + 1 (9)
   * - horizontal weights
     - ``dof_pass``
     - 2
   * - weight and channel sums in carry-save trees
     - ``dof_pass``
     - 2
   * - reciprocal, two quotient bits a stage, or the table for a short pixel
     - ``dof_reciprocal``, ``dof_reciprocal_table``
     - 8
   * - normalization multiply, then round and select
     - ``dof_normalize``
     - 2
   * - line buffer, L0, the macros' own edge and the read register
     - ``dof_linebuf``, ``dof_sram``
     - 3
   * - vertical pass, the same stages as the horizontal pass
     - ``dof_pass``
     - 14
   * - output slice
     - ``dof_output_slice``
     - 1
   * - total beyond RADIUS row times
     -
     - 45

The bench measures the total as the figure ``latency_extra_cycles`` (see Targets). On the RTL it agrees with
the table, with rows back to back and with a constant row period, and at TAPS 15 it is 44. The total leaves
11 cycles to the limit, which are kept for timing. They are not used to absorb the gating logic, which is
designed into the existing stages.

Line buffer
-----------

The line buffer has TAPS slots, each a ``fakeram_256x64`` behind ``dof_sram``. A slot holds one row of
horizontal results, one word for each column. Each horizontal result is registered once (L0) and broadcast to
all slots. On the macros' next edge the write slot ``wslot`` writes it at address ``col``, and the other slots
read address ``col`` when their reach allows. The read data are registered (L2), so the line buffer takes
three cycles. The current row reaches the vertical pass through a bypass from L0, registered beside the macro
access (L1), so the write slot's tap is the current row and a macro is never read and written in the same
cycle. At TAPS 17 one slot is written and up to 16 are read in each cycle. ``wslot`` advances after each
``eol`` result, so row ``r + RADIUS`` is written into the slot that held row ``r - RADIUS - 1``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word bits
     - Content
   * - 29:0
     - RGB of the horizontal result, as {B, G, R}
   * - 37:30
     - CoC of the pixel, signed
   * - 63:38
     - written as 0 and never read

The slot table keeps, for each slot, a valid bit (the slot holds a row of the current frame), the row error
flag and the row's reach, ``ceil(m / 4)`` for the largest ``abs(CoC)`` ``m`` of the row's pixels. Fill and
drain pixels have CoC 0 and never raise it. All valid bits are cleared when the start-of-frame result enters,
so the memories need no reset and the first and last RADIUS rows of a frame are blurred with fewer taps. For
the row being written, slot ``s`` has age ``(wslot - s) mod TAPS`` and distance ``k = abs(age - RADIUS)``, from
0 to 8. The centre is the slot of age RADIUS. A slot is read when it is valid and its reach is at least ``k``,
which is the reach rule under Arithmetic and always holds for ``k = 0``. The reads of a row are decided at the
end of the row before it. A slot that is not read keeps its ``ce`` low and its read register gated, and its
skip bit is set, which gives its tap weight 0.

A vertical result is a real output beat only if the centre slot is valid, so the results for rows above the
frame are discarded. The output tag is {``sof``, ``eol``, ``rowerr``}. ``sof`` is set on the first real output
beat of the frame, whose centre row is the frame's first row, at ``col`` 0. ``rowerr`` is the centre row's
flag, on ``eol``.

During a stall the macros get the address whose data are on ``rd_out``, with ``ce`` held and ``we`` low, so the
read repeats and no column is lost. The macro drives X on ``rd_out`` after an edge without ``ce``, which the
re-read avoids. The platform's simulation model of ``fakeram_256x64`` ORs new data into the old word, so the
project has its own model with plain writes and X after an edge without ``ce``, and all simulations use it.

Clock gating and power
----------------------

Clock gates are ``ICGx1_ASAP7_75t_R`` inside ``dof_clock_gate`` (pins CLK, ENA, SE and GCLK), with SE on
``scan_en``. Every register group sits behind a gate that is enabled in the cycle before the edge by its stage
valid and ``advance``. Each pass also has a unit gate above its stage gates, enabled by the pass's input valid
or any valid inside the pass, so that it is open on the edge that captures the first pixel after an idle time.
Nearly all flops sit behind a gate, and their share is one of the targets. An idle block clocks only the root
of the tree, the SRAM clock buffers, the control registers and the two slices.

The SRAM clock pins are not gated. They hang on early buffers of the tree (see Clock tree), and ``ce``
selects the edges at which a macro reads or writes.

Gating by stage alone does not reach the partial-load target, because the window, the read registers and the
reciprocal and normalization pipelines would still clock on every beat. Six gates therefore depend on the
data.

1. Operand isolation. A tap's RGB operand register loads only when its weight is nonzero. A weight register
   that goes to zero loads the zero once and then holds it unclocked, so a tap without weight keeps its
   multipliers still. The occlusion subtractor of a tap takes the tap's CoC and the centre's CoC only while
   the tap is switched on and its coverage is nonzero, and zeros otherwise, so a tap that cannot weigh
   keeps it still. An older window entry whose live bit is clear therefore holds its subtractor still,
   although its stale word may still cover.
2. Far group. The far taps have a separate partial tree and registers, gated as one whenever all their weights
   are zero. In the partial-load scene no CoC reaches 13, so the horizontal far group stays gated.
3. Centre-only bypass. A pixel whose only nonzero weight is the centre's keeps its centre RGB in the field
   ring and leaves with it at stage 14, which is exact by the identity under Arithmetic. The reciprocal, the
   normalization's operand and product registers and the sum ring stay gated for it.
4. Reach tags. A line-buffer slot whose row cannot reach the centre at its distance is not read, and its read
   register stays gated.
5. Window reach. An older window entry takes a pixel's word only while the pixel can weigh at its distance,
   as described under Window, so the words of in-focus pixels stop at the centre.
6. Short reciprocal. A pixel that is not bypassed and has no weight at distance 4 or more reads its
   reciprocal from the table described under Passes, and the divider's stages stay gated for it.

The fields that travel with a pixel through a pass are kept in rings (see Rings), so the stage gates of
stages 4 to 13 are gone and a pixel loads one entry of each ring that it uses.

A gated register holds the data of an earlier pixel or row. Every gated slot read and the gated far group
therefore carry a skip bit that forces their weights and partial sums to zero, and an older window entry a live
bit that switches its tap off, so that stale data never reach a sum.

Power is measured at TT on the routed netlist with extracted parasitics and the bench's activity, as
standard-cell power, which is the total less the macros. The full load is the workload run, with all pixels
out of focus, CoC spread over the whole range, random RGB and the sink always ready. The idle load is 20,000
cycles with ``s_axis_tvalid`` low after a drained frame. The partial load is a scene with half the pixels at
CoC 0 and the rest at ``abs(CoC) <= 12``. The power note gives the idle and partial ratios, and the same ratios
with the SRAMs included. The SRAM's Liberty charges its clock energy on every edge, whatever ``ce`` does, so
SRAM power does not fall when the block is idle. This shows in the ratios with the SRAMs included, which are
reported but are not a target.

Scan and reset
--------------

Every flop is a scan flop, ``SDFHx1_ASAP7_75t_R``. The cell has only QN, so each chain inverts the data at
each stage. The SRAMs are not scanned. ``scan_en`` drives the shift enable of the flops and the SE pin of the
clock gates, so all gates are open in shift. The RTL carries the scan ports, and the chains are inserted by
the layout flow. A scan shift simulation runs through each chain.

The floorplan swaps each flop of the netlist for its scan twin in place. After the first global placement the
flops are parted from west to east into 16 stripes of equal count, one for each chain, so the lengths of the
chains differ by one flop at most. Each chain runs up the west half of its stripe and down the east half, row
by row, so that it starts and ends near the pin edge. After the clock tree each chain is reordered so that the
flops of one clock leaf follow each other, which keeps most links within a leaf, where they need no hold
buffers. The leaves, and the flops within each leaf, keep the order up and down the stripe. The end of a chain
takes over its scan output only through buffers that serve the port alone, so no functional load is moved onto
a chain.

``scan_en`` gets a buffer at its port and a buffer tree from the placement repair. The functional constraints
hold it at 0, and a timer gives a constant net no slew, so every repair in the flow lifts that case analysis
while it runs and sets it again after: with it held, the flow read 112 ps at an SE pin where sign-off read
327 ps, over Liberty's 320 ps (layout L6).

``core_rst_n`` is registered at the port and passes through two more register levels of ``dof_reset``, whose
leaves drive the synchronous reset of the control registers only. All leaves are at the same depth, so all
control registers are reset on the same edges. The input slice's ready register also clears while the branch
above its leaf is low, so ``s_axis_tready`` falls one edge before the slice is reset and no beat transfers on
an edge that resets it. The datapath registers have no reset, and valid bits mask them. The output slice's
valid, ``tlast`` and ``tuser`` registers are reset, so no control output is unknown after reset in four-state
simulation. ``s_axis_tready`` and ``m_axis_tvalid`` stay low until the last reset stage releases. The timing
of the reset at the ports is given in the Luverne-DOF interface.

Physical plan
-------------

Size and outline
~~~~~~~~~~~~~~~~

The die is a 2:1 rectangle with its long edge south. The core lies 2.16 um inside the die on the west and
east sides and 1.08 um (four rows) on the south and north sides, and it holds 484 rows of 4,840 sites. The
core was sized for 62% utilization by the synthesized cells and macros. Whole rows and sites, and a height that
puts the SRAMs on the M4 track grid (see Floorplan), bring it to 61.3%.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - die
     - (0, 0) to (265.68, 132.84) um, 35,293 um²
   * - core
     - (2.16, 1.08) to (263.52, 131.76) um, 261.36 x 130.68 um, 34,155 um²
   * - standard cells at synthesis
     - 61,682, 9,011 um²
   * - macros
     - 17 of 16.72 x 42.0 um, 11,938 um²
   * - utilization at synthesis
     - 61.3%, 20,949 um² of cells and macros
   * - utilization after placement
     - 65%
   * - utilization at the final stage
     - 67%

The synthesis figures are those of run S2 in the run table (Runs), on the frozen RTL, and the utilization
after placement and at the final stage is that of layout L2. Buffers for fan-out, the clock tree and hold are
added in layout and are not in the synthesis count.

TAPS was set by a size rule at the first synthesis, with the settings that the sign-off flow uses (multi-Vt,
timing-driven mapping, kept registers and clock gates). TAPS was chosen within 7 to 17 to come nearest the
planned 77,000 cells. TAPS 13, 15 and 17 gave 53,118, 58,645 and 64,689 cells, so TAPS is 17 and RADIUS is 8.
The macro count follows TAPS by the same rule, so the 15 SRAMs planned with TAPS 15 become 17. Even at 17 taps
synthesis gives fewer cells than planned, so the planned size of about 77,000 cells is corrected to the
measured count, and nothing is padded. The settings and the counts are recorded in the run record First
synthesis.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``ae0a738``. The freeze covers the RTL and the SRAM's simulation model (the
folders ``rtl`` and ``sim``) as they stand at that commit, and from then on the outline above is fixed. A later
change to the RTL needs a reason from a run record, a design review or a failing test.

Floorplan
~~~~~~~~~

The SRAMs stand in a band along the north edge of the core, away from the pin edge, in nine columns. Each of the
first eight columns from the west is a stack of two SRAMs, and the ninth holds the seventeenth SRAM alone at
the top. The upper SRAMs meet the north edge of the core, so the band reaches from y 47.664 um to 131.76 um.
An SRAM has all its pins on one long edge, which faces west in R0. Neighbouring columns are mirrored, MY for
the first column and every second one after it and R0 for the others, so that each pair of columns turns its
pin edges to one shared channel and the backs of two pairs touch. The first column stands against the west edge
of the core, and the channel of the ninth column lies against the east edge.

::

   north
   +--------------------------------------------------------------+
   |+--+      +--+--+      +--+--+      +--+--+      +--+--+      |
   ||MY|  ch  |R0|MY|  ch  |R0|MY|  ch  |R0|MY|  ch  |R0|MY|  ch  |
   |+--+      +--+--+      +--+--+      +--+--+      +--+--+      |
   ||MY|  ch  |R0|MY|  ch  |R0|MY|  ch  |R0|MY|  ch  |R0|         |
   |+--+      +--+--+      +--+--+      +--+--+      +--+         |
   |                                                              |
   |  input slice, decoder,  horizontal      vertical     output  |
   |  CoC unit, window       pass            pass         slice   |
   +--------------------------------------------------------------+
     s_axis                clock, reset, scan               m_axis
   south, all pins

The five channels share equally the width that the nine columns leave, 261.36 um less nine times 16.72 um, and
are 22.175 um wide each. The floorplan stops with an error if a channel would come out narrower than 19 um,
which is 15 um of rows between two keep-outs.

Each SRAM has a keep-out of 2.0 um on all sides, in which the rows are cut, so the rows in a channel are
18.1 um wide. No rows lie between the two SRAMs of a stack or between backs that touch. The two SRAMs of a
stack stand 0.096 um apart, two M4 pitches, because abutted SRAMs break the M4 spacing rule. The lowest pin of
the upper SRAM, 0.048 um above its edge, would lie too near the obstruction of the lower one, and a narrower
gap would not leave the 0.072 um that wide M4 needs. The lower edge of every SRAM lies on a whole number of M4
pitches (0.048 um), so that its M4 pins fall on the M4 tracks.

South of the band 165 rows, 44.6 um deep, run across the whole core. At the east end, below the lone SRAM of
the ninth column, the rows of the east channel reach west to the keep-out of the eighth column. Tap cells,
``TAPCELL_ASAP7_75t_R``, stand in a checkerboard at a distance of 25 um. Each row has a tap about every 50 um,
offset by 25 um from the taps of the rows beside it. The same cell closes both ends of every row, also where a
row stops at a keep-out.

Placement is timing-driven, with no regions. In layout L2 the placer put the input slice, the decoder, the CoC
unit and the window in the south-west near the input pins, the horizontal pass in the west half of the core,
the vertical pass in the east half and the output slice in the south-east near the output pins. Most cells of
the line buffer lie in the channels beside the SRAMs. The synthesized cells fill about 44% of the 20,330 um² of
rows that the SRAMs and their keep-outs leave.

Pins
~~~~

All 126 signal pins are on the south edge, on M5. They are spread evenly over the width of the core, one every
2.074 um (261.36 um over 126), and each is moved to the nearest M5 track, so that neighbouring pins stand
2.064 or 2.112 um apart. They follow the spine's bit order, with the input stream first, then the clock, reset
and scan group, then the output stream, and the LSB of each bus at the west end. The project writes the pin
order file, which lists the pins from west to east, and the floorplan stops if the file does not name every
signal port exactly once.

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Order
     - Pins, west to east
     - Count
     - Positions
   * - 1
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[39]``
     - 40
     - 1 to 40
   * - 2
     - ``s_axis_tuser[0]`` to ``s_axis_tuser[2]``
     - 3
     - 41 to 43
   * - 3
     - ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 3
     - 44 to 46
   * - 4
     - ``core_clk``, ``core_rst_n``, ``scan_en``
     - 3
     - 47 to 49
   * - 5
     - ``scan_in[0]`` to ``scan_in[15]``
     - 16
     - 50 to 65
   * - 6
     - ``scan_out[0]`` to ``scan_out[15]``
     - 16
     - 66 to 81
   * - 7
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[39]``
     - 40
     - 82 to 121
   * - 8
     - ``m_axis_tuser[0]``, ``m_axis_tuser[1]``
     - 2
     - 122 to 123
   * - 9
     - ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 3
     - 124 to 126

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 and the clock on M4 to M7. M1 stays inside the cells, because router wires on M1
widen the cells' M1 pins over their V0 cuts, which the deck flags under rule V0.M1.AUX.3. M8 and M9 carry
power only.

The core grid has the cells' rails on M1 and M2 and straps on M9, 1.6 um wide, with each net at a pitch of
7.2 um and VDD and VSS alternating. The rails climb to every M9 strap they cross through a single-cut via
stack with pads of minimum width on M3 to M8, so that a stack closes no more than one track on each of M3 to
M7. The M9 straps are the block's supply pins.

Each SRAM has a grid of its own that joins the macro's M4 supply pins to the M9 straps. M5 straps, 0.12 um wide
at a pitch of 2.4 um, cross the M4 pins, and M8 straps, 1.6 um wide at a pitch of 10.8 um, lead up to M9. Each
crossing of an M5 and an M8 strap has a single-cut via stack with pads of minimum width, like the core's,
because a pad as tall as the M8 strap breaks the M6 width rule M6.W.2, which limits an M6 shape to 640 nm
across its direction, and the end cuts of a V7 column as tall as the strap lack the M7 enclosure of rule
V7.M7.EN.1. M8 runs over the SRAMs only,
since over the rows it would lie along the rails and cut their stacks.

Static IR drop is analysed at 0.7 V with the power of the workload run. The block has no pads and is fed by
the SoC's grid, whose lines cross the block's M9 straps every 50 um. The sign-off configuration therefore feeds
every M9 strap of each net at three points, on the lines y = 16.42, 66.42 and 116.42 um of a 50 um lattice
centred on the die: 36 straps and 108 points for VDD, 37 straps and 111 points for VSS. Feeding each strap
along its whole length would make the straps ideal and hide the drop in the block's mesh and via stacks, and
feeding only one strap of each net at each lattice position would leave the other straps to be fed through the
M1 and M2 rails, which the SoC's grid does not do (that reading gave 21.7% on layout L3). The limit under
Targets is the block's share, and the SoC's drop to these points comes on top. The measured figure is given in
the Status table of the top-level Luverne-DOF document.

The SRAM's Liberty charges 1.345 pJ on each clock edge, rising and falling, which is about 3.6 mW at 1.35 GHz,
plus 0.13 mW of leakage. That is above the 1.5 mW given for analysis. The analysis uses the Liberty figure
with no extra macro power, which is conservative, and the grid is sized for about 3.8 mW a macro, 64 mW for
the seventeen. Most of the current is therefore drawn in the macro band.

Clocking
--------

``core_clk`` is the only clock. The block is timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
in two modes.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Mode
     - ``scan_en``
     - Period
     - Use
   * - func
     - held at 0
     - 740.7 ps (1.35 GHz)
     - function
   * - shift
     - held at 1
     - 10 ns (100 MHz)
     - scan shift, every clock gate open

The clock uncertainty is 22 ps for setup and 8 ps for hold in both modes. On-chip variation is a 5% derate,
early and late, on cells and nets. The SRAM has a typical timing view only, so its delays take a 10% derate.
No timing exceptions are planned.

Stage budget
~~~~~~~~~~~~

The budget of one stage at SS, with the flop figures read from the RVT Liberty at a clock slew of 40 ps and a
load of 3 fF, is as follows.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - ps
   * - period
     - 740.7
   * - setup uncertainty
     - -22
   * - clock to QN of ``SDFHx1_ASAP7_75t_R``
     - about -105
   * - setup of ``SDFHx1_ASAP7_75t_R``
     - about -30
   * - 5% derate on about 150 ps of unshared clock path, at launch and capture
     - about -15
   * - left for logic and wires, derated
     - about 569
   * - the same at nominal SS delay (divided by 1.05)
     - about 540

About 540 ps is some 18 FO4 delays at SS, where an INVx1 with a fan-out of four takes about 30 ps. Eight
reciprocal stages give about 4.3 ns, within the 3.6 to 4.5 ns that the reciprocal needs. A clock gate's enable
has less time, since the gate's setup is about 60 ps and the gate's clock arrives ahead of its leaves by the
insertion delay of its sub-tree. The registered ``advance`` reaches each gate's enable within one cycle.

Two paths of the short reciprocal and the isolated subtractor are in series within a stage: in stage 1 the
tap's coverage decision comes before its occlusion subtractor, and entering stage 12 the ``Wsum / 4`` read
of the sum ring comes before the table and the reciprocal register's source select. The layout is held to
both by the sign-off timing, and their slack is recorded with the layout.

Clock tree
~~~~~~~~~~

The tree starts at the ``core_clk`` pin on the south edge. It is built of RVT buffers, the flavour of the
flops (``BUFx4``, ``BUFx8`` and ``BUFx12f``, with a ``BUFx16f`` at the root), for a slew of 50 ps. Its skew
limit of 88 ps lies above the part of the limit that the tree builder keeps back for what cells, legalizing
and routing add, so the tree is balanced only as far as the data paths need and no chains of buffers pad the
branches above and behind the clock gates, which run at every load; the registers' arrivals at SS then spread
over about 100 ps. Each clock gate is placed at the root of its group's sub-tree, and the unit gates of the
passes above their stage gates. The port registers of both streams are brought near the mean arrival of the
registers, from which the port budgets count, as described below.

The SRAM inputs need 50 ps of hold at all corners, so the SRAM clocks arrive about 100 ps before the mean
arrival of the registers. The SRAM clock pins are taken off the clock net while the tree is built, since the
tree builder would give them a branch of their own that it balances poorly. After the tree is built, the SRAMs
of each pin channel share one ``BUFx12f`` placed at the middle of their clock pins. The first four channels
have four SRAMs each, and the fifth has the lone SRAM of the ninth column. Each of these buffers is first fed
from the branch of the register tree nearest to it, leaving out the branches behind clock gates. It then moves
up the tree one level at a time while its SRAMs arrive later than the aim, and stays on the branch whose arrival
comes nearest to 100 ps before the registers. The levels are coarse, so the SRAM clocks lead the mean by 76 to
156 ps at SS in layout L13.

The early edge covers the hold of the write and address paths without rows of hold buffers at the macro pins,
and it gives the read path the same time in addition. The read path then has the SRAM's 218 ps
clock-to-output, 240 ps with its derate, and about 580 ps for the wires and the read register's setup, of
which 100 ps come from the early edge.

After the tree the scan chains are reordered by clock leaf (see Scan and reset). Sign-off holds every port
register within 5% of the period, 37.0 ps, of the mean arrival of all registers, and the last register of a
chain drives a ``scan_out`` port, so the port registers are taken once the chains are final. The tree builder
balances gated branches coarsely and leaves some leaves late: in layout L7 the output slice's registers came
46 to 48 ps after the mean at the south-east corner, ten levels below the root. Each port register more than
12 ps late therefore has the clock gate above it, or else the leaf buffer that drives it, moved to an earlier
net of its own clock domain within 60 um: of the eight nets whose arrival lies nearest to the one that centres
its port registers on the mean, the one that lessens most the largest excess of any port register over 12 ps,
or keeps it and lessens their sum, one move a round for four rounds. A level of the tree can be worth more
than the whole allowance, so a move may go to a branch beside an ancestor. Tree buffers that drive nothing
after the moves are removed. The 12 ps leave room for what routing adds: a leaf with a long wire gained 13 ps
between the tree's estimate and the extracted layout. The constraints are then read again with the clock
propagated, so that the port budgets count from the mean arrival of the registers in the built tree, and setup
and hold are repaired with no margin.

Throughput and latency
----------------------

The block takes and gives one pixel per cycle, 1.35 Gpixel/s. A 4K120 stream in stripes of at most 256 columns
with 7 columns of overlap on each side fits as follows.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Quantity
     - Value
   * - visible columns per line
     - 3,840
   * - stripes per line, visible columns each
     - 16, 240
   * - W, with the overlap
     - 254
   * - rows per stripe frame, with the drain
     - 2,160 + 8
   * - beat cycles per video frame
     - 16 x 2,168 x 254 = 8,810,752
   * - per second at 120 frames
     - 1.057 x 10^9
   * - share of 1.35 x 10^9 cycles
     - 78.3%

The remaining 21.7% covers blanking, the packet beats and the gaps between rows. At 120 frames a second the
spine may spread its rows up to a row period of 324 cycles.

The latency follows from the table under Pipeline. A pixel of row ``r`` leaves the table's total number of
cycles after the input pixel of row ``r + RADIUS`` at the same column, which is RADIUS row periods plus that
total after its own input. This holds without stalls, with the beats of each row back to back and a constant
row period, for all rows of the frame including the drained rows, provided the end of frame arrives as the
Luverne-DOF interface requires.

Targets
-------

The bench prints ``FIGURE pixels_per_kcycle N``, which is 1000 times the pixel beats taken over the cycles
from the first to the last pixel beat of the workload's frame, rounded, with rows back to back and the sink
always ready. It also prints ``FIGURE latency_extra_cycles N``, the largest over all pixels of output cycle
minus input cycle minus RADIUS times the row period. The gaps run asserts that this latency is the same for
every pixel.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Target
     - Limit
     - Measured by
   * - setup at SS with OCV
     - slack >= 0 in func
     - sign-off timing on extracted parasitics
   * - hold at SS and FF
     - slack >= 0
     - sign-off timing on extracted parasitics
   * - throughput
     - ``pixels_per_kcycle`` >= 1000
     - workload run
   * - latency beyond RADIUS row times
     - ``latency_extra_cycles`` <= 56
     - workload and gaps runs
   * - idle power
     - <= 15% of full load
     - power ratios on the routed netlist
   * - partial-load power
     - <= 50% of full load
     - power ratios on the routed netlist
   * - flops behind clock gates
     - >= 90%
     - routed netlist
   * - SLVT cells
     - <= 35%
     - routed netlist
   * - static IR drop
     - <= 3% on each net
     - sign-off IR analysis at the feed points under Layers and power grid

The measured figures, the runs that gave them and the targets still open are kept in the Status table of the
top-level Luverne-DOF document.
