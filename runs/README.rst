Runs
====

Each row is one run that decided something. Synthesis runs give the synthesis estimate; layout runs give the
flow's own timing at the stage reached (setup at SS, hold at FF), and sign-off runs give sign-off's figures on
extracted parasitics. Overflow counts the global router's overfull edges; DRC counts the router's markers after
detailed routing. Area is the standard-cell and macro area reported by the flow.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 10 10 10 10 8 10

   * - Run
     - What
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - S1
     - synthesis at TAPS 13, 15 and 17 for the size rule (``synth_first.rst``)
     - synthesis
     - +10.6 (TAPS 15)
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,678 (TAPS 15)
   * - S2
     - synthesis at TAPS 17 with the 5% derate in the estimate
     - synthesis
     - +24.2
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,706
   * - L1
     - first layout at TAPS 17 (``layout_scan_close.rst``)
     - GDS
     - +6.5
     - 0
     - +5.4
     - 18
     - 0
     - 22,627
   * - L2
     - scan chain ends no longer take functional loads (``layout_scan_close.rst``); placement WNS -3.7, TNS -5.4
     - GDS
     - +7.2
     - 0
     - +12.3
     - 21
     - 0
     - 22,721
   * - full2
     - whole sign-off on L2 (``signoff_first.rst``): DRC M6.W.2 17 and V0.M1.AUX.3 3 markers
     - sign-off
     - +12.3
     - 0
     - +11.7
     - n/a
     - 20 deck markers
     - 22,721
   * - L3
     - signals from M2, minimum-width M6 and M7 pads in the SRAM stacks (``layout_drc.rst``); sign-off ``fix3``:
       V7.M7.EN.1 1 marker, IR 21.7% with one strap of each net fed at each lattice point
     - GDS
     - +8.3
     - 0
     - +13.1
     - not kept
     - 1 deck marker
     - not kept
   * - L4
     - at most four cut rows in the SRAM stacks instead of minimum-width pads, rejected (``layout_drc.rst``)
     - GDS
     - -99.3
     - -3,512.9
     - +11.3
     - not kept
     - 0 router
     - not kept
   * - L5
     - minimum-width M6 pads only; sign-off ``fix5``: IR 1.67% and 1.70% with every strap fed on the lattice
       lines, V7.M7.EN.1 1 marker
     - GDS
     - +8.3
     - 0
     - +13.1
     - not kept
     - 1 deck marker
     - not kept
   * - L6
     - single-cut SRAM stacks with minimum-width pads (``layout_drc.rst``); placement WNS -3.3, TNS -3.3
     - GDS
     - +3.9
     - 0
     - +10.5
     - 21
     - 0 router
     - 22,748
   * - full3
     - whole sign-off on L6 with ``--record`` (``signoff_first.rst``): fails port skew by 0.5 ps and slew on
       two scan-enable pins
     - sign-off
     - +10.6
     - 0
     - +10.1
     - n/a
     - 0 deck markers
     - 22,748
   * - L7
     - the repairs lift the case analysis on ``scan_en``; late port registers pulled up the tree after the scan
       reorder, target 12 ps (``layout_port_skew.rst``); placement WNS -3.3, TNS -5.2
     - GDS
     - +4.3
     - 0
     - +12.8
     - 21
     - 0 router
     - 22,671
   * - full4
     - whole sign-off on L7 (``layout_port_skew.rst``): every check passes but three pending rows with nothing
       left under them, which were removed
     - sign-off
     - +7.6
     - 0
     - +12.7
     - n/a
     - 0 deck markers
     - 22,671
   * - full5
     - whole sign-off on L7 with ``--record`` (``layout_port_skew.rst``): SIGNOFF PASS, 28 checks; a second
       deck draw (``--only drc --seed 2``) also passed
     - sign-off
     - +7.6
     - 0
     - +12.7
     - n/a
     - 0 deck markers
     - 22,671
   * - full6
     - ``make signoff`` from a clean checkout on a newly installed machine (``layout_port_skew.rst``): the same
       layout and figures as full5, SIGNOFF PASS, 29 checks (the record now among them); deck draws with
       seeds 3, 4 and 5 also passed
     - sign-off
     - +7.6
     - 0
     - +12.7
     - n/a
     - 0 deck markers
     - 22,671
   * - full7
     - ``make signoff`` on L7 from a clean checkout after the die-area goal joined the locked limits
       (``power_partial.rst``): SIGNOFF PASS, 29 checks, the same figures as full5; partial-load power 60.7%
     - sign-off
     - +7.6
     - 0
     - +12.7
     - n/a
     - 0 deck markers
     - 22,671
   * - pa1 to pa1c
     - power attempt 1, the pass rings (``power_partial.rst``): ratio 58.6%, 58.5% and 57.9%; pa1 missed setup
       on an SRAM write path, pa1c registers the pass outputs again
     - final stage
     - -15.6, +1.3, +12.4
     - not read
     - +14.1, +14.0, +7.8
     - not read
     - not read
     - 22,782 (pa1c)
   * - pa2, pa2b
     - power attempt 2, the window's older entries gated by reach, on pa1b and pa1c (``power_partial.rst``):
       ratio 55.7% and 56.1%; pa2 missed setup at the field ring's select into the line buffer
     - final stage
     - -35.1, +11.5
     - not read
     - n/a, +13.8
     - not read
     - not read
     - 22,954 (pa2b)
   * - pa3, pa3b
     - power attempt 3, BUFx12 tree and root cells on pa1b (``power_partial.rst``): ratio 57.9% with a port
       register 41.3 ps from the mean, and 58.3%; not kept
     - final stage
     - +6.8, +2.7
     - not read
     - +13, +14
     - not read
     - 0 router
     - 22,816 (pa3b)
   * - L8
     - attempts 1 and 2 with the window review's fixes; the routed ECO takes out 97 hold buffers left on
       setup misses, which had left window-to-tap paths at -22.0 ps (``power_partial.rst``)
     - GDS
     - +0.2
     - 0
     - +12.2
     - 4
     - 0 router
     - 23,203
   * - full8
     - whole sign-off on L8 with ``--record`` (``power_partial.rst``, ``layout_final.rst``): SIGNOFF PASS, 28
       checks; port skew 32.9 ps, IR 1.74% and 1.91%; partial-load power 56.2%
     - sign-off
     - +11.9
     - 0
     - +12.0
     - n/a
     - 0 deck markers
     - 23,203
   * - full9
     - ``make signoff`` from a clean checkout of commit ``5858154`` (release 1.0): the same layout and figures as
       full8, SIGNOFF PASS, 28 checks, the record among them; ``signoff run --release`` on it also printed
       SIGNOFF PASS; deck draws with seeds 2 and 3 on L8 passed
     - sign-off
     - +11.9
     - 0
     - +12.0
     - n/a
     - 0 deck markers
     - 23,203
   * - diag8
     - ``make check-power`` on L8 with the diagnostic runs ``partial_focus`` and ``partial_near``: 29.5% and
       78.2% of full load, partial 56.2% (``power_partial.rst``)
     - power check
     - +11.9
     - 0
     - +12.0
     - n/a
     - n/a
     - 23,203
   * - pa4
     - attempt 4, short reciprocal and isolated occlusion subtractor, with L8's flow: partial 54.1%; hold
       buffers from the routed repair on the line buffer's SRAM paths (``power_partial.rst``)
     - GDS
     - -41.5
     - -126.8
     - +11.1
     - n/a
     - 0 router
     - n/a
   * - L9
     - the RTL of pa4; the ECO stage charges removed hold buffers per hold endpoint, looks again after the routed
       repair and moves a port register beyond 30 ps to a nearer leaf
     - GDS
     - +2.0
     - 0
     - +11.1
     - n/a
     - 0 router
     - 23,330
   * - full10
     - whole sign-off on L9 with ``--record``: SIGNOFF PASS, 28 checks; port skew 32.2 ps, IR 1.74% and 1.91%,
       worst slew 299 ps; partial-load power 54.0%, idle 3.1%; mutants 27 of 30 and 17 of 20
     - sign-off
     - +8.0
     - 0
     - +10.4
     - n/a
     - 0 deck markers
     - 23,330
   * - full11
     - ``make signoff`` from a clean checkout of commit ``14a7c87`` (release 1.1) with an empty ``HOME``: the same
       routed netlist and figures as full10, SIGNOFF PASS, 28 checks, the record among them; own checks pass
       but the partial-load ratio (54.0%); ``signoff run --release`` on it also printed SIGNOFF PASS
     - sign-off
     - +8.0
     - 0
     - +10.4
     - n/a
     - 0 deck markers
     - 23,330
   * - drc9
     - the deck's draws on L9 (``--only drc``), counted with the draw of ``full10`` (``layout_drc.rst``):
       seeds 2 to 164 in full, 368 of the 378 windows; then, on the layout rebuilt from the same commit, the
       nine of seeds 165 to 309 that held a window not yet reached (the others stopped once their windows
       were known). Each of the 173 draws passed, and together they reached all 378 windows
     - sign-off (deck)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 deck markers
     - 23,330
   * - full12
     - ``make signoff`` on the layout rebuilt from commit ``d12589c`` on a replaced machine: SIGNOFF PASS with
       29 checks, lock among them (not applicable in full10); setup, hold, port skew 32.2 ps, IR 1.91%, 36,332
       stock markers and mutants 27 of 30 and 17 of 20 as in full10; own checks pass but the partial-load
       ratio (54.0%); ``make check-clock`` and ``make check-views`` pass
     - sign-off
     - +8.0
     - 0
     - +10.4
     - n/a
     - 0 deck markers
     - 23,330
   * - L10
     - L9 with 37 groups of spare cells (481 cells) placed after global placement, their clocks tied, the
       groups beside the slices 10 um from the south edge (``layout_spares.rst``)
     - GDS
     - +6.3
     - 0
     - +14.1
     - 7 edges
     - 0 router
     - 23,199
   * - full13
     - ``make signoff`` on L10: SIGNOFF PASS, 29 checks; port skew 15.3 ps, IR 1.82% and 1.92%, worst slew
       275 ps, mutants 27 of 30 and 17 of 20; own checks pass but the partial-load ratio, 54.2% (idle 3.7%);
       ``make check-clock`` (16.3 ps) and ``make check-views`` pass
     - sign-off
     - +11.0
     - 0
     - +13.3
     - n/a
     - 0 deck markers
     - 23,199
   * - eco1
     - metal-only ECO ``sof_rowerr`` on L10 and its sign-off (``eco_rehearsals.rst``): 9 spare gates, 22
       nets routed again, frozen passes with no cell added, removed or moved; SIGNOFF PARTIAL, 22 checks pass,
       the bench checks left out
     - sign-off
     - +11.0
     - 0
     - +13.3
     - n/a
     - 0 deck markers
     - 23,199
   * - eco2
     - metal-only ECO ``frame_error`` on L10 and its sign-off: a spare flop, 4 spare gates and 2 spare hold
       buffers, 15 nets routed again; frozen passes; SIGNOFF PARTIAL, 22 checks pass; the project's
       equivalence check inconclusive
     - sign-off
     - +11.0
     - 0
     - +13.3
     - n/a
     - 0 deck markers
     - 23,199
   * - full14
     - ``signoff run --record`` on L10 from the committed tree: SIGNOFF PASS, 28 checks (the record not
       applicable while it is written); ``runs/signoff.csv`` holds L10's figures
     - sign-off
     - +11.0
     - 0
     - +13.3
     - n/a
     - 0 deck markers
     - 23,199
   * - full15
     - ``signoff run --release`` on L10 after full14: SIGNOFF PASS, 29 checks, the record among them
     - sign-off
     - +11.0
     - 0
     - +13.3
     - n/a
     - 0 deck markers
     - 23,199
   * - eco3
     - metal-only ECO ``sof_rowerr`` again on a copy of L10 with the stage of release 1.3
       (``eco_rehearsals.rst``): the same DEF and netlist as eco1, chains as the base, the equivalence check
       proves it; SIGNOFF PARTIAL, 22 checks pass, 9 expected figures met
     - sign-off
     - +11.0
     - 0
     - +13.3
     - n/a
     - 0 deck markers
     - 23,199
   * - eco4
     - metal-only ECO ``frame_error`` again on a copy of L10, its new register reset: the spare flop on scan
       chain 9, which shifts in simulation, 7 spare gates, 22 nets routed again; the equivalence check proves
       it; SIGNOFF PARTIAL, 22 checks pass, frozen counts one cell added
     - sign-off
     - +11.0
     - 0
     - +8.0
     - n/a
     - 0 deck markers
     - 23,199
   * - eco5
     - control for eco4: the ``frame_error`` patch of release 1.2 with the stage of release 1.3 on the copy of
       L10, the same scan link as eco4 and the hold buffers of eco2; SIGNOFF PARTIAL, 22 checks pass, no cell
       added, 9 expected figures met
     - sign-off
     - +11.0
     - 0
     - +13.3
     - n/a
     - 0 deck markers
     - 23,199
   * - L11
     - L10's spare groups created after legalization and moved into free sites with the logic locked, so the
       logic keeps L9's placement and the tree above the gates L9's 64 buffers; a data port whose buffer the
       route-stage repair took out gets one again (``layout_tree.rst``)
     - GDS
     - -0.6
     - -0.6
     - +11.1
     - 1, by 1 track
     - 0
     - 23,348
   * - l11t
     - ``signoff run --only slack,electrical,clocks,corners,parasitics,routing`` on L11: all six pass, port
       skew 31.8 ps; ``make check-power`` after it: idle 3.1%, partial 54.1% (``layout_tree.rst``)
     - sign-off
     - +1.8
     - 0
     - +10.5
     - n/a
     - n/a
     - 23,348
   * - eco6
     - metal-only ECO ``sof_rowerr`` on L11 (``eco_rehearsals.rst``): 7 spare gates and a hold buffer, 21 nets
       routed again, the equivalence check proves it; SIGNOFF FAIL, setup at SS misses by 3.8 ps where the
       patch taps the base's worst path; 7 of 9 expected figures
     - sign-off
     - -3.8
     - -3.8
     - +10.5
     - n/a
     - 0 deck markers
     - 23,348
   * - eco7
     - metal-only ECO ``frame_error`` on L11: the spare flop on scan chain 9, 7 spare gates and 3 hold buffers,
       26 nets routed again, the equivalence check proves it; SIGNOFF PARTIAL, 22 checks pass, 9 expected
       figures
     - sign-off
     - +1.8
     - 0
     - +10.5
     - n/a
     - 0 deck markers
     - 23,348
   * - full16
     - ``signoff run --record`` on L11: SIGNOFF PASS, 30 checks, rebuilt (12 committed hand-off views) and
       faults (6 of 6) among them; ``runs/signoff.csv`` holds L11's figures
     - sign-off
     - +1.8
     - 0
     - +10.5
     - n/a
     - 0 deck markers
     - 23,348
   * - full17
     - ``make signoff`` from a clean checkout of ``14092ec`` (release 1.3) with an empty ``HOME``: SIGNOFF PASS,
       31 checks, the record among them; the project's checks pass but the partial-load ratio (54.1%);
       ``make check-clock`` 30.8 ps, ``make check-views`` pass
     - sign-off
     - +1.8
     - 0
     - +10.5
     - n/a
     - 0 deck markers
     - 23,348
   * - full18
     - ``signoff run --release`` on the same checkout: SIGNOFF PASS, 31 checks
     - sign-off
     - +1.8
     - 0
     - +10.5
     - n/a
     - 0 deck markers
     - 23,348
   * - drc11
     - the deck's draws on L11 (``layout_drc.rst``): 137 seeds screened, 33 chosen seeds run whole, with the
       draw of ``full16`` 338 of 378 windows, every draw passing; 40 windows over or beside the SRAMs not
       reached
     - sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 deck markers
     - 23,348
   * - L12
     - the RTL whose input slice lowers ``s_axis_tready`` one edge before its reset, with L11's flow and
       settings; the tree builder drew 114 buffers above the clock gates against L11's 64 (``layout_reset.rst``)
     - GDS
     - +5.0
     - 0
     - +13.9
     - 4, by 4 tracks
     - 0
     - 23,249
   * - l12t
     - ``signoff run --only slack,electrical,clocks,corners,parasitics,routing`` on L12: all six pass, port
       skew 25.1 ps; ``make check-power`` after it: idle 3.4%, partial 54.5% (``layout_reset.rst``)
     - sign-off
     - +7.2
     - 0
     - +13.0
     - n/a
     - n/a
     - 23,249
   * - full19
     - ``signoff run --record`` on L12: SIGNOFF PASS, 30 checks, rebuilt (12 committed hand-off views) and
       faults (6 of 6) among them; ``runs/signoff.csv`` holds L12's figures; ``make check-clock`` 25.0 ps,
       ``make check-views`` pass
     - sign-off
     - +7.2
     - 0
     - +13.0
     - n/a
     - 0 deck markers
     - 23,249
   * - eco8
     - metal-only ECO ``sof_rowerr`` on L12 (``eco_rehearsals.rst``): 9 spare gates, 23 nets routed again,
       the equivalence check proves it; SIGNOFF PARTIAL, 22 checks pass, 9 of 9 expected figures
     - sign-off
     - +6.0
     - 0
     - +13.0
     - n/a
     - 0 deck markers
     - 23,249
   * - eco9
     - metal-only ECO ``frame_error`` on L12: the spare flop on scan chain 9, 5 spare gates and 1 hold
       buffer, 21 nets routed again, the equivalence check proves it; SIGNOFF PARTIAL, 22 checks pass, 9 of 9
       expected figures
     - sign-off
     - +7.2
     - 0
     - +13.0
     - n/a
     - 0 deck markers
     - 23,249
   * - full20
     - ``make signoff`` from a clean checkout of ``1c72222`` with an empty ``HOME``: the layout rebuilt equal to
       L12, SIGNOFF PASS with 30 checks, the record among them, every figure equal to ``full19``; the
       project's checks pass but the partial-load ratio (54.5%); ``make check-clock`` 25.0 ps,
       ``make check-views`` pass; 40 minutes
     - sign-off
     - +7.2
     - 0
     - +13.0
     - n/a
     - 0 deck markers
     - 23,249
   * - drc12
     - the deck's draws on L12 (``layout_drc.rst``): 29 of the seeds chosen for L11 run whole, with the draw of
       ``full19`` 320 of 378 windows, every draw passing; 58 windows, 54 over or beside the SRAMs and 4 at
       the die's edges, not reached
     - sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 deck markers
     - 23,249
   * - p11
     - ``make check-power`` again on the saved L11 database: 54.1% (25.317 of 46.829 mW) as in ``l11t``, and
       the per-unit report set beside L12's (``layout_tree_balance.rst``)
     - sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,348
   * - c1
     - the tree stage alone on L12's placement with the skew limit of 25 ps: L12's tree, 1,416 tree buffers,
       114 above the clock gates (``layout_tree_balance.rst``)
     - tree
     - +4.9
     - 0
     - +6.1
     - n/a
     - n/a
     - 23,039
   * - c2
     - as ``c1`` with a limit of 40 ps: the same tree
     - tree
     - +4.9
     - 0
     - +6.1
     - n/a
     - n/a
     - 23,039
   * - c3
     - as ``c1`` with a limit of 88 ps: 1,035 tree buffers, 90 above the gates, latency 78 ps shorter; port
       registers left at -16 to +38 ps of the mean
     - tree
     - +17.6
     - 0
     - +8.1
     - n/a
     - n/a
     - 23,028
   * - c4
     - as ``c1`` with a limit of 77 ps: the tree of ``c3``
     - tree
     - +17.6
     - 0
     - +8.1
     - n/a
     - n/a
     - 23,028
   * - c5
     - as ``c1`` with ``BUFx2`` among the tree cells: 1,500 tree buffers, 160 above the gates
     - tree
     - +16.4
     - 0
     - +4.2
     - n/a
     - n/a
     - 23,067
   * - c6
     - the tree stage alone on L11's placement with a limit of 88 ps: 967 tree buffers against L11's 1,325, 86
       above the gates against 64
     - tree
     - +7.8
     - 0
     - +8.0
     - n/a
     - n/a
     - 23,004
   * - l13a
     - limit 88 ps and port registers moved to the nearest fitting net of their domain, from L12's placement:
       port registers at -17 to +23 ps; ``make check-power``: idle 3.2%, partial 53.8%
     - GDS
     - +6.4
     - 0
     - +13.3
     - 1, by 1 track
     - 0
     - 23,393
   * - L13
     - ``l13a`` with the tree buffers that drive nothing removed (6), the committed flow; 84 buffers above the
       clock gates (``layout_tree_balance.rst``)
     - GDS
     - +11.3
     - 0
     - +13.1
     - 10, by 10 tracks
     - 0
     - 23,300
   * - l13t
     - ``signoff run --only slack,electrical,clocks,corners,parasitics,routing`` on L13: all six pass, port
       skew 28.1 ps, clock slew 39.1 ps; ``make check-power`` after it: idle 3.2%, partial 53.9%
     - sign-off
     - +15.9
     - 0
     - +12.6
     - n/a
     - n/a
     - 23,300
   * - full21
     - ``signoff run --record`` on L13: SIGNOFF PASS, 30 checks, rebuilt (12 committed hand-off views) and
       faults (6 of 6) among them; ``runs/signoff.csv`` holds L13's figures; ``make check-clock`` 29.3 ps
     - sign-off
     - +15.9
     - 0
     - +12.6
     - n/a
     - 0 deck markers
     - 23,300
   * - eco10
     - metal-only ECO ``sof_rowerr`` on L13 (``eco_rehearsals.rst``): 7 spare gates, 21 nets routed again, the
       equivalence check proves it; SIGNOFF FAIL, 21 checks pass, setup missed by 11.2 ps, 7 of 9 expected
       figures
     - sign-off
     - -11.2
     - n/a
     - +12.6
     - n/a
     - 0 deck markers
     - 23,300
   * - eco11
     - metal-only ECO ``frame_error`` on L13: the spare flop on scan chain 9 and 5 spare gates, 20 nets routed
       again, the equivalence check proves it; SIGNOFF PARTIAL, 22 checks pass, 9 of 9 expected figures
     - sign-off
     - +15.9
     - 0
     - +11.8
     - n/a
     - 0 deck markers
     - 23,300
   * - full22
     - ``make signoff`` from a clean checkout of ``e45dedd`` with an empty ``HOME``: the layout rebuilt with
       L13's DEF, SIGNOFF PASS with 30 checks, the record among them, every figure equal to ``full21``; the
       project's checks pass but the partial-load ratio (53.9%); ``make check-clock`` 29.3 ps,
       ``make check-views`` pass; 56 minutes beside three of the deck's draws
     - sign-off
     - +15.9
     - 0
     - +12.6
     - n/a
     - 0 deck markers
     - 23,300
   * - drc13
     - the deck's draws on L13 (``layout_drc.rst``): 10 of the seeds chosen for L11 run whole, with the draw of
       ``full21`` 262 of 378 windows, every draw passing; 116 windows, 105 over or beside the SRAMs, not
       reached
     - sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 deck markers
     - 23,300
