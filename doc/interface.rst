Luverne-DOF interface
=====================

``luverne_dof`` has one clock, ``core_clk``, a synchronous reset, ``core_rst_n``, an AXI4-Stream input that
carries pixel rows and in-band configuration, an AXI4-Stream output with the blurred pixels, and 16 scan
chains. Both streams are registered at the boundary, so neither ``tready`` has a combinational path through
the block. The values of the output pixels are defined in the Luverne-DOF specification, section Arithmetic.
This document gives what is seen at the ports, including the outcome of each sequence in which requests meet
on one resource.

The parameter TAPS (17, odd, from 7 to 17) sets RADIUS = (TAPS - 1) / 2, which is 8. It changes no port.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - The only clock.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``s_axis_tdata``
     - in
     - 40
     - Input beat, see Input stream.
   * - ``s_axis_tuser``
     - in
     - 3
     - Bit 0 start of frame, bits 2:1 packet type.
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a packet.
   * - ``s_axis_tvalid``
     - in
     - 1
     - The source offers a beat.
   * - ``s_axis_tready``
     - out
     - 1
     - The block takes the beat. Driven by a register.
   * - ``m_axis_tdata``
     - out
     - 40
     - Output pixel, see Output stream.
   * - ``m_axis_tuser``
     - out
     - 2
     - Bit 0 start of frame, bit 1 row error.
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of an output row.
   * - ``m_axis_tvalid``
     - out
     - 1
     - The block offers a beat. Driven by a register.
   * - ``m_axis_tready``
     - in
     - 1
     - The sink takes the beat.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and test enable of the clock gates. Held at 0 in function.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, bit ``i`` for chain ``i``.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, bit ``i`` for chain ``i``.

Port timing
~~~~~~~~~~~

The budgets outside the block count from the mean clock arrival at the block's registers. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 3 fF.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - func
     - shift
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - input delay 330 ps
     - input delay 4.0 ns
   * - ``s_axis_tready``
     - output delay 330 ps
     - output delay 4.0 ns
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - output delay 300 ps
     - output delay 4.0 ns
   * - ``m_axis_tready``
     - input delay 300 ps
     - input delay 4.0 ns
   * - ``core_rst_n``, ``scan_en``, ``scan_in``
     - input delay 330 ps
     - input delay 4.0 ns
   * - ``scan_out``
     - output delay 300 ps
     - output delay 4.0 ns

Input stream
------------

