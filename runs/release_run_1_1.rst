Release run of 1.1
==================

Release 1.1 is commit 32ca024. Its release run is run 34, made from a clean
checkout of that commit with an empty build folder, on the build machine at
``TOOL_THREADS`` = 8:

1. ``make -k signoff SIGNOFF_FLAGS=--record``: synthesis and layout of
   release 1.0 at both levels, the functional ECO of release 1.1 on its
   routed ``dmc_sw``, the sign-off command on all four configurations, the
   project's own checks on both releases' layouts with their seen-to-fail
   cases, and the top's DEF against release 1.0's; 92 minutes, exit status 0.
   It wrote ``runs/signoff.csv`` again, equal to the committed file line for
   line.
2. ``signoff run signoff/dmc_sw.toml --release`` and ``signoff run
   signoff/dmc_top.toml --release``, each with its own ``--out``, side by
   side on the files of step 1: 19 minutes, exit status 0 each.
3. ``signoff run signoff/dmc_sw_eco.toml --release`` and ``signoff run
   signoff/dmc_top_eco.toml --release`` in the same way: 23 minutes; exit
   status 0 for ``dmc_sw_eco``, 1 for ``dmc_top_eco``.
4. ``make views`` and ``make views-check-bad`` on the final databases of
   step 1: exit status 0 each.
5. ``make eco-equiv eco-equiv-final``, which ``make signoff`` does not run:
   the synthesized and the final netlist of the changed partition proved
   equal to the patched RTL, 1 minute.

The report lines of the four runs stand in
``runs/signoff/release_run_1_1.txt``::

    SIGNOFF PASS dmc_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS dmc_top: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS dmc_sw_eco: 32 passed; not applicable: levels, faults
    SIGNOFF FAIL dmc_top_eco (not signed off): 32 passed; failed: frozen; not applicable: faults

Without ``--release`` (step 1) the top of release 1.1 is SIGNOFF OPEN, with
``frozen`` its one open item. The sign-off command's frozen check stops with
"frozen.start is the final layout itself" because the top's final DEF equals
release 1.0's, which is what the change intends; ``--release`` admits no
open item, so it fails there. The row stays in ``signoff/pending`` with a
reason that starts with ``tool:``, and ``make eco-top-unchanged`` stands in
(step 1: the DEFs are equal byte for byte; its faulty case, one cell moved,
fails). Every other check of the top passed, ``record`` included.

Layouts
-------

SHA-256 of the run's layouts, against release 1.0's release run (run 31) and
release 1.1's candidate on the main build (run 33):

.. list-table::
   :header-rows: 1

   * - File
     - Run 34
     - Equal to
   * - ``dmc_sw`` DEF, final netlist
     - aa49de17..., 6fd8d00d...
     - run 31
   * - ``dmc_top`` DEF, final netlist
     - fa2a297c..., d49fb5bb...
     - run 31
   * - release 1.1 ``dmc_sw`` DEF, final netlist
     - 1b3c8c42..., e0b646ac...
     - run 33
   * - release 1.1 ``dmc_top`` DEF
     - fa2a297c...
     - run 31 (the top is unchanged)

The GDS files of release 1.1 equal run 33's apart from the dates of their
library and structure records. The ECO stage gave setup +0.190 ns and hold
+0.129 ns and no antenna or router violation, in 3 minutes 13 s (row run_34
in ``runs/runs.csv``, with release 1.0's stages, which equal run 31's).

Against the README
------------------

Every figure of release 1.1 that the README gave from run 33 was compared
with the release run, and each is equal to it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Release run (32ca024)
   * - Setup slack, ``dmc_sw`` and top (sign-off ``slack``)
     - +0.135, +0.143 ns
     - +0.13471, +0.14294 ns
   * - Hold slack, ``dmc_sw`` and top
     - +0.111, +0.124 ns
     - +0.11150, +0.12430 ns
   * - Flat setup and hold
     - +0.069, +0.052 ns
     - +0.069, +0.052 ns
   * - ``clk_pix`` insertion and skew, slow and fast corner
     - 2.198 to 2.662 ns, 0.464 ns; 0.923 to 1.248 ns, 0.325 ns
     - the same
   * - Idle power
     - 8.9%
     - 11.516 of 128.723 mW, 8.9%
   * - Power, ``dmc_sw`` and top (typical corner)
     - 111.86, 154.27 mW
     - 111.858, 154.272 mW
   * - IR drop, ``dmc_sw`` (VDD_SW, VSS); top (VDD_AON, VDD_SW, VSS)
     - 0.10, 0.16%; 0.68, 0.75, 0.94%
     - 0.100, 0.156%; 0.678, 0.747, 0.944%
   * - ECO counts
     - 671 added, 275 removed, 0 moved, 0 resized, 2,204 nets rerouted
     - the same
   * - Scan chains of ``dmc_sw``
     - 12 of 478 to 545 flip-flops
     - the same
   * - Isolation on the final netlists
     - 141,120 pixels equal
     - the same
   * - Mutants
     - ``dmc_sw`` 29 of 30 and 20 of 20, top 27 of 30 and 20 of 20
     - the same, with the same survivors (``dmc_sw`` 8; top 11, 18, 25)
   * - Coverage, ``dmc_sw``; top
     - 549 of 549 lines, 235 of 235 branches; 99.5%, 98.1%
     - the same (top 987 of 992, 424 of 432)
   * - Hand-off views: arcs against flat timing, slow, typical, fast
     - +0.011, +0.003, +0.002 ns
     - the same; budgets' origin within 2.0 ps of the mean clock arrival

The testbench's twelve runs took 23 s (``dmc_sw_eco``) and 25 s
(``dmc_top_eco``) together in step 3, where the two configurations ran side
by side, against 46 to 48 s in run 33; the bench check no longer notes that
they exceed 40 s.

Sign-off's ``rtl`` check of ``dmc_sw`` and of ``dmc_sw_eco`` proves all but
40 of its compare points (the slot correction's ``scale_q`` bits of the five
lanes), which it settles by 64 random runs of 20,000 cycles, as in release
1.0. The project's own equivalence check of step 5 proves the final netlist
of release 1.1's partition equal to the patched RTL without that gap
(EQUIVALENT, with scan held off).

Checks made beside the run
--------------------------

The kit's extra DRC rules, its density rules and a stricter antenna deck ran
on release 1.1's GDS of the main build, which equals this run's apart from
dates (``runs/drc_extra.rst``, Release 1.1): no error in the drawing, the
same off-grid markers inside the kit's SRAMs and the same density figures as
release 1.0.

Commits after the release
-------------------------

The commits after 32ca024 change documents and run records, and the
Makefiles: ``FLOW_HOME`` and ``PDK_ROOT`` default to the machine's folders
and are exported, so that CI runs with an empty environment. Their values
are those that the release run had, so no stage or figure changes.
