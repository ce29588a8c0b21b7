Layouts L3 to L6: deck markers in the SRAM grid and the IR feed points
======================================================================

The whole sign-off run ``full2`` on layout L2 passed every check but the deck (``signoff_first.rst``). Four
layouts followed, each judged by ``signoff run --only drc,ir,routing`` (runs ``fix3`` and ``fix5``) or by the
flow's own timing before the deck was run again.

L3: signals from M2, minimum-width pads
---------------------------------------

Signals were moved off M1, since the three V0.M1.AUX.3 markers lay where router wires on M1 met cell pins
over their V0 cuts, and the M5-to-M8 stacks over the SRAMs were given minimum-width M6 and M7 pads, since the
17 M6.W.2 markers lay on those stacks' M6 pads, as tall as the 1.6 um M8 straps. The same run also moved the IR
analysis from whole straps to the specification's feed points. Run ``fix3`` gave::

    FAIL  ir    drop/VDD: 21.749 % (at most 3), 152 mV at u_linebuf.g_slot[0].u_sram.u_macro (10.52, 110.928)
                drop/VSS: 20.019 % (at most 3), 140 mV at u_linebuf.g_slot[2].u_sram.u_macro (49.415, 110.544)
    FAIL  drc   rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                at (97.87, 113.30)

The IR configuration then fed one strap of each net at each of the 15 lattice points. The other 31 straps of
each net had no horizontal layer above them outside the SRAM band, so their current came through the M1 and M2
rails. The SoC's grid crosses every strap, so every strap is now fed where the lattice lines cross it. The V7
marker sits on an SRAM stack whose V7 column, as tall as the M8 strap, has no M7 enclosure at its end cuts.

L4: fewer cut rows instead of minimum-width pads, rejected
----------------------------------------------------------

With at most four cut rows and full pads, the flow's timing fell from +8.3 ps to -99.3 ps at the final stage
(-45.2 ps already at global route, TNS -1,634 ps), with the worst ends at the vertical pass's tap gates, fed from
the line buffer's read registers. The larger pads close M6 and M7 tracks over the SRAMs, where the read buses
run; this was not measured further, and the change was dropped.

L5: minimum-width M6 pads only
------------------------------

Run ``fix5``, with every strap fed on the lattice lines::

    PASS  ir    2 of 2 items passed (1.67% on VDD, 1.70% on VSS)
    FAIL  drc   rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 ...' at (97.87, 113.30)

The pad rule for M7 made no difference, since the V7 column's enclosure is set by the via itself.

L6: single-cut stacks
---------------------

Each crossing of an M5 and an M8 strap over the SRAMs now gets a single-cut stack with minimum-width pads, like
the core's stacks, which the deck passes everywhere. The flow's timing came to +3.9 ps setup and +10.5 ps hold,
with no router marker and 21 overfull global-route edges. The whole sign-off run ``full3`` found no deck
marker beyond a stock block's and 1.74% and 1.91% of drop (``signoff_first.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - L2
     - L3
     - L5
     - L6
   * - deck markers (sampled windows)
     - 20
     - 1
     - 1
     - 0
   * - IR drop, VDD and VSS
     - 1.50%, 1.55% (whole straps)
     - 21.7%, 20.0% (one strap a point)
     - 1.67%, 1.70%
     - 1.74%, 1.91%
   * - setup slack, flow (ps)
     - +7.2
     - +8.3
     - +8.3
     - +3.9

The deck ran on 76 of the die's 378 windows in every run; the others were not checked.

Layout L8: windows reached by the deck's draws
----------------------------------------------

The deck of run full9 checked 76 of the die's 378 windows on layout L8, and each ``--seed`` draws another 76.
Draws with seeds 4 to 23 were run in a clean clone at commit ``6acc330``, whose build folder holds the layout of
release 1.0 (``5858154``). Each was run as::

    signoff run signoff/luverne_dof.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

with two draws at a time. Seed 4 took 1,590 s with seed 5 running beside it, and the others took 1,223 to
1,760 s. The draws with seeds 2 and 3 were made earlier on L8 in the working tree's build folder, and the
command below reads them from there. Their DEF is the clone's, and their GDS differs from the clone's only in
the date fields of its records.

The die is split into 27 columns and 14 rows, the number of 10 um windows needed to span 265.68 um and
132.84 um. Each window is a 10 um square centred on the point ((i + 0.5) x 9.84 um, (j + 0.5) x 9.4886 um) for
column i and row j, counted from the lower left corner of the die, so neighbouring windows overlap by 0.16 um
across and 0.51 um up. A window's clip keeps every cell that reaches into it and the routed shapes up to about
0.55 um beyond it. Every clip also holds the die outline, so its bounding box says nothing of the window. The
placement was read from the spread of the routing vias (V1 to V8) in the 228 clips of seeds 2 and 3 and of
the draw without a seed. Where the vias were not cut short by the die edge or an SRAM (193 clips across, 195
up), the centre of that spread lies within 0.06 um of a lattice point across and 0.043 um up.

``scripts/drc_windows.py`` places every clip of a draw on that lattice, checks its command line and marker
database, and prints the draw's deck result, its windows, those it added and the union over all draws given::

    scripts/drc_windows.py --def build/pnr/final/luverne_dof.def --map build/signoff/release \
        build/signoff/drc_seed2 build/signoff/drc_seed3 ... build/signoff/drc_seed23

It stops with an error on a draw with no window files, a window file it cannot read, and a clip that fits no
lattice point or one off the die. Given a clip made with its vias at column 30, it printed::

    drc_windows: bad_offdie/drc/window0.gds: window at column 30, row 4 lies off the die (27 columns, 14 rows)

Every draw passed with no judged marker. The markers in the rules that stock blocks also break were counted by
the deck and not judged.

