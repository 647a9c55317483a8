Release run of 1.1
==================

Release 1.1 is commit 1694f16 (tag ``release-1.1``). Its release run is run
35, made from a clean checkout of that commit with an empty build folder, on
the build machine at ``TOOL_THREADS`` = 8:

1. ``make -k signoff SIGNOFF_FLAGS=--record``: synthesis and layout of
   release 1.0 at both levels, the functional ECO of release 1.1 on its
   routed ``dmc_sw``, the sign-off command on all four configurations, the
   project's own checks on both releases with their seen-to-fail cases, and
   the top's DEF against release 1.0's; 98 minutes, exit status 0. It wrote
   ``runs/signoff.csv`` again, equal to the committed file line for line.
2. ``signoff run signoff/dmc_sw.toml --release`` and ``signoff run
   signoff/dmc_top.toml --release``, each with its own ``--out``, side by
   side on the files of step 1: 21 minutes, exit status 0 each.
3. ``signoff run signoff/dmc_sw_eco.toml --release`` and ``signoff run
   signoff/dmc_top_eco.toml --release`` in the same way: 20 minutes, exit
   status 0 each.
4. ``make views`` and ``make views-check-bad`` on the final databases of
   step 1: exit status 0 each.
5. ``make eco-equiv eco-equiv-final``, which ``make signoff`` does not run:
   the synthesized and the final netlist of the changed partition proved
   equal to the patched RTL (EQUIVALENT), 2 minutes.

The report lines of the four runs stand in
``runs/signoff/release_run_1_1.txt``::

    SIGNOFF PASS dmc_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS dmc_top: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS dmc_sw_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dmc_top_eco: 32 passed; not applicable: frozen, faults

Both levels of release 1.1 are signed off. The top's configuration has no
``[frozen]`` table, as release 1.0's has none, because the change leaves the
top as it was: its DEF, netlist and database are release 1.0's, and only the
partition's views and GDS beside them are new. ``make eco-top-unchanged`` in
step 1 shows the top's final DEF equal to release 1.0's byte for byte, and
its faulty case, with one cell moved, fails.

Candidate 32ca024
-----------------

Commit 32ca024 was the first candidate of release 1.1, and run 34 its
release run. Its top configuration held a ``[frozen]`` table whose start was
release 1.0's top DEF, and sign-off's frozen check stops with "frozen.start
is the final layout itself" whenever the final DEF equals the start. The top
was therefore SIGNOFF OPEN in ``make signoff`` and failed with ``--release``
on that check alone, with every other check passing. Commit 720881a removes
the table. The layouts of both releases are the same in runs 34 and 35.

Changes since the candidate
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Commit
     - Change
   * - 720881a
     - No ``[frozen]`` table in ``signoff/dmc_top_eco.toml``, and no
       ``signoff/pending``
   * - b7513b0
     - Own check ``check-power-off``: the testbench's ``power``, ``resets``
       and ``review`` runs in four states with every output of ``u_sw``
       unknown while its supply is off, in ``make checks``, ``make
       check-eco`` and ``make check-bad``
   * - 1694f16
     - ``eco/tb.patch``: ``run_claim_window`` at the end of ``review``,
       which kills ``dmc_sw`` mutant 8

Layouts
-------

SHA-256 of the run's layouts, against release 1.0's release run (run 31) and
the candidate's release run (run 34):

.. list-table::
   :header-rows: 1

   * - File
     - Run 35
     - Equal to
   * - ``dmc_sw`` DEF, final netlist
     - aa49de17..., 6fd8d00d...
     - runs 31 and 34
   * - ``dmc_top`` DEF, final netlist
     - fa2a297c..., d49fb5bb...
     - runs 31 and 34
   * - release 1.1 ``dmc_sw`` DEF, final netlist
     - 1b3c8c42..., e0b646ac...
     - run 34
   * - release 1.1 ``dmc_top`` DEF
     - fa2a297c...
     - runs 31 and 34 (the top is unchanged)

