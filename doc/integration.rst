Luverne-DOF integration notes
=============================

Luverne-DOF sits in the cinematic-video path between the spine, which fetches the image in stripes, and the
compositor, which blends the blurred image with the sharp one. This note gives what the SoC top must provide and
what it can rely on. The ports and their rules are in the Luverne-DOF interface, and the design and its physical
plan are in the Luverne-DOF specification.

Figures taken from the layout come from sign-off run full21 on layout L13. The tables that hold them are generated
from the build outputs by ``make integration-tables``, which stops if an input is missing or cannot be read, so
a new layout gets new tables.

Stream from the spine
---------------------

The spine sends each stripe as its own frame. A stripe starts with a configuration packet when the settings
change, then its first row with the start-of-frame bit, then each row as exactly W beats with ``tlast`` on the
W-th, and it ends with an end-of-frame packet. W includes the overlap columns on both sides of the stripe. The
block blurs across the overlap, and the compositor discards those columns of the output. The vertical pass needs
no overlap, because a stripe holds the whole height of the image.

With TAPS 17 a pixel's horizontal taps reach 8 columns to each side, one more than the spine's overlap of 7
columns. The outermost kept column of a stripe then lacks its tap at distance 8, which lies in the next stripe,
and it differs from a blur over the whole line wherever that tap's CoC is 29 quarter pixels or more (the reach
rule in the Luverne-DOF specification, section Arithmetic). The SoC must choose one of the settings below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Overlap on each side
     - Maximum-radius field
     - Effect
   * - 8 columns
     - 8 (RADIUS)
     - Every kept column has all its taps, and the blur reaches the full radius of 8 pixels. W is at most 256,
       so a stripe keeps at most 240 columns, and a 3840-column line still needs 16 stripes. The beats of a
       4K120 frame take 78.9% of the cycles instead of the 78.3% of the Luverne-DOF specification, section
       Throughput and latency, and the longest row period at 120 frames a second stays 324 cycles.
   * - 7 columns
     - 7 or less
     - The CoC saturates at 28 quarter pixels or less, so no tap at distance 8 ever has weight and the seams are
       exact. The largest blur radius is then 7 pixels, in both directions.
   * - 7 columns
     - 8
     - Not allowed. A seam column differs from the full-line blur where a neighbour 8 columns away, across the
       seam, has a CoC of 29 quarter pixels or more.

For the fixed latency the spine keeps the beats of each row back to back and the row period constant within a
stripe. The end-of-frame packet must come no later than the next row would have started, as given in the
Luverne-DOF interface, section Frame end and drain. An end-of-frame packet sent right after the last row meets
this, also with rows back to back. A start of frame sent in place of the end of frame also closes the stripe,
under the same rule. After the end of frame the block takes no input for about RADIUS row periods while it brings
out the last rows. ``s_axis_tready`` falls after at most two more beats and rises when the block can take the
next stripe.

Configuration
-------------

The configuration has no register port. It travels in band as a one-beat packet with ``s_axis_tuser[2:1]`` at
1 and ``tlast`` set. Its fields (focus, gain, maximum radius, ramp and width minus one) are given in the
Luverne-DOF interface, section Configuration. The spine writes width minus one as W - 1 and the maximum radius as
chosen above. The packet is written to a shadow set at once and takes effect at the next start of frame, so it
must come before the first row of the stripe it is meant for. The last packet before a start-of-frame row wins.

The reset values pass the image through unchanged (gain 0), with W 256 and the maximum radius at RADIUS. They
are not the settings of a stripe, so the spine must send a configuration packet after every reset before the
first start-of-frame row.

Reset
-----

``core_rst_n`` is a synchronous reset, active low. The SoC must drive it from a register on ``core_clk``,
because the block registers it at the port with no synchronizer, and it is timed like the stream inputs. The
clock must run during reset, and one edge with the reset low is enough. With ``n`` the first edge at which the
reset is low and ``m`` the first edge after it at which the reset is high, ``s_axis_tready`` is low from edge
``n + 2`` and ``m_axis_tvalid`` from edge ``n + 3``, both to edge ``m + 3``, and the first input beat can
transfer on edge ``m + 4``. That beat is the first beat of a packet, and a pixel row without the
start-of-frame bit is dropped because no frame is open. The Luverne-DOF interface, section Reset, gives the
full sequence.