.. list-table::
   :header-rows: 1

   * - Draw
     - Deck result
     - Stock markers
     - Windows added
     - Union
   * - none (the ``--release`` run of full9)
     - PASS, 0 markers
     - 35,430
     - 76
     - 76
   * - seed 2
     - PASS, 0 markers
     - 35,853
     - 56
     - 132
   * - seed 3
     - PASS, 0 markers
     - 35,291
     - 36
     - 168
   * - seed 4
     - PASS, 0 markers
     - 35,960
     - 20
     - 188
   * - seed 5
     - PASS, 0 markers
     - 35,097
     - 12
     - 200
   * - seed 6
     - PASS, 0 markers
     - 36,948
     - 16
     - 216
   * - seed 7
     - PASS, 0 markers
     - 35,120
     - 11
     - 227
   * - seed 8
     - PASS, 0 markers
     - 36,224
     - 3
     - 230
   * - seed 9
     - PASS, 0 markers
     - 36,164
     - 4
     - 234
   * - seed 10
     - PASS, 0 markers
     - 35,934
     - 3
     - 237
   * - seed 11
     - PASS, 0 markers
     - 37,418
     - 2
     - 239
   * - seed 12
     - PASS, 0 markers
     - 35,359
     - 3
     - 242
   * - seed 13
     - PASS, 0 markers
     - 36,177
     - 5
     - 247
   * - seed 14
     - PASS, 0 markers
     - 36,331
     - 1
     - 248
   * - seed 15
     - PASS, 0 markers
     - 36,699
     - 6
     - 254
   * - seed 16
     - PASS, 0 markers
     - 37,373
     - 1
     - 255
   * - seed 17
     - PASS, 0 markers
     - 35,729
     - 4
     - 259
   * - seed 18
     - PASS, 0 markers
     - 35,605
     - 3
     - 262
   * - seed 19
     - PASS, 0 markers
     - 36,283
     - 2
     - 264
   * - seed 20
     - PASS, 0 markers
     - 36,836
     - 0
     - 264
   * - seed 21
     - PASS, 0 markers
     - 35,472
     - 0
     - 264
   * - seed 22
     - PASS, 0 markers
     - 37,224
     - 2
     - 266
   * - seed 23
     - PASS, 0 markers
     - 35,833
     - 0
     - 266

The 23 draws together reached 266 of the 378 windows. The last four added 0, 0, 2 and 0 windows, so three
draws in a row with no new window were not seen. Drawing was stopped after seed 23 for time, since a pair of
draws takes about 25 minutes and each of the last six added at most three windows.
The draws do not fall evenly on the die. Every window of rows 0 to 4 but six was reached, most of them many
times, while the SRAM band (rows 5 to 13) was reached far less often.

The other 112 windows were never checked on L8. Of these, 38 lie wholly over SRAM macros (of 48 such windows on
the die), 62 partly (of 132), and 12 are clear of them. The 12 are c00r03, c15r00, c16r00, c20r13, c25r00,
c25r11, c25r13, c26r00, c26r01, c26r10, c26r11 and c26r13, most on the die's edge. The map prints a reached
window as ``o`` and one never reached as ``-``, with the top row first::

           0         1         2
    row 13 --oo----oo----oo---o-------
    row 12 --oo--oooooo-ooo---ooo--ooo
    row 11 --oo-o-ooo---ooo---oo------
    row 10 --oo---ooo---oooo--oo----o-
    row  9 o-ooo--oooo--oooo--ooo-oooo
    row  8 o-oo--oooo---ooo--ooo--oooo
    row  7 oooo---ooo-o-ooo-o-ooo-oooo
    row  6 --ooo-oooo---ooo-oooo--oooo
    row  5 --oo---ooo---ooo-ooooo-oooo
    row  4 ooooooooooooooooooooooooooo
    row  3 -oooooooooooooooooooooooooo
    row  2 ooooooooooooooooooooooooooo
    row  1 oooooooooooooooooooooooooo-
    row  0 ooooooooooooooo--oooooooo--

The union stopped at 266 of the 378 windows after seed 23, short of the stop rule of three draws in a row
that add nothing (the last four added 0, 0, 2 and 0), because each pair of draws took about 25 minutes. The
draws favour the rows below the SRAM band: 38 of the 48 windows that lie wholly over SRAMs and 62 of the 132
that lie partly over them were never drawn, and 12 windows clear of them, mostly on the die's edge, were not
drawn either. The same figures are printed by ``scripts/drc_windows.py`` with ``--lef`` and the SRAM's LEF on
these draws. Layout L8 was followed by L9, whose union is counted below.

Layout L9: windows reached by the deck's draws (run ``drc9``)
-------------------------------------------------------------

Layout L9, of release 1.1, is the final layout. Its draws ran in the working tree, whose build folder holds
the layout made for run ``full10`` at commit ``14a7c87``; the commits after it change no input of the layout.
Seeds 2 to 43 were drawn three at a time, each as::

    signoff run signoff/luverne_dof.toml --only drc --seed N -j 4 --out build/signoff/l9_drc_seedN

and took 1,174 to 1,798 s. Seeds 44 to 163 were drawn five at a time with ``-j 3`` in the same command, so
that the machine's 15 cores were all in use, and took 1,546 to 2,290 s. The draw without a seed is that of run
``full10``. The windows were counted on the lattice of the L8 record with::

    scripts/drc_windows.py --def build/pnr/final/luverne_dof.def --map --counts --cells \
        --lef build/kit/fakeram_256x64.lef build/signoff/luverne_dof \
        build/signoff/l9_drc_seed2 build/signoff/l9_drc_seed3 ... build/signoff/l9_drc_seed163

Every draw passed with no judged marker. The stock markers were counted by the deck and not judged.

