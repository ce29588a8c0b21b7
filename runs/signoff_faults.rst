Sign-off's faults and rebuilt checks
====================================

Two checks of the sign-off command had nothing to judge in 1.2: ``faults`` and ``rebuilt``. Both now have
entries in the sign-off configuration. The runs below were made on layout L10, from a copy of its layout
folder in ``build/l10/pnr``, since ``build/pnr`` held a new layout under construction at the time.

Faults
------

The mutant check of run ``full15`` left six survivors, each a change that no output of the bench shows:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Survivor of the mutant check
     - Patch
     - Bench run, failed assertion
   * - ``u_decode.shadow_ramp``, reset condition stuck at 1
     - ``tests/faults/bound_shadow_reset.patch``
     - ``+test=reset``, ``decode_reset``
   * - ``u_hwindow.u_ramp_gate.enable``, ``~rst_n`` inverted
     - ``tests/faults/bound_ramp_gate.patch``
     - ``+test=idle``, ``window_ramp_gate``
   * - ``u_vertical.load``, ``valid[7]`` stuck at 1
     - ``tests/faults/bound_load.patch``
     - ``+test=idle``, ``pass_wide_gates``
   * - ``u_vertical`` sum entry 1 gate, bypass term stuck at 1
     - ``tests/faults/bound_sum_gate.patch``
     - ``+test=idle``, ``pass_sum_write``
   * - ``u_vertical.bypass_second`` stuck at 0
     - ``tests/faults/bound_bypass.patch``
     - ``+test=idle``, ``pass_wide_gates``
   * - ``u_horizontal.short_second`` stuck at 0
     - ``tests/faults/bound_short.patch``
     - ``+test=idle``, ``pass_wide_gates``

Each patch holds the change that the matching ``fault-bound-*`` case of ``make check-faults`` planted with a
substitution, written as a diff of ``rtl/``, and those cases now apply the patches, so the change is written
once. A patch changes the module, and so both passes where the survivor was in one. The seventh case,
``fault-bound-isolation``, has a patch too but no entry: it is no survivor of the mutant check, whose nearest
mutant (``can_weigh`` stuck at 1 in a horizontal tap) was proved equivalent.

Each entry runs ``make check-bound-run`` with one bench run and the checker bound into the design's units. The
run is the shortest that catches the fault. All fourteen runs catch each fault but two: the shadow ramp's
reset is caught only by ``+test=reset`` and ``+test=gating``, and ``+test=partial_focus`` passes with the
short bit stuck. The bound checker now names the checker's first failed assertion, so that each entry expects
the assertion that its fault breaks. A clean run takes 0.9 s (``+test=idle``) and 1.2 s (``+test=reset``), and
all fourteen 27 s.

``signoff run signoff/luverne_dof.toml --only faults -j 4 --out build/signoff/faults_try -v``, on the final
configuration, printed::

    PASS  faults       6 of 6 items passed, 9 s
            pass bound_sum_gate: the command exited with 2 and printed
              'bound-checks: +test=idle: fails at pass_sum_write'
            pass bound_load: the command exited with 2 and printed
              'bound-checks: +test=idle: fails at pass_wide_gates'
            pass bound_shadow_reset: the command exited with 2 and printed
              'bound-checks: +test=reset: fails at decode_reset'
            pass bound_ramp_gate: the command exited with 2 and printed
              'bound-checks: +test=idle: fails at window_ramp_gate'
            pass bound_bypass: the command exited with 2 and printed
              'bound-checks: +test=idle: fails at pass_wide_gates'
            pass bound_short: the command exited with 2 and printed
              'bound-checks: +test=idle: fails at pass_wide_gates'
            note: the project is over 3 GB, so its copies lack 287 built files of over 1 MB; a fault's
              needs = [paths] adds some

Long lines are broken here. The command took 9.9 s of wall time and 34 s of processor time, and a first run
8.8 s and 36 s. The bench runs need no built file, so no entry has ``needs``, and copying the project and its
build folder costs little, because files of over 1 MB are left out. The faults therefore run in every
sign-off run, not only with ``--release``, and no run folder was deleted to make the copy smaller.