Beats in flight are lost at a reset, input beats that transferred up to edge ``n + 2`` among them, and
``m_axis_tvalid`` may fall without a transfer, which the AXI4-Stream rules do not otherwise allow. The spine
and the compositor should be reset with the block, or discard the stripe that the reset cut.

Output to the compositor
------------------------

Each output row leaves RADIUS row periods plus a fixed number of cycles after its own input row. The fixed part
is the total of the table in the Luverne-DOF specification, section Pipeline, which the bench measures as
``latency_extra_cycles``. The compositor delays the sharp image by the same amount. ``m_axis_tuser[0]`` marks
the first beat of each stripe, and ``m_axis_tuser[1]`` marks the last beat of a row that the block had to
repair because its input row was short or long. Each output beat also carries the pixel's own CoC for the
blend.

The sink should hold ``m_axis_tready`` high. Backpressure stops the whole block once the output slice is full,
and after at most two more beats also the input.

Clocking
--------

``core_clk`` is the only clock, at 1.35 GHz (740.7 ps) in function and at up to 100 MHz in scan shift. It enters
at its pin on the south edge. The tables give the insertion delay of the block's tree at each corner.

.. include:: integration_tables.rst
   :start-after: .. begin clock
   :end-before: .. end clock

The constraints set every port delay against the register whose clock arrives nearest the mean arrival of all
registers, so every port budget counts from the mean arrival of the registers and not from the clock pin.
Sign-off's mean also holds the delay of the ``BUFx2_ASAP7_75t_R`` that the constraints put on every input, and
the SoC's own driver takes its place. The SoC must clock the spine's and the compositor's flops at the boundary
at the block's mean arrival, so its tree treats ``core_clk`` as a sink whose insertion delay is the mean from
the pin, at the transition that the SoC drives. The Liberty views leave the driver out as well, and their min
and max clock tree paths are the extremes of the tree, from which the budgets do not count.

With that clock, the budgets in the Luverne-DOF interface, section Port timing, read as follows. An input delay
is the time from the mean arrival to the latest change at the pin, so the spine's clock-to-output and wire to an
input pin must fit in it. An output delay is the time that the path from the pin to the capturing flop may
take, its setup included. The minimum delays are 0, so the SoC's data may change no earlier than the mean
arrival, and the hold of the SoC's capturing flops must be met by its own wire and clock. Both streams are
registered on both sides of the boundary.

The SRAM clocks arrive before the mean of the registers by design, about 100 ps, to cover the SRAM's input hold
(the Luverne-DOF specification, section Clock tree). The clock report's smallest insertion delay is that of a
flop, and the SRAMs' arrivals are listed apart.

Pins
----

All signal pins are on the south edge, on M5, in the order of the Luverne-DOF specification, section Pins. The
input stream is at the west end with ``s_axis_tdata[0]`` first, the clock, reset and scan pins are in the
middle, and the output stream is at the east end. The pin order file is part of the hand-off, and the generator
stops if the layout departs from it or if the layout and the abstract disagree.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Power
-----

The block has one supply, VDD, and its ground, VSS. Its supply pins are its M9 straps, which run north to
south over the whole core with VDD and VSS alternating. The M8 straps belong to the SRAMs' grids, lie over the
SRAMs and are not pins. The abstract obstructs M1 to M9 over the whole outline, so the SoC's grid reaches the
straps from the layer above M9 (Pad in the ASAP7 stack).

.. include:: integration_tables.rst
   :start-after: .. begin straps
   :end-before: .. end straps

The static IR analysis of sign-off feeds each net at fixed points, which stand for the SoC's grid. That grid
crosses the block's M9 straps every 50 um, on lines of a 50 um lattice centred on the die, so every M9 strap is
fed where each of those lines crosses it. Feeding the straps along their whole length would make them ideal
and hide the drop in the block's own mesh and via stacks. Feeding one strap of each net at each lattice point
would leave the other straps to be fed through the M1 and M2 rails, which the SoC's grid does not do (that
reading gave 21.7% on layout L3).