.. list-table::
   :header-rows: 1

   * - Draw
     - Deck result
     - Stock markers
     - Windows added
     - Union
   * - none (the sign-off run ``full10``)
     - PASS, 0 markers
     - 36,332
     - 76
     - 76
   * - seed 2
     - PASS, 0 markers
     - 37,420
     - 56
     - 132
   * - seed 3
     - PASS, 0 markers
     - 37,287
     - 36
     - 168
   * - seed 4
     - PASS, 0 markers
     - 36,499
     - 23
     - 191
   * - seed 5
     - PASS, 0 markers
     - 36,730
     - 14
     - 205
   * - seed 6
     - PASS, 0 markers
     - 36,446
     - 18
     - 223
   * - seed 7
     - PASS, 0 markers
     - 36,027
     - 12
     - 235
   * - seed 8
     - PASS, 0 markers
     - 36,886
     - 6
     - 241
   * - seed 9
     - PASS, 0 markers
     - 38,021
     - 6
     - 247
   * - seed 10
     - PASS, 0 markers
     - 36,334
     - 2
     - 249
   * - seed 11
     - PASS, 0 markers
     - 37,381
     - 1
     - 250
   * - seed 12
     - PASS, 0 markers
     - 36,403
     - 3
     - 253
   * - seed 13
     - PASS, 0 markers
     - 36,794
     - 5
     - 258
   * - seed 14
     - PASS, 0 markers
     - 36,769
     - 1
     - 259
   * - seed 15
     - PASS, 0 markers
     - 37,120
     - 5
     - 264
   * - seed 16
     - PASS, 0 markers
     - 36,769
     - 2
     - 266
   * - seed 17
     - PASS, 0 markers
     - 36,547
     - 4
     - 270
   * - seed 18
     - PASS, 0 markers
     - 35,066
     - 2
     - 272
   * - seed 19
     - PASS, 0 markers
     - 37,298
     - 1
     - 273
   * - seed 20
     - PASS, 0 markers
     - 38,005
     - 0
     - 273
   * - seed 21
     - PASS, 0 markers
     - 37,709
     - 0
     - 273
   * - seed 22
     - PASS, 0 markers
     - 36,697
     - 3
     - 276
   * - seed 23
     - PASS, 0 markers
     - 36,606
     - 1
     - 277
   * - seed 24
     - PASS, 0 markers
     - 37,064
     - 3
     - 280
   * - seed 25
     - PASS, 0 markers
     - 35,818
     - 2
     - 282
   * - seed 26
     - PASS, 0 markers
     - 36,032
     - 2
     - 284
   * - seed 27
     - PASS, 0 markers
     - 37,594
     - 0
     - 284
   * - seed 28
     - PASS, 0 markers
     - 36,371
     - 1
     - 285
   * - seed 29
     - PASS, 0 markers
     - 38,199
     - 1
     - 286
   * - seed 30
     - PASS, 0 markers
     - 36,816
     - 1
     - 287
   * - seed 31
     - PASS, 0 markers
     - 34,932
     - 1
     - 288
   * - seed 32
     - PASS, 0 markers
     - 37,269
     - 3
     - 291
   * - seed 33
     - PASS, 0 markers
     - 37,002
     - 1
     - 292
   * - seed 34
     - PASS, 0 markers
     - 36,518
     - 2
     - 294
   * - seed 35
     - PASS, 0 markers
     - 36,406
     - 1
     - 295
   * - seed 36
     - PASS, 0 markers
     - 35,219
     - 0
     - 295
   * - seed 37
     - PASS, 0 markers
     - 37,335
     - 1
     - 296
   * - seed 38
     - PASS, 0 markers
     - 36,992
     - 1
     - 297
   * - seed 39
     - PASS, 0 markers
     - 35,446
     - 1
     - 298
   * - seed 40
     - PASS, 0 markers
     - 36,081
     - 1
     - 299
   * - seed 41
     - PASS, 0 markers
     - 36,906
     - 0
     - 299
   * - seed 42
     - PASS, 0 markers
     - 36,997
     - 0
     - 299
   * - seed 43
     - PASS, 0 markers
     - 35,446
     - 0
     - 299
   * - seed 44
     - PASS, 0 markers
     - 36,692
     - 2
     - 301
   * - seed 45
     - PASS, 0 markers
     - 36,118
     - 2
     - 303
   * - seed 46
     - PASS, 0 markers
     - 36,699
     - 0
     - 303
   * - seed 47
     - PASS, 0 markers
     - 36,961
     - 3
     - 306
   * - seed 48
     - PASS, 0 markers
     - 35,812
     - 3
     - 309
   * - seed 49
     - PASS, 0 markers
     - 35,823
     - 2
     - 311
   * - seed 50
     - PASS, 0 markers
     - 36,488
     - 4
     - 315
   * - seed 51
     - PASS, 0 markers
     - 37,396
     - 1
     - 316
   * - seed 52
     - PASS, 0 markers
     - 37,403
     - 1
     - 317
   * - seed 53
     - PASS, 0 markers
     - 36,868
     - 2
     - 319
   * - seed 54
     - PASS, 0 markers
     - 37,344
     - 1
     - 320
   * - seed 55
     - PASS, 0 markers
     - 37,176
     - 0
     - 320
   * - seed 56
     - PASS, 0 markers
     - 35,990
     - 1
     - 321
   * - seed 57
     - PASS, 0 markers
     - 39,327
     - 0
     - 321
   * - seed 58
     - PASS, 0 markers
     - 37,963
     - 0
     - 321
   * - seed 59
     - PASS, 0 markers
     - 37,817
     - 0
     - 321
   * - seed 60
     - PASS, 0 markers
     - 36,609
     - 0
     - 321
   * - seed 61
     - PASS, 0 markers
     - 37,890
     - 0
     - 321
   * - seed 62
     - PASS, 0 markers
     - 36,602
     - 0
     - 321
   * - seed 63
     - PASS, 0 markers
     - 37,148
     - 1
     - 322
   * - seed 64
     - PASS, 0 markers
     - 35,686
     - 1
     - 323
   * - seed 65
     - PASS, 0 markers
     - 38,688
     - 0
     - 323
   * - seed 66
     - PASS, 0 markers
     - 36,127
     - 0
     - 323
   * - seed 67
     - PASS, 0 markers
     - 35,586
     - 3
     - 326
   * - seed 68
     - PASS, 0 markers
     - 37,431
     - 1
     - 327
   * - seed 69
     - PASS, 0 markers
     - 36,114
     - 1
     - 328
   * - seed 70
     - PASS, 0 markers
     - 38,016
     - 0
     - 328
   * - seed 71
     - PASS, 0 markers
     - 35,588
     - 1
     - 329
   * - seed 72
     - PASS, 0 markers
     - 37,647
     - 1
     - 330
   * - seed 73
     - PASS, 0 markers
     - 36,272
     - 0
     - 330
   * - seed 74
     - PASS, 0 markers
     - 36,282
     - 0
     - 330
   * - seed 75
     - PASS, 0 markers
     - 36,691
     - 0
     - 330
   * - seed 76
     - PASS, 0 markers
     - 37,631
     - 0
     - 330
   * - seed 77
     - PASS, 0 markers
     - 37,560
     - 0
     - 330
   * - seed 78
     - PASS, 0 markers
     - 36,505
     - 0
     - 330
   * - seed 79
     - PASS, 0 markers
     - 36,473
     - 1
     - 331
   * - seed 80
     - PASS, 0 markers
     - 37,611
     - 0
     - 331
   * - seed 81
     - PASS, 0 markers
     - 37,121
     - 1
     - 332
   * - seed 82
     - PASS, 0 markers
     - 38,165
     - 0
     - 332
   * - seed 83
     - PASS, 0 markers
     - 35,442
     - 1
     - 333
   * - seed 84
     - PASS, 0 markers
     - 37,344
     - 0
     - 333
   * - seed 85
     - PASS, 0 markers
     - 36,988
     - 0
     - 333
   * - seed 86
     - PASS, 0 markers
     - 36,354
     - 0
     - 333
   * - seed 87
     - PASS, 0 markers
     - 36,486
     - 0
     - 333
   * - seed 88
     - PASS, 0 markers
     - 36,559
     - 1
     - 334
   * - seed 89
     - PASS, 0 markers
     - 36,470
     - 1
     - 335
   * - seed 90
     - PASS, 0 markers
     - 37,031
     - 1
     - 336
   * - seed 91
     - PASS, 0 markers
     - 35,508
     - 1
     - 337
   * - seed 92
     - PASS, 0 markers
     - 34,082
     - 2
     - 339
   * - seed 93
     - PASS, 0 markers
     - 35,747
     - 1
     - 340
   * - seed 94
     - PASS, 0 markers
     - 36,512
     - 0
     - 340
   * - seed 95
     - PASS, 0 markers
     - 36,792
     - 0
     - 340
   * - seed 96
     - PASS, 0 markers
     - 37,388
     - 1
     - 341
   * - seed 97
     - PASS, 0 markers
     - 36,550
     - 0
     - 341
   * - seed 98
     - PASS, 0 markers
     - 36,348
     - 2
     - 343
   * - seed 99
     - PASS, 0 markers
     - 36,397
     - 1
     - 344
   * - seed 100
     - PASS, 0 markers
     - 36,849
     - 1
     - 345
   * - seed 101
     - PASS, 0 markers
     - 38,188
     - 0
     - 345
   * - seed 102
     - PASS, 0 markers
     - 37,143
     - 0
     - 345
   * - seed 103
     - PASS, 0 markers
     - 37,272
     - 1
     - 346
   * - seed 104
     - PASS, 0 markers
     - 36,955
     - 1
     - 347
   * - seed 105
     - PASS, 0 markers
     - 37,184
     - 1
     - 348
   * - seed 106
     - PASS, 0 markers
     - 35,359
     - 0
     - 348
   * - seed 107
     - PASS, 0 markers
     - 36,506
     - 1
     - 349
   * - seed 108
     - PASS, 0 markers
     - 37,979
     - 1
     - 350
   * - seed 109
     - PASS, 0 markers
     - 36,899
     - 0
     - 350
   * - seed 110
     - PASS, 0 markers
     - 36,330
     - 1
     - 351
   * - seed 111
     - PASS, 0 markers
     - 36,564
     - 0
     - 351
   * - seed 112
     - PASS, 0 markers
     - 36,326
     - 0
     - 351
   * - seed 113
     - PASS, 0 markers
     - 39,040
     - 0
     - 351
   * - seed 114
     - PASS, 0 markers
     - 36,231
     - 0
     - 351
   * - seed 115
     - PASS, 0 markers
     - 36,911
     - 0
     - 351
   * - seed 116
     - PASS, 0 markers
     - 36,906
     - 0
     - 351
   * - seed 117
     - PASS, 0 markers
     - 38,081
     - 1
     - 352
   * - seed 118
     - PASS, 0 markers
     - 38,002
     - 2
     - 354
   * - seed 119
     - PASS, 0 markers
     - 37,139
     - 1
     - 355
   * - seed 120
     - PASS, 0 markers
     - 36,719
     - 0
     - 355
   * - seed 121
     - PASS, 0 markers
     - 36,337
     - 0
     - 355
   * - seed 122
     - PASS, 0 markers
     - 37,962
     - 1
     - 356
   * - seed 123
     - PASS, 0 markers
     - 35,969
     - 0
     - 356
   * - seed 124
     - PASS, 0 markers
     - 35,061
     - 0
     - 356
   * - seed 125
     - PASS, 0 markers
     - 36,405
     - 1
     - 357
   * - seed 126
     - PASS, 0 markers
     - 36,779
     - 1
     - 358
   * - seed 127
     - PASS, 0 markers
     - 36,843
     - 1
     - 359
   * - seed 128
     - PASS, 0 markers
     - 36,157
     - 0
     - 359
   * - seed 129
     - PASS, 0 markers
     - 36,098
     - 0
     - 359
   * - seed 130
     - PASS, 0 markers
     - 35,874
     - 0
     - 359
   * - seed 131
     - PASS, 0 markers
     - 35,352
     - 0
     - 359
   * - seed 132
     - PASS, 0 markers
     - 36,871
     - 0
     - 359
   * - seed 133
     - PASS, 0 markers
     - 36,017
     - 1
     - 360
   * - seed 134
     - PASS, 0 markers
     - 36,707
     - 1
     - 361
   * - seed 135
     - PASS, 0 markers
     - 36,232
     - 0
     - 361
   * - seed 136
     - PASS, 0 markers
     - 37,656
     - 0
     - 361
   * - seed 137
     - PASS, 0 markers
     - 36,981
     - 1
     - 362
   * - seed 138
     - PASS, 0 markers
     - 36,128
     - 1
     - 363
   * - seed 139
     - PASS, 0 markers
     - 35,820
     - 0
     - 363
   * - seed 140
     - PASS, 0 markers
     - 36,491
     - 0
     - 363
   * - seed 141
     - PASS, 0 markers
     - 37,389
     - 0
     - 363
   * - seed 142
     - PASS, 0 markers
     - 36,387
     - 0
     - 363
   * - seed 143
     - PASS, 0 markers
     - 38,555
     - 0
     - 363
   * - seed 144
     - PASS, 0 markers
     - 38,083
     - 0
     - 363
   * - seed 145
     - PASS, 0 markers
     - 35,180
     - 0
     - 363
   * - seed 146
     - PASS, 0 markers
     - 37,475
     - 0
     - 363
   * - seed 147
     - PASS, 0 markers
     - 38,574
     - 0
     - 363
   * - seed 148
     - PASS, 0 markers
     - 36,374
     - 1
     - 364
   * - seed 149
     - PASS, 0 markers
     - 37,184
     - 0
     - 364
   * - seed 150
     - PASS, 0 markers
     - 35,546
     - 0
     - 364
   * - seed 151
     - PASS, 0 markers
     - 37,538
     - 0
     - 364
   * - seed 152
     - PASS, 0 markers
     - 35,772
     - 0
     - 364
   * - seed 153
     - PASS, 0 markers
     - 36,828
     - 1
     - 365
   * - seed 154
     - PASS, 0 markers
     - 36,598
     - 2
     - 367
   * - seed 155
     - PASS, 0 markers
     - 37,595
     - 1
     - 368
   * - seed 156
     - PASS, 0 markers
     - 34,622
     - 0
     - 368
   * - seed 157
     - PASS, 0 markers
     - 37,193
     - 0
     - 368
   * - seed 158
     - PASS, 0 markers
     - 36,808
     - 0
     - 368
   * - seed 159
     - PASS, 0 markers
     - 36,746
     - 0
     - 368
   * - seed 160
     - PASS, 0 markers
     - 36,656
     - 0
     - 368
   * - seed 161
     - PASS, 0 markers
     - 37,314
     - 0
     - 368
   * - seed 162
     - PASS, 0 markers
     - 36,047
     - 0
     - 368
   * - seed 163
     - PASS, 0 markers
     - 37,021
     - 0
     - 368


