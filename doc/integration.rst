Luverne-DOF integration notes
=============================

Luverne-DOF sits in the cinematic-video path between the spine, which fetches the image in stripes, and the
compositor, which blends the blurred image with the sharp one. This note gives what the SoC must do to use the
block. The ports and their rules are in the Luverne-DOF interface, and the design and its physical plan are in
the Luverne-DOF specification.

Stream from the spine
---------------------

The spine sends each stripe as its own frame. A stripe starts with a configuration packet when the settings
change, then its first row with the start-of-frame bit, then each row as exactly W beats with ``tlast`` on the
W-th, and it ends with an end-of-frame packet. W includes the 7 overlap columns on each side. The block blurs
across the overlap, and the compositor discards those columns of the output. With TAPS 17 the horizontal
reach is 8 columns, one more than the overlap, so the outermost kept column of a stripe lacks its tap at
distance 8, which matters only where that tap's CoC is 29 quarter pixels or more. An overlap of 8 columns
removes this.

Settings take effect at the next start of frame, so a configuration packet must come before the first row of
the stripe it is meant for. After a reset the settings are back at their reset values and must be sent again.

For the fixed latency the spine keeps the beats of each row back to back and the row period constant within a
stripe. The end-of-frame packet must come no later than the next row would have started, as the Luverne-DOF
interface, section Frame end and drain, gives it. An end-of-frame packet sent right after the last row meets
this, also with rows back to back. A start of frame sent in place of the end of frame also closes the stripe,
under the same rule.

After the end of frame the block takes no input for about RADIUS row periods while it brings out the last rows.
``s_axis_tready`` falls after at most two more beats and rises when the block can take the next stripe.

Output to the compositor
------------------------

Each output row leaves RADIUS row periods plus a fixed number of cycles after its own input row. The fixed part
is the total of the table under Pipeline in the Luverne-DOF specification, which the bench measures as
``latency_extra_cycles``. The compositor delays the sharp image by the same amount. ``m_axis_tuser[0]`` marks
the first beat of each stripe, and ``m_axis_tuser[1]`` marks the last beat of a row that the block had to
repair because its input row was short or long. Each output beat also carries the pixel's own CoC for the
blend.

The sink should hold ``m_axis_tready`` high. Backpressure stops the whole block, and after at most two beats
also the input.

Reset
-----

``core_rst_n`` is a synchronous reset, active low. The SoC must drive it from a register on ``core_clk``,
because the block registers it at the port with no synchronizer, and it is timed like the stream inputs. The
clock must run during reset, and one edge with the reset low is enough. The edges on which the reset takes
effect and the first input beat can transfer are given in the Luverne-DOF interface, section Reset. Beats in
flight are lost, and ``m_axis_tvalid`` may fall without a transfer. The spine and the compositor should be
reset with the block, or discard the stripe that the reset cut.

Scan
----

``scan_en`` is held at 0 in function and at 1 for shift, which runs at up to 100 MHz. Capture runs with
``scan_en`` at 0. The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by placement. The
scan flops have only an inverting output, so each chain inverts the data at every flop, and the pattern set
must allow for it. The chain order is in the routed netlist. The SRAMs are not scanned. ``scan_en`` also opens
every clock gate, so the whole block shifts.

Clocking
--------

``core_clk`` is the only clock, at 1.35 GHz. It enters at its pin on the south edge, and the block's insertion
delay is in its Liberty views. The port budgets count from the mean clock arrival at the block's registers.
The spine's and the compositor's flops abut the block, and both streams are registered on both sides of the
boundary.

Pins
----

All pins are on the south edge, on M5, in the order of the Luverne-DOF specification, section Pins. The input
stream is at the west end with ``s_axis_tdata[0]`` first, the clock, reset and scan pins are at the middle,
and the output stream is at the east end. The pin order file is part of the hand-off.

Power
-----

The block has one supply, VDD, and its ground, VSS. They reach the block on its M9 straps. The SoC's grid must
connect to them at least at the feed points that the block's IR analysis assumes, given in the Luverne-DOF
specification, section Layers and power grid. The block's static drop limit is its share of the SoC's budget,
and the SoC's drop to those points adds to it. The power note gives the block's total power, SRAMs included.
The SRAM's Liberty charges its clock energy on every cycle, so the SRAMs' share does not fall when the block
is idle.

Hand-off views
--------------

The Makefile builds the views below from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The routed block, with the cells and macros merged.
   * - LEF
     - The abstract, with the pins on the south edge and the supply pins on M9.
   * - Liberty
     - Timing models at SS, TT and FF.
   * - netlist
     - The routed netlist, with the scan chains.
   * - SPEF
     - The parasitics of the routed block.
   * - SDC
     - The constraints of the func and shift modes.
   * - pin order
     - The order of the pins along the south edge.
   * - power note
     - The idle and partial-load ratios, also with the SRAMs included.

The SRAM has a typical timing view only, so the block's SS and FF Liberty figures for paths through the
macros are estimates.