.. include:: integration_tables.rst
   :start-after: .. begin feed
   :end-before: .. end feed

The SoC must connect to every M9 strap of each net at least at these points. With fewer or other points the
drop in the table does not hold, and the analysis must be run again with the SoC's points. The block's limit is
its share of the SoC's budget, and the SoC's drop to these points adds to it. In run full21 the worst drop of
each net lies at an SRAM, whose current rests on the SRAM's typical view (see SRAM views). The Luverne-DOF power
note gives the block's power at TT, SRAMs included. The SRAM's Liberty charges its clock energy on every cycle,
so the SRAMs' share does not fall when the block is idle. The partial-load power target of the requirements is
not met, as listed in the Status table of the top-level Luverne-DOF document.

Scan
----

``scan_en`` is held at 0 in function and at 1 for shift. Capture runs with ``scan_en`` at 0. ``scan_en`` also
opens every clock gate, so the whole block shifts. The shift mode is timed at a period of 10 ns (100 MHz), with
the same clock uncertainty and derates as the function mode and with the port delays of the shift column in
the Luverne-DOF interface, section Port timing, counted from the same mean arrival. Sign-off run full21 passed
setup and hold in both modes at every corner. The chains are stitched after placement, so their order is in the
routed netlist. The SRAMs are not scanned and have no test bypass, so in capture the line buffer's read
registers take the SRAMs' outputs, which the pattern set must treat as unknown unless it models the macros.

The scan flops have only an inverting output, so the data invert at every flop, and a chain returns its input
inverted when it holds an odd number of inversions. The pattern set must allow for it. The table below is that
of the released layout. A metal-only ECO that takes a spare flop lengthens one chain and turns its output
inversion, and its own scan description replaces the table for the ECO's layout (see Spare cells).

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Spare cells
-----------

The block carries spare cells, so that a fix found after release can be made in the metal layers while the
base layers stay as released. A late fix in this block is expected to be a changed condition in a control unit
(a few gates), a missing qualifier on a valid or an enable, or one more register with its input logic. The
spares come in groups of 13 cells, each of which holds one of every kind that such a fix needs.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Per group
     - Use
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - inversions, and the select of a mux built from ``AO22``
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - a long new net, or delay on a path that misses hold
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
     - terms of conditions and enables
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - a qualifier added to a term, with its inversion
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - compares, parity and toggles
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - a two-input mux with a spare inverter, since the kit has no mux cell
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a new register, of the kind that every register of the design uses
   * - ``ICGx1_ASAP7_75t_R``
     - 1
     - the clock gate of the group's flop, or a new gate
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - the low tie holds every input of the group, and the high one gives a constant 1 to a fix

Layout L13 has 40 groups of 520 cells. The placement stage plans them on the global placement and creates them
once the logic is legalized, each cell in a free site near its group's point, with every other cell held where
it stands. Created earlier and legalized with the logic, as in layout L10, they moved the logic enough for the
clock tree builder to draw a costlier tree above the clock gates (run record Layout L11). One group stands at
the centre of the logic of every 40 by 30 um bin that holds 500 cells or more (26 groups), which spreads them
over the logic south of the SRAM band and in the channels. Control logic is where a fix is likeliest, so one
more group goes beside every control register that those leave more than 20 um away (14 groups in layout L13).
The control registers are those of the decoder, the input and output slices, the reset synchronizers, the line
buffer's slot, row, tag and reach registers and the passes' valid, bypass, short, skip, tag and position
registers, 722 in all. Every one of them lies within 25 um (Manhattan, from centre to centre) of a spare of
each kind, which ``make check-floorplan`` proves on the placed layout (24.5 um at most in layout L13). Within
40 um a control register has four groups in the median and two at least. Groups beside the slices keep 10 um
from the south edge, where the pins and the port registers lie.