The 163 draws together reached 368 of the 378 windows, and the union did not settle. The stop rule of three
draws in a row that add nothing first held at seeds 41 to 43, but seeds 44 to 48 added 10 windows. Six draws
in a row added nothing at seeds 57 to 62 and again at 73 to 78, and seeds 79 to 110 then added 17 windows.
Seeds 111 to 116 added nothing six times in a row a third time, and seeds 117 and 118 added 3. Nine draws in a
row, seeds 139 to 147, added nothing, and seeds 148 to 155 then added 6. The last eight draws, seeds 156 to
163, added none. A run of empty draws is thus no sign here that the union is complete. The map gives the
number of draws that reached each window (``.`` none, ``+`` ten or more), top row first::

           0         1         2
    row 13 54++3127++11.++63335122.331
    row 12 14++331+++331+++213++512621
    row 11 .3++.256++432+++.38++4244++
    row 10 21++24.+++411+++3.2++112+++
    row  9 14+++22+++213+++347++54++++
    row  8 25++413+++113+++215++62++++
    row  7 56++63.+++221+++12.++62++++
    row  6 13++51237+124+++223++23++++
    row  5 42++633+++221+++437++9.++++
    row  4 +++++++++++++++++++++++++++
    row  3 +++++++++++++++++++++++++++
    row  2 +++++++++++++++++++++++++++
    row  1 ++++++++++++++++++++++++++2
    row  0 6++++++++++++++21+++++++++6

