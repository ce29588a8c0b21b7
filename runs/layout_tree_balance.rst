Layout L13: the tree builder's skew limit
=========================================

Layout L12 raised the partial-load ratio from 54.1% (L11) to 54.5%. Layout L13 finds the cause in the tree
stage's settings and mends it there, with L12's RTL, synthesis and placement unchanged.

Where L12's power went
----------------------

``make check-power`` was run again on the saved L11 database (run ``p11``, ``CHECK_DIR`` and ``PNR_DIR`` set
to a copy outside the build): it gave L11's figures to the last digit, 54.1% (25.317 of 46.829 mW), so the
check is repeatable and the two layouts can be set side by side unit by unit. Against L11, L12's clock column
rose by 0.93 mW in the partial run and by 1.17 mW at full load, and the per-unit report shows where:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Partial run, mW (``power_units.txt``)
     - L11 (``p11``)
     - L12 (``l12t``)
     - L13 (``l13t``)
   * - clock root (the tree above the clock gates)
     - 1.023
     - 1.180
     - 1.071
   * - trees behind the two unit gates
     - 0.553, 0.532
     - 0.659, 0.630
     - 0.478, 0.480
   * - trees behind the stage gates of both passes
     - 0.315, 0.242
     - 0.331, 0.297
     - 0.286, 0.247
   * - trees behind the line buffer's three gates
     - 0.169, 0.109, 0.101
     - 0.131, 0.123, 0.125
     - 0.111, 0.109, 0.089
   * - these trees together, which run in every cycle of the partial run
     - 3.044
     - 3.476
     - 2.871
   * - trees behind the window entries' gates
     - 0.632
     - 0.819
     - 0.712

The tree above the clock gates accounts for only part of the rise. Power d that runs at every load enters
both terms of the ratio r = P / W and moves it by about d (1 - r) / W, so L12's 0.157 mW more there account
for 0.15 of the 0.4 points, not 0.3 as the record of layout L12 had it. The trees behind the gates that are
open through the whole partial run cost 0.27 mW more again, and they are the same kind of tree.
``scripts/clock_root_tree.py``, which now also counts the tree behind one clock gate (``--gate``), found on
the tree-stage DEFs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Buffers (of them driving a single buffer)
     - L11
     - L12
     - L13
   * - above the clock gates
     - 65 (11)
     - 114 (30)
     - 84 (12)
   * - behind ``u_horizontal.u_unit_gate``
     - 54 (11)
     - 86 (23)
     - 45 (8)
   * - behind ``u_vertical.u_unit_gate``
     - 44 (8)
     - 59 (7)
     - 40 (7)
   * - tree buffers that the builder created, of them leaves
     - 1,325, 1,062
     - 1,416, 1,098
     - 1,035, 846

Behind each unit gate sit 103 further clock gates and 32 registers that no second gate drives (the pass's
valid bits and its field and sum positions). In L12 those 32 registers hang on eight leaves of three or four
registers, each behind two to four buffers that drive one buffer: delay that brings them to the latency of
the registers behind the second level of gates. The tree above the gates is padded in the same way, with
single leaf buffers in front of single clock gates at different levels.

Cause
-----

The flow asked the tree builder for a skew of at most 25 ps. The builder keeps back about 76 ps of its limit
for what cells, legalizing and routing may add (its messages are in ``tools/README.rst``, section Clock
tree), so with 25 ps it balanced every branch as tightly as it could, and padded the branches that lie early
with chains of buffers, above and behind the clock gates. How many it needed followed the placement: on L11's
placement 1,325 buffers, on L12's, which differs from L11's in every cell, 1,416, with a latency 34 ps longer.
Runs of the tree stage alone, that of commit ``3d8615f`` with the setting named, each in a folder of its own
with 8 threads, on L12's placement (``c1`` to ``c5``) and on L11's (``c6``) showed what the limit does:

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 16 12 18

   * - Run
     - Tree stage
     - Tree buffers
     - Latency (ps)
     - Skew (ps)
     - Above the gates
   * - ``c1``
     - L12's placement, limit 25 ps (L12)
     - 1,416
     - 450.6 to 474.6
     - 24.1
     - 114 (30)
   * - ``c2``
     - limit 40 ps
     - 1,416
     - 450.6 to 474.6
     - 24.1
     - 114 (30)
   * - ``c3``
     - limit 88 ps
     - 1,035
     - 372.8 to 405.8
     - 33.0
     - 90 (13)
   * - ``c4``
     - limit 77 ps
     - 1,035
     - 372.8 to 405.8
     - 33.0
     - 90 (13)
   * - ``c5``
     - limit 25 ps, ``BUFx2`` added to the tree cells
     - 1,500
     - 438.5 to 464.9
     - 26.5
     - 160 (54)
   * - ``c6``
     - L11's placement, limit 88 ps
     - 967
     - 375.5 to 415.5
     - 40.1
     - 86 (8)

Latency and skew are the builder's own figures before the flow's SRAM and port-register steps; the last column
counts the buffers above the gates on the tree-stage DEF. Any limit up to the reserve gives the same padded
tree, and any limit above it the same lean one, a quarter fewer buffers and 70 to 80 ps less latency. A
smaller cell for the chains (``c5``) only made more of them. On L11's placement too the lean tree has fewer
buffers than L11's (967 against 1,325), though more above the gates (86 against 64), so the saving does not
rest on one placement.

