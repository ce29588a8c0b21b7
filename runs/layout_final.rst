Timing of layout L8
===================

Sign-off run ``full8`` on layout L8 ended in SIGNOFF PASS with setup +11.9 ps at SS and hold +12.0 ps at FF,
both in the func mode. The paths below are the five worst of each kind from sign-off's reports
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``), with the clock arrival at the launching and the
capturing register.

Setup at SS
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - Start
     - End
     - Slack (ps)
     - What limits it
   * - ``scan_in[5]``
     - SI of ``u_horizontal.g_tap[5].u_tap.ramp_held[2]``
     - +11.9
     - the input budget of 330 ps counts from the reference register's clock at 502 ps, the chain's first flop
       is clocked at 415 ps, and six hold buffers (247 ps) that the port's minimum budget of 0 needs take the
       rest
   * - ``u_hwindow.g_entry[0].word[31]``
     - ``u_horizontal.g_tap[0].u_tap.behind_held[1]``
     - +12.4
     - the window entry's clock, 525 ps, arrives about 107 ps after the tap's, and the CoC subtraction of the
       occlusion runs through 11 cells
   * - ``u_hwindow.g_entry[8].word[31]``
     - ``u_horizontal.g_tap[15].u_tap.behind_held[6]``
     - +12.5
     - the centre's CoC, clocked at 514 ps, 90 ps after the tap, feeds the occlusion of all 16 other taps, and
       two hold buffers remain on it
   * - ``u_hwindow.g_entry[8].word[31]``
     - ``u_horizontal.g_tap[13].u_tap.behind_held[6]``
     - +12.6
     - as above
   * - ``u_hwindow.g_entry[8].word[31]``
     - ``u_horizontal.g_tap[11].u_tap.behind_held[4]``
     - +13.1
     - as above

Hold at FF
----------

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - Start
     - End
     - Slack (ps)
     - What limits it
   * - ``u_vertical.sum_position[6]``
     - ``u_vertical.valid[9]``
     - +12.0
     - a scan link whose capture clock is 37 ps late, padded by the flow to its hold margin of 5 ps on top of
       the 8 ps uncertainty
   * - ``u_linebuf.g_read[3].read_rgb[28]``
     - ``u_linebuf.g_read[5].read_rgb[28]``
     - +12.6
     - a scan link, capture 38 ps late, padded to the margin
   * - ``u_linebuf.g_table[3].rowerr``
     - ``u_linebuf.g_table[1].reach[0]``
     - +13.1
     - a scan link, capture 41 ps late, padded to the margin
   * - ``u_horizontal.field[44]``
     - ``u_horizontal.coc_second[6]``
     - +13.5
     - a scan link from the field ring, padded to the margin
   * - ``u_horizontal.field[188]``
     - ``u_horizontal.field[165]``
     - +13.6
     - a scan link within the field ring, padded to the margin

Every hold path at the margin is a scan link, and every one meets the flow's hold target, so more hold slack
costs only hold buffers.

What would buy more setup
-------------------------

The window's entries hang on clock gates deep in the tree, and their registers arrive about 100 ps after the
taps that they feed. Pulling the entries' gates up the tree, as the clock-tree stage already does for the port
registers, would give the window-to-tap paths most of that time, and their hold slack at FF (68 to 88 ps
before the routed ECO) leaves room for it. The scan input paths would gain from a chain start on a register
clocked early, or from a shorter input budget for ``scan_in`` in the func mode, where the scan inputs carry no
data. Neither was tried, and either needs a new layout and sign-off run.