The 10 windows never reached were not checked on L9: 4 of the 48 that lie wholly over SRAM macros and 6 of the
132 that lie partly over them. Every window clear of the macros was reached, c16r00 on the die's bottom edge
among them (at seed 153). The 10 are::

    c00r11 c04r11 c06r07 c06r10 c12r13 c16r11 c17r10 c18r07 c22r05 c23r13

What the draws favour
~~~~~~~~~~~~~~~~~~~~~

With ``--cells`` the script sorts the windows by the logic cells whose origin lies in them, leaving out the
SRAMs, fill, decap and taps. It stops on a DEF whose components it cannot all read and place: given a copy of
the final DEF whose COMPONENTS count was raised by one, and one with a filler made UNPLACED, it printed::

    drc_windows: /tmp/bad/count.def: COMPONENTS declares 156673 components and holds 156672
    drc_windows: /tmp/bad/unplaced.def: component without a placement: - FILLER_0_1007 DECAPx10_ASAP7_75t_SL + SOURCE DIST + UNPLACED

Over the 163 draws it printed::

    cells        windows  reached  never  draws a window
    none             126      116     10  2.65
    1 to 100          23       23      0  10.74
    101 to 200        32       32      0  26.78
    over 200         197      197      0  55.58

The draws follow the logic: a window with over 200 cells was reached in about a third of the draws, and one
with none in 1.6% of them. Every window that holds a logic cell has been reached, and each of the 10 never
reached holds none. After 118 draws the script projected that 40 further draws would reach about 11 of the 24
windows then unreached, and 100 about 19; the 45 draws of seeds 119 to 163 reached 14 of them. From the 163
draws, at the mean rate of the windows without logic, 1.63% a draw, it projects that 40 further draws would
reach about 4.8 of the 10, 100 about 8.1, and that 322 further draws would be needed for all of them to be
reached with a chance of 95%. Were every window without logic drawn at the mean rate, about 9 of the 126
would still be unreached after 163 draws, against the 10 found; a window drawn less often than the mean needs
more draws, so the 322 are a lower bound. At five draws each 31 minutes or so on this machine, 322 draws would
take about 33 hours.