The ECO stage gave setup +0.190 ns and hold +0.129 ns and no antenna or
router violation, in 3 minutes 18 s (row run_35 in ``runs/runs.csv``, with
release 1.0's stages, which equal run 34's apart from time and memory).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34 (candidate)
     - Run 35 (release)
   * - Setup slack, ``dmc_sw`` and top (sign-off ``slack``)
     - +0.13471, +0.14294 ns
     - +0.13471, +0.14294 ns
   * - Hold slack, ``dmc_sw`` and top
     - +0.11150, +0.12430 ns
     - +0.11150, +0.12430 ns
   * - Flat setup and hold (own ``check-flat``)
     - +0.069, +0.052 ns
     - +0.069, +0.052 ns
   * - ``clk_pix`` insertion and skew, slow and fast corner
     - 2.198 to 2.662 ns, 0.464 ns; 0.923 to 1.248 ns, 0.325 ns
     - the same
   * - Idle power
     - 11.516 of 128.723 mW, 8.9%
     - the same
   * - Power, ``dmc_sw`` and top (typical corner)
     - 111.858, 154.272 mW
     - 111.858, 154.272 mW
   * - IR drop, ``dmc_sw`` (VDD_SW, VSS); top (VDD_AON, VDD_SW, VSS)
     - 0.100, 0.156%; 0.678, 0.747, 0.944%
     - 0.100, 0.156%; 0.678, 0.747, 0.944%
   * - ECO counts
     - 671 added, 275 removed, 0 moved, 0 resized, 2,204 nets rerouted
     - the same
   * - Scan chains of ``dmc_sw``
     - 12 of 478 to 545 flip-flops
     - the same
   * - Isolation on the final netlists (own ``check-isolation``)
     - 141,120 pixels equal
     - the same
   * - Supply off on the RTL (own ``check-power-off``)
     - not run
     - nothing unknown in 79 windows of ``power``, ``resets`` and
       ``review``; 153 registers, 160 macro pins, 10 outputs watched
   * - Mutants, ``dmc_sw``
     - 29 of 30, 20 of 20 (survivor 8)
     - 30 of 30, 20 of 20 (no survivor)
   * - Mutants, top
     - 27 of 30, 20 of 20 (survivors 11, 18, 25)
     - 27 of 30, 20 of 20 (survivors 11, 18, 25)
   * - Coverage, ``dmc_sw``; top
     - 549 of 549 lines, 235 of 235 branches; 987 of 992, 424 of 432
     - the same
   * - Testbench, twelve runs in sign-off's simulator (``dmc_sw_eco``, top)
     - 23, 25 s
     - 17, 16 s
   * - Hand-off views: arcs against flat timing, slow, typical, fast
     - +0.011, +0.003, +0.002 ns
     - the same; budgets' origin within 2.0 ps of the mean clock arrival

The top's survivors are answered in the verification document (section
Mutant survivors). Top 25, the clamp-enable inverter's input stuck at 0, is
killed by the own check ``check-power-off`` of step 1, whose faulty case is
that mutant; sign-off's mutant check does not run that check.

Sign-off's ``rtl`` check of ``dmc_sw`` and of ``dmc_sw_eco`` proves all but
40 of its compare points (the slot correction's ``scale_q`` bits of the five
lanes), which it settles by 64 random runs of 20,000 cycles, as in release
1.0. The project's own equivalence check of step 5 proves the final netlist
of release 1.1's partition equal to the patched RTL without that gap
(EQUIVALENT, with scan held off).

Checks made beside the run
--------------------------

The kit's extra DRC rules, its density rules and a stricter antenna deck ran
on the candidate's GDS (``runs/drc_extra.rst``, Release 1.1), which equals
this run's apart from the dates of its library and structure records: no
error in the drawing, the same off-grid markers inside the kit's SRAMs and
the same density figures as release 1.0.