A beat transfers on a rising edge of ``core_clk`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. The block reads a beat only when it transfers. A packet is a sequence of beats that ends with a beat
whose ``s_axis_tlast`` is high. The first beat of a packet is the first beat after reset or after a beat with
``tlast``. The packet type is read from bits 2:1 of ``s_axis_tuser`` on the first beat only.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Type
     - Packet
     - Effect
   * - 0
     - pixel row
     - A row of the open frame. Bit 0 of ``s_axis_tuser`` on its first beat marks the first row of a frame.
   * - 1
     - configuration
     - The first beat writes the configuration, see Configuration.
   * - 2
     - end of frame
     - The first beat closes the open frame, see Frame end and drain.
   * - 3
     - reserved
     - Dropped.

For types 1 to 3 only the first beat acts, and the block drops any further beats up to and including the next
beat with ``tlast``. Bit 0 of ``s_axis_tuser`` is read only on the first beat of a pixel row.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of a pixel beat
     - Content
   * - 9:0
     - R, unsigned
   * - 19:10
     - G, unsigned
   * - 29:20
     - B, unsigned
   * - 39:30
     - disparity, unsigned

Rows and frames
~~~~~~~~~~~~~~~

A frame opens with a pixel row whose first beat has ``s_axis_tuser[0]`` set, and it stays open until an
end-of-frame packet or the next start of frame closes it. Each row of a frame has exactly W beats, with
``tlast`` on the W-th. A row that ends early is completed with fill beats, and a row without ``tlast`` on its
W-th beat loses the beats after the W-th up to and including its ``tlast``. Either repair sets the row error
flag. While the decoder generates fill beats it takes no input. Pixel rows with no open frame are dropped.

Configuration
-------------

The configuration has no register port. It is written by a configuration packet, whose first beat carries the
fields below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 12 46

   * - Field
     - Bits
     - Width
     - Reset
     - Meaning
   * - focus
     - 9:0
     - 10
     - 0
     - Disparity in focus, unsigned.
   * - gain
     - 17:10
     - 8
     - 0
     - Aperture gain, unsigned, with 6 fractional bits.
   * - maximum radius
     - 21:18
     - 4
     - RADIUS
     - Largest CoC in pixels. 0 reads as 1, and values above RADIUS read as RADIUS.
   * - ramp
     - 25:22
     - 4
     - 0
     - Occlusion ramp.
   * - width minus one
     - 33:26
     - 8
     - 255
     - W - 1, for W from 1 to 256.
   * - unused
     - 39:34
     - 6
     -
     - Ignored.

A configuration packet is written at once to the shadow set. The shadow set is copied to the active set when
the first beat of a start-of-frame row is taken, and that row already uses the new W. A frame uses the
settings that were in the shadow set when its first row was taken, for all its rows and its drain. The reset
values pass the image through unchanged.

Output stream
-------------

A beat transfers on a rising edge at which ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once
``m_axis_tvalid`` is high it stays high, with the beat unchanged, until the beat transfers, except at a reset.
``m_axis_tdata`` is undefined while ``m_axis_tvalid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``m_axis_tdata[9:0]``
     - R, blurred
   * - ``m_axis_tdata[19:10]``
     - G, blurred
   * - ``m_axis_tdata[29:20]``
     - B, blurred
   * - ``m_axis_tdata[39:30]``
     - the pixel's own CoC in quarter pixels, sign-extended from 8 bits
   * - ``m_axis_tuser[0]``
     - set on the first beat of each output frame (row 0, column 0)
   * - ``m_axis_tuser[1]``
     - set on the last beat of an output row whose input row was repaired
   * - ``m_axis_tlast``
     - set on the last beat of each output row (column W - 1)

An output frame has as many rows as the input frame, each of W beats, in the order of the input. The beats of
fill columns are computed like the others, with the fill beat's RGB 0 and CoC 0 at the centre. The output
sequence does not depend on the timing of the input or the sink.

Flow control
------------

``s_axis_tready`` is a register, so the input slice has two entries. When the block stops taking input, for a
fill, a drain, a start of frame that waits for a drain, or backpressure at the output, the slice may still
take up to two beats, which wait in it, and ``s_axis_tready`` then stays low until the block takes input
again. A start-of-frame beat that waits for a drain stays in the slice and is one of them. The decoder takes
input again in the advancing cycle after the last fill or drain beat. The block does not rely on the source
holding a beat that has not transferred.

Backpressure at the output stops the whole pipeline, the decoder and its fill and drain included, in the cycle
after a second beat reaches the output slice while its head waits, and the pipeline runs again in the cycle
after the head transfers. With output beats back to back, a stall in which ``m_axis_tready`` is low at S edges
therefore stops the pipeline for S cycles. While bubbles follow the waiting beat, the pipeline and the input
run on. The block runs at one beat per cycle while ``m_axis_tready`` stays high. Gaps at the input are allowed
anywhere. They delay the pixels behind them and change no output value.

Frame end and drain
-------------------

The decoder measures the row period T of the open frame, the number of advancing cycles between the first
beats of the frame's last two rows that it has taken. T is W until the frame's second row has started, and it
saturates at 65535. Cycles in which the pipeline stalls for the output are not counted, and only rows of the
open frame start a new period.

A drain starts when an end-of-frame packet, or the first beat of the next start-of-frame row, is decoded while
a frame is open. Drain row 1 starts at the later of two cycles, the start of the frame's last row plus T, and
the cycle in which that packet is decoded. The decoder may emit the first drain beat in that same cycle. Each
further drain row starts T cycles after the one before it. A drain row is W masked beats on consecutive
advancing cycles, and the RADIUS drain rows bring out the frame's last RADIUS rows. The decoder takes no input
from the decode of the packet that started the drain until the last drain beat, and the frame closes then. A
start-of-frame row that started the drain is taken next.

The last RADIUS rows keep the fixed latency when the packet that starts the drain transfers no later than the
first beat of a next row would have, that is, at most T cycles after the first beat of the last row. With
rows back to back and the end-of-frame packet right after the last row this holds, so the latency is the same
for every pixel. Each cycle by which the packet comes later delays the drained rows by one cycle.

Reset
-----

``core_rst_n`` is sampled on the rising edges of ``core_clk``, and the clock must run during reset. Let edge
``n`` be the first edge at which ``core_rst_n`` is low. The control logic is reset on edge ``n + 3`` and on
each edge after it while the reset lasts. Let edge ``m`` be the first edge after ``n`` at which ``core_rst_n``
is high. The last edge that resets the control logic is ``m + 2``. One edge with ``core_rst_n`` low is enough.

* ``s_axis_tready`` is low from edge ``n + 2`` until edge ``m + 3``, so no input beat transfers on an edge that
  resets the control logic. ``m_axis_tvalid`` is low from edge ``n + 3`` until edge ``m + 3``. The first input
  beat can transfer on edge ``m + 4``.
* ``m_axis_tuser`` and ``m_axis_tlast`` are 0 from edge ``n + 3``, so no control output is unknown after reset.
* Beats that transferred at the input up to edge ``n + 2`` and have not yet left are lost. A beat offered at
  the output and not taken by edge ``n + 3`` is withdrawn.
* The shadow set, the active set and the copies of the CoC unit and the horizontal pass return to their reset
  values, no frame is open, and the next input beat is the first beat of a packet. The line buffer then holds
  no row of any frame. The line buffer's copy of the ramp, for the vertical pass, has no reset and keeps its
  value: it is loaded from the start-of-frame beat of each frame before any pixel of that frame reads it, so
  no output depends on its value after a reset.

The block has one reset and one clock, so a reset always resets the whole block.

Conflicts and unusual sequences
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Sequence
     - Outcome
   * - configuration packet between the rows of an open frame
     - Written to the shadow set at once. The open frame and its drain keep their settings, and the next frame
       uses the new ones.
   * - several configuration packets before a start of frame
     - The last one before the start-of-frame row takes effect.
   * - configuration packet while a fill or a drain runs
     - It waits in the input slice and is written after the fill or drain, with the same outcome as above.
   * - start of frame while a frame is open
     - The open frame is drained and closed, and all its rows leave. The start-of-frame row is then taken, the
       shadow set is copied, and the new frame opens. The new frame's first output beat has
       ``m_axis_tuser[0]``.
   * - start of frame with no frame open
     - The frame opens with this row.
   * - short row (``tlast`` on beat ``n`` < W)
     - Completed with W - n fill beats, during which no input is taken. The output row has W beats and
       ``m_axis_tuser[1]`` on its last beat.
   * - long row (no ``tlast`` on beat W)
     - Beats after the W-th are dropped up to and including the one with ``tlast``. The output row has W beats
       and ``m_axis_tuser[1]`` on its last beat.
   * - start-of-frame row that is short or long
     - The frame opens with the shadow W, and the row is repaired and flagged as any other.
   * - end of frame with a frame open
     - Starts the drain, see Frame end and drain. The frame is closed after the last drain beat.
   * - end of frame with no frame open
     - Dropped.
   * - end of frame later than the next row would have started
     - The last RADIUS rows leave late by the difference. Their values are unchanged.
   * - row period above 65535 cycles
     - T saturates, so the drain rows come 65535 cycles apart and the last rows leave earlier than the fixed
       latency would give. Their values are unchanged.
   * - reserved packet (type 3)
     - Dropped up to and including its ``tlast``. Nothing else changes.
   * - pixel row with no open frame
     - Dropped up to and including its ``tlast``, with no output and no error flag.
   * - ``s_axis_tuser[0]`` on a beat other than a pixel row's first
     - Ignored.
   * - ``s_axis_tuser[2:1]`` on a beat other than a packet's first
     - Ignored.
   * - extra beats of a one-beat packet (types 1 to 3)
     - The first beat has acted. The rest are dropped up to and including the next beat with ``tlast``,
       whatever they carry. A one-beat packet without ``tlast`` therefore also swallows the packets after it,
       up to the next beat with ``tlast``.
   * - reset in mid-traffic
     - See Reset. Output may stop at any beat, and a partial frame is not completed.
   * - first beat after reset
     - It is the first beat of a packet. A pixel row without ``s_axis_tuser[0]`` is dropped, since no frame is
       open. A configuration packet or a start-of-frame row is taken as usual.
   * - backpressure during a drain or a fill
     - The drain or fill holds with the pipeline and goes on when ``m_axis_tready`` returns. Drain timing
       counts advancing cycles only. The input slice may take up to two beats, which wait until the drain
       or fill ends.
   * - backpressure while the input streams
     - Once the pipeline stops, the input slice takes at most two more beats, and ``s_axis_tready`` falls.
   * - the write and the sixteen reads at one column
     - No conflict. The slot being written is not read in that cycle, because its tap is the current row from
       the bypass. The other slots return their stored rows, and the new word is read for later rows. The
       order is free.
   * - stall while the line buffer reads a column
     - The read is repeated during the stall, and no column is lost.
   * - frame of fewer rows than RADIUS + 1
     - All its rows leave during the drain, blurred with the rows that exist.
   * - W = 1
     - Each row is one beat. The horizontal taps all lie in other rows, so only the vertical pass blurs.
   * - gap inside a row
     - The row goes on when beats return, and the pixels behind the gap leave later. Once a row has started,
       the last pixels of the row before it move only with its beats, so a gap within its first RADIUS beats
       delays them too.