Committed hand-off views
------------------------

``make handoff`` took its SPEF from the whole sign-off run, which now needs the hand-off views built before
it starts, for its rebuilt check. The SPEF now comes from a run of the parasitics check alone, in
``build/signoff/handoff``, which make starts only when that folder holds no passing extraction of the routed
DEF. The configuration takes the layout folder as ``pnr`` (default ``build/pnr``), so that this run can judge
another folder. From empty ``build/handoff`` and ``build/signoff/handoff``::

    make -o build/l10/pnr/final.odb -o build/l10/pnr/final/luverne_dof.gds PNR_DIR=build/l10/pnr handoff

took 362 s, 341 s of them in the parasitics check, which passed with 3 of 3 items. The ``-o`` options keep
make from looking at the layout stages. The SPEF of the new run equals that of run ``full15`` but for its
``*DATE`` line, and the LEF, Liberty, netlist and constraints equal 1.2's hand-off files but for their new
first lines (and the folder named in one comment of each SDC). ``make handoff-commit`` then copied the views
into ``handoff/``.

``signoff run signoff/luverne_dof.toml --only rebuilt -j 2 --out build/signoff/rebuilt_try`` printed::

    PASS  rebuilt      12 of 12 items passed, 1 s

To see it fail, the same run was made in a scratch copy of the project with two committed views edited: the
setup uncertainty of ``handoff/luverne_dof_func_ss.sdc`` set from 22 to 30 ps, and the first figure of a
minimum pulse width table in ``handoff/luverne_dof_tt.lib`` from 105.78 to 115.78 ps (9%). It printed::

    FAIL  rebuilt      10 of 12 items passed, 1 s
            fail handoff/luverne_dof_tt.lib: 1 entries differ from build/handoff/luverne_dof_tt.lib:
              luverne_dof/core_clk/timing/rise_constraint/values (115.78 against 105.78)
            fail handoff/luverne_dof_func_ss.sdc: differs from build/handoff/luverne_dof_func_ss.sdc

``make check-views`` on the same folder passed in 187 s (``views check: PASS``), with each SPEF compared
against ``build/signoff/handoff``, and so did its two fault cases, ``fault-handoff-arrival`` and
``fault-handoff-port``, which now name the same run folder.

New checks on bad inputs
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - each of the seven patches, in ``make fault-bound-*``
     - ``the check failed as it should``, with the assertions of the faults table (isolation:
       ``tap_subtractor_isolation``)
   * - ``make check-bound-run BOUND_RUN=+test=nosuch``
     - ``bound-checks: FAIL no run +test=nosuch among ...``, exit 2
   * - ``make check-bound-run`` with no run
     - ``bound-checks: FAIL, no BOUND_RUN given``
   * - a hand-off LEF copied from a file without the router's stamp line
     - ``the first line is not the stamp`` of the router, make stops
   * - the extraction run's folder asked about another DEF
     - ``build/signoff/handoff needs a new run: ... records no SHA-256 of build/pnr/final/luverne_dof.def``
   * - a hand-off netlist with a line added and a newer date than its layout
     - ``handoff: wrote ...luverne_dof.v``, the copy of the routed netlist written again
   * - an empty extraction folder, at the start of ``make handoff``
     - ``needs a new run: build/signoff/handoff/parasitics/SS.spef is missing or empty``, and make started the
       run

Each copy into ``build/handoff`` is made on every call and kept only where it differs, because a folder built
from another layout folder, as here, can be newer than the layout in ``build/pnr``.

Layout L11
----------

``make handoff-commit`` was then run on layout L11 in ``build/pnr`` and took 497 s. The extraction run of
``build/signoff/handoff`` had judged L10's DEF in another folder, so make ran it again (the parasitics check
passed, 3 of 3, in 461 s) and wrote every view anew. The views now in ``handoff/`` are those of L11.

Not run
-------

``make signoff`` was not run when this record was written. Its order was read with ``make -n``: the
extraction run and ``make handoff`` come before the whole sign-off run. The first whole sign-off run that
judged the faults and the committed views beside the other checks is in ``runs/README.rst``.