Sign-off does not limit the skew between registers as such: it holds the registers on port paths within 5%
of the period (37.0 ps) of the mean, and the setup and hold checks judge the rest. The limit of 25 ps stood
in the flow since its first layout for the port registers, which the tree stage also brings in by a step of
its own after the tree.

Fix
---

* The tree builder's skew limit is 88 ps, the value that its message names as leaving room
  (``flow/settings/cts.tcl``).
* The lean tree has fewer and longer levels, so the old port-register step, which moved a late register's
  clock gate or leaf buffer up one level at a time, left the port registers behind four clock gates at +31 to
  +38 ps: in ``c3`` one level moved ``u_coc.u_data1_gate``'s port register from +38 ps to about -40 ps, and
  the step ended at -16 to +38 ps of the mean, over the 37.0 ps that sign-off allows. The step now moves the
  gate or buffer to the net of its own clock domain, within 60 um, that brings its port registers nearest the
  mean, where that lessens the port registers' excess; the eight nets whose arrival lies nearest the aim are
  tried, one move a round, four rounds. On L12's placement it ended at -17 to +23 ps (run ``l13a``).
* Tree buffers left driving nothing after the moves are removed: six on L13, which would each have switched
  with the clock in every cycle.

Results
-------

``l13a`` is the flow with the first two changes and ``L13`` with all three, both from L12's placement through
the final stage; ``make`` rebuilt ``L13`` from the committed scripts with the same DEF. Run ``l13t``
(``signoff run signoff/luverne_dof.toml --only slack,electrical,clocks,corners,parasitics,routing``) passed
all six checks on L13, and ``make check-power`` ran after it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - L12 (``l12t``)
     - ``l13a``
     - L13 (``l13t``)
   * - flow's setup at SS, hold at FF, final stage
     - +5.0 ps, +13.9 ps
     - +6.4 ps, +13.3 ps
     - +11.3 ps, +13.1 ps
   * - sign-off setup at SS, hold, func
     - +7.2 ps, +13.0 ps
     - n/a
     - +15.9 ps, +12.6 ps
   * - port skew at SS (sign-off)
     - 25.1 ps
     - n/a
     - 28.1 ps
   * - clock-pin slew at TT (sign-off; limit 60 ps)
     - 32.8 ps
     - n/a
     - 39.1 ps
   * - standard-cell area (flow)
     - 23,249 um2
     - n/a
     - 23,300 um2
   * - clock column at full load, partial load (mW)
     - 11.11, 7.31
     - 9.24, 6.12
     - 9.21, 6.09
   * - idle power ratio
     - 3.4% (1.58 of 47.0 mW)
     - 3.2% (1.50 of 46.1 mW)
     - 3.2% (1.45 of 45.6 mW)
   * - partial-load power ratio
     - 54.5% (25.58 of 46.97 mW)
     - 53.8% (24.84 of 46.13 mW)
     - 53.9% (24.55 of 45.57 mW)

The partial-load ratio is 53.9%, below L11's 54.1% and L12's 54.5%, and still over the 50% of the
requirements: the pending row stays with the new figure. ``l13a`` and L13 differ after the tree in routing and
repair as well as in the six buffers, so the 0.04 points between them are not the buffers' alone; no run
looked further. The tree above the gates of L13 has 84 buffers and draws 1.07 mW at every load, less than
L12's 114 and 1.18 mW but more than L11's 64 and 1.02 mW; the saving comes mostly from the trees behind the
gates that run through the partial run (2.87 mW against 3.48 mW in L12 and 3.04 mW in L11, table above). Setup
gained 8.7 ps at sign-off. The SRAM groups' clocks lead the registers by 76 to 156 ps at SS on the routed
layout (``make check-clock`` after ``full21``) against the aim of 100 ps, since the SRAM step climbs the
leaner tree in coarser levels; three of the five SRAM buffers hang on the first branch of the tree, whose net
then runs to the SRAM band, and the clock gates on that net see the slowest clock edge of the block
(``u_vertical.u_unit_gate``: 166 ps at FF by sign-off's electrical check, limit 320 ps). Timing is met with
it, and the SRAM step was not changed.

The whole sign-off run ``full21`` (``signoff run --record``) on L13 ended in SIGNOFF PASS with 30 checks and
the figures of ``l13t``, and ``make check-clock`` after it put the farthest port register 29.3 ps from the
mean (limit 37.0 ps). Its draw of the deck and ten more (run ``drc13``) reached 262 of the 378 windows
(``layout_drc.rst``, section Layout L13). ``make signoff`` from a clean checkout (run ``full22``) rebuilt the
same DEF. The registers' arrivals at SS spread over 100.3 ps, against 52.1 ps in L12.

What was not checked
--------------------

* The window entries' trees (active in 78% of the partial run) cost 0.08 mW more than in L11; no run looked
  at them.
* Only L12's and L11's placements were tried with the new limit.
* The deck reached 262 of L13's 378 windows; 116 were not checked (``layout_drc.rst``, section Layout L13).
* The ECO rehearsal ``sof_rowerr`` misses setup by 11.2 ps on L13 (``eco_rehearsals.rst``, section Layout
  L13): the tree stage brings in only late port registers, and early ones such as ``m_axis_tuser[1]``, 11 ps
  before the mean, shorten the input budget of a patch on their path.
* The share of the tree above the gates in L12's rise, 0.15 points, was worked out from the ratio's form
  above, not measured by a run that changed only that tree.