Drawing was stopped after seed 163 for the session's time. The union was then recorded as not settled: neither
stop rule of the release's DRC item, a union of every window or further draws that add none, has been met, and
by the projection above neither will be met in the draws that a working session allows. The windows over the
SRAMs hold the via stacks of the power grid's SRAM part, where the L3 to L6 records above found the deck's
markers of earlier layouts. The grid script is unchanged since L6, and every window of L9 that the draws
reached over the SRAMs (44 wholly and 126 partly over them) passed. The 10 unreached windows were not checked
by any other means. The union was taken up again on a rebuilt layout with seeds 164 to 309, below.

Seeds 164 to 309: draws kept for the windows they cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The folders of the draws up to seed 163 were lost with the machine that ran them. The layout was built again
from commit ``d12589c`` with ``make gds`` (``THREADS`` 8, as before). Its routed DEF holds 156,672
components, 74,656 of them the 17 SRAMs and the 74,639 placed cells, and the router's area report gives
23,330 um2, as for L9. Seed 163 was drawn again on it with ``-j 1`` (``--out
build/signoff/l9_drc_seed163_rebuilt``, 2,522 s): it passed with 37,021 stock markers, the count of its first
draw at ``-j 3``, so the draws before and after the rebuild are counted as draws of one layout. The union goes
on from the 10 windows that the 163 draws left unreached, kept in ``runs/drc9_unreached_163.txt`` and read
with ``--earlier-unreached``.

Seed 164 was drawn in full as before. From seed 165 on, ``scripts/drc_screen.py`` started the draws with the
same command and ``-j 3``, each with its own ``--out``. The deck writes its 76 window files in its first
minutes; once all were complete, ``scripts/drc_windows.py --cut 76 --list`` named them. A draw that held a
window not yet held by a draw already kept ran to the end. Any other was stopped, 90 to 254 s after its start,
and its folder deleted with any window it had checked: it counts as no draw. Of the 145 seeds 165 to 309, nine
ran to the end and 136 were stopped; seeds 302 to 309 had started before seed 301 was found to hold the last
window. The script's log is ``runs/drc9_screen_165_309.txt`` and the windows each seed cut are in
``runs/drc9_cut_165_309.txt``. For each of the nine, the windows it cut are those that its finished draw
reports.

The options that this part added stop on bad input. On a draw folder with 75 window files, on a window file
cut short, on a name that is not a window's and on one off the die they printed::

    drc_windows: /tmp/bad/d1: 75 window files in drc/, not the 76 of a draw
    drc_windows: /tmp/bad/d2/drc/window75.gds: broken GDS record at byte 29972
    drc_windows: /tmp/bad/names.txt:1: 'c4r11' is not a window name such as c06r07
    drc_windows: /tmp/bad/names2.txt:1: c27r11 lies off the die (27 columns, 14 rows)

The ten draws were counted with (output in ``runs/drc9_count_301.txt``)::

    scripts/drc_windows.py --def build/pnr/final/luverne_dof.def \
        --earlier-unreached runs/drc9_unreached_163.txt --earlier-draws 163 --list --map \
        build/signoff/l9_drc_seed164 build/signoff/l9_drc_seed166 ... build/signoff/l9_drc_seed301

Every draw passed with no judged marker.

.. list-table::
   :header-rows: 1

   * - Draw
     - Deck result
     - Stock markers
     - Time (s)
     - Windows added
     - Union
   * - seed 164
     - PASS, 0 markers
     - 36,559
     - 982
     - 0
     - 368
   * - seed 166
     - PASS, 0 markers
     - 36,553
     - 1,010
     - c00r11
     - 369
   * - seed 167
     - PASS, 0 markers
     - 35,459
     - 951
     - c18r07
     - 370
   * - seed 172
     - PASS, 0 markers
     - 36,459
     - 974
     - c22r05
     - 371
   * - seed 205
     - PASS, 0 markers
     - 36,539
     - 1,032
     - c04r11
     - 372
   * - seed 206
     - PASS, 0 markers
     - 37,570
     - 1,059
     - c06r07
     - 373
   * - seed 236
     - PASS, 0 markers
     - 36,609
     - 949
     - c17r10
     - 374
   * - seed 240
     - PASS, 0 markers
     - 37,621
     - 974
     - c06r10
     - 375
   * - seed 255
     - PASS, 0 markers
     - 35,102
     - 943
     - c12r13, c23r13
     - 377
   * - seed 301
     - PASS, 0 markers
     - 36,221
     - 902
     - c16r11
     - 378

The union of the 173 draws, the draw of ``full10`` and seeds 2 to 164, 166, 167, 172, 205, 206, 236, 240, 255
and 301, covers all 378 windows of L9, and each of them passed with no judged marker. This meets the first
stop rule of the release's DRC item, a union of every window. The 10 windows last reached lie wholly (4) or
partly (6) over SRAM macros and hold no logic cell; the deck checked them as any other window. In the 145
seeds cut, 22 held one or more of the 10, 24 times in all: 1.66% a window and a seed, against the 1.63% a draw
that the 163 draws gave for windows without logic. Seeds 165 to 309 took 89 minutes on this machine (22:29 to
23:57 UTC, the nine kept draws included), against the 33 hours or more that full draws were projected to need.
Each draw counted is a whole ``--only drc`` run; stopping the others chose which seeds ran, not what a run
checked.

Layout L11: windows reached by chosen draws (run ``drc11``)
-----------------------------------------------------------

