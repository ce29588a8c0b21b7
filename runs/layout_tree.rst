Layout L11: the clock tree above the gates of L9 with the spare cells
=====================================================================

Layout L10 added the 37 spare groups to layout L9 and came out with a tree above the clock gates of 91 buffers
instead of 64 (``layout_spares.rst``). That tree runs at every load, so its power rose from 1.02 to 1.33 mW in
every run, the idle ratio from 3.1% to 3.7% and the partial-load ratio from 54.0% to 54.2%. Layout L11 finds
the cause and removes it.

Where the extra buffers sit
---------------------------

``scripts/clock_root_tree.py`` follows the clock port through buffers alone, so that it counts the tree above
the clock gates, and with ``--list`` prints each buffer with its place and loads. On the final DEFs of L9 and
L10 it printed::

    buffers: 64, 22 BUFx12f_ASAP7_75t_R, 1 BUFx16f_ASAP7_75t_R, 14 BUFx4_ASAP7_75t_R, 27 BUFx8_ASAP7_75t_R
    buffers that drive a single buffer: 11
    sinks: 17 SRAM, 75 clock gate, 119 register

    buffers: 91, 68 BUFx12f_ASAP7_75t_R, 1 BUFx16f_ASAP7_75t_R, 5 BUFx4_ASAP7_75t_R, 17 BUFx8_ASAP7_75t_R
    buffers that drive a single buffer: 31
    sinks: 17 SRAM, 75 clock gate, 119 register

Both trees reach the same 211 sinks. Given a DEF without the clock net, the script stopped with
``clock-root-tree: /tmp/noclk.def has no net core_clk``. Sorted by place, the buffers of the two trees lie as
follows.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Region
     - L9
     - L10
     - L11
   * - pin channel at x 125 to 160 um, above y 95 um
     - 16 (3 ``BUFx12f``)
     - 31 (27)
     - 16 (3)
   * - rows below y 30 um, along the pins
     - 19 (6)
     - 36 (20)
     - 19 (6)
   * - elsewhere
     - 29 (13)
     - 24 (21)
     - 29 (13)

Of the 27 extra buffers, 15 sit in the middle pin channel of the SRAM band and 17 along the south edge, while
five fewer sit elsewhere. In the channel L10 has chains of two or three ``BUFx12f`` in front of the line
buffer's 57 registers that no clock gate drives (three leaves of 17 to 21 registers, against five of 11 or 12
in L9) and in front of single clock gates of the line buffer's gate slots. Along the south edge it has the
same kind of chains in front of leaves of registers of the decoder, the reset synchronizers, the input slice
and the horizontal window. A buffer whose only load is another buffer adds delay and no drive: L10 has 31 of
them, L9 11.

Which step made them
--------------------

The tree stage builds the tree, hangs the SRAMs' clock pins on it (five buffers) and moves late port
registers up it, and the later stages move one port register. Run alone on the placed database, the tree
builder gave 60 buffers above the gates on L9's placement and 86 on L10's, so the builder itself made the
difference, and the project's own steps added the same five buffers to both. Its report gives the same
picture::

    L9    Created 1325 clock buffers.  Leaf buffers 1062  Max level 10  Latency 416.7 - 443.2 ps, skew 26.6 ps
    L10   Created 1014 clock buffers.  Leaf buffers 816   Max level 12  Latency 425.2 - 446.8 ps, skew 21.7 ps

On L10's placement the builder drew the trees below the gates with fewer and fuller leaves, and balanced them
against the ungated branches with delay chains above the gates. The chains are the balancing, not slew repair:
every buffer in them drives one buffer a few um away.

The builder was then run on L10's placement with the 481 spare cells deleted first. It gave the same 86
buffers, so the spare cells in the rows were not what it worked around. What differed was the placement of
the logic. In L10 the groups were created after global placement and legalized together with the logic,
which moved every cell by 0.43 um on average and the registers by up to 11.4 um (91 by more than 2 um). The
sinks of the tree above the gates moved by 0.52 um on average and 5.4 um at most. That was enough for the
builder to cluster and balance the leaves differently.

Fix
---

The groups are still planned on the global placement, at the same 37 points, but they are now created after
the logic has been legalized and improved, and moved into free sites with every other cell locked where it
stands (``flow/spares.tcl``). The logic then keeps L9's placement to the last cell, and the tree builder drew
L9's tree again: 60 buffers of its own, 1325 in all, 1062 leaves. The groups now spread a little further
around their points, and the farthest control register lies 23.9 um from a spare of some kind (limit 25 um,
21.4 um in L10).

The route stage of the first L11 build took out the buffers of three data inputs (``s_axis_tdata[21]``,
``[26]`` and ``[27]``) in its setup repair and joined their logic to the ports, which sign-off's electrical
check failed. A run in which the repair held every port buffer by ``dont_touch`` ended 39 ps short of setup by
the flow's estimate, so that was dropped. The stage now gives a buffer back to every data port whose net
reaches anything but a buffer after the repair, before legalization and detailed routing (eight ports in L11,
the three inputs and five scan inputs).

Results
-------

Sign-off run ``l11t`` (``signoff run signoff/luverne_dof.toml --only
slack,electrical,clocks,corners,parasitics,routing``) passed all six checks on L11, and the power check ran on
the same layout. L9's power figures are those of ``make check-power`` on the L9 database
(``layout_spares.rst``), and L10's those after run ``full13``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - L9 (``full12``)
     - L10 (``full13``)
     - L11 (``l11t``)
   * - tree above the gates, buffers
     - 64
     - 91
     - 64
   * - of them ``BUFx16f``, ``BUFx12f``, ``BUFx8``, ``BUFx4``
     - 1, 22, 27, 14
     - 1, 68, 17, 5
     - 1, 22, 26, 15
   * - buffers that drive a single buffer
     - 11
     - 31
     - 11
   * - its power at full load, idle, partial load, in focus, near blur (mW)
     - 1.023 at each
     - 1.333 at each
     - 1.023 at each
   * - idle power ratio
     - 3.1% (1.44 of 46.8 mW)
     - 3.7% (1.72 of 46.1 mW)
     - 3.1% (1.44 of 46.8 mW)
   * - partial-load power ratio
     - 54.0% (25.31 of 46.85 mW)
     - 54.2% (25.0 of 46.1 mW)
     - 54.1% (25.32 of 46.83 mW)
   * - setup at SS, func
     - +8.0 ps
     - +11.0 ps
     - +1.8 ps
   * - hold at FF, func
     - +10.4 ps
     - +13.3 ps
     - +10.5 ps
   * - port skew at SS
     - 32.2 ps
     - 15.3 ps
     - 31.8 ps
   * - farthest control register from a spare of each kind
     - n/a
     - 21.4 um
     - 23.9 um

The tree above the gates of L11 is L9's, at 1.023 mW in every run. The partial-load ratio is 54.06%, which
prints as 54.1%, against 54.03% in L9. The difference is 0.006 mW more in the partial run and 0.018 mW less at
full load, in the registers and the logic outside the clock tree, and comes from the routing and repair, which
differ between L9 and L11 after the spare groups took free sites and the port buffers came back. No run looked
further into it. Setup at SS is 9.2 ps below L10's and 6.2 ps below L9's, and no run looked for the cause. The
port skew is L9's, inside the 37.0 ps that sign-off allows.

The whole sign-off runs ``full16`` (``--record``) and ``full17`` (``make signoff`` from a clean checkout) on
L11 gave the same setup, hold, port skew and IR figures as run ``l11t``, and ``make check-clock`` after
``full17`` put the farthest port register 30.8 ps from the mean (limit 37.0 ps).