Every input of a group, the clock pins of its flop and clock gate among them, is tied to the group's low tie
cell, and every output is open. The logic cells, the tie cells and the tie net are ``dont_touch``, so that
no repair sizes, buffers or removes them. The flop and the clock gate are not, because a ``dont_touch`` flop
stops the clock tree builder. A tied clock keeps the tree away from them, so the spares draw leakage only. An
unused spare flop stands outside the scan chains (``SE`` and ``SI`` tied low). The gated-flop check counts the
37 spare flops as flops behind no clock gate, because their clock comes from a tie cell.

An ECO connects a spare flop to a net of the clock tree: to the nearest net below the existing clock gate
that its RTL names, or, for an ungated register, through its group's clock gate, whose clock joins the nearest
leaf of the ungated tree and whose enable goes to the group's high tie cell. The flop also joins a scan chain.
The link between two chain flops that its detour lengthens least is cut, the flop before it drives the
spare's ``SI`` and the spare's ``QN`` drives the ``SI`` of the flop after it, and the spare's ``SE`` leaves
the tie for the shift enable net of that flop. The chain is then one flop longer and holds one more
inversion, so its output inversion is the opposite of the table under Scan. The ECO writes the chains of
its own layout, with their lengths and inversions, and shifts every chain of its netlist in simulation. The
README, section Making a metal-only change, gives the procedure.

SRAM views
----------

The SRAM, ``fakeram_256x64``, has a typical timing and power view only. Everything the block's figures take
from it is an estimate, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - What rests on the typical view
   * - setup and hold of the SRAM paths at SS and FF
     - The write, address and read paths of the line buffer use the typical delays with a 10% derate, twice the
       cells' derate. Their slacks, and those figures of the block's SS and FF Liberty views that these paths
       set, are estimates. No port path passes through an SRAM.
   * - SRAM clock lead
     - The early SRAM clocks are sized for the typical view's input hold of 50 ps at every corner.
   * - SRAM power
     - 1.345 pJ on every clock edge whatever the enables do, about 3.6 mW a macro at 1.35 GHz, in the total
       power of the Luverne-DOF power note.
   * - static IR drop
     - The worst drop of each net lies at an SRAM, whose current is the typical view's power.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/`` from a clean checkout once the sign-off run of
the layout is there (``make signoff-run``), and ``make check-views`` reads them back.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The routed block, with the cells and macros merged.
   * - LEF
     - The abstract, with the signal pins on the south edge, the supply pins on M9 and M1 to M9 obstructed.
   * - Liberty
     - Timing models at SS, TT and FF, with the clock tree paths and no driving cell on any input.
   * - netlist and DEF
     - The routed netlist, with the scan chains, and the routed DEF.
   * - SPEF
     - The parasitics of the routed block that sign-off extracted and timed, one file for each of SS, TT and
       FF. The kit has one set of extraction rules, so the three files hold the same extraction.
   * - SDC
     - The constraints of the func and shift modes, one file for each mode and corner. Each gives the mean early
       and late clock arrival at the registers of its corner as numbers, where the constraints in the
       repository find the arrival as they are read, so that the files stand alone.
   * - pin order
     - The order of the pins along the south edge.
   * - power note
     - The power at full, idle and partial load, also with the SRAMs included.

The hand-off SPEF files are sign-off's own extraction of the routed layout, copied from the ``parasitics/``
folder of a run of sign-off's parasitics check alone (``build/signoff/handoff``, which ``make handoff`` starts
when that folder holds no passing extraction of the routed DEF, or the folder given as ``HANDOFF_SIGNOFF``). ``make handoff`` takes them only from a run whose report gives the routed DEF the
same SHA-256 as the DEF of the build, and stops on a missing file or a run of another layout. The hand-off SDC
files measure each corner's arrival with the same file, so their arrivals are those of the parasitics that
sign-off timed. On L13 with sign-off run ``full21`` the hand-off means lie within 0.1 ps of the run's (411.77
against 411.75 ps at SS, 291.41 against 291.43 ps at TT, 225.45 against 225.42 ps at FF), and
``make check-views`` found each hand-off SPEF identical to the extraction run's. On L9 to L12 they did too.

In shift mode the check reads the cell Liberty without the clock gate's conditional arcs, because with
``SE`` held at 1 the timer passes no clock edge through the gate, and an integrator's timer with the stock
Liberty leaves the gated registers of shift mode untimed.