Layout L11 of release 1.3 moved the spare groups and with them the cells of every window, so the draws of L9
and L10 do not count for it. A whole draw takes about 15 minutes on 3 cores here, so the 300 or more draws
that L9 needed were out of reach, and the draws were chosen instead of run in seed order. The deck writes the
76 window files of a draw within its first two minutes. ``scripts/drc_screen.py`` with ``SCREEN_ONLY=1``
started a draw, waited for those files, had ``scripts/drc_windows.py --cut 76 --list`` name the windows and
stopped it, so that each screened seed cost about 100 s on 1.5 cores. ``scripts/drc_pick.py`` then named the
screened seed that adds most windows to those of the whole draws ended or running, and that seed ran as a
whole draw::

    signoff run signoff/luverne_dof.toml --only drc --seed N -j 3 --out build/signoff/l11_drc_seedN

Seeds 2 to 4 ran whole from the start. Of the 145 seeds of L9's screening (seeds 165 to 309), the 55 that a
greedy cover of L9's cut files took were screened first: on L11, seeds 165 and 166 drew 75 of the 76 windows
that they drew on L9. Seeds 5 to 82 and 121 to 124 were screened too, 137 seeds in all, whose cut windows are
in ``drc11_cut.txt``. Given a window name with one digit, ``scripts/drc_pick.py`` stopped with
``drc-pick: /tmp/pick/bad.txt:1: 'c4r11' is not a window of the die``, and ``scripts/drc_screen.py`` with
``SCREEN_ONLY=2`` with ``drc_screen: SCREEN_ONLY must be 0 or 1, not '2'``.

Three draws (seeds 227, 247 and 270) were run twice: while they ran, or just after, their folders were
deleted by a mistaken clean-up of the screened folders, and each was drawn again from the start. The table
counts the second draws. The draw without a seed is that of the record run ``full16``. The 34 whole draws were
counted, in the order they ended, with (output in ``drc11_count.txt``)::

    scripts/drc_windows.py --def build/pnr/final/luverne_dof.def --map --cells \
        --lef build/kit/fakeram_256x64.lef build/signoff/l11_drc_seed2 ... build/signoff/l11_drc_seed255

Every draw passed with no judged marker.

.. list-table::
   :header-rows: 1

   * - Draw
     - Deck result
     - Stock markers
     - Windows added
     - Union
   * - seed 2
     - PASS, 0 markers
     - 37,088
     - 76
     - 76
   * - seed 3
     - PASS, 0 markers
     - 36,452
     - 51
     - 127
   * - seed 4
     - PASS, 0 markers
     - 36,264
     - 36
     - 163
   * - seed 12
     - PASS, 0 markers
     - 36,365
     - 27
     - 190
   * - seed 6
     - PASS, 0 markers
     - 36,768
     - 21
     - 211
   * - seed 167
     - PASS, 0 markers
     - 35,791
     - 15
     - 226
   * - seed 223
     - PASS, 0 markers
     - 37,488
     - 13
     - 239
   * - seed 247
     - PASS, 0 markers
     - 34,108
     - 10
     - 249
   * - seed 270
     - PASS, 0 markers
     - 35,606
     - 10
     - 259
   * - seed 227
     - PASS, 0 markers
     - 35,084
     - 9
     - 268
   * - seed 16
     - PASS, 0 markers
     - 36,719
     - 6
     - 274
   * - seed 297
     - PASS, 0 markers
     - 35,543
     - 6
     - 280
   * - none (run ``full16``)
     - PASS, 0 markers
     - 36,144
     - 3
     - 283
   * - seed 168
     - PASS, 0 markers
     - 36,355
     - 3
     - 286
   * - seed 285
     - PASS, 0 markers
     - 36,445
     - 4
     - 290
   * - seed 13
     - PASS, 0 markers
     - 36,518
     - 3
     - 293
   * - seed 17
     - PASS, 0 markers
     - 36,418
     - 3
     - 296
   * - seed 172
     - PASS, 0 markers
     - 36,038
     - 3
     - 299
   * - seed 18
     - PASS, 0 markers
     - 34,404
     - 3
     - 302
   * - seed 233
     - PASS, 0 markers
     - 36,058
     - 3
     - 305
   * - seed 24
     - PASS, 0 markers
     - 36,907
     - 3
     - 308
   * - seed 242
     - PASS, 0 markers
     - 36,887
     - 3
     - 311
   * - seed 288
     - PASS, 0 markers
     - 35,675
     - 3
     - 314
   * - seed 307
     - PASS, 0 markers
     - 35,160
     - 3
     - 317
   * - seed 166
     - PASS, 0 markers
     - 36,720
     - 2
     - 319
   * - seed 196
     - PASS, 0 markers
     - 35,123
     - 2
     - 321
   * - seed 175
     - PASS, 0 markers
     - 38,321
     - 2
     - 323
   * - seed 211
     - PASS, 0 markers
     - 35,718
     - 2
     - 325
   * - seed 48
     - PASS, 0 markers
     - 35,838
     - 3
     - 328
   * - seed 22
     - PASS, 0 markers
     - 36,888
     - 2
     - 330
   * - seed 232
     - PASS, 0 markers
     - 37,209
     - 2
     - 332
   * - seed 237
     - PASS, 0 markers
     - 36,909
     - 2
     - 334
   * - seed 248
     - PASS, 0 markers
     - 35,474
     - 2
     - 336
   * - seed 255
     - PASS, 0 markers
     - 35,241
     - 2
     - 338


The 34 draws together reached 338 of the 378 windows, and every window that they reached passed. The 40 never
reached were not checked on L11::

    c01r06 c01r08 c01r13 c05r05 c05r06 c05r07 c05r08 c05r09 c05r10 c05r12 c06r07 c06r08
    c06r09 c06r10 c06r13 c10r07 c10r13 c11r05 c11r07 c11r10 c12r07 c12r08 c12r10 c16r05
    c16r06 c16r09 c16r11 c16r12 c17r09 c17r10 c21r06 c21r08 c22r10 c22r11 c22r12 c23r10
    c23r12 c25r13 c26r00 c26r01

Of these, 23 lie wholly over SRAM macros (of 48 such windows), 14 partly (of 132), and 3 clear of them
(c25r13, c26r00 and c26r01, on the east edge). 38 hold no logic cell, and 2 hold between 1 and 100. Every
window with more than 100 logic cells was reached. The map prints a reached window as ``o`` and one never
reached as ``-``, top row first::

           0         1         2
    row 13 o-oooo-ooo-oooooooooooooo-o
    row 12 ooooo-oooooooooo-ooooo--ooo
    row 11 oooooooooooooooo-ooooo-oooo
    row 10 ooooo--oooo--oooo-oooo--ooo
    row  9 ooooo--ooooooooo--ooooooooo
    row  8 o-ooo--ooooo-oooooooo-ooooo
    row  7 ooooo--ooo---oooooooooooooo
    row  6 o-ooo-oooooooooo-oooo-ooooo
    row  5 ooooo-ooooo-oooo-oooooooooo
    row  4 ooooooooooooooooooooooooooo
    row  3 ooooooooooooooooooooooooooo
    row  2 ooooooooooooooooooooooooooo
    row  1 oooooooooooooooooooooooooo-
    row  0 oooooooooooooooooooooooooo-

The chosen draws reached windows without logic at 2.45% a draw, where L9's draws in seed order reached them
at 1.63%. At that rate the script projects about 35 of the 40 after 100 further draws, and every one with a
chance of 95% after 267. The screened seeds hold 29 of the 40, each seed one or two, and a greedy cover of
those 29 takes 24 whole draws, about 6 hours on 3 cores each, or a little over an hour with five at a time. The other
11 (c05r06, c05r08, c05r12, c06r13, c10r07, c10r13, c12r07, c16r12, c22r10, c22r11 and c22r12) need further
screening. The draws were stopped for the session's time. The 40 windows lie over or beside the SRAMs and at the
east edge, where the grid's via stacks over the SRAMs are those of L9, whose union of all 378 windows passed,
and the only changes of L11 against L9 are the spare cells and the routing. That argues for them and checks
none of them.

Layout L12: windows reached by the draws of L11's chosen seeds (run ``drc12``)
------------------------------------------------------------------------------

Layout L12 was placed anew from the changed netlist, so no draw of L11 counts for it. A seed draws mostly the
same windows on both layouts: screened on L12, seed 5 drew 69 of the 76 windows that it drew on L11. No seed
was screened further on L12. The seeds chosen for L11 (run ``drc11``) ran whole on L12 in the order in which
they were counted there, five at a time, each as::

    signoff run signoff/luverne_dof.toml --only drc --seed N -j 3 --out build/signoff/l12_drc_seedN

A draw took 23 to 28 minutes beside four others. Seeds 232, 237, 248 and 255 of L11's 33 were not run, for
time. The draw without a seed is that of the record run ``full19``. The 30 draws were counted in the order
they ended (output in ``drc12_count.txt``)::

    scripts/drc_windows.py --def build/pnr/final/luverne_dof.def --map --cells \
        --lef build/kit/fakeram_256x64.lef build/signoff/luverne_dof build/signoff/l12_drc_seed2 ...

Every draw passed with no judged marker (35,377 to 38,296 markers of the rules that stock blocks break too).
Together they reached 320 of the 378 windows. The 58 not reached lie wholly (25) or partly (29) over SRAMs,
and 4 are clear of them (c00r03, c25r13, c26r00 and c26r01, at the die's west and east edges). 54 of the 58
hold no logic cell and the other 4 fewer than 100. Windows without a logic cell were drawn at 2.34% a draw, so
about 40 further draws would be expected to reach 33 of the 54. The 58 windows were not checked on L12::

    c00r03 c00r04 c01r06 c01r07 c01r08 c01r10 c01r12 c01r13 c04r06 c04r11 c04r13 c05r05
    c05r06 c05r07 c05r08 c05r09 c05r10 c05r12 c06r07 c06r08 c06r09 c06r10 c06r13 c07r10
    c10r07 c10r13 c11r05 c11r07 c11r09 c11r10 c12r05 c12r07 c12r08 c12r10 c12r11 c12r13
    c13r13 c16r05 c16r06 c16r09 c16r11 c16r12 c17r09 c17r10 c17r11 c17r13 c18r13 c21r06
    c21r08 c21r11 c22r10 c22r11 c22r12 c23r10 c23r12 c25r13 c26r00 c26r01

Layout L13: windows reached by ten of the seeds chosen for L11 (run ``drc13``)
------------------------------------------------------------------------------

Layout L13 keeps L12's placement, but its clock tree, repair and routing are new, so no draw of L12 counts for
it. A seed draws mostly the same windows on both: seed 2 drew 74 of the 76 windows that it drew on L12. The
first ten of the seeds in the order that ``drc12`` counted them (2, 3, 4, 12, 6, 167, 247, 223, 270 and 227)
ran whole on L13, three at a time and beside other runs, each as::

    signoff run signoff/luverne_dof.toml --only drc --seed N -j 3 --out build/signoff/l13_drc_seedN

A draw took 30 to 40 minutes beside the others. The draw without a seed is that of the record run ``full21``.
The 11 draws were counted in the order they ended (output in ``drc13_count.txt``)::

    scripts/drc_windows.py --def build/pnr/final/luverne_dof.def --map --cells \
        --lef build/kit/fakeram_256x64.lef build/signoff/luverne_dof build/signoff/l13_drc_seed2 ...

Every draw passed with no judged marker (35,308 to 37,999 markers of the rules that stock blocks break too).
Together they reached 262 of the 378 windows, against 320 for the 30 draws of L12. Of the 116 not reached, 42
lie wholly and 63 partly over SRAMs and 11 are clear of them (at the west, south and east edges and c02r06);
102 hold no logic cell, 8 fewer than 100, 4 from 101 to 200 and 2 more than 200. The 116 windows, listed in
``drc13_count.txt``, were not checked on L13. The other 19 seeds that ran on L12 were not run on L13, for
time.
